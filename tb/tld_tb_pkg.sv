package tld_tb_pkg;

  typedef struct packed {
    logic         valid;
    logic         first;
    logic [511:0] data;
    logic [7:0]   mark;
  } beat_t;

  typedef struct packed {
    int     tag;
    longint slot;
  } tag_wait_t;

  class tld_stimulus;

    beat_t           beat_queue [2][$];
    logic [127:0]    headers [2][$];
    int              fixed_slots [$];
    logic [7:0]      tx_sequence [2];
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    // The sender's view of its tags and cache, used only to make plausible traffic
    bit              tag_busy [2][256];
    int              answerable [2][$];
    tag_wait_t       becoming_answerable [2][$];
    tag_wait_t       becoming_free [2][$];
    bit              sender_installed [2][256];
    int              installed_list [2][$];
    longint          slot_number = 0;

    function new(longint unsigned seed);
      random_state = random_state ^ (seed * 64'hD1B5_4A32_D192_ED03);
      void'(random64());
      for (int d = 0; d < 2; d++) begin
        tx_sequence[d] = 8'(random64());
        for (int t = 0; t < 256; t++) begin
          tag_busy[d][t] = 0;
          sender_installed[d][t] = 0;
        end
      end
    endfunction

    // RANDOM NUMBERS
    // Own generator, so a run repeats whatever seeds the simulator's $urandom
    function longint unsigned random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int n);
      return int'((random64() >> 8) % longint'(n));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [127:0] random_slot();
      return {random64(), random64()};
    endfunction

    // FLIT BUILDING
    function logic [127:0] request(int stream, int tag, bit install, int entry, logic [63:0] address);
      logic [127:0] h;
      h = random_slot();
      h[1:0] = 2'd1;
      h[15:10] = stream[5:0];
      h[23:16] = tag[7:0];
      h[32] = install;
      h[34:33] = entry[1:0];
      if (install)
        h[127:64] = address;
      else
        h[79:64] = address[15:0];
      return h;
    endfunction

    function logic [127:0] install(int stream, int entry, logic [63:0] address, int tag = -1);
      return request(stream, tag < 0 ? random_below(256) : tag, 1, entry, address);
    endfunction

    function logic [127:0] lookup(int stream, int entry, int tag = -1);
      return request(stream, tag < 0 ? random_below(256) : tag, 0, entry, random64());
    endfunction

    function logic [127:0] response(int tag);
      logic [127:0] h;
      h = random_slot();
      h[1:0] = 2'd2;
      h[23:16] = tag[7:0];
      return h;
    endfunction

    function logic [127:0] reserved_kind(int kind);
      logic [127:0] h;
      h = random_slot();
      h[1:0] = kind[1:0];
      return h;
    endfunction

    // Marks one slot per queued header, in random ascending slots unless fixed_slots is set
    function void send(int d, logic [3:0] flit_type = 4'd1, int beats = 4, int sequence_offset = 0,
                       int mark = 0);
      logic [2047:0] flit;
      logic [15:0]   map;
      int            pool [$];
      int            chosen [$];
      int            count;

      count = headers[d].size();
      if (fixed_slots.size() == count) begin
        chosen = fixed_slots;
      end else begin
        for (int s = 1; s < 16; s++)
          pool.push_back(s);
        for (int i = 0; i < count; i++) begin
          int k;
          k = random_below(pool.size());
          chosen.push_back(pool[k]);
          pool.delete(k);
        end
        chosen.sort();
      end
      fixed_slots.delete();

      for (int i = 0; i < 16; i++)
        flit[128*i +: 128] = random_slot();
      map = '0;
      for (int i = 0; i < count; i++) begin
        map[chosen[i]] = 1;
        flit[128*chosen[i] +: 128] = headers[d][i];
      end
      map[0] = random_below(2);
      flit[3:0] = flit_type;
      flit[15:8] = tx_sequence[d] + 8'(sequence_offset);
      flit[31:16] = map;
      tx_sequence[d] = flit[15:8] + 8'd1;
      headers[d].delete();

      for (int b = 0; b < beats; b++)
        beat_queue[d].push_back('{valid: 1, first: b == 0, data: flit[512*b +: 512], mark: b == 0 ? mark : 0});
    endfunction

    // Sends the queued headers four to a flit, the flits spread at random over the given
    // number of four-cycle slots
    function void send_spread(int d, int slots);
      logic [127:0] queued [$];
      bit           busy [$];
      int           flits;

      queued = headers[d];
      headers[d].delete();
      flits = (queued.size() + 3) / 4;
      for (int s = 0; s < slots; s++)
        busy.push_back(s < flits);
      for (int s = slots - 1; s > 0; s--) begin
        int k;
        bit swap;
        k = random_below(s + 1);
        swap = busy[s];
        busy[s] = busy[k];
        busy[k] = swap;
      end

      foreach (busy[s]) begin
        if (!busy[s]) begin
          idle(d, 4);
          continue;
        end
        for (int i = 0; i < 4 && queued.size() > 0; i++)
          headers[d].push_back(queued.pop_front());
        send(d);
      end
    endfunction

    function void shuffle(ref int list [$]);
      for (int i = list.size() - 1; i > 0; i--) begin
        int k;
        int swap;
        k = random_below(i + 1);
        swap = list[i];
        list[i] = list[k];
        list[k] = swap;
      end
    endfunction

    function void stray_beat(int d, bit valid = 1);
      beat_queue[d].push_back('{valid: valid, first: 0, data: {random_slot(), random_slot(), random_slot(),
                                                              random_slot()}, mark: 0});
    endfunction

    function void idle(int d, int n);
      repeat (n)
        beat_queue[d].push_back('0);
    endfunction

    function void align(int offset = 0);
      while (beat_queue[0].size() < beat_queue[1].size() - offset)
        idle(0, 1);
      while (beat_queue[1].size() < beat_queue[0].size() + offset)
        idle(1, 1);
    endfunction

    // GENERATED TRAFFIC

    function void advance_slot();
      slot_number++;
      for (int t = 0; t < 2; t++) begin
        while (becoming_answerable[t].size() > 0 && becoming_answerable[t][0].slot <= slot_number)
          answerable[t].push_back(becoming_answerable[t].pop_front().tag);
        while (becoming_free[t].size() > 0 && becoming_free[t][0].slot <= slot_number)
          tag_busy[t][becoming_free[t].pop_front().tag] = 0;
      end
    endfunction

    function void note_install(int d, int stream, int entry);
      int index;
      index = stream * 4 + entry;
      if (!sender_installed[d][index]) begin
        sender_installed[d][index] = 1;
        installed_list[d].push_back(index);
      end
    endfunction

    function int allocate_tag(int d);
      int start;
      start = random_below(256);
      for (int i = 0; i < 256; i++) begin
        int tag;
        tag = (start + i) % 256;
        if (!tag_busy[d][tag]) begin
          tag_busy[d][tag] = 1;
          becoming_answerable[d].push_back('{tag: tag, slot: slot_number + 2});
          return tag;
        end
      end
      return -1;
    endfunction

    function logic [127:0] answer(int d);
      int t;
      int k;
      int tag;
      t = 1 - d;
      k = random_below(answerable[t].size());
      tag = answerable[t][k];
      answerable[t].delete(k);
      becoming_free[t].push_back('{tag: tag, slot: slot_number + 2});
      return response(tag);
    endfunction

    // Responses and requests wait two slots before they can be answered or reused, so
    // generated traffic never collides in the tag tables even with skewed directions.
    function logic [127:0] generated_header(int d, int stray_percent, int lookup_bank = -1);
      int t;
      int outstanding;
      int percent;
      int tag;

      t = 1 - d;
      if (lookup_bank >= 0) begin
        int stream;
        stream = random_below(32) * 2 + lookup_bank;
        return lookup(stream, random_below(4));
      end
      if (chance(stray_percent)) begin
        if (chance(50))
          return response(random_below(256));
        return install(random_below(64), random_below(4), random64());
      end

      outstanding = answerable[t].size();
      percent = outstanding > 96 ? 75 : outstanding > 16 ? 45 : outstanding > 0 ? 25 : 0;
      if (chance(percent))
        return answer(d);

      tag = allocate_tag(d);
      if (tag < 0)
        return lookup(random_below(64), random_below(4));

      if (installed_list[d].size() == 0 || chance(30)) begin
        int stream;
        int entry;
        stream = random_below(64);
        entry = random_below(4);
        note_install(d, stream, entry);
        return install(stream, entry, random64(), tag);
      end else begin
        int index;
        index = chance(90) ? installed_list[d][random_below(installed_list[d].size())] : random_below(256);
        return lookup(index / 4, index % 4, tag);
      end
    endfunction

    function void generated_flit(int d, int count, int stray_percent = 0, int lookup_bank = -1,
                                 int mark = 0);
      for (int i = 0; i < count; i++)
        headers[d].push_back(generated_header(d, stray_percent, lookup_bank));
      send(d, 4'd1, 4, 0, mark);
    endfunction

    // Fills every cache entry of both directions so that generated lookups resolve. Each flit
    // also answers two older requests, so the tables do not fill up.
    function void install_all();
      for (int index = 0; index < 256; index += 2) begin
        advance_slot();
        for (int d = 0; d < 2; d++) begin
          for (int e = 0; e < 2; e++) begin
            headers[d].push_back(install((index + e) / 4, (index + e) % 4, random64(), allocate_tag(d)));
            note_install(d, (index + e) / 4, (index + e) % 4);
          end
          for (int k = 0; k < 2; k++)
            if (answerable[1 - d].size() > 0)
              headers[d].push_back(answer(d));
          send(d);
        end
      end
    endfunction

    // One error case or odd flit on direction d
    function void generated_error(int d);
      case (random_below(9))
        0: stray_beat(d);
        1: begin
          generated_flit(d, random_below(5));
          void'(beat_queue[d].pop_back());
          void'(beat_queue[d].pop_back());
        end
        2: begin
          generated_flit(d, random_below(5));
          void'(beat_queue[d].pop_back());
          idle(d, 1);
        end
        3: begin
          for (int i = random_below(6); i > 0; i--)
            headers[d].push_back(random_slot());
          send(d, 4'(2 + random_below(14)));
        end
        4: begin
          for (int i = 5 + random_below(4); i > 0; i--)
            headers[d].push_back(generated_header(d, 0));
          send(d);
        end
        5: begin
          headers[d].push_back(generated_header(d, 0));
          headers[d].push_back(reserved_kind(chance(50) ? 0 : 3));
          headers[d].push_back(generated_header(d, 0));
          send(d);
        end
        6: begin
          headers[d].push_back(generated_header(d, 0));
          send(d, 4'd1, 4, 1 + random_below(255));
        end
        7: begin
          for (int i = random_below(6); i > 0; i--)
            headers[d].push_back(random_slot());
          send(d, 4'd0);
        end
        default: begin
          generated_flit(d, 2);
          idle(d, 1 + random_below(3));
        end
      endcase
    endfunction

    // Queues a run of four-cycle slots on both directions. The given share of slots carries a
    // flit, placed at random; mark tags the first beat of the run for its cycle and time.
    function void traffic(int slots, int occupancy = 100, int min_headers = 4, int max_headers = 4,
                          int stray_percent = 0, int error_percent = 0, int contended_percent = 0,
                          int mark = 0);
      bit busy [2][$];
      int start_index;

      for (int d = 0; d < 2; d++) begin
        int count;
        count = (slots * occupancy + 50) / 100;
        for (int s = 0; s < slots; s++)
          busy[d].push_back(s < count);
        for (int s = slots - 1; s > 0; s--) begin
          int k;
          bit swap;
          k = random_below(s + 1);
          swap = busy[d][s];
          busy[d][s] = busy[d][k];
          busy[d][k] = swap;
        end
      end

      start_index = beat_queue[0].size();
      for (int s = 0; s < slots; s++) begin
        advance_slot();
        for (int d = 0; d < 2; d++) begin
          if (!busy[d][s])
            idle(d, 4);
          else if (chance(error_percent))
            generated_error(d);
          else if (chance(contended_percent))
            generated_flit(d, 3 + random_below(2), 0, random_below(2));
          else
            generated_flit(d, min_headers + random_below(max_headers - min_headers + 1), stray_percent);
        end
      end

      if (mark != 0) begin
        beat_t b;
        b = beat_queue[0][start_index];
        b.mark = 8'(mark);
        beat_queue[0][start_index] = b;
      end
    endfunction

    // FILLER HEADERS
    function int filler_tag();
      return 8'hE0 + random_below(32);
    endfunction

    function logic [127:0] filler();
      return install(32 + random_below(32), random_below(4), random64(), filler_tag());
    endfunction

  endclass

endpackage
