`timescale 1ns/1ps

module toyon_tld_tb;

  import tld_ref_model::*;
  import tld_tb_pkg::*;

  localparam real         APB_PERIOD_NS  = 10.0;
  localparam real         TS_PERIOD_NS   = 4.0;
  localparam real         SCAN_PERIOD_NS = 10.0;
  localparam logic [31:0] ID_VALUE       = 32'h544C_0104;   // D = 4
  localparam int          CORE_ACCESS_LIMIT = 16;

  localparam logic [11:0] ID_ADDRESS        = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS   = 12'h008;
  localparam logic [11:0] TIME_LOW_ADDRESS  = 12'h010;
  localparam logic [11:0] TIME_HIGH_ADDRESS = 12'h014;

  // PORTS
  logic          core_clk = 0;
  logic          core_rst_n = 0;
  logic          apb_clk = 0;
  logic          apb_rst_n = 0;
  logic          ts_clk = 0;
  logic          scan_clk = 0;
  logic [511:0]  flit_a_data = '0;
  logic          flit_a_valid = 0;
  logic          flit_a_first = 0;
  logic [511:0]  flit_b_data = '0;
  logic          flit_b_valid = 0;
  logic          flit_b_first = 0;
  logic [255:0]  rec_a_data;
  logic          rec_a_valid;
  logic [255:0]  rec_b_data;
  logic          rec_b_valid;
  logic [127:0]  lat_data;
  logic          lat_valid;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [47:0]   ts_gray = '0;
  logic          scan_mode = 0;
  logic          scan_en = 0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  toyon_tld dut (
    .flit_a_data (flit_a_data),
    .flit_a_valid(flit_a_valid),
    .flit_a_first(flit_a_first),
    .flit_b_data (flit_b_data),
    .flit_b_valid(flit_b_valid),
    .flit_b_first(flit_b_first),
    .rec_a_data  (rec_a_data),
    .rec_a_valid (rec_a_valid),
    .rec_b_data  (rec_b_data),
    .rec_b_valid (rec_b_valid),
    .lat_data    (lat_data),
    .lat_valid   (lat_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ts_clk      (ts_clk),
    .ts_gray     (ts_gray),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string           test_name = "";
  longint unsigned seed = 1;
  real             core_period_ns = 0.94118;
  int              flip_row = -1;
  longint          watchdog_ns = 300000;
  tld_model        model;
  tld_stimulus     stim;

  // FAILURES
  int failures = 0;
  longint cycle = 0;
  string case_name = "";                // directed case, named in every failure inside it

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d (%0t): %s%s", cycle, $realtime, case_name == "" ? "" : {case_name, ": "},
             message);
    if (failures >= 20) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void report(string message);
    if (message != "")
      fail(message);
  endfunction

  // CLOCKS
  // In the scan run the functional clocks stop and every domain runs on scan_clk, so the
  // bench follows the clock that scan_mode selects.
  bit  functional_clocks = 1;
  bit  scan_clock_on = 1;
  wire core_tick = scan_mode ? scan_clk : core_clk;
  wire apb_tick = scan_mode ? scan_clk : apb_clk;
  wire ts_tick = scan_mode ? scan_clk : ts_clk;

  initial begin : core_clock_generator
    longint edges = 0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      edges++;
      #(edges * core_period_ns / 2.0 - $realtime);
      core_clk = functional_clocks ? ~core_clk : 1'b0;
    end
  end

  initial begin : apb_clock_generator
    #2.1;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = functional_clocks ? ~apb_clk : 1'b0;
  end

  initial begin : ts_clock_generator
    #1.3;
    forever #(TS_PERIOD_NS / 2.0) ts_clk = functional_clocks ? ~ts_clk : 1'b0;
  end

  initial begin : scan_clock_generator
    #0.7;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
  end

  // TIME BASE
  logic [47:0] ts_count = '0;

  function automatic logic [47:0] gray(logic [47:0] value);
    return value ^ (value >> 1);
  endfunction

  // In scan mode the count moves on every fourth scan_clk edge, so the lag bound keeps its
  // meaning when the whole block runs on one clock.
  logic [1:0] scan_divider = '0;

  always @(posedge ts_tick) begin
    scan_divider <= scan_divider + 2'd1;
    if (!scan_mode || scan_divider == 2'd3) begin
      ts_count <= ts_count + 48'd1;
      ts_gray <= gray(ts_count + 48'd1);
    end
  end

  always @(posedge core_tick)
    cycle <= cycle + 1;

  // WATCHDOG
  // A long case moves the limit on before it starts.
  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    while ($realtime < real'(watchdog_ns))
      #(real'(watchdog_ns) - $realtime);
    fail($sformatf("watchdog: run %s not finished after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // BEAT QUEUES
  logic [511:0] held_data [2];
  longint       mark_cycle [256];
  realtime      mark_time [256];

  // DIRECTED EXPECTATIONS
  // A directed case states the outcome of chosen records and results itself, apart from the
  // model. A record is found by its header, a result by its half and tag, each in the order
  // given. A result expected absent must not appear before the case closes.
  class record_expectation;
    int           direction;
    logic [127:0] header;
    logic [3:0]   flags;
    bit           address_known;
    logic [63:0]  address;
    string        what;
  endclass

  class result_expectation;
    int          direction;
    logic [7:0]  tag;
    bit          present;
    logic [5:0]  stream;
    logic [7:0]  opcode;
    longint      latency_low;
    longint      latency_high;
    string       what;
  endclass

  record_expectation expected_records [2][$];
  result_expectation expected_results [2][$];
  int                tag_results [2][256];     // valid halves seen per tag

  function automatic void expect_record(int d, logic [127:0] header, logic [3:0] flags, string what,
                                        bit address_known = 0, logic [63:0] address = '0);
    record_expectation e;
    e = new;
    e.direction = d;
    e.header = header;
    e.flags = flags;
    e.address_known = address_known;
    e.address = address;
    e.what = what;
    expected_records[d].push_back(e);
  endfunction

  // d is the direction of the response; request is the header that the result must carry
  function automatic void expect_result(int d, int tag, bit present, string what, logic [127:0] request = '0,
                                        longint latency_low = 0, longint latency_high = 64'h00FF_FFFF_FFFF);
    result_expectation e;
    e = new;
    e.direction = d;
    e.tag = tag[7:0];
    e.present = present;
    e.stream = request[15:10];
    e.opcode = request[9:2];
    e.latency_low = latency_low;
    e.latency_high = latency_high;
    e.what = what;
    expected_results[d].push_back(e);
  endfunction

  function automatic void check_expected_record(int d, logic [255:0] data);
    foreach (expected_records[d][i]) begin
      record_expectation e;
      e = expected_records[d][i];
      if (e.header != data[127:0])
        continue;
      if (data[255:252] != e.flags)
        fail($sformatf("%s: record flags %b, expected %b (record %h)", e.what, data[255:252], e.flags, data));
      else if (e.address_known && data[191:128] != e.address)
        fail($sformatf("%s: record address %h, expected %h", e.what, data[191:128], e.address));
      expected_records[d].delete(i);
      return;
    end
  endfunction

  function automatic void check_expected_result(int d, logic [63:0] half);
    tag_results[d][half[9:2]]++;
    foreach (expected_results[d][i]) begin
      result_expectation e;
      e = expected_results[d][i];
      if (e.tag != half[9:2])
        continue;
      if (!e.present)
        fail($sformatf("%s: result for tag %h on half %0d, expected none (stray): %h", e.what, e.tag, d, half));
      else if (half[15:10] != e.stream || half[23:16] != e.opcode)
        fail($sformatf("%s: result for tag %h carries stream %0d opcode %h, expected stream %0d opcode %h", e.what,
                       e.tag, half[15:10], half[23:16], e.stream, e.opcode));
      else if (longint'(half[63:24]) < e.latency_low || longint'(half[63:24]) > e.latency_high)
        fail($sformatf("%s: result for tag %h latency %0d, expected %0d to %0d", e.what, e.tag, half[63:24],
                       e.latency_low, e.latency_high));
      expected_results[d].delete(i);
      return;
    end
  endfunction

  task automatic open_case(string name);
    drain();
    case_name = name;
    $display("case %s", name);
  endtask

  // Drains the traffic and reports what was expected and never seen
  task automatic settle_expectations();
    drain();
    for (int d = 0; d < 2; d++) begin
      foreach (expected_records[d][i])
        fail($sformatf("%s: record of header %h on direction %s never seen", expected_records[d][i].what,
                       expected_records[d][i].header, d ? "B" : "A"));
      foreach (expected_results[d][i])
        if (expected_results[d][i].present)
          fail($sformatf("%s: result for tag %h on half %0d never seen", expected_results[d][i].what,
                         expected_results[d][i].tag, d));
      expected_records[d].delete();
      expected_results[d].delete();
    end
  endtask

  // Every counter is read at the end of the run, so a case reads only those of its rules
  task automatic close_case();
    int counters [6] = '{UNRESOLVED, FRAMING_ERRORS, SEQUENCE_ERRORS, STRAY, DUPLICATES, RESULTS};
    settle_expectations();
    for (int d = 0; d < 2; d++)
      foreach (counters[i]) begin
        apb_chain = d < 1 || i < 5;
        apb_check(0, counter_address(d, counters[i]), 0, 0, model.counter[d][counters[i]], '1, CORE_ACCESS_LIMIT,
                  $sformatf("end of case: counter %s of direction %s", counter_name(counters[i]), d ? "B" : "A"));
      end
    apb_chain = 0;
    case_name = "";
  endtask

  // CORE RESET AND OUTPUT CHECKS
  bit           core_reset_request = 1;
  longint       reset_fall_cycle = 0;
  longint       reset_release_cycle = -1;
  bit           power_up = 1;
  bit           outputs_flushed = 1;
  logic [255:0] last_record [2];
  logic [127:0] last_latency = '0;

  function automatic void check_core_outputs();
    logic [255:0] record_data [2];
    logic         record_valid [2];
    bit           resetting;
    bit           optional;

    record_data[0] = rec_a_data;
    record_data[1] = rec_b_data;
    record_valid[0] = rec_a_valid;
    record_valid[1] = rec_b_valid;

    resetting = reset_release_cycle < 0 || cycle <= reset_release_cycle + 2;
    if (!resetting && cycle == reset_release_cycle + 3) begin
      power_up = 0;
      last_record[0] = '0;
      last_record[1] = '0;
      last_latency = '0;
    end

    if (resetting) begin
      if (power_up)
        return;
      optional = cycle <= reset_fall_cycle + 3;
      if (!optional && !outputs_flushed) begin
        model.flush_outputs();
        outputs_flushed = 1;
      end
      if (optional) begin
        for (int d = 0; d < 2; d++)
          if (record_valid[d])
            report(model.take_record(d, cycle, record_data[d]));
        report(model.check_latency(cycle, lat_valid, lat_data, 1));
      end else begin
        if (rec_a_valid || rec_b_valid || lat_valid)
          fail($sformatf("output valid during core reset (fell in cycle %0d): rec_a %b rec_b %b lat %b",
                         reset_fall_cycle, rec_a_valid, rec_b_valid, lat_valid));
      end
      return;
    end

    for (int d = 0; d < 2; d++) begin
      if (record_valid[d]) begin
        report(model.take_record(d, cycle, record_data[d]));
        check_expected_record(d, record_data[d]);
      end else if (record_data[d] !== last_record[d])
        fail($sformatf("rec_%s_data changed while rec_%s_valid is low: %h", d ? "b" : "a", d ? "b" : "a",
                       record_data[d]));
      last_record[d] = record_data[d];
    end

    report(model.check_latency(cycle, lat_valid, lat_data, 0));
    if (lat_valid)
      for (int d = 0; d < 2; d++)
        if (lat_data[64 * d])
          check_expected_result(d, lat_data[64 * d +: 64]);
    if (!lat_valid && lat_data !== last_latency)
      fail($sformatf("lat_data changed while lat_valid is low: %h", lat_data));
    last_latency = lat_data;
  endfunction

  function automatic void drive_core_reset();
    if (core_reset_request && core_rst_n) begin
      core_rst_n = 0;
      reset_fall_cycle = cycle;
      reset_release_cycle = -1;
      outputs_flushed = 0;
      model.core_reset(1, cycle);
    end else if (!core_reset_request && !core_rst_n) begin
      core_rst_n = 1;
      reset_release_cycle = cycle;
      model.core_reset(0, cycle);
    end
  endfunction

  function automatic void drive_beats();
    beat_t b [2];
    for (int d = 0; d < 2; d++) begin
      if (stim.beat_queue[d].size() > 0) begin
        b[d] = stim.beat_queue[d].pop_front();
        if (b[d].mark != 0) begin
          mark_cycle[b[d].mark] = cycle;
          mark_time[b[d].mark] = $realtime;
        end
      end else begin
        b[d] = '0;
      end
      if (b[d].valid)
        held_data[d] = b[d].data;
      model.beat(d, cycle, b[d].valid, b[d].first, held_data[d]);
    end
    flit_a_valid = b[0].valid;
    flit_a_first = b[0].first;
    flit_a_data = held_data[0];
    flit_b_valid = b[1].valid;
    flit_b_first = b[1].first;
    flit_b_data = held_data[1];
  endfunction

  // Outputs are sampled and inputs driven in the middle of each core cycle; cycle n runs
  // from rising edge n to n + 1, and a beat driven in cycle n is registered at edge n + 1.
  always @(negedge core_tick) begin
    model.note_cycle(cycle, ts_count);
    check_core_outputs();
    drive_core_reset();
    drive_beats();
    report(model.process_events(cycle));
    report(model.resolve_pending());
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_tick);
  endtask

  task automatic core_reset(int length);
    @(posedge core_tick);
    core_reset_request = 1;
    repeat (length) @(posedge core_tick);
    core_reset_request = 0;
  endtask

  task automatic wait_queues();
    while (stim.beat_queue[0].size() > 0 || stim.beat_queue[1].size() > 0)
      @(posedge core_tick);
  endtask

  task automatic drain();
    int waited;
    wait_queues();
    waited = 0;
    while (!model.idle() || model.pending.size() > 0) begin
      @(posedge core_tick);
      waited++;
      if (waited > 60) begin
        fail($sformatf("outputs still expected %0d cycles after the last beat: records %0d/%0d results %0d/%0d pending %0d",
                       waited, model.records[0].size(), model.records[1].size(), model.results[0].size(),
                       model.results[1].size(), model.pending.size()));
        model.flush_outputs();
        model.pending.delete();
        break;
      end
    end
    wait_cycles(20);
  endtask

  // APB MASTER
  // Inputs change at the falling edge; outputs are sampled just before the rising edge.
  logic [31:0] apb_last_data;
  logic        apb_last_error;
  int          apb_last_cycles;
  longint      apb_start_cycle;
  logic [47:0] apb_start_time;
  logic [47:0] apb_end_time;
  logic [31:0] apb_floor [2][16];

  // With apb_chain set, an access ends in the setup phase of the next one, back to back
  bit          apb_chain = 0;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data);
    if (!(apb_psel && !apb_penable))
      @(negedge apb_tick);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    apb_start_cycle = cycle;
    apb_start_time = ts_count;
    apb_floor = model.counter_history[(cycle < 40 ? 0 : cycle - 40) % HISTORY];
    @(negedge apb_tick);
    apb_penable = 1;
    apb_last_cycles = 0;
    forever begin
      #(APB_PERIOD_NS / 2.0 - 0.05);
      apb_last_cycles++;
      if (apb_pready === 1'b1)
        break;
      if (apb_last_cycles >= 64) begin
        fail($sformatf("APB access to %h not answered in %0d cycles", address, apb_last_cycles));
        break;
      end
      @(negedge apb_tick);
    end
    apb_last_data = apb_prdata;
    apb_last_error = apb_pslverr;
    apb_end_time = ts_count;
    @(negedge apb_tick);
    apb_psel = apb_chain;
    apb_penable = 0;
  endtask

  // care selects the read data bits that are checked
  task automatic apb_check(bit write, logic [11:0] address, logic [31:0] write_data, bit error,
                           logic [31:0] data, logic [31:0] care, int limit, string what);
    apb_access(write, address, write_data);
    if (apb_last_cycles > limit)
      fail($sformatf("%s: answered after %0d access cycles, limit %0d", what, apb_last_cycles, limit));
    if (apb_last_error !== error)
      fail($sformatf("%s: pslverr %b, expected %b", what, apb_last_error, error));
    if (!write && ((apb_last_data ^ data) & care) != 0)
      fail($sformatf("%s: read %h, expected %h", what, apb_last_data, data));
  endtask

  function automatic logic [11:0] counter_address(int d, int n);
    return 12'(d ? 12'h200 : 12'h100) + 12'(4 * n);
  endfunction

  task automatic check_counters(string what);
    for (int d = 0; d < 2; d++)
      for (int n = 0; n < 16; n++) begin
        apb_chain = d < 1 || n < 15;
        apb_check(0, counter_address(d, n), 0, 0, model.counter[d][n], '1, CORE_ACCESS_LIMIT,
                  $sformatf("%s: counter %s of direction %s", what, counter_name(n), d ? "B" : "A"));
      end
    apb_chain = 0;
  endtask

  task automatic read_counter(int d, int n, output logic [31:0] value);
    apb_access(0, counter_address(d, n), 0);
    if (apb_last_error || apb_last_cycles > CORE_ACCESS_LIMIT)
      fail($sformatf("counter %s of direction %s: pslverr %b after %0d cycles", counter_name(n), d ? "B" : "A",
                     apb_last_error, apb_last_cycles));
    value = apb_last_data;
  endtask

  // A read during traffic returns the count of some cycle of the access. The design counts
  // an event a few cycles after the model does, so the lower bound is taken 40 cycles back.
  task automatic read_counter_in_traffic(int d, int n);
    logic [31:0] low;
    apb_access(0, counter_address(d, n), 0);
    low = apb_floor[d][n];
    if (apb_last_error || apb_last_cycles > CORE_ACCESS_LIMIT)
      fail($sformatf("counter %s read during traffic: pslverr %b after %0d cycles", counter_name(n),
                     apb_last_error, apb_last_cycles));
    else if (apb_last_data < low || apb_last_data > model.counter[d][n])
      fail($sformatf("counter %s of direction %0d read %0d during traffic, expected %0d to %0d", counter_name(n),
                     d, apb_last_data, low, model.counter[d][n]));
  endtask

  // TIME_LOW, then TIME_HIGH, against the time base lagged by 1 to 4 periods
  task automatic check_time(string what);
    logic [47:0] low_bound;
    logic [47:0] high_bound;
    logic [31:0] time_low;
    logic [47:0] value;
    apb_check(0, TIME_LOW_ADDRESS, 0, 0, 0, 0, CORE_ACCESS_LIMIT, {what, ": TIME_LOW"});
    time_low = apb_last_data;
    low_bound = apb_start_time;
    high_bound = apb_end_time;
    apb_check(0, TIME_HIGH_ADDRESS, 0, 0, 0, 0, 1, {what, ": TIME_HIGH"});
    value = {apb_last_data[15:0], time_low};
    if (difference48(high_bound, value) < 1 || difference48(low_bound, value) > 4)
      fail($sformatf("%s: timestamp %h outside ts count %h..%h lagged by 1 to 4", what, value, low_bound,
                     high_bound));
  endtask

  // APB RESET
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_power_up = 1;

  initial begin : apb_reset_monitor
    forever begin
      @(negedge apb_tick);
      #(APB_PERIOD_NS / 2.0 - 0.05);
      if (!apb_power_up && apb_low_edges >= 4 && apb_high_edges < 3 && apb_pready !== 1'b0)
        fail("apb_pready not low during APB reset");
      if (!apb_rst_n) begin
        if (apb_high_edges > 0)
          apb_low_edges = 0;
        apb_high_edges = 0;
        apb_low_edges++;
      end else if (apb_high_edges < 1000) begin
        apb_high_edges++;
      end
    end
  end

  // Returns in the cycle after the third edge that samples apb_rst_n high
  task automatic apb_reset(int length);
    @(negedge apb_tick);
    apb_rst_n = 0;
    repeat (length) @(negedge apb_tick);
    apb_rst_n = 1;
    repeat (3) @(posedge apb_tick);
    apb_power_up = 0;
  endtask

  // START
  task automatic start();
    logic [47:0] ts_start;
    ts_start = test_name == "apb" ? 48'h0012_FFFF_FF00 : stim.random64() & 48'h00FF_FFFF_FFFF;
    void'($value$plusargs("ts_start=%h", ts_start));
    ts_count = ts_start;
    ts_gray = gray(ts_start);
    for (int d = 0; d < 2; d++) begin
      held_data[d] = '0;
      last_record[d] = '0;
    end
    foreach (mark_cycle[i])
      mark_cycle[i] = -1;

    fork
      apb_reset(10);
      begin
        repeat (12) @(posedge core_tick);
        core_reset_request = 0;
      end
    join
    wait_cycles(4);
  endtask

  task automatic finish_run();
    drain();
    wait_cycles(40);
    check_counters("end of run");
    if (model.records[0].size() != 0 || model.records[1].size() != 0 || model.pending.size() != 0)
      fail("expected outputs left over at the end");
    if (flip_row >= 0 && model.ambiguous_parity != 0)
      fail($sformatf("%0d table parity cases were hidden by a possible write buffer hit; the test must avoid them",
                     model.ambiguous_parity));
    $display("run %s: %0d cycles, %0d flits A, %0d flits B, %0d results, %0d latencies unchecked after reset",
             test_name, cycle, model.flit_count[0], model.flit_count[1], model.results_seen, model.latency_unchecked);
    for (int d = 0; d < 2; d++) begin
      string line;
      line = $sformatf("counters %s:", d ? "B" : "A");
      for (int n = 0; n < 16; n++)
        line = {line, $sformatf(" %s=%0d", counter_name(n), model.counter[d][n])};
      $display("%s", line);
    end
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint first_beat;
    longint final_record;
    int     worst;
    int     missed_before;
    int     expected_before;
    real    cycles_per_flit;

    stim.install_all();
    drain();

    stim.traffic(2000, 100, 4, 4, 0, 0, 0, 1);
    stim.traffic(1000, 74, 4, 4, 0, 0, 0, 2);
    stim.beat_queue[0].push_back('{valid: 0, first: 0, data: '0, mark: 8'd3});
    while (mark_cycle[2] < 0)
      @(posedge core_tick);
    missed_before = model.results_missed;
    expected_before = model.results_expected;
    drain();

    first_beat = mark_cycle[1];
    final_record = 0;
    worst = 0;
    foreach (model.flits[i]) begin
      tld_flit f;
      f = model.flits[i];
      if (f.beat0_cycle < first_beat || f.records == 0)
        continue;
      if (f.beat0_cycle < mark_cycle[2] && f.last_record_cycle > final_record)
        final_record = f.last_record_cycle;
      if (!f.contended && f.last_record_cycle - f.cycle0 > worst)
        worst = int'(f.last_record_cycle - f.cycle0);
    end
    cycles_per_flit = real'(final_record - first_beat + 1) / 2000.0;
    $display("FIGURE cycles_per_flit %.4f", cycles_per_flit);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_drops %0d", model.results_missed - missed_before);
    $display("FIGURE occupancy_start_ns %0d", longint'(mark_time[2]));
    $display("FIGURE occupancy_end_ns %0d", longint'(mark_time[3]));
    $display("workload: %0d results in the 74%% phase", model.results_expected - expected_before);
    if (cycles_per_flit > 4.02)
      fail($sformatf("cycles per flit %.4f above 4.02", cycles_per_flit));
    if (worst > 14)
      fail($sformatf("latency %0d cycles above 14", worst));
    if (model.results_missed != missed_before)
      fail("latency results dropped at 74% occupancy");
    for (int d = 0; d < 2; d++)
      if (model.counter[d][STRAY] != 0 || model.counter[d][DUPLICATES] != 0 || model.counter[d][UNRESOLVED] != 0)
        fail($sformatf("workload traffic on direction %0d made %0d stray, %0d duplicate and %0d unresolved headers", d,
                       model.counter[d][STRAY], model.counter[d][DUPLICATES], model.counter[d][UNRESOLVED]));
  endtask

  // REVIEW FINDINGS
  task automatic review_r1();
    logic [63:0] address [2][4];
    foreach (address[d, i])
      address[d][i] = stim.random64();

    // install in N, lookups in N+1 and N+2, back to back
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(5, 2, address[d][0]));
      stim.headers[d].push_back(stim.install(9, 0, address[d][1]));
      stim.headers[d].push_back(stim.lookup(4, 1));
      stim.headers[d].push_back(stim.install(20, 3, address[d][2]));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(5, 2));
      stim.headers[d].push_back(stim.install(5, 2, address[d][3]));
      stim.headers[d].push_back(stim.lookup(5, 2));
      stim.headers[d].push_back(stim.lookup(9, 0));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(5, 2));
      stim.headers[d].push_back(stim.lookup(9, 0));
      stim.headers[d].push_back(stim.lookup(20, 3));
      stim.headers[d].push_back(stim.install(21, 1, stim.random64()));
      stim.send(d);
    end
    stim.align();

    // four installs to one bank, then lookups
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(6, 0, stim.random64()));
      stim.headers[d].push_back(stim.install(8, 1, stim.random64()));
      stim.headers[d].push_back(stim.install(10, 2, stim.random64()));
      stim.headers[d].push_back(stim.install(12, 3, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(12, 3));
      stim.headers[d].push_back(stim.lookup(6, 0));
      stim.headers[d].push_back(stim.lookup(10, 2));
      stim.headers[d].push_back(stim.lookup(8, 1));
      stim.send(d);
      for (int i = 0; i < 4; i++)
        stim.headers[d].push_back(stim.install(9, 1, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(9, 1));
      stim.headers[d].push_back(stim.install(7, 2, stim.random64()));
      stim.headers[d].push_back(stim.lookup(7, 2));
      stim.headers[d].push_back(stim.lookup(9, 1));
      stim.send(d);
    end
    stim.align();

    // last header of N installs, first header of N+1 looks up
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(40, 0, stim.random64()));
      stim.headers[d].push_back(stim.install(41, 0, stim.random64()));
      stim.headers[d].push_back(stim.install(42, 0, stim.random64()));
      stim.headers[d].push_back(stim.install(33, 1, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(33, 1));
      stim.headers[d].push_back(stim.lookup(40, 0));
      stim.send(d);
    end
    stim.align();
    drain();
  endtask

  task automatic review_r2();
    wait_cycles(80);
    for (int d = 0; d < 2; d++) begin
      stim.fixed_slots = '{1, 2, 3, 5};
      stim.headers[d].push_back(stim.install(11, 3, stim.random64()));
      stim.headers[d].push_back(stim.lookup(11, 3));
      stim.headers[d].push_back(stim.response(8'hA0 + d));
      stim.headers[d].push_back(stim.lookup(9, 1));
      stim.send(d);
    end
    drain();
    wait_cycles(80);
    stim.fixed_slots = '{1, 2, 3, 4};
    stim.headers[1].push_back(stim.lookup(11, 3));
    stim.headers[1].push_back(stim.install(13, 0, stim.random64()));
    stim.headers[1].push_back(stim.lookup(13, 0));
    stim.headers[1].push_back(stim.reserved_kind(3));
    stim.send(1);
    drain();
  endtask

  task automatic review_r5();
    for (int i = 0; i < 4; i++) begin
      stim.headers[0].push_back(stim.request(i, 8'h60 + i, 1, 0, stim.random64()));
      stim.headers[1].push_back(stim.request(i, 8'h70 + i, 0, 0, stim.random64()));
    end
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();
    for (int i = 0; i < 4; i++) begin
      stim.headers[0].push_back(stim.response(8'h70 + i));
      stim.headers[1].push_back(stim.response(8'h60 + i));
    end
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();
  endtask

  // Every tag of both tables outstanding, then only responses, four a flit, on both
  // directions: at 74% occupancy placed at random, or at full rate with the directions aligned
  task automatic latency_bursts(bit full_rate);
    logic [127:0] requests [2][256];
    int           order [$];
    int           missed_before;

    if (full_rate)
      open_case("latency bursts at full rate");
    else
      open_case("latency bursts at 74% occupancy");
    for (int d = 0; d < 2; d++)
      for (int t = 0; t < 256; t++) begin
        requests[d][t] = stim.request(t % 64, t, 1, t / 64, stim.random64());
        stim.headers[d].push_back(requests[d][t]);
        if (t % 4 == 3)
          stim.send(d);
      end
    stim.align();
    drain();
    for (int d = 0; d < 2; d++) begin
      int valid;
      valid = 0;
      foreach (model.table_valid[d][t])
        valid += model.table_valid[d][t];
      if (valid != 256)
        fail($sformatf("bench: table %s holds %0d requests before the burst, not 256", d ? "B" : "A", valid));
    end

    missed_before = model.results_missed;
    foreach (tag_results[d, t])
      tag_results[d][t] = 0;
    for (int d = 0; d < 2; d++) begin
      order.delete();
      for (int t = 0; t < 256; t++)
        order.push_back(t);
      stim.shuffle(order);
      foreach (order[i]) begin
        stim.headers[d].push_back(stim.response(order[i]));
        expect_result(d, order[i], 1, "burst response", requests[1 - d][order[i]]);
      end
      if (full_rate)
        stim.send_spread(d, 64);
      else
        stim.send_spread(d, 87);
    end
    stim.align();
    settle_expectations();
    for (int d = 0; d < 2; d++)
      foreach (tag_results[d][t])
        if (tag_results[d][t] != 1)
          fail($sformatf("tag %h on half %0d gave %0d results in the burst, expected 1", 8'(t), d, tag_results[d][t]));
    if (model.results_missed != missed_before)
      fail($sformatf("%0d results dropped in the burst", model.results_missed - missed_before));
    close_case();
  endtask

  // Two pairs of aligned flits back to back, each flit with four responses, after an idle gap
  task automatic latency_aligned_pairs();
    logic [127:0] requests [2][8];

    open_case("latency bursts, two successive aligned pairs");
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 8; i++) begin
        requests[d][i] = stim.request(40 + i, 8'h18 + 8 * d + i, 1, 2, stim.random64());
        stim.headers[d].push_back(requests[d][i]);
      end
      stim.send_spread(d, 2);
    end
    stim.align();
    drain();
    wait_cycles(100);
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 8; i++) begin
        stim.headers[d].push_back(stim.response(8'h18 + 8 * (1 - d) + (i ^ 5)));
        expect_result(d, 8'h18 + 8 * (1 - d) + (i ^ 5), 1, "aligned pair response", requests[1 - d][i ^ 5]);
      end
      stim.send_spread(d, 2);
    end
    stim.align();
    close_case();
  endtask

  task automatic review_r6();
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(2, 0, stim.random64()));
      stim.headers[d].push_back(stim.install(4, 1, stim.random64()));
      stim.headers[d].push_back(stim.install(6, 2, stim.random64()));
      stim.headers[d].push_back(stim.install(8, 3, stim.random64()));
      stim.send(d);
    end
    stim.align();
    drain();
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.lookup(2, 0));
      stim.headers[d].push_back(stim.lookup(4, 1));
      stim.headers[d].push_back(stim.lookup(6, 2));
      stim.headers[d].push_back(stim.lookup(8, 3));
      stim.send(d);
      for (int k = 0; k < 6; k++) begin
        stim.headers[d].push_back(stim.install(30 + k, k % 4, stim.random64()));
        stim.headers[d].push_back(stim.lookup(2, 0));
        stim.headers[d].push_back(stim.lookup(5, 2));
        stim.headers[d].push_back(stim.install(50 + k, 1, stim.random64()));
        stim.send(d);
      end
    end
    stim.align();
    drain();

    // a lone contended flit after an idle gap, on each direction
    for (int d = 0; d < 2; d++) begin
      wait_cycles(80);
      stim.headers[d].push_back(stim.lookup(8, 3));
      stim.headers[d].push_back(stim.lookup(6, 2));
      stim.headers[d].push_back(stim.lookup(4, 1));
      stim.headers[d].push_back(stim.lookup(2, 0));
      stim.send(d);
      drain();
    end
  endtask

  task automatic review_r4_idle();
    wait_cycles(400);
    stim.headers[0].push_back(stim.request(17, 8'h44, 0, 1, stim.random64()));
    stim.send(0);
    wait_cycles(200);
    stim.headers[1].push_back(stim.response(8'h44));
    stim.send(1);
    drain();
  endtask

  task automatic review_r3_r4_reset();
    tld_flit release_flit;

    stim.headers[0].push_back(stim.install(18, 2, stim.random64(), 8'h33));
    stim.headers[1].push_back(stim.install(18, 2, stim.random64(), 8'h34));
    stim.send(0);
    stim.send(1);
    drain();
    check_counters("before core reset");
    wait_cycles(60);

    // reset with the link idle; the flit registered at the release edge carries a request
    // Tag 33 is requested again ahead of any flit on B, so only the reset of table A keeps it
    // from counting as a duplicate. B's null flit one cycle later clears table A by itself,
    // after that request and before the request to tag 45, so that the response to tag 45
    // comes in a checked flit.
    core_reset(10);
    wait_cycles(2);
    stim.headers[0].push_back(stim.request(19, 8'h33, 1, 1, stim.random64()));
    stim.headers[0].push_back(stim.request(19, 8'h45, 1, 2, stim.random64()));
    stim.headers[0].push_back(stim.lookup(18, 2, stim.filler_tag()));
    stim.send(0);
    stim.idle(1, 1);
    stim.send(1, 4'd0);
    drain();
    apb_check(0, counter_address(0, DUPLICATES), 0, 0, 0, '1, CORE_ACCESS_LIMIT,
              "request to a tag valid before the core reset: counter DUPLICATES of direction A");
    release_flit = null;
    foreach (model.flits[i])
      if (model.flits[i].direction == 0)
        release_flit = model.flits[i];
    if (release_flit == null || release_flit.beat0_cycle != reset_release_cycle + 2)
      fail("flit at the release edge was not decoded");

    // responses to tags 33 and 34 are stray, the one to tag 45 gives a result
    wait_cycles(100);
    stim.headers[1].push_back(stim.response(8'h33));
    stim.headers[1].push_back(stim.response(8'h45));
    stim.headers[0].push_back(stim.response(8'h34));
    stim.send(1);
    stim.send(0);
    drain();
  endtask

  task automatic review_r8();
    wait_cycles(100);
    for (int i = 0; i < 3; i++)
      stim.headers[0].push_back(stim.random_slot());
    stim.send(0, 4'd6);
    drain();
    wait_cycles(100);
    stim.headers[1].push_back(stim.reserved_kind(0));
    stim.send(1);
    drain();
    wait_cycles(100);
    for (int i = 0; i < 5; i++)
      stim.headers[1].push_back(stim.install(i, 0, stim.random64()));
    stim.send(1);
    drain();
    for (int d = 0; d < 2; d++) begin
      wait_cycles(100);
      stim.headers[d].push_back(stim.lookup(63, 3));
      stim.send(d);
      drain();
    end
  endtask

  task automatic test_review();
    review_r1();
    review_r2();
    review_r5();
    latency_bursts(0);
    latency_bursts(1);
    latency_aligned_pairs();
    review_r6();
    review_r4_idle();
    review_r3_r4_reset();
    review_r8();
  endtask

  // BANK CONTENTION
  task automatic test_contention();
    stim.install_all();
    stim.align();
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.lookup(2, 0));
      stim.headers[d].push_back(stim.lookup(4, 0));
      stim.headers[d].push_back(stim.install(1, 0, stim.random64()));
      stim.headers[d].push_back(stim.lookup(6, 0));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(2, 1));
      stim.headers[d].push_back(stim.lookup(3, 1));
      stim.headers[d].push_back(stim.lookup(4, 1));
      stim.headers[d].push_back(stim.lookup(5, 1));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(7, 1));
      stim.headers[d].push_back(stim.lookup(9, 2));
      stim.headers[d].push_back(stim.lookup(11, 3));
      stim.headers[d].push_back(stim.lookup(13, 0));
      stim.send(d);
    end
    stim.align();
    for (int k = 0; k < 40; k++)
      for (int d = 0; d < 2; d++)
        stim.generated_flit(d, 4, 0, (k + d) % 2);
    stim.align();
    stim.traffic(200, 100, 4, 4, 0, 0, 40);
    for (int k = 0; k < 30; k++) begin
      for (int d = 0; d < 2; d++) begin
        stim.generated_flit(d, 4, 0, stim.random_below(2));
        stim.generated_flit(d, 4);
        stim.idle(d, stim.random_below(12));
      end
      stim.align(stim.random_below(7) - 3);
    end
    stim.traffic(100, 80, 3, 4, 0, 0, 30);
    drain();

    for (int d = 0; d < 2; d++)
      read_behind_forwarded_lookup(d);
  endtask

  // A forwarded lookup keeps its bank slot without a read, so in a lone flit the last read of
  // a bank can come one slot after the flit's other work. Its record and its one unresolved
  // count must still come out, and the count must stay exact while the link is idle.
  task automatic read_behind_forwarded_lookup(int d);
    logic [63:0]  address [2];
    logic [127:0] install [2];
    logic [127:0] forwarded [2];
    logic [127:0] unresolved [3];

    open_case($sformatf("lone flits with a read behind a forwarded lookup on %s", d ? "B" : "A"));
    foreach (address[i])
      address[i] = stim.random64();
    install[0] = stim.install(10, 2, address[0], stim.filler_tag());
    install[1] = stim.install(16, 0, address[1], stim.filler_tag());
    forwarded[0] = stim.lookup(10, 2, stim.filler_tag());
    forwarded[1] = stim.lookup(16, 0, stim.filler_tag());
    unresolved[0] = stim.lookup(12, 1, stim.filler_tag());
    unresolved[1] = stim.lookup(14, 2, stim.filler_tag());
    unresolved[2] = stim.lookup(18, 3, stim.filler_tag());

    // a reserved flit type leaves every entry of d invalid
    stim.send(d, 4'd2);
    drain();

    // bank 0 slots: forwarded lookup, read, install
    wait_cycles(100);
    stim.headers[d].push_back(install[0]);
    stim.headers[d].push_back(forwarded[0]);
    stim.headers[d].push_back(unresolved[0]);
    stim.send(d);
    expect_record(d, install[0], 4'b0001, "install", 1, address[0]);
    expect_record(d, forwarded[0], 4'b0001, "lookup forwarded from the install", 1,
                  {address[0][63:16], forwarded[0][79:64]});
    expect_record(d, unresolved[0], 4'b0100, "read behind the forwarded lookup", 1, {48'd0, unresolved[0][79:64]});
    settle_expectations();
    wait_cycles(100);
    apb_check(0, counter_address(d, UNRESOLVED), 0, 0, model.counter[d][UNRESOLVED], '1, CORE_ACCESS_LIMIT,
              "counter UNRESOLVED after the first lone flit");

    // bank 0 slots: read, forwarded lookup, read, install
    wait_cycles(100);
    stim.headers[d].push_back(unresolved[1]);
    stim.headers[d].push_back(install[1]);
    stim.headers[d].push_back(forwarded[1]);
    stim.headers[d].push_back(unresolved[2]);
    stim.send(d);
    expect_record(d, unresolved[1], 4'b0100, "read ahead of the forwarded lookup", 1, {48'd0, unresolved[1][79:64]});
    expect_record(d, forwarded[1], 4'b0001, "lookup forwarded from the install", 1,
                  {address[1][63:16], forwarded[1][79:64]});
    expect_record(d, unresolved[2], 4'b0100, "read behind the forwarded lookup", 1, {48'd0, unresolved[2][79:64]});
    settle_expectations();
    wait_cycles(100);
    close_case();
  endtask

  task automatic test_tags();
    // stray responses
    stim.headers[1].push_back(stim.response(8'h10));
    stim.headers[0].push_back(stim.response(8'h11));
    stim.send(0);
    stim.send(1);
    stim.align();

    // duplicate replaces the older request
    stim.headers[0].push_back(stim.request(1, 8'h20, 1, 0, stim.random64()));
    stim.send(0);
    stim.idle(0, 8);
    stim.headers[0].push_back(stim.request(2, 8'h20, 0, 1, stim.random64()));
    stim.send(0);
    drain();
    stim.headers[1].push_back(stim.response(8'h20));
    stim.headers[1].push_back(stim.response(8'h20));
    stim.send(1);
    drain();

    // request and response to one tag in one cycle, on each table
    stim.headers[0].push_back(stim.request(3, 8'h30, 1, 0, stim.random64()));
    stim.headers[1].push_back(stim.request(4, 8'h31, 1, 0, stim.random64()));
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();
    stim.headers[0].push_back(stim.filler());
    stim.headers[0].push_back(stim.request(5, 8'h30, 1, 1, stim.random64()));
    stim.headers[0].push_back(stim.response(8'h31));
    stim.headers[0].push_back(stim.filler());
    stim.headers[1].push_back(stim.filler());
    stim.headers[1].push_back(stim.response(8'h30));
    stim.headers[1].push_back(stim.request(6, 8'h31, 1, 1, stim.random64()));
    stim.headers[1].push_back(stim.filler());
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();
    stim.headers[1].push_back(stim.response(8'h30));
    stim.headers[0].push_back(stim.response(8'h31));
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();

    // response one cycle before and one cycle after the request
    stim.headers[0].push_back(stim.request(7, 8'h32, 1, 2, stim.random64()));
    stim.headers[0].push_back(stim.request(8, 8'h35, 1, 2, stim.random64()));
    stim.send(0);
    drain();
    stim.headers[0].push_back(stim.filler());
    stim.headers[0].push_back(stim.request(9, 8'h32, 1, 3, stim.random64()));
    stim.headers[0].push_back(stim.request(10, 8'h35, 1, 3, stim.random64()));
    stim.headers[0].push_back(stim.filler());
    stim.headers[1].push_back(stim.response(8'h32));
    stim.headers[1].push_back(stim.filler());
    stim.headers[1].push_back(stim.filler());
    stim.headers[1].push_back(stim.response(8'h35));
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();
    stim.headers[1].push_back(stim.response(8'h32));
    stim.headers[1].push_back(stim.response(8'h35));
    stim.send(1);
    drain();

    // one tag in both tables, from both directions at once
    stim.headers[0].push_back(stim.request(11, 8'h40, 1, 0, stim.random64()));
    stim.headers[1].push_back(stim.request(12, 8'h40, 1, 0, stim.random64()));
    stim.send(0);
    stim.send(1);
    stim.align();
    stim.headers[0].push_back(stim.response(8'h40));
    stim.headers[1].push_back(stim.response(8'h40));
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();

    // volume with strays and duplicates mixed in
    stim.traffic(250, 100, 1, 4, 15);
    stim.traffic(100, 60, 0, 4, 10);
    drain();

    for (int r = 0; r < 2; r++)
      for (int immediate = 0; immediate < 2; immediate++)
        tag_collision_rule(r, immediate);
  endtask

  // Tag 4 of table r holds an old request. In cycle k a response to tag 4 and a new request
  // to tag 4 act, in k + 1 a request to tag 6 needs the write port of the same bank, and in
  // k + 2 a response to tag 6 must take the buffered write. With immediate set a second
  // response to tag 4 acts in k + 1 and reads the new request from the buffer; otherwise it
  // comes after an idle gap and reads the macro.
  task automatic tag_collision_rule(int r, bit immediate);
    int           q;
    logic [127:0] old_request;
    logic [127:0] new_request;
    logic [127:0] neighbour;

    q = 1 - r;
    if (immediate)
      open_case($sformatf("tag collision rule, table %s, immediate response", r ? "B" : "A"));
    else
      open_case($sformatf("tag collision rule, table %s", r ? "B" : "A"));
    old_request = stim.request(20, 4, 1, 0, stim.random64());
    new_request = stim.request(21, 4, 1, 1, stim.random64());
    neighbour = stim.request(22, 6, 0, 2, stim.random64());
    stim.headers[r].push_back(old_request);
    stim.send(r);
    stim.align();
    drain();
    wait_cycles(200);

    stim.headers[r].push_back(new_request);
    stim.headers[r].push_back(neighbour);
    stim.headers[r].push_back(stim.filler());
    stim.headers[r].push_back(stim.filler());
    stim.headers[q].push_back(stim.response(4));
    stim.headers[q].push_back(immediate ? stim.response(4) : stim.filler());
    stim.headers[q].push_back(stim.response(6));
    stim.headers[q].push_back(stim.filler());
    stim.send(r);
    stim.send(q);
    expect_result(q, 4, 1, "response in the cycle of the new request", old_request, 40);
    if (immediate)
      expect_result(q, 4, 1, "response the cycle after the new request", new_request, 0, 0);
    expect_result(q, 6, 1, "response the cycle after the request to tag 6", neighbour, 0, 0);
    settle_expectations();

    if (!immediate) begin
      wait_cycles(200);
      stim.headers[q].push_back(stim.response(4));
      stim.send(q);
      expect_result(q, 4, 1, "later response to the new request", new_request, 40);
      settle_expectations();
    end
    stim.headers[q].push_back(stim.response(4));
    stim.headers[q].push_back(stim.response(6));
    stim.send(q);
    expect_result(q, 4, 0, "response to tag 4 after both were answered");
    expect_result(q, 6, 0, "response to tag 6 after it was answered");
    close_case();
  endtask

  // FORMAT AND SEQUENCE ERRORS
  task automatic test_errors();
    // reserved flit types clear the cache
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(3, 1, stim.random64()));
      stim.headers[d].push_back(stim.install(4, 1, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(3, 1));
      stim.send(d, 4'd2);
      stim.headers[d].push_back(stim.lookup(3, 1));
      stim.headers[d].push_back(stim.install(4, 1, stim.random64()));
      stim.headers[d].push_back(stim.lookup(4, 1));
      stim.send(d);
      stim.send(d, 4'd7);
      for (int i = 0; i < 6; i++)
        stim.headers[d].push_back(stim.random_slot());
      stim.send(d, 4'd15);
    end
    stim.align();

    // null flits carry no stim.headers, however many slots are marked
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(20, 0, stim.random64()));
      stim.send(d);
      for (int i = 0; i < 7; i++)
        stim.headers[d].push_back(stim.random_slot());
      stim.send(d, 4'd0);
      stim.send(d, 4'd0);
      stim.headers[d].push_back(stim.lookup(20, 0));
      stim.send(d);
    end
    stim.align();

    // reserved kinds
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.reserved_kind(0));
      stim.headers[d].push_back(stim.install(21, 2, stim.random64()));
      stim.headers[d].push_back(stim.reserved_kind(3));
      stim.headers[d].push_back(stim.lookup(21, 2));
      stim.send(d);
      stim.headers[d].push_back(stim.reserved_kind(3));
      stim.send(d);
    end
    stim.align();
    drain();

    // over-marked slot maps: four decoded, the rest dropped, the cache cleared after the four
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(22, 3, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(22, 3));
      stim.headers[d].push_back(stim.install(23, 0, stim.random64()));
      stim.headers[d].push_back(stim.lookup(23, 0));
      stim.headers[d].push_back(stim.request(24, 8'h50 + d, 1, 1, stim.random64()));
      stim.headers[d].push_back(stim.install(25, 0, stim.random64()));
      stim.headers[d].push_back(stim.request(26, 8'h52 + d, 1, 1, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(22, 3));
      stim.headers[d].push_back(stim.lookup(23, 0));
      stim.headers[d].push_back(stim.lookup(25, 0));
      stim.send(d);
      for (int i = 0; i < 15; i++)
        stim.headers[d].push_back(stim.install(i, 1, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(3, 1));
      stim.headers[d].push_back(stim.lookup(14, 1));
      stim.send(d);
    end
    stim.align();
    drain();
    stim.headers[1].push_back(stim.response(8'h50));
    stim.headers[1].push_back(stim.response(8'h52));
    stim.headers[0].push_back(stim.response(8'h51));
    stim.headers[0].push_back(stim.response(8'h53));
    stim.send(0);
    stim.send(1);
    drain();

    // sequence numbers: skip, repeat, wrap, after a framing error
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(30, 0, stim.random64()));
      stim.send(d, 4'd1, 4, 2);
      stim.send(d, 4'd0);
      stim.send(d, 4'd0, 4, -1);
      stim.tx_sequence[d] = 8'hFE;
      stim.send(d, 4'd0);
      stim.send(d, 4'd0);
      stim.send(d, 4'd0);
      stim.stray_beat(d);
      stim.send(d, 4'd0, 4, 9);
      stim.send(d, 4'd0);
      stim.send(d, 4'd0, 4, 3);
      stim.send(d, 4'd0);
    end
    stim.align();
    drain();

    for (int cause = 0; cause < 6; cause++)
      for (int d = 0; d < 2; d++)
        dropped_install(d, cause);
  endtask

  // Stream 5 entry 1 holds address A. A flit that installs B there is lost, and the next
  // flit's lookup must be unresolved: cause 0 is valid low in the flit, 1 a beat 0 that breaks
  // it, 2 its beat 0 missing, 3 a reserved flit type, 4 an over-marked slot map with the
  // install fifth, 5 a sequence gap where the flit never reaches the port.
  task automatic dropped_install(int d, int cause);
    string        causes [6] = '{"framing by valid low", "framing by beat 0 in an open flit",
                                 "framing by a missing beat 0", "reserved flit type",
                                 "over-marked slot map", "sequence gap"};
    logic [63:0]  old_address;
    logic [127:0] first_install;
    logic [127:0] lost_install;
    logic [127:0] lookup;

    open_case($sformatf("dropped install, %s on %s", causes[cause], d ? "B" : "A"));
    old_address = stim.random64();
    first_install = stim.install(5, 1, old_address, stim.filler_tag());
    lost_install = stim.install(5, 1, stim.random64(), stim.filler_tag());
    lookup = stim.lookup(5, 1, stim.filler_tag());
    stim.headers[d].push_back(first_install);
    stim.send(d);
    expect_record(d, first_install, 4'b0001, "install of A", 1, old_address);

    case (cause)
      0: begin
        stim.headers[d].push_back(lost_install);
        stim.send(d, 4'd1, 3);
        stim.idle(d, 1);
      end
      1: begin
        stim.headers[d].push_back(lost_install);
        stim.send(d, 4'd1, 2);
      end
      2: begin
        stim.fixed_slots = '{6};
        stim.headers[d].push_back(lost_install);
        stim.send(d);
        stim.beat_queue[d].delete(stim.beat_queue[d].size() - 4);
      end
      3: begin
        stim.headers[d].push_back(lost_install);
        stim.send(d, 4'd2 + 4'(stim.random_below(14)));
      end
      4: begin
        for (int i = 0; i < 4; i++)
          stim.headers[d].push_back(stim.filler());
        stim.headers[d].push_back(lost_install);
        stim.send(d);
      end
      default: stim.tx_sequence[d]++;
    endcase

    stim.headers[d].push_back(lookup);
    stim.send(d);
    expect_record(d, lookup, 4'b0100, "lookup after the lost install of B", 1, {48'd0, lookup[79:64]});
    close_case();
  endtask

  // FRAMING ERRORS
  task automatic test_framing();
    for (int d = 0; d < 2; d++) begin
      // beat with first low and no flit open
      stim.headers[d].push_back(stim.install(7, 3, stim.random64()));
      stim.send(d);
      stim.stray_beat(d);
      stim.headers[d].push_back(stim.lookup(7, 3));
      stim.send(d);

      // beat 0 while a flit is open: the new flit is decoded after the clear
      stim.headers[d].push_back(stim.install(8, 0, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.install(9, 0, stim.random64()));
      stim.send(d, 4'd1, 2);
      stim.headers[d].push_back(stim.lookup(8, 0));
      stim.headers[d].push_back(stim.install(8, 0, stim.random64()));
      stim.headers[d].push_back(stim.lookup(8, 0));
      stim.send(d, 4'd1, 4, 17);

      // valid low while a flit is open
      stim.headers[d].push_back(stim.install(10, 1, stim.random64()));
      stim.send(d);
      stim.headers[d].push_back(stim.request(11, 8'h60 + d, 1, 1, stim.random64()));
      stim.send(d, 4'd1, 3);
      stim.idle(d, 1);
      stim.headers[d].push_back(stim.lookup(10, 1));
      stim.send(d);

      // beats 0 and 1, a gap, beats 2 and 3: three framing errors
      stim.headers[d].push_back(stim.install(12, 2, stim.random64()));
      stim.send(d);
      begin
        beat_t tail [$];
        tail.push_front(stim.beat_queue[d].pop_back());
        tail.push_front(stim.beat_queue[d].pop_back());
        stim.idle(d, 2);
        foreach (tail[i])
          stim.beat_queue[d].push_back(tail[i]);
      end
      stim.headers[d].push_back(stim.lookup(12, 2));
      stim.send(d);

      // beat 0 alone, then beat 0 again
      stim.send(d, 4'd0, 1);
      stim.headers[d].push_back(stim.request(13, 8'h62 + d, 1, 0, stim.random64()));
      stim.send(d);

      // gaps between whole flits are no error
      stim.headers[d].push_back(stim.install(14, 0, stim.random64()));
      stim.send(d);
      stim.idle(d, 3);
      stim.headers[d].push_back(stim.lookup(14, 0));
      stim.send(d);
      stim.idle(d, 1);
      stim.send(d, 4'd0);
    end
    stim.align(2);
    drain();

    // the tags of dropped flits were never entered
    stim.headers[1].push_back(stim.response(8'h60));
    stim.headers[1].push_back(stim.response(8'h62));
    stim.headers[0].push_back(stim.response(8'h61));
    stim.headers[0].push_back(stim.response(8'h63));
    stim.send(0);
    stim.send(1);
    drain();

    // one direction breaks while the other carries traffic
    stim.traffic(20);
    for (int k = 0; k < 4; k++) begin
      stim.generated_flit(0, 4);
      stim.stray_beat(0);
      stim.generated_flit(0, 4);
      void'(stim.beat_queue[0].pop_back());
      stim.generated_flit(0, 3);
      stim.generated_flit(1, 4);
      stim.generated_flit(1, 4);
      stim.generated_flit(1, 4);
      stim.align();
    end
    stim.traffic(20);
    drain();
  endtask

  // PARITY
  task automatic test_parity();
    int tag_even;
    int tag_odd;
    int stream_even;
    int stream_odd;
    int entry;
    int other_entry;

    if (flip_row < 0) begin
      fail("the parity run needs +sram_flip_row");
      return;
    end
    tag_even = 2 * flip_row;
    tag_odd = 2 * flip_row + 1;
    stream_even = (flip_row / 4) * 2;
    stream_odd = stream_even + 1;
    entry = flip_row % 4;
    other_entry = entry ^ 1;

    // cache: a read of the faulty row fails, a same-flit install is forwarded
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(stream_even, entry, stim.random64(), 8'(tag_even + 64)));
      stim.headers[d].push_back(stim.install(stream_odd, entry, stim.random64(), 8'(tag_even + 66)));
      stim.headers[d].push_back(stim.install(stream_even, other_entry, stim.random64(), 8'(tag_even + 68)));
      stim.headers[d].push_back(stim.lookup(stream_even, entry, 8'(tag_even + 70)));
      stim.send(d);
      stim.headers[d].push_back(stim.install(60, 0, stim.random64(), 8'(tag_even + 72)));
      stim.send(d);
      stim.headers[d].push_back(stim.install(61, 0, stim.random64(), 8'(tag_even + 74)));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(stream_even, entry, 8'(tag_even + 76)));
      stim.headers[d].push_back(stim.lookup(stream_odd, entry, 8'(tag_even + 78)));
      stim.headers[d].push_back(stim.lookup(stream_even, other_entry, 8'(tag_even + 80)));
      stim.headers[d].push_back(stim.install(stream_even, entry, stim.random64(), 8'(tag_even + 82)));
      stim.send(d);
      stim.headers[d].push_back(stim.install(62, 0, stim.random64(), 8'(tag_even + 84)));
      stim.send(d);
      stim.headers[d].push_back(stim.install(stream_odd, entry, stim.random64(), 8'(tag_even + 86)));
      stim.headers[d].push_back(stim.lookup(stream_odd, entry, 8'(tag_even + 88)));
      stim.headers[d].push_back(stim.lookup(stream_even, entry, 8'(tag_even + 90)));
      stim.send(d);
      stim.send(d, 4'd3);
      stim.headers[d].push_back(stim.lookup(stream_even, entry, 8'(tag_even + 92)));
      stim.send(d);
    end
    stim.align();
    drain();

    // tag tables: each faulty entry is read after a later write to another tag of its table
    stim.headers[0].push_back(stim.request(1, tag_even, 1, 0, stim.random64()));
    stim.headers[0].push_back(stim.request(2, tag_odd, 1, 0, stim.random64()));
    stim.headers[1].push_back(stim.request(3, tag_odd, 1, 0, stim.random64()));
    stim.headers[1].push_back(stim.request(4, tag_even, 1, 0, stim.random64()));
    stim.send(0);
    stim.send(1);
    stim.align();
    stim.headers[0].push_back(stim.request(5, 8'(tag_even + 128), 1, 1, stim.random64()));
    stim.headers[1].push_back(stim.request(6, 8'(tag_even + 128), 1, 1, stim.random64()));
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();
    stim.headers[1].push_back(stim.response(tag_even));
    stim.headers[1].push_back(stim.response(8'(tag_even + 128)));
    stim.headers[0].push_back(stim.response(tag_odd));
    stim.headers[0].push_back(stim.response(8'(tag_even + 128)));
    stim.send(0);
    stim.send(1);
    stim.align();
    drain();
    stim.headers[0].push_back(stim.request(7, 8'(tag_even + 130), 1, 1, stim.random64()));
    stim.headers[1].push_back(stim.request(8, 8'(tag_even + 130), 1, 1, stim.random64()));
    stim.send(0);
    stim.send(1);
    drain();
    stim.headers[1].push_back(stim.response(tag_odd));
    stim.headers[0].push_back(stim.response(tag_even));
    stim.send(0);
    stim.send(1);
    stim.align(1);
    drain();

    // one faulty read after an idle gap, on each direction
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(stream_odd, entry, stim.random64(), 8'(tag_even + 94)));
      stim.send(d);
      stim.headers[d].push_back(stim.install(60, 1, stim.random64(), 8'(tag_even + 96)));
      stim.send(d);
      drain();
      wait_cycles(100);
      stim.headers[d].push_back(stim.lookup(stream_odd, entry, 8'(tag_even + 98)));
      stim.send(d);
      drain();
    end
  endtask

  // RESETS
  task automatic test_resets();
    logic [31:0] flits_before;

    // core reset in mid-traffic, beats flowing through it
    stim.install_all();
    stim.traffic(60, 100, 1, 4, 5);
    wait_cycles(200);
    core_reset(12);
    wait_queues();
    drain();
    stim.traffic(30, 100, 1, 4, 5);
    drain();

    // beat 0 registered one edge before the release is dropped with its flit, uncounted
    check_counters("after mid-traffic core reset");
    core_reset(9);
    wait_cycles(1);
    stim.headers[0].push_back(stim.install(1, 1, stim.random64()));
    stim.send(0);
    stim.idle(0, 1);
    stim.headers[0].push_back(stim.lookup(1, 1));
    stim.send(0);
    drain();

    // beat 0 registered at the release edge is decoded, on both directions
    core_reset(8);
    wait_cycles(2);
    stim.headers[0].push_back(stim.install(2, 2, stim.random64(), 8'h21));
    stim.headers[1].push_back(stim.install(2, 2, stim.random64(), 8'h22));
    stim.send(0);
    stim.send(1);
    stim.headers[0].push_back(stim.lookup(2, 2));
    stim.headers[1].push_back(stim.response(8'h21));
    stim.headers[1].push_back(stim.lookup(2, 2));
    stim.send(0);
    stim.send(1);
    drain();
    if (model.counter[0][FLITS] != 2 || model.counter[1][FLITS] != 2)
      fail("flits at the release edge were not both decoded");

    // APB accesses to core registers while the core is in reset
    fork
      core_reset(900);
      begin
        wait_cycles(80);
        apb_check(0, STATUS_ADDRESS, 0, 0, 1, 1, 1, "STATUS in core reset");
        apb_check(0, counter_address(0, FLITS), 0, 1, 0, '1, CORE_ACCESS_LIMIT, "counter in core reset");
        apb_check(0, counter_address(1, RESULTS), 0, 1, 0, '1, CORE_ACCESS_LIMIT, "counter in core reset");
        apb_check(0, TIME_LOW_ADDRESS, 0, 1, 0, '1, CORE_ACCESS_LIMIT, "TIME_LOW in core reset");
        apb_check(1, COMMAND_ADDRESS, 1, 1, 0, 0, CORE_ACCESS_LIMIT, "COMMAND in core reset");
      end
    join
    wait_cycles(80);
    apb_check(0, STATUS_ADDRESS, 0, 0, 0, 1, 1, "STATUS after core reset");
    stim.headers[0].push_back(stim.request(3, 8'h23, 1, 0, stim.random64()));
    stim.send(0);
    drain();

    // core reset during a core register access: either outcome
    flits_before = model.counter[0][FLITS];
    fork
      apb_access(0, counter_address(0, FLITS), 0);
      begin
        repeat (3) @(posedge apb_tick);
        core_reset(10);
      end
    join
    if (apb_last_cycles > CORE_ACCESS_LIMIT)
      fail($sformatf("access across a core reset answered after %0d cycles", apb_last_cycles));
    if (apb_last_error ? apb_last_data != 0 : (apb_last_data != flits_before && apb_last_data != 0))
      fail($sformatf("access across a core reset: pslverr %b data %h", apb_last_error, apb_last_data));
    wait_cycles(100);

    // the same at each phase of the handshake, for a read and for a COMMAND write
    for (int k = 0; k < 12; k++) begin
      stim.traffic(2);
      drain();
      flits_before = model.counter[1][FLITS];
      fork
        apb_access(k % 2, k % 2 ? COMMAND_ADDRESS : counter_address(1, FLITS), 32'h1);
        begin
          repeat (k / 2) @(posedge apb_tick);
          core_reset(8);
        end
      join
      if (apb_last_cycles > CORE_ACCESS_LIMIT ||
          (!(k % 2) && (apb_last_error ? apb_last_data != 0 : (apb_last_data != flits_before && apb_last_data != 0))))
        fail($sformatf("access across a core reset: pslverr %b data %h after %0d cycles", apb_last_error,
                       apb_last_data, apb_last_cycles));
      wait_cycles(30);
    end

    // APB reset during an access, with core traffic running
    stim.install_all();
    stim.traffic(120, 100, 1, 4);
    wait_cycles(40);
    fork
      begin
        @(negedge apb_tick);
        apb_psel = 1;
        apb_pwrite = 0;
        apb_paddr = counter_address(1, HEADERS);
        @(negedge apb_tick);
        apb_penable = 1;
        apb_rst_n = 0;
        repeat (9) @(negedge apb_tick);
        apb_psel = 0;
        apb_penable = 0;
        repeat (3) @(negedge apb_tick);
        apb_rst_n = 1;
        repeat (3) @(posedge apb_tick);
        apb_check(0, counter_address(0, FLITS), 0, 0, 0, 0, CORE_ACCESS_LIMIT, "first access after APB reset");
        check_time("after APB reset");
        apb_check(0, ID_ADDRESS, 0, 0, ID_VALUE, '1, 1, "ID after APB reset");
      end
    join
    drain();
    check_counters("after APB reset");
    wait_cycles(20);

    // APB reset alone, then the first allowed access to the core
    apb_reset(8);
    apb_check(0, TIME_LOW_ADDRESS, 0, 0, 0, 0, CORE_ACCESS_LIMIT, "TIME_LOW first after APB reset");
    apb_reset(8);
    apb_check(0, counter_address(1, FLITS), 0, 0, model.counter[1][FLITS], '1, CORE_ACCESS_LIMIT,
              "counter first after APB reset");
    stim.traffic(10);
    drain();
  endtask

  // APB REGISTERS
  task automatic test_apb();
    logic [11:0] unmapped [$];

    apb_check(0, ID_ADDRESS, 0, 0, ID_VALUE, '1, 1, "ID");
    apb_check(0, 12'h003, 0, 0, ID_VALUE, '1, 1, "ID at byte address 3");
    apb_check(0, STATUS_ADDRESS, 0, 0, 0, 1, 1, "STATUS");
    apb_check(0, TIME_HIGH_ADDRESS, 0, 0, 0, 0, 1, "TIME_HIGH before TIME_LOW");

    // TIME_HIGH keeps the capture of the last TIME_LOW read across other core accesses and
    // across a carry into bit 32; reads near the carry must give one consistent time.
    check_time("first");
    if (ts_count >= 48'h0012_FFFF_FFC0)
      fail("bench: the time base passed the carry into bit 32 too early");
    begin
      logic [15:0] captured;
      captured = apb_last_data[15:0];
      while (ts_count < 48'h0013_0000_0010) begin
        apb_check(0, counter_address(1, FLITS), 0, 0, 0, 0, CORE_ACCESS_LIMIT, "counter read before the carry");
        apb_check(1, COMMAND_ADDRESS, 32'h0, 0, 0, 0, CORE_ACCESS_LIMIT, "COMMAND write of 0");
      end
      apb_check(0, TIME_HIGH_ADDRESS, 0, 0, {16'd0, captured}, 32'h0000_FFFF, 1, "TIME_HIGH held over the carry");

      // a TIME_LOW read that fails in core reset has no effect on TIME_HIGH
      fork
        core_reset(300);
        begin
          wait_cycles(60);
          apb_check(0, TIME_LOW_ADDRESS, 0, 1, 0, '1, CORE_ACCESS_LIMIT, "TIME_LOW in core reset");
          apb_check(0, TIME_HIGH_ADDRESS, 0, 0, {16'd0, captured}, 32'h0000_FFFF, 1,
                    "TIME_HIGH after a failed TIME_LOW read");
        end
      join
      wait_cycles(20);

      // a core reset during a TIME_LOW read, at each phase of the handshake: a failed read
      // leaves TIME_HIGH alone, a completed one captures a consistent time
      for (int k = 1; k <= 6; k++) begin
        logic [47:0] low_bound;
        logic [47:0] high_bound;
        logic [31:0] time_low;
        bit          error;
        fork
          apb_access(0, TIME_LOW_ADDRESS, 0);
          begin
            repeat (k) @(posedge apb_tick);
            core_reset(10);
          end
        join
        error = apb_last_error;
        time_low = apb_last_data;
        low_bound = apb_start_time;
        high_bound = apb_end_time;
        if (apb_last_cycles > CORE_ACCESS_LIMIT || (error && time_low != 0))
          fail($sformatf("TIME_LOW across a core reset: pslverr %b data %h after %0d cycles", error, time_low,
                         apb_last_cycles));
        apb_check(0, TIME_HIGH_ADDRESS, 0, 0, {16'd0, captured}, error ? 32'h0000_FFFF : 32'h0, 1,
                  "TIME_HIGH after a TIME_LOW read across a core reset");
        if (!error) begin
          logic [47:0] value;
          value = {apb_last_data[15:0], time_low};
          captured = apb_last_data[15:0];
          if (difference48(high_bound, value) < 1 || difference48(low_bound, value) > 4)
            fail($sformatf("TIME_LOW across a core reset: timestamp %h outside ts count %h..%h lagged by 1 to 4",
                           value, low_bound, high_bound));
        end
        wait_cycles(30);
      end
    end
    while (ts_count < 48'h0013_0000_0100)
      check_time("near the carry");
    apb_check(0, TIME_HIGH_ADDRESS, 0, 0, 32'h0000_0013, 32'h0000_FFFF, 1, "TIME_HIGH after the carry");

    // counters during traffic, then exact
    stim.install_all();
    stim.traffic(150, 90, 0, 4, 10, 5);
    fork
      begin
        int k;
        k = 0;
        while (stim.beat_queue[0].size() > 0) begin
          read_counter_in_traffic(k % 2, (k * 7) % 16);
          k++;
        end
      end
    join
    drain();
    check_counters("after traffic");

    // COMMAND
    apb_check(1, COMMAND_ADDRESS, 32'hFFFF_FFFE, 0, 0, 0, CORE_ACCESS_LIMIT, "COMMAND with bit 0 low");
    apb_check(0, COMMAND_ADDRESS, 0, 1, 0, '1, CORE_ACCESS_LIMIT, "COMMAND read");
    apb_check(0, counter_address(0, FLITS), 0, 0, model.counter[0][FLITS], '1, CORE_ACCESS_LIMIT,
              "FLITS after COMMAND with bit 0 low");
    apb_check(1, COMMAND_ADDRESS, 1, 0, 0, 0, CORE_ACCESS_LIMIT, "COMMAND clear");
    model.clear_counters();
    check_counters("after COMMAND clear");
    counter_carries();

    // registers that reject an access
    unmapped = '{12'h00C, 12'h018, 12'h020, 12'h0FC, 12'h140, 12'h1FC, 12'h240, 12'h300, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_check(0, unmapped[i], 0, 1, 0, '1, CORE_ACCESS_LIMIT, $sformatf("read of unmapped %h", unmapped[i]));
      apb_check(1, unmapped[i], 32'h1, 1, 0, 0, CORE_ACCESS_LIMIT, $sformatf("write of unmapped %h", unmapped[i]));
    end
    apb_check(1, ID_ADDRESS, 32'h1, 1, 0, 0, CORE_ACCESS_LIMIT, "write of ID");
    apb_check(1, STATUS_ADDRESS, 32'h1, 1, 0, 0, CORE_ACCESS_LIMIT, "write of STATUS");
    apb_check(1, TIME_LOW_ADDRESS, 32'h1, 1, 0, 0, CORE_ACCESS_LIMIT, "write of TIME_LOW");
    apb_check(1, TIME_HIGH_ADDRESS, 32'h1, 1, 0, 0, CORE_ACCESS_LIMIT, "write of TIME_HIGH");
    apb_check(1, counter_address(0, FLITS), 32'h5, 1, 0, 0, CORE_ACCESS_LIMIT, "write of a counter A");
    apb_check(1, counter_address(1, RESULTS), 32'h5, 1, 0, 0, CORE_ACCESS_LIMIT, "write of a counter B");
    apb_check(0, ID_ADDRESS, 0, 0, ID_VALUE, '1, 1, "ID after write");

    check_time("second");

    // back to back: TIME_LOW, a counter, TIME_HIGH, COMMAND, ID, TIME_HIGH
    apb_chain = 1;
    apb_check(0, TIME_LOW_ADDRESS, 0, 0, 0, 0, CORE_ACCESS_LIMIT, "TIME_LOW back to back");
    apb_check(0, counter_address(0, FLITS), 0, 0, model.counter[0][FLITS], '1, CORE_ACCESS_LIMIT,
              "FLITS back to back");
    apb_check(0, TIME_HIGH_ADDRESS, 0, 0, 32'h0000_0013, 32'h0000_FFFF, 1, "TIME_HIGH back to back");
    apb_check(1, COMMAND_ADDRESS, 32'h0, 0, 0, 0, CORE_ACCESS_LIMIT, "COMMAND back to back");
    apb_check(0, ID_ADDRESS, 0, 0, ID_VALUE, '1, 1, "ID back to back");
    apb_chain = 0;
    apb_check(0, TIME_HIGH_ADDRESS, 0, 0, 32'h0000_0013, 32'h0000_FFFF, 1, "TIME_HIGH after back to back");
    check_time("third");

    stim.traffic(40, 100, 0, 4, 10);
    drain();

    // a core reset loses only the core side of the capture
    check_time("before core reset");
    begin
      logic [15:0] captured;
      captured = apb_last_data[15:0];
      core_reset(10);
      wait_cycles(40);
      apb_check(0, counter_address(0, FLITS), 0, 0, 0, '1, CORE_ACCESS_LIMIT, "FLITS after core reset");
      apb_check(1, COMMAND_ADDRESS, 32'h0, 0, 0, 0, CORE_ACCESS_LIMIT, "COMMAND write of 0 after core reset");
      apb_check(0, TIME_HIGH_ADDRESS, 0, 0, {16'd0, captured}, 32'h0000_FFFF, 1, "TIME_HIGH after core reset");
    end
    stim.traffic(10);
    drain();
    check_counters("before scan mode");

    check_clock_selection();
    fork
      apb_reset(8);
      core_reset(10);
    join
    wait_cycles(4);
    apb_check(0, ID_ADDRESS, 0, 0, ID_VALUE, '1, 1, "ID in scan mode");
    apb_check(0, STATUS_ADDRESS, 0, 0, 0, 1, 1, "STATUS in scan mode");
    check_time("scan mode");
    stim.traffic(30, 100, 0, 4, 10);
    drain();
  endtask

  // The 32-bit wrap is out of reach of a short run, so FLITS of both directions is taken
  // from 0 to 2^17 with null flits at full rate and read exactly at 2^k - 2, 2^k - 1 and 2^k
  // for each carry into bits 4 to 17.
  task automatic counter_carries();
    watchdog_ns += 600000;
    for (int k = 4; k <= 17; k++) begin
      send_null_flits((1 << k) - 2 - int'(model.counter[0][FLITS]));
      for (int step = 0; step < 3; step++) begin
        if (step > 0)
          send_null_flits(1);
        drain();
        for (int d = 0; d < 2; d++)
          apb_check(0, counter_address(d, FLITS), 0, 0, model.counter[d][FLITS], '1, CORE_ACCESS_LIMIT,
                    $sformatf("counter FLITS of direction %s near 2^%0d", d ? "B" : "A", k));
      end
    end
  endtask

  // Back to back on both directions; the queues are topped up as they run down
  task automatic send_null_flits(int count);
    for (int i = 0; i < count; i++) begin
      while (stim.beat_queue[0].size() > 64)
        @(posedge core_tick);
      stim.send(0, 4'd0);
      stim.send(1, 4'd0);
    end
  endtask

  // With scan_mode high every domain runs on scan_clk alone. While scan_clk is held low and
  // the functional clocks run, a full APB access and a flit on each direction must not move
  // any output, since every output is launched by its domain's clock.
  task automatic check_clock_selection();
    logic [255:0] record_a;
    logic [255:0] record_b;
    logic [127:0] latency;
    logic [31:0]  read_data;
    logic [3:0]   flags;

    functional_clocks = 0;
    scan_clock_on = 0;
    #50;
    scan_mode = 1;
    #20;
    functional_clocks = 1;
    #20;
    record_a = rec_a_data;
    record_b = rec_b_data;
    latency = lat_data;
    read_data = apb_prdata;
    flags = {apb_pready, apb_pslverr, rec_a_valid | rec_b_valid, lat_valid};

    apb_paddr = ID_ADDRESS;
    apb_pwrite = 0;
    apb_psel = 1;
    for (int b = 0; b < 12; b++) begin
      flit_a_valid = b < 4;
      flit_b_valid = b < 4;
      flit_a_first = b == 0;
      flit_b_first = b == 0;
      flit_a_data = {16{stim.random64()}} | 512'h1;
      flit_b_data = {16{stim.random64()}} | 512'h1;
      #(core_period_ns);
      if (b == 1)
        apb_penable = 1;
      if (rec_a_data !== record_a || rec_b_data !== record_b || lat_data !== latency || apb_prdata !== read_data ||
          {apb_pready, apb_pslverr, rec_a_valid | rec_b_valid, lat_valid} !== flags)
        fail("an output moved in scan mode while scan_clk was stopped");
    end
    #100;
    if (apb_pready !== flags[3] || apb_prdata !== read_data)
      fail("the APB domain answered in scan mode while scan_clk was stopped");
    apb_psel = 0;
    apb_penable = 0;
    flit_a_valid = 0;
    flit_b_valid = 0;
    flit_a_first = 0;
    flit_b_first = 0;
    #20;
    scan_clock_on = 1;
  endtask

  // MODEL COUNTEREXAMPLES
  // Each counterexample of the protocol models becomes one case here, next to the pipeline
  // corner cases that the models were built to explore.
  task automatic test_model_cases();
    // a request and a response to one tag meet in one cycle, at every skew of the directions
    for (int offset = -3; offset <= 3; offset++)
      for (int j = 0; j < 4; j++) begin
        int i;
        int tag;
        int requester;
        requester = offset >= 0 ? 0 : 1;
        i = j + (offset >= 0 ? offset : -offset);
        if (i > 3)
          continue;
        tag = 8'h80 + 4 * (offset + 3) + j;
        stim.headers[requester].push_back(stim.request(1, tag, 1, 0, stim.random64()));
        stim.send(requester);
        drain();
        for (int k = 0; k < 4; k++) begin
          stim.headers[requester].push_back(k == i ? stim.request(2, tag, 1, 1, stim.random64()) : stim.filler());
          stim.headers[1 - requester].push_back(k == j ? stim.response(tag) : stim.filler());
        end
        stim.align(offset);
        stim.send(0);
        stim.send(1);
        drain();
        stim.headers[1 - requester].push_back(stim.response(tag));
        stim.send(1 - requester);
        drain();
      end

    // install at header i of flit N, lookup of that entry at header j of flit N+1
    for (int r = 0; r < 4; r++) begin
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < 4; i++)
          stim.headers[d].push_back(stim.install(2 * i + 8 * r + (r % 2), r, stim.random64()));
        stim.send(d);
        for (int j = 0; j < 4; j++)
          stim.headers[d].push_back(stim.lookup(2 * ((j + r) % 4) + 8 * r + (r % 2), r));
        stim.send(d);
      end
      stim.align();
    end

    // same-flit chains of installs and lookups of one entry
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.install(44, 1, stim.random64()));
      stim.headers[d].push_back(stim.lookup(44, 1));
      stim.headers[d].push_back(stim.install(44, 1, stim.random64()));
      stim.headers[d].push_back(stim.lookup(44, 1));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(44, 1));
      stim.headers[d].push_back(stim.install(44, 1, stim.random64()));
      stim.headers[d].push_back(stim.install(44, 1, stim.random64()));
      stim.headers[d].push_back(stim.lookup(44, 1));
      stim.send(d);
      stim.headers[d].push_back(stim.lookup(44, 1));
      stim.send(d);
    end
    stim.align(1);
    drain();

    model_replayed_flit();
    model_lost_flit();
    model_lost_response();
    model_unchecked_flit(0);
    model_unchecked_flit(1);
    for (int x = 0; x < 2; x++)
      for (int cause = 0; cause < 6; cause++)
        table_clear_cycle(x, cause);
    for (int x = 0; x < 2; x++)
      for (int framing = 0; framing < 2; framing++)
        unchecked_clear_cycle(x, framing);
  endtask

  // Sequence 1 installs P, sequence 2 looks it up and installs Q, then sequence 2 comes again
  task automatic model_replayed_flit();
    open_case("model case replayed flit");
    for (int d = 0; d < 2; d++) begin
      logic [63:0]  first_address;
      logic [63:0]  second_address;
      logic [127:0] install_first;
      logic [127:0] lookup;
      logic [127:0] install_second;
      logic [127:0] lookup_after;

      first_address = stim.random64();
      second_address = stim.random64();
      install_first = stim.install(5, 2, first_address, stim.filler_tag());
      lookup = stim.lookup(5, 2, stim.filler_tag());
      install_second = stim.install(5, 2, second_address, stim.filler_tag());
      lookup_after = stim.lookup(5, 2, stim.filler_tag());

      stim.headers[d].push_back(install_first);
      stim.send(d);
      expect_record(d, install_first, 4'b0001, "sequence 1 install of P", 1, first_address);
      for (int copy = 0; copy < 2; copy++) begin
        stim.fixed_slots = '{3, 9};
        stim.headers[d].push_back(lookup);
        stim.headers[d].push_back(install_second);
        stim.send(d, 4'd1, 4, copy ? -1 : 0);
      end
      expect_record(d, lookup, 4'b0001, "sequence 2 lookup", 1, {first_address[63:16], lookup[79:64]});
      expect_record(d, install_second, 4'b0001, "sequence 2 install of Q", 1, second_address);
      expect_record(d, lookup, 4'b0100, "replayed sequence 2 lookup", 1, {48'd0, lookup[79:64]});
      expect_record(d, install_second, 4'b0001, "replayed sequence 2 install of Q", 1, second_address);
      stim.headers[d].push_back(lookup_after);
      stim.send(d);
      expect_record(d, lookup_after, 4'b0001, "sequence 3 lookup", 1, {second_address[63:16], lookup_after[79:64]});
    end
    close_case();
  endtask

  // Sequence 1 installs P, sequence 2 (lookup, install Q) is lost before the port, sequence 3 looks up
  task automatic model_lost_flit();
    open_case("model case lost flit");
    for (int d = 0; d < 2; d++) begin
      logic [63:0]  first_address;
      logic [127:0] install_first;
      logic [127:0] lookup;

      first_address = stim.random64();
      install_first = stim.install(5, 2, first_address, stim.filler_tag());
      lookup = stim.lookup(5, 2, stim.filler_tag());
      stim.headers[d].push_back(install_first);
      stim.send(d);
      stim.headers[d].push_back(lookup);
      stim.send(d, 4'd1, 4, 1);
      expect_record(d, install_first, 4'b0001, "sequence 1 install of P", 1, first_address);
      expect_record(d, lookup, 4'b0100, "sequence 3 lookup", 1, {48'd0, lookup[79:64]});
    end
    close_case();
  endtask

  // A request to tag 7, its response lost in a reserved-type flit on B, a request reusing
  // tag 7 lost by framing on A, then a response to tag 7 on B: stray, since table A was
  // cleared. The loss on B is a reserved type and not framing, because the first whole flit
  // after a framing error would clear table A again by itself.
  task automatic model_lost_response();
    logic [127:0] first_request;
    logic [127:0] second_request;
    logic [127:0] third_request;

    open_case("model case lost response");
    first_request = stim.install(5, 2, stim.random64(), 7);
    second_request = stim.install(5, 2, stim.random64(), 7);
    third_request = stim.request(6, 7, 0, 2, stim.random64());

    stim.headers[0].push_back(first_request);
    stim.send(0);
    stim.idle(0, 12);
    stim.headers[0].push_back(second_request);
    stim.send(0, 4'd1, 3);
    stim.idle(0, 1);

    stim.idle(1, 8);
    stim.headers[1].push_back(stim.response(7));
    stim.send(1, 4'd2 + 4'(stim.random_below(14)));
    stim.idle(1, 12);
    stim.headers[1].push_back(stim.response(7));
    stim.send(1);
    expect_record(0, first_request, 4'b0001, "sequence 1 request to tag 7");
    expect_result(1, 7, 0, "response to tag 7 after the lost response and the lost reuse");
    stim.align();
    settle_expectations();

    // a whole request and response pair works again
    stim.headers[0].push_back(third_request);
    stim.send(0);
    stim.align();
    stim.headers[1].push_back(stim.response(7));
    stim.send(1);
    expect_result(1, 7, 1, "response to tag 7 after a whole request", third_request);
    close_case();
  endtask

  // After a core reset or a framing error on B, tag 7 is requested on A, its response is
  // lost before the port, and the request reusing tag 7 comes in a reserved-type flit. The
  // response to tag 7 in B's first whole flit must then be stray, because that unchecked
  // flit clears table A in its cycle 3.
  task automatic model_unchecked_flit(bit framing);
    logic [127:0] first_request;
    logic [127:0] reused_request;
    logic [127:0] third_request;

    if (framing)
      open_case("model case unchecked flit after framing on B");
    else
      open_case("model case unchecked flit after a core reset");
    first_request = stim.request(5, 7, 1, 2, stim.random64());
    reused_request = stim.request(6, 7, 1, 3, stim.random64());
    third_request = stim.request(7, 7, 1, 1, stim.random64());

    // the framing clear of table A acts one cycle before the request
    if (framing) begin
      stim.stray_beat(1);
      stim.idle(0, 1);
    end else begin
      core_reset(10);
      wait_cycles(4);
    end

    stim.headers[0].push_back(first_request);
    stim.send(0);
    stim.headers[0].push_back(reused_request);
    stim.send(0, 4'd2 + 4'(stim.random_below(14)));
    stim.align();
    stim.idle(1, framing ? 4 : 8);
    stim.headers[1].push_back(stim.response(7));
    stim.send(1);
    expect_record(0, first_request, 4'b0001, "request to tag 7");
    expect_result(1, 7, 0, "response to tag 7 in the first whole flit of B");
    stim.align();
    settle_expectations();

    // a whole request and response pair works again
    stim.headers[0].push_back(third_request);
    stim.send(0);
    stim.align();
    stim.headers[1].push_back(stim.response(7));
    stim.send(1);
    expect_result(1, 7, 1, "response to tag 7 after a whole request", third_request);
    close_case();
  endtask

  // The first whole flit of x after a core reset or a framing error clears table y in its
  // cycle c + 3: a request on y acting in c + 2 is cleared, one acting in c + 3 survives.
  // Responses come in the next flit of x, which is checked.
  task automatic unchecked_clear_cycle(int x, bit framing);
    int           y;
    int           cleared_tag;
    int           kept_tag;
    logic [127:0] cleared_request;
    logic [127:0] kept_request;

    y = 1 - x;
    cleared_tag = 8'hC0 + 4 * x + 2 * framing;
    kept_tag = cleared_tag + 1;
    if (framing)
      open_case($sformatf("unchecked flit clear cycle, after framing on %s", x ? "B" : "A"));
    else
      open_case($sformatf("unchecked flit clear cycle, after a core reset on %s", x ? "B" : "A"));

    // the framing clear acts long before the requests
    if (framing) begin
      stim.stray_beat(x);
      stim.idle(x, 12);
      stim.align();
    end else begin
      core_reset(10);
      wait_cycles(4);
    end

    // beat 0 of y one cycle ahead of x puts headers 0 and 1 of y in c + 2 and c + 3
    cleared_request = stim.request(9, cleared_tag, 1, 3, stim.random64());
    kept_request = stim.request(10, kept_tag, 1, 3, stim.random64());
    stim.idle(x, 1);
    stim.headers[x].push_back(stim.filler());
    stim.send(x);
    stim.headers[y].push_back(cleared_request);
    stim.headers[y].push_back(kept_request);
    stim.headers[y].push_back(stim.filler());
    stim.headers[y].push_back(stim.filler());
    stim.send(y);
    stim.align();
    drain();

    stim.headers[x].push_back(stim.response(cleared_tag));
    stim.headers[x].push_back(stim.response(kept_tag));
    stim.send(x);
    expect_result(x, cleared_tag, 0, "request acting in cycle c + 2");
    expect_result(x, kept_tag, 1, "request acting in cycle c + 3", kept_request);
    close_case();
  endtask

  // The table clear for a loss on direction x acts in cycle k: a request on the other
  // direction acting in k - 1 is cleared, one acting in k survives. Cause 0 is a reserved
  // flit type, 1 an over-marked slot map, 2 a sequence error, 3 to 5 framing errors (a beat
  // with first low and no flit open, beat 0 in an open flit, valid low in an open flit).
  task automatic table_clear_cycle(int x, int cause);
    string        causes [6] = '{"reserved flit type", "over-marked slot map", "sequence error",
                                 "framing by a stray beat", "framing by beat 0 in an open flit",
                                 "framing by valid low in an open flit"};
    int           y;
    int           cleared_tag;
    int           kept_tag;
    int           k;
    int           lead;
    logic [127:0] cleared_request;
    logic [127:0] kept_request;

    y = 1 - x;
    cleared_tag = 8'hA0 + 2 * (6 * x + cause);
    kept_tag = cleared_tag + 1;
    open_case($sformatf("table clear cycle, %s on %s", causes[cause], x ? "B" : "A"));

    // a whole flit first, so that the sequence is known
    stim.headers[x].push_back(stim.filler());
    stim.send(x);
    stim.align();

    // k counted in cycles from the next beat of x, which the idle lead moves later
    k = cause == 2 ? 6 : cause == 3 ? 6 : cause == 4 ? 8 : cause == 5 ? 9 : 10;
    lead = k < 7 ? 7 - k : 0;
    k += lead;
    stim.idle(x, lead);
    case (cause)
      0: stim.send(x, 4'd2 + 4'(stim.random_below(14)));
      1: begin
        for (int i = 0; i < 5; i++)
          stim.headers[x].push_back(stim.filler());
        stim.send(x);
      end
      2: begin
        stim.headers[x].push_back(stim.filler());
        stim.send(x, 4'd1, 4, 1 + stim.random_below(254));
      end
      3: stim.stray_beat(x);
      4: begin
        stim.headers[x].push_back(stim.filler());
        stim.send(x, 4'd1, 2);
        stim.headers[x].push_back(stim.filler());
        stim.send(x);
      end
      default: begin
        stim.headers[x].push_back(stim.filler());
        stim.send(x, 4'd1, 3);
        stim.idle(x, 1);
      end
    endcase

    // headers 0 and 1 of a flit whose beat 0 is at k - 7 act in k - 1 and k
    cleared_request = stim.request(7, cleared_tag, 1, 3, stim.random64());
    kept_request = stim.request(8, kept_tag, 1, 3, stim.random64());
    stim.idle(y, k - 7);
    stim.headers[y].push_back(cleared_request);
    stim.headers[y].push_back(kept_request);
    stim.headers[y].push_back(stim.filler());
    stim.headers[y].push_back(stim.filler());
    stim.send(y);
    stim.align();
    drain();

    // After a stray beat or valid low the next whole flit of x is unchecked and clears table
    // y again before its responses, so a second request to each tag shows what survived:
    // exactly one duplicate, from the kept tag.
    if (cause == 3 || cause == 5) begin
      logic [31:0] duplicates_before;
      logic [31:0] duplicates_after;
      read_counter(y, DUPLICATES, duplicates_before);
      stim.headers[y].push_back(stim.request(7, cleared_tag, 1, 3, stim.random64()));
      stim.headers[y].push_back(stim.request(8, kept_tag, 1, 3, stim.random64()));
      stim.send(y);
      drain();
      read_counter(y, DUPLICATES, duplicates_after);
      if (duplicates_after - duplicates_before != 1)
        fail($sformatf("second requests to the tags acting in k - 1 and k counted %0d duplicates, expected 1",
                       duplicates_after - duplicates_before));
      stim.headers[x].push_back(stim.response(cleared_tag));
      stim.headers[x].push_back(stim.response(kept_tag));
      stim.send(x);
      expect_result(x, cleared_tag, 0, "response in the unchecked flit after the loss");
      expect_result(x, kept_tag, 0, "response in the unchecked flit after the loss");
      close_case();
      return;
    end

    stim.headers[x].push_back(stim.response(cleared_tag));
    stim.headers[x].push_back(stim.response(kept_tag));
    stim.send(x);
    expect_result(x, cleared_tag, 0, "request acting in cycle k - 1");
    expect_result(x, kept_tag, 1, "request acting in cycle k", kept_request);
    close_case();
  endtask

  // RANDOM
  task automatic test_random();
    for (int chunk = 0; chunk < 8; chunk++) begin
      int occupancy;
      occupancy = 60 + stim.random_below(41);
      stim.traffic(150, occupancy, 0, 4, 5, 4, 10);
      stim.align(stim.random_below(9) - 4);
    end
    fork
      while (stim.beat_queue[0].size() > 0 || stim.beat_queue[1].size() > 0) begin
        if (stim.chance(20))
          check_time("during traffic");
        else
          read_counter_in_traffic(stim.random_below(2), stim.random_below(16));
      end
    join
    drain();
  endtask

  // SECOND DECODE PASS
  // Built with D below 4, a flit with more than D headers is decoded in two passes, and the
  // next four-cycle slot of its direction must stay empty. The flits of these cases are one
  // slot apart unless a case places the next one on purpose.
  int second_pass_tags = 0;

  // Tags from 8'hE0 on belong to the filler headers
  function automatic int next_tag();
    if (second_pass_tags >= 8'hE0)
      fail("bench: the second-pass cases ran out of tags");
    return second_pass_tags++;
  endfunction

  task automatic send_alone(int d);
    stim.send(d);
    stim.idle(d, 4);
  endtask

  // Every rule of these cases names counters, so all of them are read
  task automatic close_counted_case();
    settle_expectations();
    check_counters("end of case");
    case_name = "";
  endtask

  task automatic test_second_pass();
    int decoders;

    apb_check(0, ID_ADDRESS, 0, 0, ID_VALUE, 32'hFFFF_FF00, 1, "ID");
    decoders = int'(apb_last_data[7:0]);
    if (decoders == 4) begin
      fail("ID gives D = 4, and this test needs a build with D below 4");
      return;
    end
    if (decoders < 2 || decoders > 3) begin
      fail($sformatf("ID gives D = %0d, expected 2 or 3", decoders));
      return;
    end
    model.decoders = decoders;
    $display("second pass at D = %0d", decoders);

    // first flits, unchecked
    for (int d = 0; d < 2; d++) begin
      stim.headers[d].push_back(stim.filler());
      send_alone(d);
    end
    stim.align();
    drain();

    for (int d = 0; d < 2; d++)
      headers_across_passes(d);
    for (int d = 0; d < 2; d++)
      over_marked_second_pass(d);
    for (int d = 0; d < 2; d++)
      for (int spacing = 4; spacing <= 8; spacing++)
        flit_during_second_pass(d, spacing);
    for (int d = 0; d < 2; d++)
      for (int offset = 1; offset <= 4; offset++)
        framing_during_second_pass(d, offset);

    // Reserved-type flits on both directions clear both tables, so the tags can start again
    for (int d = 0; d < 2; d++)
      stim.send(d, 4'd2 + 4'(stim.random_below(14)));
    stim.align();
    drain();
    second_pass_tags = 0;
    for (int d = 0; d < 2; d++) begin
      dropped_flit_second_pass(d, 0, 0);
      dropped_flit_second_pass(d, 1, 0);
      dropped_flit_second_pass(d, 1, 2);
      dropped_flit_second_pass(d, 0, 1);
      dropped_flit_second_pass(d, 1, 1);
      dropped_flit_second_pass(d, 2, 0);
      dropped_flit_second_pass(d, 2, 1);
    end
  endtask

  // A four- and a three-header flit on x, eight cycles apart, then responses on y to the
  // requests of both passes
  task automatic headers_across_passes(int x);
    int           y;
    logic [63:0]  address [3];
    logic [127:0] first [4];
    logic [127:0] second [3];
    int           tag [7];

    y = 1 - x;
    open_case($sformatf("second pass, installs and lookups across passes on %s", x ? "B" : "A"));
    foreach (address[i])
      address[i] = stim.random64();
    foreach (tag[i])
      tag[i] = next_tag();

    first[0] = stim.install(10, 1, address[0], tag[0]);
    first[1] = stim.install(12, 2, address[1], tag[1]);
    first[2] = stim.lookup(10, 1, tag[2]);
    first[3] = stim.install(14, 3, address[2], tag[3]);
    second[0] = stim.lookup(14, 3, tag[4]);
    second[1] = stim.lookup(12, 2, tag[5]);
    second[2] = stim.lookup(16, 0, tag[6]);
    foreach (first[i])
      stim.headers[x].push_back(first[i]);
    send_alone(x);
    foreach (second[i])
      stim.headers[x].push_back(second[i]);
    send_alone(x);
    expect_record(x, first[0], 4'b0001, "install in the first pass", 1, address[0]);
    expect_record(x, first[1], 4'b0001, "install in the first pass", 1, address[1]);
    expect_record(x, first[2], 4'b0001, "lookup in the second pass of a first-pass install", 1,
                  {address[0][63:16], first[2][79:64]});
    expect_record(x, first[3], 4'b0001, "install in the second pass", 1, address[2]);
    expect_record(x, second[0], 4'b0001, "lookup of a second-pass install by the next flit", 1,
                  {address[2][63:16], second[0][79:64]});
    expect_record(x, second[1], 4'b0001, "lookup in the next flit", 1, {address[1][63:16], second[1][79:64]});
    expect_record(x, second[2], 4'b0100, "lookup of an entry never installed", 1, {48'd0, second[2][79:64]});
    stim.align();
    settle_expectations();

    // the second pass of y answers the second passes of x
    stim.headers[y].push_back(stim.response(tag[0]));
    stim.headers[y].push_back(stim.response(tag[5]));
    stim.headers[y].push_back(stim.response(tag[2]));
    stim.headers[y].push_back(stim.response(tag[3]));
    send_alone(y);
    stim.headers[y].push_back(stim.response(tag[6]));
    stim.headers[y].push_back(stim.response(tag[4]));
    stim.headers[y].push_back(stim.response(tag[1]));
    send_alone(y);
    expect_result(y, tag[0], 1, "response to a first-pass request", first[0]);
    expect_result(y, tag[5], 1, "response to a first-pass request", second[1]);
    expect_result(y, tag[2], 1, "second-pass response to a second-pass request", first[2]);
    expect_result(y, tag[3], 1, "second-pass response to a second-pass request", first[3]);
    expect_result(y, tag[6], 1, "response to a second-pass request", second[2]);
    expect_result(y, tag[4], 1, "response to a first-pass request", second[0]);
    expect_result(y, tag[1], 1, "second-pass response to a first-pass request", first[1]);
    close_counted_case();
  endtask

  // An over-marked flit on x in cycle c holds its cache clear until after its second pass,
  // and clears table y in c + 11. Requests on y act in c + 10 and c + 11.
  task automatic over_marked_second_pass(int x);
    int           y;
    logic [63:0]  address;
    logic [127:0] earlier_install;
    logic [127:0] flit [6];
    logic [127:0] later_lookup;
    logic [127:0] cleared_request;
    logic [127:0] kept_request;
    int           tag [8];

    y = 1 - x;
    open_case($sformatf("second pass of an over-marked flit on %s", x ? "B" : "A"));
    address = stim.random64();
    foreach (tag[i])
      tag[i] = next_tag();
    earlier_install = stim.install(20, 2, address, tag[0]);
    stim.headers[x].push_back(earlier_install);
    send_alone(x);
    stim.align();

    flit[0] = stim.install(21, 0, stim.random64(), tag[1]);
    flit[1] = stim.lookup(21, 0, tag[2]);
    flit[2] = stim.lookup(20, 2, tag[3]);
    flit[3] = stim.request(22, tag[4], 1, 1, stim.random64());
    flit[4] = stim.install(20, 2, stim.random64(), tag[5]);
    flit[5] = stim.filler();
    foreach (flit[i])
      stim.headers[x].push_back(flit[i]);
    send_alone(x);
    cleared_request = stim.request(23, tag[6], 1, 3, stim.random64());
    kept_request = stim.request(24, tag[7], 1, 3, stim.random64());
    stim.idle(y, 7);
    stim.headers[y].push_back(cleared_request);
    stim.headers[y].push_back(kept_request);
    send_alone(y);
    expect_record(x, flit[2], 4'b0001, "lookup held ahead of the clear", 1, {address[63:16], flit[2][79:64]});
    expect_record(x, flit[3], 4'b0001, "request in the second pass", 1, flit[3][127:64]);
    stim.align();
    settle_expectations();

    // the fifth and sixth slots were never decoded, and x's loss leaves table x alone
    later_lookup = stim.lookup(20, 2, next_tag());
    stim.headers[x].push_back(later_lookup);
    stim.headers[x].push_back(stim.response(tag[6]));
    stim.headers[x].push_back(stim.response(tag[7]));
    send_alone(x);
    stim.headers[y].push_back(stim.response(tag[3]));
    stim.headers[y].push_back(stim.response(tag[4]));
    stim.headers[y].push_back(stim.response(tag[5]));
    send_alone(y);
    expect_record(x, later_lookup, 4'b0100, "lookup after the over-marked flit", 1, {48'd0, later_lookup[79:64]});
    expect_result(x, tag[6], 0, "response to the request acting in c + 10");
    expect_result(x, tag[7], 1, "response to the request acting in c + 11", kept_request);
    expect_result(y, tag[3], 1, "response to the held lookup", flit[2]);
    expect_result(y, tag[4], 1, "response to the second-pass request", flit[3]);
    expect_result(y, tag[5], 0, "response to the dropped fifth header");
    close_counted_case();
  endtask

  // A four-header flit on x in cycle c, then the next whole flit in c + spacing: dropped
  // from c + 4 to c + 7, with its table clear in its own cycle 0 plus 7, and decoded in c + 8.
  // Requests on y act in the cycle before that clear and in its cycle.
  task automatic flit_during_second_pass(int x, int spacing);
    string        kinds [5] = '{"four headers", "over-marked", "reserved type", "two headers", "two headers"};
    int           y;
    logic [63:0]  address [2];
    logic [127:0] first [4];
    logic [127:0] following [$];
    logic [127:0] after [2];
    logic [127:0] cleared_request;
    logic [127:0] kept_request;
    int           tag [8];
    bit           dropped;

    y = 1 - x;
    dropped = spacing < 8;
    open_case($sformatf("flit in c + %0d after a two-pass flit on %s, %s", spacing, x ? "B" : "A",
                        kinds[spacing - 4]));
    foreach (address[i])
      address[i] = stim.random64();
    foreach (tag[i])
      tag[i] = next_tag();

    first[0] = stim.install(24, 0, address[0], tag[0]);
    first[1] = stim.lookup(24, 0, tag[1]);
    first[2] = stim.install(25, 1, address[1], tag[2]);
    first[3] = stim.lookup(24, 0, tag[3]);
    case (spacing)
      4: begin
        following.push_back(stim.install(24, 0, stim.random64(), tag[4]));
        following.push_back(stim.lookup(25, 1, next_tag()));
        following.push_back(stim.response(next_tag()));
        following.push_back(stim.request(26, tag[5], 0, 2, stim.random64()));
      end
      5: begin
        following.push_back(stim.install(24, 0, stim.random64(), tag[4]));
        for (int i = 0; i < 4; i++)
          following.push_back(stim.filler());
        following.push_back(stim.lookup(25, 1, tag[5]));
      end
      6: begin
        following.push_back(stim.install(24, 0, stim.random64(), tag[4]));
        following.push_back(stim.filler());
        following.push_back(stim.lookup(25, 1, tag[5]));
      end
      default: begin
        following.push_back(stim.lookup(24, 0, tag[4]));
        following.push_back(stim.lookup(25, 1, tag[5]));
      end
    endcase

    stim.align();
    foreach (first[i])
      stim.headers[x].push_back(first[i]);
    stim.send(x);
    stim.idle(x, spacing - 4);
    foreach (following[i])
      stim.headers[x].push_back(following[i]);
    if (spacing == 6)
      stim.send(x, 4'd2 + 4'(stim.random_below(14)));
    else
      stim.send(x);
    if (dropped) begin
      after[0] = stim.lookup(24, 0, next_tag());
      after[1] = stim.lookup(25, 1, next_tag());
      stim.headers[x].push_back(after[0]);
      stim.headers[x].push_back(after[1]);
      stim.send(x);
    end
    stim.idle(x, 4);

    cleared_request = stim.request(27, tag[6], 1, 2, stim.random64());
    kept_request = stim.request(28, tag[7], 1, 2, stim.random64());
    stim.idle(y, spacing + 3);
    stim.headers[y].push_back(cleared_request);
    stim.headers[y].push_back(kept_request);
    send_alone(y);

    expect_record(x, first[0], 4'b0001, "first-pass install", 1, address[0]);
    expect_record(x, first[1], 4'b0001, "first-pass lookup", 1, {address[0][63:16], first[1][79:64]});
    expect_record(x, first[2], 4'b0001, "second-pass install", 1, address[1]);
    expect_record(x, first[3], 4'b0001, "second-pass lookup", 1, {address[0][63:16], first[3][79:64]});
    if (dropped) begin
      expect_record(x, after[0], 4'b0100, "lookup after the dropped flit", 1, {48'd0, after[0][79:64]});
      expect_record(x, after[1], 4'b0100, "lookup after the dropped flit", 1, {48'd0, after[1][79:64]});
    end else begin
      expect_record(x, following[0], 4'b0001, "lookup in c + 8", 1, {address[0][63:16], following[0][79:64]});
      expect_record(x, following[1], 4'b0001, "lookup in c + 8", 1, {address[1][63:16], following[1][79:64]});
    end
    stim.align();
    settle_expectations();

    // responses to the requests of the flit in c + spacing and to those on y
    stim.headers[y].push_back(stim.response(tag[4]));
    stim.headers[y].push_back(stim.response(tag[5]));
    send_alone(y);
    stim.headers[x].push_back(stim.response(tag[6]));
    stim.headers[x].push_back(stim.response(tag[7]));
    send_alone(x);
    if (dropped) begin
      expect_result(y, tag[4], 0, "response to a request of the dropped flit");
      expect_result(y, tag[5], 0, "response to a request of the dropped flit");
      expect_result(x, tag[6], 0, "response to the request acting before the clear");
    end else begin
      expect_result(y, tag[4], 1, "response to a request in c + 8", following[0]);
      expect_result(y, tag[5], 1, "response to a request in c + 8", following[1]);
      expect_result(x, tag[6], 1, "response to a request with no clear", cleared_request);
    end
    expect_result(x, tag[7], 1, "response to the request acting in the cycle of the clear", kept_request);
    stim.align();
    close_counted_case();
  endtask

  // A four-header flit on x in cycle c, then a beat with first low and no flit open in
  // c + offset. The framing error's clear waits for the second pass, and clears table y in
  // c + 11. Requests on y act in c + 10 and c + 11.
  task automatic framing_during_second_pass(int x, int offset);
    int           y;
    logic [63:0]  address;
    logic [127:0] earlier_install;
    logic [127:0] flit [4];
    logic [127:0] later_lookup;
    logic [31:0]  duplicates_before;
    logic [31:0]  duplicates_after;
    int           tag [7];

    y = 1 - x;
    open_case($sformatf("framing in c + %0d after a two-pass flit on %s", offset, x ? "B" : "A"));
    address = stim.random64();
    foreach (tag[i])
      tag[i] = next_tag();
    earlier_install = stim.install(30, 1, address, tag[0]);
    stim.headers[x].push_back(earlier_install);
    send_alone(x);
    stim.align();

    flit[0] = stim.install(31, 0, stim.random64(), tag[1]);
    flit[1] = stim.lookup(31, 0, tag[2]);
    flit[2] = stim.lookup(30, 1, tag[3]);
    flit[3] = stim.request(32, tag[4], 0, 1, stim.random64());
    foreach (flit[i])
      stim.headers[x].push_back(flit[i]);
    stim.send(x);
    stim.idle(x, offset - 1);
    stim.stray_beat(x);
    stim.idle(x, 8);
    stim.idle(y, 7);
    stim.headers[y].push_back(stim.request(33, tag[5], 1, 0, stim.random64()));
    stim.headers[y].push_back(stim.request(34, tag[6], 1, 0, stim.random64()));
    send_alone(y);
    expect_record(x, flit[2], 4'b0001, "second-pass lookup held ahead of the clear", 1,
                  {address[63:16], flit[2][79:64]});
    expect_record(x, flit[3], 4'b0100, "second-pass request", 1, {48'd0, flit[3][79:64]});
    stim.align();
    settle_expectations();

    // The next whole flit of x is unchecked and clears table y again, so the survivors of
    // the held clear show as duplicates of second requests on y, one for c + 11 only.
    read_counter(y, DUPLICATES, duplicates_before);
    stim.headers[y].push_back(stim.request(33, tag[5], 1, 0, stim.random64()));
    stim.headers[y].push_back(stim.request(34, tag[6], 1, 0, stim.random64()));
    send_alone(y);
    drain();
    read_counter(y, DUPLICATES, duplicates_after);
    if (duplicates_after - duplicates_before != 1)
      fail($sformatf("second requests to the tags acting in c + 10 and c + 11 counted %0d duplicates, expected 1",
                     duplicates_after - duplicates_before));

    // x's loss leaves table x alone, and its cache is cleared
    later_lookup = stim.lookup(30, 1, next_tag());
    stim.headers[x].push_back(later_lookup);
    send_alone(x);
    stim.headers[y].push_back(stim.response(tag[3]));
    stim.headers[y].push_back(stim.response(tag[4]));
    send_alone(y);
    expect_record(x, later_lookup, 4'b0100, "lookup after the framing error", 1, {48'd0, later_lookup[79:64]});
    expect_result(y, tag[3], 1, "response to the held lookup", flit[2]);
    expect_result(y, tag[4], 1, "response to the second-pass request", flit[3]);
    close_counted_case();
  endtask

  // A four-header flit on x in cycle c, then a whole flit dropped behind its second pass:
  // cause 0 in c + 4 with a sequence error, 1 in c + 5 as the first whole flit after a stray
  // beat in c + 1, 2 in c + 4 with the right sequence number. The drop clears the cache after
  // the second pass and table y in its own cycle 0 plus 7, and the next flit follows at once.
  // The stray beat's held clear of table y acts in c + 11, one cycle ahead of its drop's.
  // Order 0 has the lookup in header 2 and the response in header 3, 1 swaps them, and 2 has
  // lookups in both, in one bank.
  task automatic dropped_flit_second_pass(int x, int cause, int order);
    string        causes [3] = '{"sequence error", "first whole flit after a stray beat", "right sequence number"};
    string        orders [3] = '{"lookup then response", "response then lookup", "two lookups"};
    int           counters [5] = '{UNRESOLVED, STRAY, RESULTS, SEQUENCE_ERRORS, FRAMING_ERRORS};
    int           y;
    int           drop_cycle;
    logic [63:0]  address;
    logic [127:0] held_request;
    logic [127:0] flit [4];
    logic [127:0] dropped [2];
    logic [127:0] after [2];
    logic [127:0] cleared_request;
    logic [127:0] kept_request;
    logic [31:0]  value;
    int           expected [5];
    string        message;
    int           tag [9];

    y = 1 - x;
    drop_cycle = cause == 1 ? 5 : 4;
    open_case($sformatf("flit dropped in c + %0d after a two-pass flit on %s, %s, %s", drop_cycle,
                        x ? "B" : "A", causes[cause], orders[order]));
    address = stim.random64();
    foreach (tag[i])
      tag[i] = next_tag();

    // stream 18 entry 2 holds the address, and table y holds tag 0
    held_request = stim.request(23, tag[0], 1, 1, stim.random64());
    stim.headers[x].push_back(stim.install(18, 2, address, stim.filler_tag()));
    send_alone(x);
    stim.headers[y].push_back(held_request);
    send_alone(y);
    stim.align();
    drain();

    // counters cleared, so that they hold this case alone
    apb_check(1, COMMAND_ADDRESS, 1, 0, 0, 0, CORE_ACCESS_LIMIT, "COMMAND clear");
    model.clear_counters();

    flit[0] = stim.install(18, 0, stim.random64(), tag[1]);
    flit[1] = stim.reserved_kind(stim.chance(50) ? 0 : 3);
    flit[2] = order == 1 ? stim.response(tag[0]) : stim.lookup(18, 2, tag[2]);
    flit[3] = order == 0 ? stim.response(tag[0]) : stim.lookup(18, 2, tag[3]);
    dropped[0] = stim.install(18, 2, stim.random64(), stim.filler_tag());
    dropped[1] = stim.lookup(18, 0, tag[4]);
    after[0] = stim.lookup(18, 2, tag[5]);
    after[1] = stim.lookup(18, 0, tag[6]);
    foreach (flit[i])
      stim.headers[x].push_back(flit[i]);
    stim.send(x);
    if (cause == 1)
      stim.stray_beat(x);
    foreach (dropped[i])
      stim.headers[x].push_back(dropped[i]);
    stim.send(x, 4'd1, 4, cause == 0 ? 8 : 0);
    foreach (after[i])
      stim.headers[x].push_back(after[i]);
    stim.send(x);
    stim.idle(x, 4);

    // headers 0 and 1 of y act in the cycle before the table clear and in its cycle
    cleared_request = stim.request(24, tag[7], 1, 1, stim.random64());
    kept_request = stim.request(25, tag[8], 1, 1, stim.random64());
    stim.idle(y, drop_cycle + 3);
    stim.headers[y].push_back(cleared_request);
    stim.headers[y].push_back(kept_request);
    send_alone(y);

    expect_record(x, flit[0], 4'b0001, "first-pass install", 1, flit[0][127:64]);
    expect_record(x, flit[1], 4'b1000, "header of reserved kind", 1, '0);
    for (int i = 2; i < 4; i++) begin
      if (flit[i][1:0] == 2'd1) begin
        expect_record(x, flit[i], 4'b0001, $sformatf("lookup in header %0d", i), 1,
                      {address[63:16], flit[i][79:64]});
      end else begin
        expect_record(x, flit[i], 4'b0000, $sformatf("response in header %0d", i), 1, '0);
        expect_result(x, tag[0], 1, $sformatf("response in header %0d", i), held_request);
      end
    end
    expect_record(x, after[0], 4'b0100, "lookup in the flit after the dropped one", 1, {48'd0, after[0][79:64]});
    expect_record(x, after[1], 4'b0100, "lookup in the flit after the dropped one", 1, {48'd0, after[1][79:64]});
    stim.align();
    settle_expectations();

    // only the lookups after the drop are unresolved
    expected = '{2, 0, order < 2, cause == 0, cause == 1};
    message = "";
    foreach (counters[i]) begin
      read_counter(x, counters[i], value);
      if (value == expected[i])
        continue;
      if (message != "")
        message = {message, ", "};
      message = {message, $sformatf("%s %0d (expected %0d)", counter_name(counters[i]), value, expected[i])};
    end
    if (message != "")
      fail($sformatf("counters of %s after the three flits: %s", x ? "B" : "A", message));

    // table x keeps its requests, and the dropped flit entered none
    stim.headers[y].push_back(stim.response(tag[1]));
    for (int i = 2; i < 4; i++)
      if (flit[i][1:0] == 2'd1)
        stim.headers[y].push_back(stim.response(flit[i][23:16]));
    stim.headers[y].push_back(stim.response(tag[4]));
    send_alone(y);
    stim.headers[x].push_back(stim.response(tag[7]));
    stim.headers[x].push_back(stim.response(tag[8]));
    if (order == 2)
      stim.headers[x].push_back(stim.response(tag[0]));
    send_alone(x);
    expect_result(y, tag[1], 1, "response to the first-pass install", flit[0]);
    for (int i = 2; i < 4; i++)
      if (flit[i][1:0] == 2'd1)
        expect_result(y, flit[i][23:16], 1, $sformatf("response to the lookup in header %0d", i), flit[i]);
    expect_result(y, tag[4], 0, "response to a request of the dropped flit");
    expect_result(x, tag[7], 0, "response to the request acting before the clear");
    expect_result(x, tag[8], 1, "response to the request acting in the cycle of the clear", kept_request);
    if (order == 2)
      expect_result(x, tag[0], 0, "response to the request held before the clear");
    stim.align();
    close_counted_case();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("sram_flip_row=%d", flip_row) || flip_row > 127)
      flip_row = -1;
    stim = new(seed);
    model = new(flip_row);
    start();

    case (test_name)
      "workload":    test_workload();
      "review":      test_review();
      "contention":  test_contention();
      "tags":        test_tags();
      "errors":      test_errors();
      "framing":     test_framing();
      "parity":      test_parity();
      "resets":      test_resets();
      "apb":         test_apb();
      "model_cases": test_model_cases();
      "random":      test_random();
      "second_pass": test_second_pass();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
