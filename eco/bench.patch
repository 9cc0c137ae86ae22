--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "toyon_tld",
   "files": [
-    "rtl/tld_sync.sv",
-    "rtl/tld_reset_sync.sv",
-    "rtl/tld_clock_mux.sv",
-    "rtl/tld_clock_gate.sv",
-    "rtl/tld_sram_128x64.sv",
-    "rtl/tld_flit_unpack.sv",
-    "rtl/tld_header_decode.sv",
-    "rtl/tld_addr_restore.sv",
-    "rtl/tld_record_format.sv",
-    "rtl/tld_direction.sv",
-    "rtl/tld_tag_tracker.sv",
-    "rtl/tld_latency_out.sv",
-    "rtl/tld_ts_sync.sv",
-    "rtl/tld_control.sv",
-    "rtl/tld_region_enable.sv",
-    "rtl/toyon_tld.sv"
+    "build/eco1/src/rtl/tld_sync.sv",
+    "build/eco1/src/rtl/tld_reset_sync.sv",
+    "build/eco1/src/rtl/tld_clock_mux.sv",
+    "build/eco1/src/rtl/tld_clock_gate.sv",
+    "build/eco1/src/rtl/tld_sram_128x64.sv",
+    "build/eco1/src/rtl/tld_flit_unpack.sv",
+    "build/eco1/src/rtl/tld_header_decode.sv",
+    "build/eco1/src/rtl/tld_addr_restore.sv",
+    "build/eco1/src/rtl/tld_record_format.sv",
+    "build/eco1/src/rtl/tld_direction.sv",
+    "build/eco1/src/rtl/tld_tag_tracker.sv",
+    "build/eco1/src/rtl/tld_latency_out.sv",
+    "build/eco1/src/rtl/tld_ts_sync.sv",
+    "build/eco1/src/rtl/tld_control.sv",
+    "build/eco1/src/rtl/tld_region_enable.sv",
+    "build/eco1/src/rtl/toyon_tld.sv"
   ],
   "inc": [],
   "clocks": [
@@ -56,9 +56,9 @@
   "bench": {
     "top": "toyon_tld_tb",
     "files": [
-      "model/tld_ref_model.sv",
-      "tb/tld_tb_pkg.sv",
-      "tb/toyon_tld_tb.sv"
+      "build/eco1/src/model/tld_ref_model.sv",
+      "build/eco1/src/tb/tld_tb_pkg.sv",
+      "build/eco1/src/tb/toyon_tld_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -79,7 +79,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/tld_ref_model.sv",
+  "model": "build/eco1/src/model/tld_ref_model.sv",
   "macros": [
     "fakeregfile_128x64"
   ],
--- a/model/tld_ref_model.sv
+++ b/model/tld_ref_model.sv
@@ -76,6 +76,21 @@
     logic [63:0] seen;
   endclass
 
+  // One counter event, held until its count cycle
+  typedef struct {
+    longint cycle;
+    int     direction;
+    int     counter;
+    int     amount;
+  } tld_count_t;
+
+  // A COMMAND write, acting from count cycle act_cycle + 1
+  typedef struct {
+    longint act_cycle;
+    bit     clear;
+    bit     freeze;
+  } tld_command_t;
+
   class tld_tag_event;
     longint     cycle;
     bit         request;
@@ -91,6 +106,10 @@
 
     logic [31:0]  counter [2][16];
     logic [31:0]  counter_history [HISTORY][2][16];
+    tld_count_t   counts [$];
+    tld_command_t commands [$];
+    bit           freeze;
+    longint       committed_cycle;
 
     bit           cache_valid [2][256];
     logic [47:0]  cache_address [2][256];
@@ -147,11 +166,15 @@
       ambiguous_parity = 0;
       in_reset = 1;
       decode_from = 0;
+      committed_cycle = -1;
       reset_state();
     endfunction
 
     // STATE RESET
     function void reset_state();
+      counts.delete();
+      commands.delete();
+      freeze = 0;
       for (int d = 0; d < 2; d++) begin
         for (int n = 0; n < 16; n++)
           counter[d][n] = '0;
@@ -177,10 +200,47 @@
       end
     endfunction
 
-    function void clear_counters();
-      for (int d = 0; d < 2; d++)
-        for (int n = 0; n < 16; n++)
-          counter[d][n] = '0;
+    // COUNTING
+    // Events wait for their count cycle, since a COMMAND write can act between the cycle in
+    // which the model sees an event and the cycle in which it is counted.
+    function void count(int d, int n, longint cycle, int amount = 1);
+      tld_count_t c;
+      c.cycle = cycle;
+      c.direction = d;
+      c.counter = n;
+      c.amount = amount;
+      counts.push_back(c);
+    endfunction
+
+    function string command(longint act_cycle, bit clear, bit freeze_bit);
+      tld_command_t c;
+      c.act_cycle = act_cycle;
+      c.clear = clear;
+      c.freeze = freeze_bit;
+      commands.push_back(c);
+      if (act_cycle < committed_cycle)
+        return $sformatf("model: COMMAND write acting in cycle %0d seen after cycle %0d was counted", act_cycle,
+                         committed_cycle);
+      return "";
+    endfunction
+
+    function void commit(longint cycle);
+      while (commands.size() > 0 && commands[0].act_cycle < cycle) begin
+        tld_command_t c;
+        c = commands.pop_front();
+        if (c.clear)
+          foreach (counter[d, n])
+            counter[d][n] = '0;
+        freeze = c.freeze;
+      end
+      for (int i = 0; i < counts.size(); i++)
+        if (counts[i].cycle <= cycle) begin
+          if (!freeze)
+            counter[counts[i].direction][counts[i].counter] += 32'(counts[i].amount);
+          counts.delete(i);
+          i--;
+        end
+      committed_cycle = cycle;
     endfunction
 
     function void clear_cache(int d);
@@ -196,6 +256,7 @@
 
     // Called once a core cycle, before anything else of that cycle
     function void note_cycle(longint cycle, logic [47:0] ts_count);
+      commit(cycle);
       time_history[cycle % HISTORY] = ts_count;
       counter_history[cycle % HISTORY] = counter;
     endfunction
@@ -236,7 +297,7 @@
     // cycle is the cycle of the offending beat, or the first cycle with valid low
     // While a second pass is due its clear waits until the decoders are free in c + 11
     function void framing_error(int d, longint cycle);
-      counter[d][FRAMING_ERRORS]++;
+      count(d, FRAMING_ERRORS, cycle + 2);
       if (cycle > two_pass_cycle0[d] && cycle <= two_pass_cycle0[d] + 4)
         lose_headers(d, two_pass_cycle0[d] + 11);
       else
@@ -318,10 +379,10 @@
       // against, so a flit lost just before it is assumed and cleared for, uncounted.
       // A flit dropped behind a second pass is still checked, but only its drop clears.
       dropped = cycle >= two_pass_cycle0[d] + 4 && cycle <= two_pass_cycle0[d] + 7;
-      counter[d][FLITS]++;
+      count(d, FLITS, cycle + 3);
       next_sequence = last_sequence[d] + 8'd1;
       if (sequence_known[d] && sequence_number != next_sequence)
-        counter[d][SEQUENCE_ERRORS]++;
+        count(d, SEQUENCE_ERRORS, cycle + 3);
       if (!dropped && (!sequence_known[d] || sequence_number != next_sequence))
         lose_headers(d, cycle + 3);
       sequence_known[d] = 1;
@@ -333,9 +394,9 @@
 
       // A whole flit that ends while a second pass holds the decoders is dropped
       if (dropped) begin
-        counter[d][DROPPED_HEADERS] += slots.size();
+        count(d, DROPPED_HEADERS, cycle + 3, slots.size());
         if (flit_type > 4'd1 || slots.size() > 4)
-          counter[d][FORMAT_ERRORS]++;
+          count(d, FORMAT_ERRORS, cycle + 3);
         lose_headers(d, cycle + 7);
         return;
       end
@@ -343,15 +404,15 @@
       if (flit_type == 4'd0)
         return;
       if (flit_type != 4'd1) begin
-        counter[d][FORMAT_ERRORS]++;
+        count(d, FORMAT_ERRORS, cycle + 3);
         lose_headers(d, cycle + 7);
         return;
       end
 
       decoded = (slots.size() > 4) ? 4 : slots.size();
       if (slots.size() > 4) begin
-        counter[d][FORMAT_ERRORS]++;
-        counter[d][DROPPED_HEADERS] += slots.size() - 4;
+        count(d, FORMAT_ERRORS, cycle + 3);
+        count(d, DROPPED_HEADERS, cycle + 3, slots.size() - 4);
       end
 
       // Headers from D on are decoded as the first headers of a flit four cycles later
@@ -377,6 +438,7 @@
         logic [7:0]   index;
         int           pass;
         longint       event_cycle;
+        int           ahead;            // lookups of this bank earlier in the pass
         tld_record    r;
         tld_tag_event e;
 
@@ -401,27 +463,27 @@
         r.data[247:240] = sequence_number;
         r.data[251:248] = slots[i][3:0];
         r.care[239:192] = '0;
-        counter[d][HEADERS]++;
+        count(d, HEADERS, cycle + 3);
 
         case (header[1:0])
           2'd1: begin
-            counter[d][REQUESTS]++;
+            count(d, REQUESTS, cycle + 3);
             if (header[32]) begin
-              counter[d][INSTALLS]++;
+              count(d, INSTALLS, cycle + 3);
               cache_valid[d][index] = 1;
               cache_address[d][index] = header[127:80];
               installed_here[index] = 1;
               r.data[191:128] = header[127:64];
               r.data[255:252] = 4'b0001;
             end else begin
-              counter[d][LOOKUPS]++;
-              lookups[pass][stream[0]]++;
+              count(d, LOOKUPS, cycle + 3);
+              ahead = lookups[pass][stream[0]]++;
               if (!cache_valid[d][index]) begin
-                counter[d][UNRESOLVED]++;
+                count(d, UNRESOLVED, cycle + 4 * pass + 7 + ahead);
                 r.data[191:128] = {48'd0, header[79:64]};
                 r.data[255:252] = 4'b0100;
               end else if (cache_row_faulty(stream, entry) && !installed_here[index]) begin
-                counter[d][CACHE_PARITY]++;
+                count(d, CACHE_PARITY, cycle + 4 * pass + 7 + ahead);
                 r.care[191:128] = '0;
                 r.data[255:252] = 4'b0010;
               end else begin
@@ -439,7 +501,7 @@
             events[d].push_back(e);
           end
           2'd2: begin
-            counter[d][RESPONSES]++;
+            count(d, RESPONSES, cycle + 3);
             e = new;
             e.cycle = event_cycle;
             e.request = 0;
@@ -450,7 +512,7 @@
             events[d].push_back(e);
           end
           default: begin
-            counter[d][FORMAT_ERRORS]++;
+            count(d, FORMAT_ERRORS, cycle + 3);
             r.data[255:252] = 4'b1000;
           end
         endcase
@@ -539,13 +601,13 @@
           if (r.parity_free)
             ambiguous_parity++;
           if (r.parity)
-            counter[d][TABLE_PARITY]++;
-          counter[d][RESULTS]++;
+            count(d, TABLE_PARITY, cycle + 3);
+          count(d, RESULTS, cycle + 3);
           table_valid[t][e.tag] = 0;
           results[d].push_back(r);
           results_expected++;
         end else begin
-          counter[d][STRAY]++;
+          count(d, STRAY, cycle + 1);
         end
       end
 
@@ -555,7 +617,7 @@
         if (e == null)
           continue;
         if (table_valid[d][e.tag])
-          counter[d][DUPLICATES]++;
+          count(d, DUPLICATES, cycle + 1);
         table_valid[d][e.tag] = 1;
         table_flit[d][e.tag] = e.flit;
         table_stream[d][e.tag] = e.stream;
@@ -750,7 +812,8 @@
     function bit idle();
       return records[0].size() == 0 && records[1].size() == 0 && results[0].size() == 0 &&
              results[1].size() == 0 && events[0].size() == 0 && events[1].size() == 0 &&
-             table_clears[0].size() == 0 && table_clears[1].size() == 0 && !open[0] && !open[1];
+             table_clears[0].size() == 0 && table_clears[1].size() == 0 && !open[0] && !open[1] &&
+             counts.size() == 0;
     endfunction
 
   endclass
--- a/tb/toyon_tld_tb.sv
+++ b/tb/toyon_tld_tb.sv
@@ -8,7 +8,7 @@
   localparam real         APB_PERIOD_NS  = 10.0;
   localparam real         TS_PERIOD_NS   = 4.0;
   localparam real         SCAN_PERIOD_NS = 10.0;
-  localparam logic [31:0] ID_VALUE       = 32'h544C_0104;   // D = 4
+  localparam logic [31:0] ID_VALUE       = 32'h544C_0204;   // revision 2, D = 4
   localparam int          CORE_ACCESS_LIMIT = 16;
 
   localparam logic [11:0] ID_ADDRESS        = 12'h000;
@@ -313,6 +313,25 @@
     case_name = "";
   endtask
 
+  // COMMAND WRITES AND COUNT TALLIES
+  realtime     core_rise_time = 0;         // edge that began the current cycle
+  realtime     core_leave_time = -1;       // edge at which the core domain left reset
+  int          core_ready_edges = 0;       // apb_clk edges since then
+  int          apb_ready_edges = 0;        // apb_clk edges that sampled apb_rst_n high
+  int          setup_core_edges = 0;       // core_ready_edges at the last setup phase
+  bit          command_setup = 0;
+  bit          command_pending = 0;
+  bit          command_sure = 0;
+  logic [31:0] command_data;
+  realtime     command_request_time = 0;
+  int          command_rises = 0;
+  longint      command_cycle = -1;         // A of the last write that the model was told of
+  longint      beat_base = 0;              // cycle that drives the first beat queued by a plan
+  longint      count_origin = 0;           // the counters hold events of later count cycles
+  longint      result_cycles [2][$];
+  longint      reserved_cycles [2][$];     // cycle 0 of each reserved-kind header's flit
+  logic [31:0] readout [2][16];            // last full read-out of the counters
+
   // CORE RESET AND OUTPUT CHECKS
   bit           core_reset_request = 1;
   longint       reset_fall_cycle = 0;
@@ -364,6 +383,8 @@
 
     for (int d = 0; d < 2; d++) begin
       if (record_valid[d]) begin
+        if (model.records[d].size() > 0 && (record_data[d][1:0] == 2'd0 || record_data[d][1:0] == 2'd3))
+          reserved_cycles[d].push_back(model.records[d][0].flit.cycle0);
         report(model.take_record(d, cycle, record_data[d]));
         check_expected_record(d, record_data[d]);
       end else if (record_data[d] !== last_record[d])
@@ -375,8 +396,10 @@
     report(model.check_latency(cycle, lat_valid, lat_data, 0));
     if (lat_valid)
       for (int d = 0; d < 2; d++)
-        if (lat_data[64 * d])
+        if (lat_data[64 * d]) begin
           check_expected_result(d, lat_data[64 * d +: 64]);
+          result_cycles[d].push_back(cycle);
+        end
     if (!lat_valid && lat_data !== last_latency)
       fail($sformatf("lat_data changed while lat_valid is low: %h", lat_data));
     last_latency = lat_data;
@@ -392,6 +415,7 @@
     end else if (!core_reset_request && !core_rst_n) begin
       core_rst_n = 1;
       reset_release_cycle = cycle;
+      count_origin = cycle;
       model.core_reset(0, cycle);
     end
   endfunction
@@ -420,9 +444,67 @@
     flit_b_data = held_data[1];
   endfunction
 
+  // COMMAND WRITE MONITOR
+  // Every COMMAND write is followed at the ports. Its request rises at the apb_clk edge that
+  // ends the first access cycle, and it acts in cycle A, which begins at the second core_clk
+  // rising edge after that edge. The model is told of a write only when the write is sure to
+  // act, so a write that meets a reset of either domain is left to its test.
+  always @(posedge core_tick) begin
+    core_rise_time <= $realtime;
+    if (command_pending && $realtime > command_request_time)
+      command_rises++;
+    if (!core_rst_n)
+      core_leave_time = -1;
+    else if (reset_release_cycle >= 0 && cycle == reset_release_cycle + 2)
+      core_leave_time = $realtime;
+  end
+
+  always @(posedge apb_tick) begin
+    if (!core_rst_n || core_leave_time < 0)
+      core_ready_edges = 0;
+    else if ($realtime > core_leave_time && core_ready_edges < 1000)
+      core_ready_edges++;
+    if (!apb_rst_n)
+      apb_ready_edges = 0;
+    else if (apb_ready_edges < 1000)
+      apb_ready_edges++;
+
+    if (command_setup) begin
+      command_setup = 0;
+      command_request_time = $realtime;
+      command_rises = 0;
+      command_pending = 1;
+    end
+    if (apb_psel && !apb_penable) begin
+      setup_core_edges = core_ready_edges;
+      if (apb_pwrite && apb_paddr[11:2] == COMMAND_ADDRESS[11:2]) begin
+        command_setup = 1;
+        command_data = apb_pwdata;
+        command_sure = apb_ready_edges >= 4 && core_ready_edges >= 3;
+      end
+    end
+    if (!apb_rst_n)
+      command_sure = 0;
+  end
+
+  function automatic void follow_command();
+    if ((command_setup || command_pending) && !core_rst_n)
+      command_sure = 0;
+    if (!command_pending || command_rises < 2)
+      return;
+    command_pending = 0;
+    if (!command_sure)
+      return;
+    report(model.command(cycle, command_data[0], command_data[1]));
+    command_cycle = cycle;
+    if (command_data[0])
+      count_origin = cycle;
+  endfunction
+
   // Outputs are sampled and inputs driven in the middle of each core cycle; cycle n runs
   // from rising edge n to n + 1, and a beat driven in cycle n is registered at edge n + 1.
   always @(negedge core_tick) begin
+    follow_command();
     model.note_cycle(cycle, ts_count);
     check_core_outputs();
     drive_core_reset();
@@ -479,6 +561,11 @@
   // With apb_chain set, an access ends in the setup phase of the next one, back to back
   bit          apb_chain = 0;
 
+  longint      ready_cycle = -1;           // core cycle in which apb_pready last rose
+
+  always @(posedge apb_pready)
+    ready_cycle = cycle;
+
   task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data);
     if (!(apb_psel && !apb_penable))
       @(negedge apb_tick);
@@ -534,6 +621,7 @@
         apb_chain = d < 1 || n < 15;
         apb_check(0, counter_address(d, n), 0, 0, model.counter[d][n], '1, CORE_ACCESS_LIMIT,
                   $sformatf("%s: counter %s of direction %s", what, counter_name(n), d ? "B" : "A"));
+        readout[d][n] = apb_last_data;
       end
     apb_chain = 0;
   endtask
@@ -1707,6 +1795,8 @@
       wait_cycles(30);
     end
 
+    reads_across_core_reset();
+
     // APB reset during an access, with core traffic running
     stim.install_all();
     stim.traffic(120, 100, 1, 4);
@@ -1743,6 +1833,154 @@
               "counter first after APB reset");
     stim.traffic(10);
     drain();
+
+    // counter freeze across both resets
+    freeze_and_core_reset();
+    freeze_and_apb_reset();
+    command_across_apb_reset();
+    for (int edge_number = 1; edge_number <= 3; edge_number++)
+      for (int write = 0; write < 2; write++)
+        access_after_core_reset(edge_number, write);
+    freeze_across_core_reset();
+  endtask
+
+  // READS ACROSS A CORE RESET
+  // Returns a quarter into cycle target, or at once if that cycle has begun
+  task automatic wait_for_cycle(longint target);
+    while (cycle < target) begin
+      @(posedge core_tick);
+      #(core_period_ns / 4.0);
+    end
+  endtask
+
+  task automatic core_reset_in_cycle(longint start_cycle, int length);
+    wait_for_cycle(start_cycle);
+    core_reset_request = 1;
+    repeat (length) @(posedge core_tick);
+    core_reset_request = 0;
+  endtask
+
+  task automatic wait_core_ready();
+    while (!core_rst_n || core_ready_edges < 3)
+      @(posedge apb_tick);
+  endtask
+
+  // A read that completes normally returns the register as it was when the access was taken,
+  // in cycle A or A + 1. A counter still holds expected then if the reset starts in A - 2 or
+  // later, since the reset is synchronized first; an earlier reset may have cleared it.
+  task automatic read_with_core_reset(logic [11:0] address, logic [31:0] expected, bit with_reset, int offset,
+                                      output bit error, output int ready_offset);
+    longint      a;
+    logic [47:0] count_before;
+    logic [47:0] count_after;
+    logic [31:0] time_low;
+    logic [47:0] value;
+    string       register;
+    string       what;
+
+    register = "TIME_LOW";
+    if (address != TIME_LOW_ADDRESS)
+      register = $sformatf("FLITS of %s", address[9] ? "B" : "A");
+    what = $sformatf("%s read, core reset from A %s %0d", register, offset < 0 ? "-" : "+",
+                     offset < 0 ? -offset : offset);
+    if (!with_reset)
+      what = {register, " read without a reset"};
+
+    // access, reset and time base samples
+    plan_command(a);
+    fork
+      apb_access(0, address, 0);
+      if (with_reset)
+        core_reset_in_cycle(a + offset, 8);
+      begin
+        wait_for_cycle(a - 1);
+        count_before = ts_count;
+        wait_for_cycle(a + 2);
+        count_after = ts_count;
+      end
+    join
+    error = apb_last_error;
+    ready_offset = int'(ready_cycle - a);
+    time_low = apb_last_data;
+
+    // completion and read data
+    if (apb_last_cycles > CORE_ACCESS_LIMIT)
+      fail($sformatf("%s: answered after %0d access cycles, limit %0d", what, apb_last_cycles, CORE_ACCESS_LIMIT));
+    if (error) begin
+      if (apb_last_data != 0)
+        fail($sformatf("%s: failed with read data %h", what, apb_last_data));
+    end else if (address == TIME_LOW_ADDRESS) begin
+      apb_check(0, TIME_HIGH_ADDRESS, 0, 0, 0, 0, 1, {what, ": TIME_HIGH"});
+      value = {apb_last_data[15:0], time_low};
+      if (difference48(count_after, value) < 1 || difference48(count_before, value) > 4)
+        fail($sformatf("%s: timestamp %h outside ts count %h..%h of cycles A - 1 to A + 2 lagged by 1 to 4", what,
+                       value, count_before, count_after));
+    end else if (apb_last_data != expected && !(offset < -2 && apb_last_data == 0)) begin
+      fail($sformatf("%s: read %0d, expected %0d from cycle A", what, apb_last_data, expected));
+    end
+  endtask
+
+  // apb_prdata takes the core's read data without a synchronizer, so the data must hold from
+  // the acknowledge until the request falls, even when a core reset meets the access. The
+  // reset start is swept over every core cycle from eight before A, where the reset can fail
+  // the access, to three after the one in which apb_pready rises.
+  task automatic reads_across_core_reset();
+    int first;
+    int last;
+    int ready_offset;
+    int ready_low;
+    int ready_high;
+    int normal [2];
+    int errors [2];
+    bit error;
+
+    // span from a read without a reset
+    open_case("reads across a core reset");
+    wait_core_ready();
+    read_with_core_reset(TIME_LOW_ADDRESS, 0, 0, 0, error, ready_offset);
+    first = -8;
+    last = ready_offset + 3;
+    ready_low = ready_offset;
+    ready_high = ready_offset;
+    normal = '{0, 0};
+    errors = '{0, 0};
+
+    // reset start sweep
+    for (int offset = first; offset <= last; offset++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        int          d;
+        logic [11:0] address;
+        logic [31:0] expected;
+
+        wait_core_ready();
+        d = offset & 1;
+        address = TIME_LOW_ADDRESS;
+        expected = 0;
+        if (kind == 1) begin
+          stim.send(d, 4'd0);
+          drain();
+          address = counter_address(d, FLITS);
+          expected = model.counter[d][FLITS];
+          if (expected == 0)
+            fail("bench: FLITS is 0 before the reset");
+        end
+
+        read_with_core_reset(address, expected, 1, offset, error, ready_offset);
+        if (error) begin
+          errors[kind]++;
+        end else begin
+          normal[kind]++;
+          ready_low = ready_offset < ready_low ? ready_offset : ready_low;
+          ready_high = ready_offset > ready_high ? ready_offset : ready_high;
+        end
+      end
+    end
+
+    wait_core_ready();
+    $display("reads across a core reset: offsets %0d to %0d from A, apb_pready in A + %0d to A + %0d; %s", first,
+             last, ready_low, ready_high, $sformatf("TIME_LOW %0d normal %0d pslverr; FLITS %0d normal %0d pslverr",
+                                                    normal[0], errors[0], normal[1], errors[1]));
+    case_name = "";
   endtask
 
   // APB REGISTERS
@@ -1840,7 +2078,6 @@
     apb_check(0, counter_address(0, FLITS), 0, 0, model.counter[0][FLITS], '1, CORE_ACCESS_LIMIT,
               "FLITS after COMMAND with bit 0 low");
     apb_check(1, COMMAND_ADDRESS, 1, 0, 0, 0, CORE_ACCESS_LIMIT, "COMMAND clear");
-    model.clear_counters();
     check_counters("after COMMAND clear");
     counter_carries();
 
@@ -1874,6 +2111,7 @@
 
     stim.traffic(40, 100, 0, 4, 10);
     drain();
+    test_freeze();
 
     // a core reset loses only the core side of the capture
     check_time("before core reset");
@@ -1984,6 +2222,509 @@
     scan_clock_on = 1;
   endtask
 
+  // COUNTER FREEZE
+  // Each write ends back to back with a STATUS read, which must show the written FREEZE alone
+  task automatic write_command(logic [31:0] data, string what);
+    apb_chain = 1;
+    apb_check(1, COMMAND_ADDRESS, data, 0, 0, 0, CORE_ACCESS_LIMIT, {what, ": COMMAND write"});
+    apb_chain = 0;
+    apb_check(0, STATUS_ADDRESS, 0, 0, {30'd0, data[1], 1'b0}, '1, 1, {what, ": STATUS after the write"});
+  endtask
+
+  // Waits for an apb_clk cycle in which a write whose setup phase starts at the next falling
+  // edge has no core_clk edge within 20 ps of its request edge, and returns the cycle A in
+  // which that write will act. Beats queued right after the return, with the queues empty,
+  // are driven from cycle beat_base on. The write must start before the next falling edge.
+  task automatic plan_command(output longint act_cycle);
+    forever begin
+      realtime request_time;
+      realtime edge_time;
+      longint  edge_cycle;
+      @(posedge apb_tick);
+      request_time = $realtime + 2.0 * APB_PERIOD_NS;
+      #0.01;
+      edge_time = core_rise_time;
+      edge_cycle = cycle;
+      while (edge_time <= request_time - 0.02) begin
+        edge_time += core_period_ns;
+        edge_cycle++;
+      end
+      if (edge_time > request_time + 0.02) begin
+        act_cycle = edge_cycle + 1;
+        break;
+      end
+    end
+    @(posedge core_tick);
+    #(core_period_ns / 4.0);
+    beat_base = cycle;
+  endtask
+
+  function automatic void idle_until(int d, longint drive_cycle);
+    int count;
+    count = int'(drive_cycle - beat_base) - stim.beat_queue[d].size();
+    if (count < 0)
+      fail($sformatf("bench: no room for a beat in cycle %0d on %s", drive_cycle, d ? "B" : "A"));
+    stim.idle(d, count);
+  endfunction
+
+  task automatic timed_command(logic [31:0] data, longint act_cycle, string what);
+    write_command(data, what);
+    if (command_cycle != act_cycle)
+      fail($sformatf("bench: %s acted in cycle %0d, planned for %0d", what, command_cycle, act_cycle));
+  endtask
+
+  function automatic void expect_counter(int d, int n, logic [31:0] value, string what);
+    if (readout[d][n] !== value)
+      fail($sformatf("%s: counter %s of direction %s reads %0d, expected %0d", what, counter_name(n),
+                     d ? "B" : "A", readout[d][n], value));
+  endfunction
+
+  // While frozen a read gives the frozen value, whatever cycle of the access reads it
+  task automatic frozen_reads(string what);
+    for (int i = 0; i < 4; i++) begin
+      int d;
+      int n;
+      d = i % 2;
+      n = (7 * i + 3) % 16;
+      apb_check(0, counter_address(d, n), 0, 0, model.counter[d][n], '1, CORE_ACCESS_LIMIT,
+                $sformatf("%s: counter %s of direction %s", what, counter_name(n), d ? "B" : "A"));
+    end
+  endtask
+
+  // The last full read-out, taken while frozen by the write acting in act_cycle, against the
+  // flits, reserved-kind headers and results seen at the ports since the last clear or reset
+  function automatic void check_frozen_set(longint act_cycle, string what);
+    for (int d = 0; d < 2; d++) begin
+      int    flits;
+      int    reserved;
+      int    results;
+      string name;
+
+      name = d ? "B" : "A";
+      flits = 0;
+      reserved = 0;
+      results = 0;
+      foreach (model.flits[i])
+        if (model.flits[i].direction == d && model.flits[i].cycle0 + 3 > count_origin &&
+            model.flits[i].cycle0 + 3 <= act_cycle)
+          flits++;
+      foreach (reserved_cycles[d][i])
+        if (reserved_cycles[d][i] + 3 > count_origin && reserved_cycles[d][i] + 3 <= act_cycle)
+          reserved++;
+      foreach (result_cycles[d][i])
+        if (result_cycles[d][i] > count_origin + 1 && result_cycles[d][i] <= act_cycle + 1)
+          results++;
+
+      if (readout[d][FLITS] != flits)
+        fail($sformatf("%s: FLITS of %s reads %0d, %0d whole flits counted by cycle %0d", what, name,
+                       readout[d][FLITS], flits, act_cycle));
+      if (readout[d][HEADERS] != readout[d][REQUESTS] + readout[d][RESPONSES] + reserved)
+        fail($sformatf("%s: HEADERS of %s reads %0d, REQUESTS %0d, RESPONSES %0d, reserved kinds seen %0d", what,
+                       name, readout[d][HEADERS], readout[d][REQUESTS], readout[d][RESPONSES], reserved));
+      if (readout[d][REQUESTS] != readout[d][INSTALLS] + readout[d][LOOKUPS])
+        fail($sformatf("%s: REQUESTS of %s reads %0d, INSTALLS %0d, LOOKUPS %0d", what, name, readout[d][REQUESTS],
+                       readout[d][INSTALLS], readout[d][LOOKUPS]));
+      if (readout[d][RESULTS] != results)
+        fail($sformatf("%s: RESULTS of %s reads %0d, %0d results on lat_data by cycle %0d", what, name,
+                       readout[d][RESULTS], results, act_cycle + 1));
+      $display("frozen set %s: FLITS %0d HEADERS %0d REQUESTS %0d RESPONSES %0d reserved %0d RESULTS %0d", name,
+               readout[d][FLITS], readout[d][HEADERS], readout[d][REQUESTS], readout[d][RESPONSES], reserved,
+               readout[d][RESULTS]);
+    end
+  endfunction
+
+  // Freeze and release while traffic with errors runs
+  task automatic freeze_in_traffic();
+    open_case("freeze in mid-traffic");
+    write_command(32'h1, "clear before the traffic");
+    stim.install_all();
+    stim.traffic(150, 90, 0, 4, 10, 5, 10);
+    for (int k = 0; k < 3; k++)
+      for (int d = 0; d < 2; d++) begin
+        stim.headers[d].push_back(stim.generated_header(d, 0));
+        stim.headers[d].push_back(stim.reserved_kind(k == 1 ? 0 : 3));
+        stim.headers[d].push_back(stim.generated_header(d, 0));
+        stim.send(d);
+      end
+    stim.align();
+    stim.traffic(1300, 90, 0, 4, 10, 5, 10);
+    wait_cycles(1300);
+
+    write_command(32'h2, "freeze");
+    check_counters("frozen in mid-traffic");
+    check_frozen_set(command_cycle, "frozen in mid-traffic");
+    check_time("while frozen");
+
+    write_command(32'h3, "clear while frozen");
+    frozen_reads("cleared while frozen");
+    write_command(32'h2, "bit 1 set while frozen");
+    frozen_reads("bit 1 set again");
+
+    write_command(32'h0, "release");
+    for (int i = 0; i < 6; i++)
+      read_counter_in_traffic(i % 2, (5 * i + 1) % 16);
+
+    write_command(32'h3, "clear and freeze in one write");
+    frozen_reads("cleared and frozen in one write");
+    write_command(32'h1, "bit 0 set and bit 1 clear while frozen");
+    if (stim.beat_queue[0].size() == 0)
+      fail("bench: the traffic ended before the last write");
+    drain();
+    check_counters("after freeze in mid-traffic");
+    close_case();
+  endtask
+
+  // Each write meets a flit and a framing error on one direction counted in its cycle A, and
+  // the same on the other direction counted in A + 1. The steps cover every kind of write from
+  // both frozen states, and the expected counts follow from which of A and A + 1 count.
+  task automatic freeze_boundary_flits();
+    logic [31:0] steps [6] = '{32'h2, 32'h2, 32'h0, 32'h3, 32'h3, 32'h1};
+    string       names [6] = '{"freeze", "bit 1 set while frozen", "release", "clear and freeze in one write",
+                               "clear while frozen", "bit 0 set and bit 1 clear while frozen"};
+    int          counters [5] = '{FLITS, HEADERS, REQUESTS, INSTALLS, FRAMING_ERRORS};
+    logic [31:0] expected [2];
+    bit          frozen;
+
+    open_case("freeze boundary, flit counters");
+
+    // empty tables, so that the requests below are never duplicates
+    stim.send(0, 4'd2);
+    stim.send(1, 4'd2);
+    drain();
+    write_command(32'h1, "clear before the steps");
+    expected = '{0, 0};
+    frozen = 0;
+
+    foreach (steps[step]) begin
+      int     x;
+      int     y;
+      longint a;
+
+      x = step % 2;
+      y = 1 - x;
+      wait_queues();
+      plan_command(a);
+      idle_until(x, a - 6);
+      stim.headers[x].push_back(stim.install(48 + step, 0, stim.random64(), 8'h90 + step));
+      stim.send(x);
+      stim.stray_beat(x);
+      idle_until(y, a - 5);
+      stim.headers[y].push_back(stim.install(48 + step, 1, stim.random64(), 8'h98 + step));
+      stim.send(y);
+      stim.stray_beat(y);
+      timed_command(steps[step], a, names[step]);
+
+      if (steps[step][0])
+        expected = '{0, 0};
+      if (!frozen && !steps[step][0])
+        expected[x]++;
+      if (!steps[step][1])
+        expected[y]++;
+      frozen = steps[step][1];
+
+      drain();
+      check_counters($sformatf("after the write for %s", names[step]));
+      for (int d = 0; d < 2; d++)
+        foreach (counters[i])
+          expect_counter(d, counters[i], expected[d], names[step]);
+    end
+    write_command(32'h0, "release after the steps");
+    close_case();
+  endtask
+
+  // On X three lookups of one bank to invalid entries count UNRESOLVED in A - 1, A and A + 1,
+  // and two stray responses count STRAY in A and A + 1. On Y two responses count RESULTS in A
+  // and A + 1, and two requests to outstanding tags count DUPLICATES in A and A + 1.
+  task automatic freeze_boundary_tags(int x);
+    string actions [2] = '{"freeze", "release"};
+    string clears [2] = '{"clear", "clear and freeze"};
+    int    y;
+
+    y = 1 - x;
+    open_case($sformatf("freeze boundary, tag event counters, lookups on %s", x ? "B" : "A"));
+    for (int releasing = 0; releasing < 2; releasing++) begin
+      longint       a;
+      logic [127:0] requests_y [2];
+      string        what;
+
+      what = actions[releasing];
+
+      // caches and tables emptied, then two requests outstanding in each table
+      stim.send(0, 4'd2);
+      stim.send(1, 4'd2);
+      drain();
+      for (int i = 0; i < 2; i++) begin
+        requests_y[i] = stim.install(1 + 2 * i, 1, stim.random64(), 8'h20 + i);
+        stim.headers[x].push_back(stim.install(1 + 2 * i, 0, stim.random64(), 8'h10 + i));
+        stim.headers[y].push_back(requests_y[i]);
+      end
+      stim.send(x);
+      stim.send(y);
+      drain();
+      write_command(releasing ? 32'h3 : 32'h1, clears[releasing]);
+
+      wait_queues();
+      plan_command(a);
+      idle_until(x, a - 11);
+      for (int i = 0; i < 3; i++)
+        stim.headers[x].push_back(stim.lookup(2 + 2 * i, 0, 8'h40 + i));
+      stim.send(x);
+      stim.headers[x].push_back(stim.response(8'h30));
+      stim.headers[x].push_back(stim.response(8'h31));
+      stim.send(x);
+      idle_until(y, a - 9);
+      stim.headers[y].push_back(stim.response(8'h10));
+      stim.headers[y].push_back(stim.response(8'h11));
+      stim.headers[y].push_back(requests_y[0]);
+      stim.headers[y].push_back(requests_y[1]);
+      stim.send(y);
+      timed_command(releasing ? 32'h0 : 32'h2, a, what);
+
+      drain();
+      check_counters($sformatf("after the %s", what));
+      expect_counter(x, UNRESOLVED, releasing ? 1 : 2, what);
+      expect_counter(x, STRAY, 1, what);
+      expect_counter(y, RESULTS, 1, what);
+      expect_counter(y, DUPLICATES, 1, what);
+      expect_counter(x, FLITS, releasing ? 0 : 2, what);
+      expect_counter(y, FLITS, releasing ? 0 : 1, what);
+    end
+    close_case();
+  endtask
+
+  task automatic test_freeze();
+    freeze_in_traffic();
+    freeze_boundary_flits();
+    for (int x = 0; x < 2; x++)
+      freeze_boundary_tags(x);
+  endtask
+
+  // After the measured phases the link runs on at full rate while all 32 counters are read
+  // frozen. The set must match the model and hold together with what the ports showed. The
+  // write is timed so that flits of both directions are counted in cycle A + 1.
+  task automatic frozen_readout();
+    longint a;
+
+    open_case("frozen read-out under the workload");
+    stim.traffic(600, 100, 4, 4);
+    wait_cycles(40);
+    do
+      plan_command(a);
+    while ((a - 2 - model.flits[$].cycle0) % 4 != 0);
+    timed_command(32'h2, a, "freeze under the workload");
+    check_counters("frozen under the workload");
+    if (stim.beat_queue[0].size() == 0 || stim.beat_queue[1].size() == 0)
+      fail("bench: the workload ended before the read-out");
+    check_frozen_set(command_cycle, "frozen under the workload");
+    write_command(32'h0, "release after the read-out");
+    drain();
+    case_name = "";
+  endtask
+
+  // FREEZE ACROSS RESETS
+  // STATUS is read across the reset: once bit 0 has read 1 and then 0 again, bit 1 must read 0
+  task automatic freeze_and_core_reset();
+    bit in_reset_seen;
+    int after;
+    int reads;
+
+    open_case("core reset while frozen in mid-traffic");
+    stim.install_all();
+    stim.traffic(300, 100, 1, 4, 5);
+    wait_cycles(700);
+    write_command(32'h2, "freeze before the core reset");
+    frozen_reads("frozen before the core reset");
+    fork
+      core_reset(80);
+      begin
+        in_reset_seen = 0;
+        after = 0;
+        reads = 0;
+        while (after < 3 && reads < 40) begin
+          apb_check(0, STATUS_ADDRESS, 0, 0, 0, 32'hFFFF_FFFC, 1, "STATUS across the core reset");
+          reads++;
+          if (apb_last_data[0]) begin
+            in_reset_seen = 1;
+          end else if (in_reset_seen) begin
+            after++;
+            if (apb_last_data[1])
+              fail("STATUS bit 1 reads 1 after the core reset, with bit 0 back at 0");
+          end
+        end
+        if (!in_reset_seen)
+          fail("bench: STATUS bit 0 never read 1 during the core reset");
+      end
+    join
+    if (stim.beat_queue[0].size() == 0)
+      fail("bench: the traffic ended before the core reset did");
+    wait_queues();
+    drain();
+    stim.traffic(30, 100, 1, 4, 5);
+    drain();
+    check_counters("counting again after the core reset");
+    close_case();
+  endtask
+
+  task automatic freeze_and_apb_reset();
+    open_case("APB reset while frozen in mid-traffic");
+    stim.traffic(400, 100, 1, 4, 5);
+    wait_cycles(100);
+    write_command(32'h2, "freeze before the APB reset");
+
+    apb_reset(8);
+    apb_check(0, counter_address(1, HEADERS), 0, 0, model.counter[1][HEADERS], '1, CORE_ACCESS_LIMIT,
+              "counter HEADERS of direction B first after the APB reset");
+    apb_check(0, STATUS_ADDRESS, 0, 0, 32'h2, '1, 1, "STATUS after the APB reset");
+    frozen_reads("frozen after the APB reset");
+
+    apb_reset(8);
+    write_command(32'h0, "release first after the APB reset");
+    if (stim.beat_queue[0].size() == 0)
+      fail("bench: the traffic ended before the release");
+    drain();
+    check_counters("after the APB reset while frozen");
+    close_case();
+  endtask
+
+  // An APB reset meets a write that clears and freezes, from one cycle before its setup phase
+  // to its fourth access cycle, with traffic running. The write acts whole or not at all, and
+  // STATUS bit 1 tells which. The model takes a write that acted as clearing and freezing now.
+  task automatic command_across_apb_reset();
+    string phases [6] = '{"the cycle before the setup phase", "the setup phase", "access cycle 1",
+                          "access cycle 2", "access cycle 3", "access cycle 4"};
+    string outcomes [2] = '{"lost", "acted"};
+
+    open_case("COMMAND write to clear and freeze across an APB reset");
+    stim.traffic(1000, 100, 1, 4, 5);
+    wait_cycles(50);
+    foreach (phases[phase]) begin
+      bit acted;
+
+      fork
+        begin
+          repeat (2) @(negedge apb_tick);
+          apb_psel = 1;
+          apb_penable = 0;
+          apb_pwrite = 1;
+          apb_paddr = COMMAND_ADDRESS;
+          apb_pwdata = 32'h3;
+          @(negedge apb_tick);
+          apb_penable = 1;
+        end
+        begin
+          repeat (phase + 1) @(negedge apb_tick);
+          apb_rst_n = 0;
+        end
+      join
+      repeat (2) @(negedge apb_tick);
+      apb_psel = 0;
+      apb_penable = 0;
+      repeat (6) @(negedge apb_tick);
+      apb_rst_n = 1;
+      repeat (3) @(posedge apb_tick);
+
+      apb_check(0, STATUS_ADDRESS, 0, 0, 0, 32'hFFFF_FFFD, 1, "STATUS first after the APB reset");
+      acted = apb_last_data[1];
+      $display("COMMAND write with the APB reset from %s: %s", phases[phase], outcomes[acted]);
+      if (acted) begin
+        report(model.command(cycle, 1, 1));
+        wait_cycles(2);
+        frozen_reads("cleared and frozen by the write across the APB reset");
+        write_command(32'h0, "release");
+      end else begin
+        read_counter_in_traffic(0, FLITS);
+        read_counter_in_traffic(1, HEADERS);
+      end
+    end
+    if (stim.beat_queue[0].size() == 0)
+      fail("bench: the traffic ended before the last APB reset");
+    drain();
+    check_counters("after COMMAND writes across APB resets");
+    close_case();
+  endtask
+
+  // The core domain leaves reset at the third core_clk edge that samples core_rst_n high. The
+  // release follows a falling apb_clk edge, so the domain leaves reset before the next rising
+  // one, which is edge 1. A null flit is registered at the edge that leaves reset.
+  task automatic access_after_core_reset(int edge_number, bit write);
+    string accesses [2] = '{"FLITS read", "COMMAND write to freeze"};
+    string what;
+    bit    fails;
+
+    what = $sformatf("%s with its setup phase ending at apb_clk edge %0d after the core reset", accesses[write],
+                     edge_number);
+    fails = edge_number < 3;
+    open_case(what);
+    @(posedge core_tick);
+    core_reset_request = 1;
+    wait_cycles(10);
+    @(posedge apb_tick);
+    fork
+      begin
+        @(negedge apb_tick);
+        @(posedge core_tick);
+        core_reset_request = 0;
+        wait_cycles(2);
+        stim.send(0, 4'd0);
+      end
+      begin
+        repeat (edge_number - 1) @(negedge apb_tick);
+        if (write)
+          apb_check(1, COMMAND_ADDRESS, 32'h2, fails, 0, 0, CORE_ACCESS_LIMIT, "the write");
+        else
+          apb_check(0, counter_address(0, FLITS), 0, fails, fails ? 0 : 1, '1, CORE_ACCESS_LIMIT, "the read");
+      end
+    join
+    if (setup_core_edges != edge_number)
+      fail($sformatf("bench: setup phase ended at apb_clk edge %0d after the core left reset", setup_core_edges));
+
+    wait_cycles(40);
+    apb_check(0, STATUS_ADDRESS, 0, 0, write && !fails ? 32'h2 : 32'h0, '1, 1, "STATUS");
+    stim.send(0, 4'd0);
+    stim.send(1, 4'd0);
+    drain();
+    apb_check(0, counter_address(0, FLITS), 0, 0, write && !fails ? 1 : 2, '1, CORE_ACCESS_LIMIT,
+              "FLITS of A after one more flit");
+    apb_check(0, counter_address(1, FLITS), 0, 0, write && !fails ? 0 : 1, '1, CORE_ACCESS_LIMIT,
+              "FLITS of B after one more flit");
+    if (write && !fails)
+      write_command(32'h0, "release");
+    close_case();
+  endtask
+
+  // A write that sets FREEZE, met by a core reset at each phase of its handshake, is lost or
+  // acts after the reset. STATUS bit 1 tells which, and the counters must agree with it.
+  task automatic freeze_across_core_reset();
+    open_case("COMMAND write to freeze across a core reset");
+    for (int k = 0; k < 8; k++) begin
+      bit frozen;
+      fork
+        apb_access(1, COMMAND_ADDRESS, 32'h2);
+        begin
+          wait_cycles(7 * k);
+          core_reset(8);
+        end
+      join
+      if (apb_last_cycles > CORE_ACCESS_LIMIT)
+        fail($sformatf("COMMAND write across a core reset answered after %0d cycles", apb_last_cycles));
+      wait_cycles(40);
+      apb_check(0, STATUS_ADDRESS, 0, 0, 0, 32'hFFFF_FFFD, 1, "STATUS after a COMMAND write across a core reset");
+      frozen = apb_last_data[1];
+      report(model.command(cycle, 0, frozen));
+      $display("COMMAND write with the core reset %0d cycles in: pslverr %b, FREEZE %b", 7 * k, apb_last_error,
+               frozen);
+      stim.send(0, 4'd0);
+      stim.send(1, 4'd0);
+      drain();
+      for (int d = 0; d < 2; d++)
+        apb_check(0, counter_address(d, FLITS), 0, 0, model.counter[d][FLITS], '1, CORE_ACCESS_LIMIT,
+                  $sformatf("FLITS of %s after a COMMAND write across a core reset", d ? "B" : "A"));
+      if (frozen)
+        write_command(32'h0, "release");
+    end
+    close_case();
+  endtask
+
   // MODEL COUNTEREXAMPLES
   // Each counterexample of the protocol models becomes one case here, next to the pipeline
   // corner cases that the models were built to explore.
@@ -2803,7 +3544,6 @@
 
     // counters cleared, so that they hold this case alone
     apb_check(1, COMMAND_ADDRESS, 1, 0, 0, 0, CORE_ACCESS_LIMIT, "COMMAND clear");
-    model.clear_counters();
 
     flit[0] = stim.install(18, 0, stim.random64(), tag[1]);
     flit[1] = stim.reserved_kind(stim.chance(50) ? 0 : 3);
@@ -2899,7 +3639,10 @@
     start();
 
     case (test_name)
-      "workload":    test_workload();
+      "workload": begin
+        test_workload();
+        frozen_readout();
+      end
       "review":      test_review();
       "contention":  test_contention();
       "tags":        test_tags();
