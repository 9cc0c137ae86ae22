// Input register, flit framing and header lanes of one direction.

module tld_flit_unpack #(
  parameter int D = 4
) (
  input  logic                clk,
  input  logic                decode_clk,
  input  logic                decode_rst,
  input  logic                flit_valid,
  input  logic                flit_first,
  input  logic [511:0]        flit_data,
  input  logic [47:0]         timestamp,
  output logic [6:2]          stage,             // stage[k]: a decode pass is in its cycle k
  output logic [D-1:0]        pass_valid,
  output logic [D-1:0][127:0] pass_header,
  output logic [D-1:0][3:0]   pass_slot,
  output logic [47:0]         pass_stamp,
  output logic [47:0]         decode_stamp,
  output logic [7:0]          decode_sequence,
  output logic                clear_request,
  output logic                sequence_clear,    // cycle 2 of an accepted flit with a sequence error
  output logic [47:0]         count_inc,
  output logic                busy
);

  localparam int LANES = 4;

  // INPUT REGISTER
  logic         beat_valid;
  logic         beat_first;
  logic [511:0] beat_data;

  // No reset here: the beat sampled at the edge that releases decode_rst
  // must reach the framing logic in the first cycle out of reset.
  always_ff @(posedge clk) begin
    beat_valid <= flit_valid;
    beat_first <= flit_first;
    beat_data <= flit_data;
  end

  // FLIT CONTROL SLOT
  logic        flit_reserved;
  logic        flit_overmarked;
  logic [2:0]  flit_count;             // headers to decode, at most four
  logic [3:0]  flit_marks;             // marked slots of a transaction flit
  logic [7:0]  flit_sequence;
  logic [47:0] flit_stamp;
  logic [11:0] later_marks;            // slot map of the beats still to come
  logic [3:0]  map_count;

  always_comb begin
    map_count = 4'd0;
    for (int s = 1; s < 16; s++)
      map_count = map_count + {3'd0, beat_data[16 + s]};
    if (beat_data[3:0] != 4'd1)
      map_count = 4'd0;
  end

  // FRAMING
  logic       synced;                  // a beat 0 was seen since reset
  logic       open;
  logic [1:0] beat;                    // next beat of the open flit
  logic       unchecked;               // next whole flit skips the sequence check
  logic [7:0] last_sequence;
  logic       start;
  logic       follow;
  logic       complete;
  logic       framing_error;
  logic       sequence_error;

  assign start = beat_valid & beat_first;
  assign follow = open & beat_valid & ~beat_first;
  assign complete = follow & (beat == 2'd3);
  assign framing_error = (open & ~follow) | (~open & synced & beat_valid & ~beat_first);
  assign sequence_error = complete & ~unchecked & (flit_sequence != last_sequence + 8'd1);

  always_ff @(posedge decode_clk) begin
    if (decode_rst) begin
      synced <= 1'b0;
      open <= 1'b0;
      unchecked <= 1'b1;
    end else begin
      open <= start | (follow & ~complete);
      if (start)
        synced <= 1'b1;
      if (framing_error)
        unchecked <= 1'b1;
      else if (complete)
        unchecked <= 1'b0;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (start)
      beat <= 2'd1;
    else if (follow)
      beat <= beat + 2'd1;
    if (complete)
      last_sequence <= flit_sequence;
  end

  always_ff @(posedge decode_clk) begin
    if (start) begin
      flit_reserved <= beat_data[3:1] != 3'd0;
      flit_overmarked <= map_count > 4'd4;
      flit_count <= (map_count > 4'd4) ? 3'd4 : map_count[2:0];
      flit_marks <= map_count;
      flit_sequence <= beat_data[15:8];
      flit_stamp <= timestamp;
    end
  end

  // LANE STEERING
  // The lane of every marked slot of the next beat is worked out one beat
  // ahead, so a beat only fans its registered selection out to the lanes.
  function automatic logic [3:0] ones(input logic [3:0] bits);
    return {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} + {3'd0, bits[3]};
  endfunction

  logic [3:0]              header_base;     // headers in the beats taken so far
  logic [3:0]              start_total;
  logic [3:0]              follow_total;
  logic [3:0]              start_index;
  logic [3:0]              follow_index;
  logic [LANES-1:0][3:0]   first_take;
  logic [LANES-1:0][3:0]   start_select;
  logic [LANES-1:0][3:0]   follow_select;
  logic [LANES-1:0][3:0]   beat_select;     // lane of each slot of this beat
  logic [1:0]              beat_number;
  logic [LANES-1:0]        lane_hold;
  logic [LANES-1:0][3:0]   take;
  logic [LANES-1:0][127:0] lane_next;
  logic [LANES-1:0][3:0]   lane_next_slot;
  logic [LANES-1:0][127:0] lane_header;
  logic [LANES-1:0][3:0]   lane_slot;

  assign start_total = ones({beat_data[19:17], 1'b0});
  assign follow_total = header_base + ones(later_marks[3:0]);
  assign beat_number = start ? 2'd0 : beat;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      start_index = ones({beat_data[19:17], 1'b0} & ((4'd1 << j) - 4'd1));
      for (int i = 0; i < LANES; i++)
        first_take[i][j] = (j > 0) & beat_data[16 + j] & (start_index == 4'(i));
      start_index = start_total + ones(beat_data[23:20] & ((4'd1 << j) - 4'd1));
      follow_index = follow_total + ones(later_marks[7:4] & ((4'd1 << j) - 4'd1));
      for (int i = 0; i < LANES; i++) begin
        start_select[i][j] = beat_data[20 + j] & (start_index == 4'(i));
        follow_select[i][j] = later_marks[4 + j] & (follow_index == 4'(i));
      end
    end

    for (int i = 0; i < LANES; i++) begin
      lane_next[i] = '0;
      lane_next_slot[i] = '0;
      for (int j = 0; j < 4; j++) begin
        take[i][j] = ((start & first_take[i][j]) | (follow & beat_select[i][j])) & ~lane_hold[i];
        lane_next[i] = lane_next[i] | ({128{take[i][j]}} & beat_data[128*j +: 128]);
        lane_next_slot[i] = lane_next_slot[i] | ({4{take[i][j]}} & {beat_number, 2'(j)});
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    if (start) begin
      header_base <= start_total;
      beat_select <= start_select;
      later_marks <= beat_data[31:20];
    end else if (follow) begin
      header_base <= follow_total;
      beat_select <= follow_select;
      later_marks <= later_marks >> 4;
    end
    for (int i = 0; i < LANES; i++) begin
      if (|take[i]) begin
        lane_header[i] <= lane_next[i];
        lane_slot[i] <= lane_next_slot[i];
      end
    end
  end

  // WHOLE FLIT
  logic lanes_full;                    // cycle 2 of a whole flit
  logic sequence_flag;
  logic resync_flag;                   // first whole flit after reset or framing error
  logic accepted;

  always_ff @(posedge decode_clk) begin
    if (decode_rst)
      lanes_full <= 1'b0;
    else
      lanes_full <= complete;
    sequence_flag <= sequence_error;
    resync_flag <= complete & unchecked;
  end

  // A sequence error clears the cache before the flit's own headers, so it
  // skips the four-cycle clear request. It waits for the whole flit because
  // a broken flit is not checked and takes the framing error's clear instead.
  // The first whole flit after a reset or a framing error cannot be checked,
  // so a flit lost just before it would go unseen: it clears as well.
  // A dropped flit raises neither, because a clear ahead of the second pass
  // would act before that pass's lookups and responses. Its collision clear
  // waits for them.
  assign sequence_clear = accepted & (sequence_flag | resync_flag);

  // SECOND PASS
  // With D below 4, headers beyond D are decoded in the next four-cycle
  // slot. A whole flit that ends while that slot is taken is dropped.
  logic collision;
  logic pass_load;
  logic raw_clear;
  logic second_busy;

  assign raw_clear = framing_error | (lanes_full & (flit_reserved | flit_overmarked | collision));
  assign accepted = lanes_full & ~collision;

  if (D < LANES) begin : g_second
    logic       second_due;
    logic       deferring;
    logic [2:0] second_wait;          // cycles 3 to 5 of the first pass
    logic       second_load;          // cycle 2 of the second pass
    logic [2:0] second_run;           // cycles 3 to 5 of the second pass
    logic [2:0] second_count;
    logic       second_clear;         // clear held back until the second pass

    assign second_due = accepted & (flit_count > 3'(D));
    assign deferring = second_due | (|second_wait);
    assign collision = lanes_full & (second_load | (|second_run));
    assign pass_load = accepted | second_load;
    assign second_busy = (|second_wait) | second_load | (|second_run) | second_clear;

    for (genvar i = 0; i < LANES; i++) begin : g_hold
      assign lane_hold[i] = (i >= D) & deferring;
    end

    always_ff @(posedge decode_clk) begin
      if (decode_rst) begin
        second_wait <= '0;
        second_load <= 1'b0;
        second_run <= '0;
        second_clear <= 1'b0;
        clear_request <= 1'b0;
      end else begin
        second_wait <= {second_wait[1:0], second_due};
        second_load <= second_wait[2];
        second_run <= {second_run[1:0], second_load};
        second_clear <= ~second_load & (second_clear | (raw_clear & deferring));
        clear_request <= (raw_clear & ~deferring) | (second_load & (second_clear | raw_clear));
      end
      if (second_due)
        second_count <= flit_count - 3'(D);
    end

    for (genvar j = 0; j < D; j++) begin : g_pass
      if (j < LANES - D) begin : g_shared
        assign pass_header[j] = second_load ? lane_header[D + j] : lane_header[j];
        assign pass_slot[j] = second_load ? lane_slot[D + j] : lane_slot[j];
      end else begin : g_first
        assign pass_header[j] = lane_header[j];
        assign pass_slot[j] = lane_slot[j];
      end
      assign pass_valid[j] = second_load ? (second_count > 3'(j)) : (flit_count > 3'(j));
    end

    assign pass_stamp = second_load ? decode_stamp : flit_stamp;
  end else begin : g_single
    assign collision = 1'b0;
    assign pass_load = lanes_full;
    assign second_busy = 1'b0;
    assign lane_hold = '0;

    always_ff @(posedge decode_clk) begin
      if (decode_rst)
        clear_request <= 1'b0;
      else
        clear_request <= raw_clear;
    end

    for (genvar j = 0; j < D; j++) begin : g_pass
      assign pass_header[j] = lane_header[j];
      assign pass_slot[j] = lane_slot[j];
      assign pass_valid[j] = flit_count > 3'(j);
    end

    assign pass_stamp = flit_stamp;
  end

  // PASS TIMELINE
  logic [6:3] later_stage;

  always_ff @(posedge decode_clk) begin
    if (decode_rst)
      later_stage <= '0;
    else
      later_stage <= stage[5:2];
  end

  assign stage = {later_stage, pass_load};

  always_ff @(posedge decode_clk) begin
    if (accepted) begin
      decode_stamp <= flit_stamp;
      decode_sequence <= flit_sequence;
    end
  end

  // COUNT EVENTS
  logic [LANES-1:0] request;
  logic [LANES-1:0] response;
  logic [LANES-1:0] reserved_kind;
  logic [LANES-1:0] install;
  logic [2:0]       requests;
  logic [2:0]       responses;
  logic [2:0]       reserved_kinds;
  logic [2:0]       installs;
  logic [3:0]       dropped;
  logic [47:0]      count_next;
  logic             count_pending;

  always_comb begin
    requests = 3'd0;
    responses = 3'd0;
    reserved_kinds = 3'd0;
    installs = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      request[j] = (flit_count > 3'(j)) & (lane_header[j][1:0] == 2'd1);
      response[j] = (flit_count > 3'(j)) & (lane_header[j][1:0] == 2'd2);
      reserved_kind[j] = (flit_count > 3'(j)) & (lane_header[j][1] == lane_header[j][0]);
      install[j] = request[j] & lane_header[j][32];
      requests = requests + {2'd0, request[j]};
      responses = responses + {2'd0, response[j]};
      reserved_kinds = reserved_kinds + {2'd0, reserved_kind[j]};
      installs = installs + {2'd0, install[j]};
    end

    if (collision)
      dropped = flit_marks;
    else if (flit_overmarked)
      dropped = flit_marks - 4'd4;
    else
      dropped = 4'd0;

    count_next = '0;
    count_next[0] = lanes_full;
    if (accepted) begin
      count_next[6:4] = flit_count;
      count_next[10:8] = requests;
      count_next[14:12] = responses;
      count_next[18:16] = installs;
      count_next[22:20] = requests - installs;
      count_next[34:32] = {2'd0, flit_reserved} + {2'd0, flit_overmarked} + reserved_kinds;
    end else if (lanes_full) begin
      count_next[34:32] = {2'd0, flit_reserved} + {2'd0, flit_overmarked};
    end
    count_next[36] = framing_error;
    count_next[40] = lanes_full & sequence_flag;
    if (lanes_full)
      count_next[47:44] = dropped;
  end

  always_ff @(posedge decode_clk) begin
    if (decode_rst) begin
      count_inc <= '0;
      count_pending <= 1'b0;
    end else begin
      count_inc <= count_next;
      count_pending <= lanes_full | framing_error;
    end
  end

  assign busy = beat_valid | open | lanes_full | (|stage) | count_pending | clear_request | second_busy;

endmodule
