package tld_ref_model;

  // COUNTERS
  localparam int FLITS           = 0;
  localparam int HEADERS         = 1;
  localparam int REQUESTS        = 2;
  localparam int RESPONSES       = 3;
  localparam int INSTALLS        = 4;
  localparam int LOOKUPS         = 5;
  localparam int UNRESOLVED      = 6;
  localparam int CACHE_PARITY    = 7;
  localparam int FORMAT_ERRORS   = 8;
  localparam int FRAMING_ERRORS  = 9;
  localparam int SEQUENCE_ERRORS = 10;
  localparam int DROPPED_HEADERS = 11;
  localparam int STRAY           = 12;
  localparam int DUPLICATES      = 13;
  localparam int TABLE_PARITY    = 14;
  localparam int RESULTS         = 15;

  localparam logic [39:0] LATENCY_LIMIT = '1;
  localparam int          HISTORY = 64;       // cycles of time and counter history

  function automatic string counter_name(int n);
    string names [16] = '{"FLITS", "HEADERS", "REQUESTS", "RESPONSES", "INSTALLS", "LOOKUPS",
                          "UNRESOLVED", "CACHE_PARITY", "FORMAT_ERRORS", "FRAMING_ERRORS",
                          "SEQUENCE_ERRORS", "DROPPED_HEADERS", "STRAY", "DUPLICATES",
                          "TABLE_PARITY", "RESULTS"};
    return names[n];
  endfunction

  // Signed distance a - b on the 48-bit time base
  function automatic longint difference48(logic [47:0] a, logic [47:0] b);
    logic [47:0] d;
    d = a - b;
    if (d[47])
      return longint'(d) - (longint'(1) << 48);
    return longint'(d);
  endfunction

  // WHOLE FLIT
  class tld_flit;
    int          direction;
    int          number;
    longint      beat0_cycle;
    longint      cycle0;                // beat 3 at the port
    logic [47:0] time_early;            // ts count in the cycle before beat 0
    logic [47:0] time_late;             // ts count two cycles after beat 0
    bit          contended;
    int          records;
    int          records_seen;
    bit          stamp_known;
    logic [47:0] stamp;
    bit          port_free;             // previous record left by cycle 8 of this flit
    longint      last_record_cycle;
    bit          lost;
  endclass

  class tld_record;
    logic [255:0] data;
    logic [255:0] care;
    tld_flit      flit;
    int           header;
  endclass

  class tld_result;
    int          direction;             // direction of the response, so the half of lat_data
    longint      cycle;
    bit          parity;
    bit          parity_free;           // the table write buffer may hide the fault
    logic [7:0]  tag;
    logic [5:0]  stream;
    logic [7:0]  opcode;
    tld_flit     request_flit;
    tld_flit     response_flit;
    logic [63:0] seen;
  endclass

  class tld_tag_event;
    longint     cycle;
    bit         request;
    logic [7:0] tag;
    logic [5:0] stream;
    logic [7:0] opcode;
    tld_flit    flit;
  endclass

  class tld_model;
    int           flip_row;             // macro row whose reads have bit 0 inverted, -1 for none
    int           decoders = 4;         // D, header decoders per direction

    logic [31:0]  counter [2][16];
    logic [31:0]  counter_history [HISTORY][2][16];

    bit           cache_valid [2][256];
    logic [47:0]  cache_address [2][256];

    bit           table_valid [2][256];
    tld_flit      table_flit [2][256];
    logic [5:0]   table_stream [2][256];
    logic [7:0]   table_opcode [2][256];
    int           last_write_tag [2];
    longint       table_clears [2][$];  // cycles in which the table is made invalid

    bit            open [2];
    int            beat_count [2];
    logic [2047:0] beats [2];
    longint        beat0_cycle [2];
    bit            wait_first [2];
    bit            sequence_known [2];
    logic [7:0]    last_sequence [2];
    int            flit_count [2];
    longint        two_pass_cycle0 [2]; // cycle 0 of the last flit decoded in two passes

    bit           in_reset;
    longint       decode_from;
    logic [47:0]  time_history [HISTORY];

    tld_record    records [2][$];
    tld_tag_event events [2][$];
    tld_result    results [2][$];
    tld_result    pending [$];
    tld_flit      flits [$];
    tld_flit      stamped [$];          // recent flits of both directions with known stamps
    longint       last_record_cycle [2];

    int           results_expected;
    int           results_seen;
    int           results_missed;
    int           latency_unchecked;
    int           ambiguous_parity;

    function new(int flip_row);
      this.flip_row = flip_row;
      foreach (time_history[i])
        time_history[i] = '0;
      foreach (counter_history[i, d, n])
        counter_history[i][d][n] = '0;
      for (int d = 0; d < 2; d++) begin
        last_record_cycle[d] = -100;
        flit_count[d] = 0;
      end
      results_expected = 0;
      results_seen = 0;
      results_missed = 0;
      latency_unchecked = 0;
      ambiguous_parity = 0;
      in_reset = 1;
      decode_from = 0;
      reset_state();
    endfunction

    // STATE RESET
    function void reset_state();
      for (int d = 0; d < 2; d++) begin
        for (int n = 0; n < 16; n++)
          counter[d][n] = '0;
        for (int i = 0; i < 256; i++) begin
          cache_valid[d][i] = 0;
          cache_address[d][i] = '0;
          table_valid[d][i] = 0;
          table_flit[d][i] = null;
          table_stream[d][i] = '0;
          table_opcode[d][i] = '0;
        end
        last_write_tag[d] = -1;
        table_clears[d].delete();
        open[d] = 0;
        beat_count[d] = 0;
        beats[d] = '0;
        beat0_cycle[d] = 0;
        wait_first[d] = 1;
        sequence_known[d] = 0;
        last_sequence[d] = '0;
        two_pass_cycle0[d] = -100;
        events[d].delete();
      end
    endfunction

    function void clear_counters();
      for (int d = 0; d < 2; d++)
        for (int n = 0; n < 16; n++)
          counter[d][n] = '0;
    endfunction

    function void clear_cache(int d);
      for (int i = 0; i < 256; i++)
        cache_valid[d][i] = 0;
    endfunction

    // A loss on direction d also clears the table that d's responses read, in cycle k
    function void lose_headers(int d, longint k);
      clear_cache(d);
      table_clears[1 - d].push_back(k);
    endfunction

    // Called once a core cycle, before anything else of that cycle
    function void note_cycle(longint cycle, logic [47:0] ts_count);
      time_history[cycle % HISTORY] = ts_count;
      counter_history[cycle % HISTORY] = counter;
    endfunction

    function logic [31:0] counter_at(longint cycle, int d, int n);
      return counter_history[cycle % HISTORY][d][n];
    endfunction

    // CORE RESET
    // Beats from the falling cycle on are dropped; beat 0 registered at the third edge
    // that samples the reset high, two cycles after the release, is the first decoded.
    function void core_reset(bit asserted, longint cycle);
      if (asserted) begin
        in_reset = 1;
        reset_state();
      end else begin
        in_reset = 0;
        decode_from = cycle + 2;
      end
    endfunction

    // Outputs of the flits in flight are lost once the reset has acted
    function void flush_outputs();
      for (int d = 0; d < 2; d++) begin
        foreach (records[d][i])
          records[d][i].flit.lost = 1;
        records[d].delete();
        results[d].delete();
      end
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].request_flit.lost || pending[i].response_flit.lost) begin
          latency_unchecked++;
          pending.delete(i);
        end
    endfunction

    // FRAMING
    // cycle is the cycle of the offending beat, or the first cycle with valid low
    // While a second pass is due its clear waits until the decoders are free in c + 11
    function void framing_error(int d, longint cycle);
      counter[d][FRAMING_ERRORS]++;
      if (cycle > two_pass_cycle0[d] && cycle <= two_pass_cycle0[d] + 4)
        lose_headers(d, two_pass_cycle0[d] + 11);
      else
        lose_headers(d, cycle + 6);
      sequence_known[d] = 0;
    endfunction

    function void beat(int d, longint cycle, logic valid, logic first, logic [511:0] data);
      if (in_reset || cycle < decode_from)
        return;
      if (!valid) begin
        if (open[d]) begin
          open[d] = 0;
          framing_error(d, cycle);
        end
        return;
      end
      if (first) begin
        if (open[d])
          framing_error(d, cycle);
        wait_first[d] = 0;
        open[d] = 1;
        beat_count[d] = 1;
        beats[d][511:0] = data;
        beat0_cycle[d] = cycle;
        return;
      end
      if (wait_first[d])
        return;
      if (!open[d]) begin
        framing_error(d, cycle);
        return;
      end
      beats[d][512*beat_count[d] +: 512] = data;
      beat_count[d]++;
      if (beat_count[d] == 4) begin
        open[d] = 0;
        decode(d, cycle);
      end
    endfunction

    // DECODE AND ADDRESS RESTORE
    function void decode(int d, longint cycle);
      logic [127:0] control;
      logic [3:0]   flit_type;
      logic [7:0]   sequence_number;
      logic [7:0]   next_sequence;
      logic [15:0]  map;
      int           slots [$];
      int           decoded;
      int           lookups [2][2];
      bit           installed_here [256];
      bit           two_pass;
      bit           dropped;
      tld_flit      f;
      tld_flit      passes [2];

      control = beats[d][127:0];
      flit_type = control[3:0];
      sequence_number = control[15:8];
      map = control[31:16];

      f = new;
      f.direction = d;
      f.number = flit_count[d]++;
      f.beat0_cycle = beat0_cycle[d];
      f.cycle0 = cycle;
      f.time_early = time_history[(beat0_cycle[d] - 1) % HISTORY];
      f.time_late = time_history[(beat0_cycle[d] + 2) % HISTORY];
      f.records = 0;
      f.records_seen = 0;
      f.stamp_known = 0;
      f.lost = 0;
      f.contended = 0;
      f.last_record_cycle = -1;
      flits.push_back(f);

      // The first whole flit after a reset or a framing error has nothing to be checked
      // against, so a flit lost just before it is assumed and cleared for, uncounted.
      // A flit dropped behind a second pass is still checked, but only its drop clears.
      dropped = cycle >= two_pass_cycle0[d] + 4 && cycle <= two_pass_cycle0[d] + 7;
      counter[d][FLITS]++;
      next_sequence = last_sequence[d] + 8'd1;
      if (sequence_known[d] && sequence_number != next_sequence)
        counter[d][SEQUENCE_ERRORS]++;
      if (!dropped && (!sequence_known[d] || sequence_number != next_sequence))
        lose_headers(d, cycle + 3);
      sequence_known[d] = 1;
      last_sequence[d] = sequence_number;

      for (int s = 1; s < 16; s++)
        if (map[s] && flit_type == 4'd1)
          slots.push_back(s);

      // A whole flit that ends while a second pass holds the decoders is dropped
      if (dropped) begin
        counter[d][DROPPED_HEADERS] += slots.size();
        if (flit_type > 4'd1 || slots.size() > 4)
          counter[d][FORMAT_ERRORS]++;
        lose_headers(d, cycle + 7);
        return;
      end

      if (flit_type == 4'd0)
        return;
      if (flit_type != 4'd1) begin
        counter[d][FORMAT_ERRORS]++;
        lose_headers(d, cycle + 7);
        return;
      end

      decoded = (slots.size() > 4) ? 4 : slots.size();
      if (slots.size() > 4) begin
        counter[d][FORMAT_ERRORS]++;
        counter[d][DROPPED_HEADERS] += slots.size() - 4;
      end

      // Headers from D on are decoded as the first headers of a flit four cycles later
      two_pass = decoded > decoders;
      passes[0] = f;
      passes[1] = f;
      if (two_pass) begin
        two_pass_cycle0[d] = cycle;
        passes[1] = second_pass(f);
        f.records = decoders;
        passes[1].records = decoded - decoders;
      end else begin
        f.records = decoded;
      end

      foreach (lookups[p, b])
        lookups[p][b] = 0;

      for (int i = 0; i < decoded; i++) begin
        logic [127:0] header;
        logic [5:0]   stream;
        logic [1:0]   entry;
        logic [7:0]   index;
        int           pass;
        longint       event_cycle;
        tld_record    r;
        tld_tag_event e;

        header = beats[d][128*slots[i] +: 128];
        stream = header[15:10];
        entry = header[34:33];
        index = {stream, entry};
        pass = i >= decoders;
        event_cycle = pass ? cycle + 7 + i - decoders : cycle + 3 + i;

        // The second pass reads the macro, so only an install of its own pass is forwarded
        if (i == 0 || i == decoders)
          foreach (installed_here[k])
            installed_here[k] = 0;

        r = new;
        r.flit = passes[pass];
        r.header = i;
        r.data = '0;
        r.care = '1;
        r.data[127:0] = header;
        r.data[247:240] = sequence_number;
        r.data[251:248] = slots[i][3:0];
        r.care[239:192] = '0;
        counter[d][HEADERS]++;

        case (header[1:0])
          2'd1: begin
            counter[d][REQUESTS]++;
            if (header[32]) begin
              counter[d][INSTALLS]++;
              cache_valid[d][index] = 1;
              cache_address[d][index] = header[127:80];
              installed_here[index] = 1;
              r.data[191:128] = header[127:64];
              r.data[255:252] = 4'b0001;
            end else begin
              counter[d][LOOKUPS]++;
              lookups[pass][stream[0]]++;
              if (!cache_valid[d][index]) begin
                counter[d][UNRESOLVED]++;
                r.data[191:128] = {48'd0, header[79:64]};
                r.data[255:252] = 4'b0100;
              end else if (cache_row_faulty(stream, entry) && !installed_here[index]) begin
                counter[d][CACHE_PARITY]++;
                r.care[191:128] = '0;
                r.data[255:252] = 4'b0010;
              end else begin
                r.data[191:128] = {cache_address[d][index], header[79:64]};
                r.data[255:252] = 4'b0001;
              end
            end
            e = new;
            e.cycle = event_cycle;
            e.request = 1;
            e.tag = header[23:16];
            e.stream = stream;
            e.opcode = header[9:2];
            e.flit = passes[pass];
            events[d].push_back(e);
          end
          2'd2: begin
            counter[d][RESPONSES]++;
            e = new;
            e.cycle = event_cycle;
            e.request = 0;
            e.tag = header[23:16];
            e.stream = '0;
            e.opcode = header[9:2];
            e.flit = passes[pass];
            events[d].push_back(e);
          end
          default: begin
            counter[d][FORMAT_ERRORS]++;
            r.data[255:252] = 4'b1000;
          end
        endcase
        records[d].push_back(r);
      end

      f.contended = (lookups[0][0] > 2) || (lookups[0][1] > 2);
      if (two_pass)
        passes[1].contended = (lookups[1][0] > 2) || (lookups[1][1] > 2);
      if (slots.size() > 4)
        lose_headers(d, two_pass ? cycle + 11 : cycle + 7);
    endfunction

    // The second pass keeps the flit's stamp and sequence number, so it is checked as a flit
    // of its own, with cycle 0 four cycles later
    function tld_flit second_pass(tld_flit f);
      tld_flit g;
      g = new;
      g.direction = f.direction;
      g.number = f.number;
      g.beat0_cycle = f.beat0_cycle;
      g.cycle0 = f.cycle0 + 4;
      g.time_early = f.time_early;
      g.time_late = f.time_late;
      g.records = 0;
      g.records_seen = 0;
      g.stamp_known = 0;
      g.lost = 0;
      g.contended = 0;
      g.last_record_cycle = -1;
      return g;
    endfunction

    function bit cache_row_faulty(logic [5:0] stream, logic [1:0] entry);
      return flip_row >= 0 && int'({stream[5:1], entry}) == flip_row;
    endfunction

    // TAG TABLES
    // A table clear of a cycle acts first, then the events of that cycle, response first.
    function string process_events(longint cycle);
      tld_tag_event now [2][2];
      string message;

      message = "";
      for (int t = 0; t < 2; t++)
        for (int i = table_clears[t].size() - 1; i >= 0; i--)
          if (table_clears[t][i] <= cycle) begin
            if (table_clears[t][i] < cycle)
              message = $sformatf("model: clear of table %0d for cycle %0d seen late", t, table_clears[t][i]);
            for (int tag = 0; tag < 256; tag++)
              table_valid[t][tag] = 0;
            table_clears[t].delete(i);
          end

      for (int d = 0; d < 2; d++) begin
        now[d][0] = null;
        now[d][1] = null;
        while (events[d].size() > 0 && events[d][0].cycle <= cycle) begin
          tld_tag_event e;
          e = events[d].pop_front();
          if (e.cycle < cycle)
            message = $sformatf("model: tag event of cycle %0d seen late", e.cycle);
          now[d][e.request] = e;
        end
      end

      for (int d = 0; d < 2; d++) begin
        tld_tag_event e;
        int t;
        e = now[d][0];
        t = 1 - d;
        if (e == null)
          continue;
        if (table_valid[t][e.tag]) begin
          tld_result r;
          r = new;
          r.direction = d;
          r.cycle = cycle + 4;
          r.tag = e.tag;
          r.stream = table_stream[t][e.tag];
          r.opcode = table_opcode[t][e.tag];
          r.request_flit = table_flit[t][e.tag];
          r.response_flit = e.flit;
          r.parity = flip_row >= 0 && int'(e.tag[7:1]) == flip_row;
          r.parity_free = r.parity && last_write_tag[t] == int'(e.tag);
          if (r.parity_free)
            ambiguous_parity++;
          if (r.parity)
            counter[d][TABLE_PARITY]++;
          counter[d][RESULTS]++;
          table_valid[t][e.tag] = 0;
          results[d].push_back(r);
          results_expected++;
        end else begin
          counter[d][STRAY]++;
        end
      end

      for (int d = 0; d < 2; d++) begin
        tld_tag_event e;
        e = now[d][1];
        if (e == null)
          continue;
        if (table_valid[d][e.tag])
          counter[d][DUPLICATES]++;
        table_valid[d][e.tag] = 1;
        table_flit[d][e.tag] = e.flit;
        table_stream[d][e.tag] = e.stream;
        table_opcode[d][e.tag] = e.opcode;
        last_write_tag[d] = int'(e.tag);
      end
      return message;
    endfunction

    // RECORD CHECK
    // Returns "" when the record is the one expected.
    function string take_record(int d, longint cycle, logic [255:0] seen);
      tld_record    r;
      tld_flit      f;
      logic [255:0] expected;
      logic [255:0] care;
      longint       age;
      string        message;

      message = "";
      if (records[d].size() == 0)
        return $sformatf("record with none expected: %h", seen);
      r = records[d].pop_front();
      f = r.flit;

      if (!f.stamp_known) begin
        f.stamp_known = 1;
        f.stamp = seen[239:192];
        f.port_free = last_record_cycle[d] <= f.cycle0 + 8;
        if (difference48(f.time_late, f.stamp) < 1 || difference48(f.time_early, f.stamp) > 4)
          message = $sformatf("stamp %h outside ts count %h..%h lagged by 1 to 4 (flit %0d, beat 0 in cycle %0d)",
                              f.stamp, f.time_early, f.time_late, f.number, f.beat0_cycle);
        if (message == "")
          message = check_stamp_order(f);
      end

      expected = r.data;
      expected[239:192] = f.stamp;
      care = r.care;
      care[239:192] = '1;
      if (((seen ^ expected) & care) != '0)
        message = $sformatf("record of flit %0d header %0d: seen %h expected %h care %h", f.number, r.header,
                            seen, expected, care);

      f.records_seen++;
      f.last_record_cycle = cycle;
      last_record_cycle[d] = cycle;
      age = cycle - f.cycle0;
      if (message == "" && age > 14)
        message = $sformatf("record of flit %0d header %0d in cycle %0d of its flit, bound 14", f.number, r.header, age);
      if (message == "" && !f.contended && f.port_free && (age < 9 || age > 12))
        message = $sformatf("record of uncontended flit %0d header %0d in cycle %0d of its flit, expected 9 to 12",
                            f.number, r.header, age);
      return message;
    endfunction

    // Both directions stamp from one core timestamp, so beat 0s registered in one cycle get
    // one stamp, and a later beat 0 never gets an earlier stamp.
    function string check_stamp_order(tld_flit f);
      string message;
      message = "";
      foreach (stamped[i]) begin
        tld_flit g;
        longint  difference;
        g = stamped[i];
        difference = difference48(f.stamp, g.stamp);
        if ((f.beat0_cycle == g.beat0_cycle && difference != 0) ||
            (f.beat0_cycle > g.beat0_cycle && difference < 0) ||
            (f.beat0_cycle < g.beat0_cycle && difference > 0))
          message = $sformatf("stamp %h of flit %0d%s (beat 0 in cycle %0d) against stamp %h of flit %0d%s (cycle %0d)",
                              f.stamp, f.number, f.direction ? "B" : "A", f.beat0_cycle, g.stamp, g.number,
                              g.direction ? "B" : "A", g.beat0_cycle);
      end
      stamped.push_back(f);
      if (stamped.size() > 16)
        void'(stamped.pop_front());
      return message;
    endfunction

    // LATENCY CHECK
    // optional: the cycles after a core reset falls, in which a result may be lost
    function string check_latency(longint cycle, logic valid, logic [127:0] data, bit optional);
      tld_result expected [2];
      string     message;
      bit        any;

      message = "";
      any = 0;
      for (int d = 0; d < 2; d++) begin
        expected[d] = null;
        if (results[d].size() > 0 && results[d][0].cycle < cycle)
          message = $sformatf("model: result of cycle %0d never checked", results[d][0].cycle);
        if (results[d].size() > 0 && results[d][0].cycle <= cycle) begin
          expected[d] = results[d].pop_front();
          any = 1;
        end
      end
      if (message != "")
        return message;

      if (optional) begin
        if (!valid)
          return "";
        for (int d = 0; d < 2; d++) begin
          logic [63:0] half;
          half = data[64*d +: 64];
          if (half == '0)
            continue;
          if (expected[d] == null)
            return $sformatf("latency half %0d holds %h with no result expected", d, half);
          message = compare_result(expected[d], half);
          if (message != "")
            return message;
        end
        return "";
      end

      if (any && !valid) begin
        for (int d = 0; d < 2; d++)
          if (expected[d] != null)
            results_missed++;
        return $sformatf("lat_valid low, expected results %s %s", describe(expected[0]), describe(expected[1]));
      end
      if (!any && valid)
        return $sformatf("lat_valid high with no result expected: %h", data);
      if (!valid)
        return "";
      for (int d = 0; d < 2; d++) begin
        logic [63:0] half;
        half = data[64*d +: 64];
        if (expected[d] == null) begin
          if (half != '0)
            return $sformatf("latency half %0d holds %h while not valid", d, half);
        end else begin
          message = compare_result(expected[d], half);
          if (message != "")
            return message;
        end
      end
      return "";
    endfunction

    function string describe(tld_result r);
      if (r == null)
        return "-";
      return $sformatf("[half %0d tag %h stream %0d opcode %h parity %0d]", r.direction, r.tag, r.stream,
                       r.opcode, r.parity);
    endfunction

    function string compare_result(tld_result r, logic [63:0] half);
      if (!half[0]) begin
        results_missed++;
        return $sformatf("latency half %0d valid bit low, expected %s, seen %h", r.direction, describe(r), half);
      end
      results_seen++;
      if (half[1]) begin
        if (!r.parity && !r.parity_free)
          return $sformatf("latency half %0d parity error, expected %s", r.direction, describe(r));
        return "";
      end
      if (r.parity && !r.parity_free)
        return $sformatf("latency half %0d parity error missing, expected %s, seen %h", r.direction, describe(r), half);
      if (half[9:2] != r.tag || half[15:10] != r.stream || half[23:16] != r.opcode)
        return $sformatf("latency half %0d seen tag %h stream %0d opcode %h, expected %s", r.direction, half[9:2],
                         half[15:10], half[23:16], describe(r));
      r.seen = half;
      pending.push_back(r);
      return "";
    endfunction

    // Latency fields wait for both flits' stamps, which the records carry
    function string resolve_pending();
      string message;
      message = "";
      for (int i = pending.size() - 1; i >= 0; i--) begin
        tld_result   r;
        logic [47:0] difference;
        logic [39:0] latency;
        r = pending[i];
        if (!r.request_flit.stamp_known || !r.response_flit.stamp_known)
          continue;
        difference = r.response_flit.stamp - r.request_flit.stamp;
        latency = (difference > 48'(LATENCY_LIMIT)) ? LATENCY_LIMIT : difference[39:0];
        if (r.seen[63:24] != latency)
          message = $sformatf("latency of tag %h on half %0d is %0d, expected %0d (stamps %h and %h)", r.tag,
                              r.direction, r.seen[63:24], latency, r.request_flit.stamp, r.response_flit.stamp);
        pending.delete(i);
      end
      return message;
    endfunction

    function bit idle();
      return records[0].size() == 0 && records[1].size() == 0 && results[0].size() == 0 &&
             results[1].size() == 0 && events[0].size() == 0 && events[1].size() == 0 &&
             table_clears[0].size() == 0 && table_clears[1].size() == 0 && !open[0] && !open[1];
    endfunction

  endclass

endpackage
