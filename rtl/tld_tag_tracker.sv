// Tag tables of both directions with stray and duplicate detection and latency results.

module tld_tag_tracker (
  input  logic         tag_clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         tag_a_valid,
  input  logic         tag_a_request,
  input  logic [7:0]   tag_a_tag,
  input  logic [5:0]   tag_a_stream,
  input  logic [7:0]   tag_a_opcode,
  input  logic [47:0]  tag_a_stamp,
  input  logic         tag_a_clear,     // direction A lost headers: clear table B
  input  logic         tag_b_valid,
  input  logic         tag_b_request,
  input  logic [7:0]   tag_b_tag,
  input  logic [5:0]   tag_b_stream,
  input  logic [7:0]   tag_b_opcode,
  input  logic [47:0]  tag_b_stamp,
  input  logic         tag_b_clear,
  output logic         result_a_valid,  // response received on A
  output logic [63:0]  result_a_data,
  output logic         result_b_valid,  // response received on B
  output logic [63:0]  result_b_data,
  output logic [15:0]  count_a_inc,     // counters 12 to 15 of direction A
  output logic [15:0]  count_b_inc,
  output logic         tag_busy
);

  // Index 0 is direction A and table A, index 1 is direction B and table B.
  logic [1:0]  event_valid;
  logic [1:0]  event_clear;             // by direction, so it clears the other table
  logic [1:0]  event_request;
  logic [7:0]  event_tag [2];
  logic [5:0]  event_stream [2];
  logic [7:0]  event_opcode [2];
  logic [47:0] event_stamp [2];

  logic [1:0]  result_valid;            // by response direction
  logic [63:0] result_data [2];
  logic [1:0]  stray_count;
  logic [1:0]  duplicate_count;
  logic [1:0]  parity_count;

  logic [1:0]  buffer_valid;            // by table
  logic [1:0]  stage_4_valid;
  logic [1:0]  stage_5_valid;

  // EVENT REGISTERS
  // This stage crosses the block from the lane registers of both directions.
  always_ff @(posedge tag_clk) begin
    if (rst) begin
      event_valid <= '0;
      event_clear <= '0;
    end else begin
      event_valid <= {tag_b_valid, tag_a_valid};
      event_clear <= {tag_b_clear, tag_a_clear};
    end
  end

  always_ff @(posedge tag_clk) begin
    event_request   <= {tag_b_request, tag_a_request};
    event_tag[0]    <= tag_a_tag;
    event_tag[1]    <= tag_b_tag;
    event_stream[0] <= tag_a_stream;
    event_stream[1] <= tag_b_stream;
    event_opcode[0] <= tag_a_opcode;
    event_opcode[1] <= tag_b_opcode;
    event_stamp[0]  <= tag_a_stamp;
    event_stamp[1]  <= tag_b_stamp;
  end

  // TABLES
  // Table t takes the requests of direction t and the responses of the other
  // direction. Both act in the event cycle, the response first. A clear from
  // the other direction acts before both, so a response in its cycle is
  // stray and a request in its cycle stays valid.
  for (genvar t = 0; t < 2; t++) begin : g_table
    localparam int R = 1 - t;

    logic         clear;
    logic         response;
    logic         request;
    logic [7:0]   response_tag;
    logic [7:0]   request_tag;
    logic [255:0] valid;
    logic         hit;
    logic         duplicate;
    logic [61:0]  request_fields;
    logic [63:0]  request_word;
    logic [7:0]   buffer_tag;
    logic [63:0]  buffer_word;
    logic [63:0]  bank_data [2];
    logic         stage_4_bank;
    logic         stage_4_bypass;
    logic [63:0]  stage_4_bypass_word;
    logic [7:0]   stage_4_tag;
    logic [47:0]  stage_4_stamp;
    logic [63:0]  stage_5_bank_data [2];
    logic [2:0]   stage_5_select;       // bank 0, bank 1, write buffer
    logic [63:0]  stage_5_bypass_word;
    logic [7:0]   stage_5_tag;
    logic [47:0]  stage_5_stamp;
    logic [63:0]  entry;
    logic         parity_error;
    logic [47:0]  difference;
    logic [48:0]  generate_bit [7];     // prefix levels, position 0 is the carry in
    logic [48:0]  propagate_bit [6];
    logic         result_parity_error;
    logic [7:0]   result_tag;
    logic [5:0]   result_stream;
    logic [7:0]   result_opcode;
    logic [47:0]  result_difference;
    logic         saturated;
    logic [39:0]  latency;

    assign clear        = event_clear[R];
    assign response     = event_valid[R] & ~event_request[R];
    assign request      = event_valid[t] & event_request[t];
    assign response_tag = event_tag[R];
    assign request_tag  = event_tag[t];

    // LOOKUP
    // A response that clears the request's tag in the same cycle takes the
    // old entry, so the new request is not a duplicate.
    assign hit       = valid[response_tag] & ~clear;
    assign duplicate = request & valid[request_tag] & ~clear & ~(response & response_tag == request_tag);

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        if (clear) begin
          valid <= '0;
        end
        if (response) begin
          valid[response_tag] <= 1'b0;
        end
        if (request) begin
          valid[request_tag] <= 1'b1;
        end
      end
    end

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        stray_count[R]     <= 1'b0;
        duplicate_count[t] <= 1'b0;
      end else begin
        stray_count[R]     <= response & ~hit;
        duplicate_count[t] <= duplicate;
      end
    end

    // WRITE BUFFER
    // A request is written one cycle after its event cycle, so a read issued
    // in that cycle to the same row would meet the write in the macro. That
    // read takes the buffered word instead, and the macro data is ignored.
    assign request_fields = {event_opcode[t], event_stream[t], event_stamp[t]};
    assign request_word   = {^request_fields[61:31], ^request_fields[30:0], request_fields};

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        buffer_valid[t] <= 1'b0;
      end else begin
        buffer_valid[t] <= request;
      end
    end

    always_ff @(posedge tag_clk) begin
      buffer_tag  <= request_tag;
      buffer_word <= request_word;
    end

    // MACROS
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      tld_sram_128x64 u_sram (
        .clk           (tag_clk),
        .scan_en       (scan_en),
        .read_enable   (response & response_tag[0] == bank[0]),
        .read_address  (response_tag[7:1]),
        .read_data     (bank_data[bank]),
        .write_enable  (buffer_valid[t] & buffer_tag[0] == bank[0]),
        .write_address (buffer_tag[7:1]),
        .write_data    (buffer_word)
      );
    end

    // READ STAGE 4
    always_ff @(posedge tag_clk) begin
      if (rst) begin
        stage_4_valid[t] <= 1'b0;
      end else begin
        stage_4_valid[t] <= response & hit;
      end
    end

    always_ff @(posedge tag_clk) begin
      stage_4_bank        <= response_tag[0];
      stage_4_bypass      <= buffer_valid[t] & buffer_tag == response_tag;
      stage_4_bypass_word <= buffer_word;
      stage_4_tag         <= response_tag;
      stage_4_stamp       <= event_stamp[R];
    end

    // READ STAGE 5
    // The macro outputs are registered with no logic in front.
    always_ff @(posedge tag_clk) begin
      if (rst) begin
        stage_5_valid[t] <= 1'b0;
      end else begin
        stage_5_valid[t] <= stage_4_valid[t];
      end
    end

    always_ff @(posedge tag_clk) begin
      stage_5_bank_data[0] <= bank_data[0];
      stage_5_bank_data[1] <= bank_data[1];
      stage_5_select       <= {stage_4_bypass, ~stage_4_bypass & stage_4_bank, ~stage_4_bypass & ~stage_4_bank};
      stage_5_bypass_word  <= stage_4_bypass_word;
      stage_5_tag          <= stage_4_tag;
      stage_5_stamp        <= stage_4_stamp;
    end

    // ENTRY CHECK AND LATENCY
    assign entry        = ({64{stage_5_select[0]}} & stage_5_bank_data[0])
                        | ({64{stage_5_select[1]}} & stage_5_bank_data[1])
                        | ({64{stage_5_select[2]}} & stage_5_bypass_word);
    assign parity_error = (^{entry[62], entry[30:0]}) | (^{entry[63], entry[61:31]});

    // Stamp minus request stamp as a Kogge-Stone prefix adder of the stamp,
    // the inverted request stamp and a carry in of one. Written out because a
    // mapped 48-bit carry chain does not fit the cycle behind the select.
    assign generate_bit[0]  = {stage_5_stamp & ~entry[47:0], 1'b1};
    assign propagate_bit[0] = {~(stage_5_stamp ^ entry[47:0]), 1'b0};

    for (genvar level = 0; level < 6; level++) begin : g_prefix
      for (genvar i = 0; i < 49; i++) begin : g_position
        if (i >= (1 << level)) begin : g_merge
          assign generate_bit[level + 1][i] = generate_bit[level][i] | (propagate_bit[level][i] & generate_bit[level][i - (1 << level)]);
        end else begin : g_pass
          assign generate_bit[level + 1][i] = generate_bit[level][i];
        end

        if (level < 5) begin : g_propagate
          if (i >= (1 << level)) begin : g_merge
            assign propagate_bit[level + 1][i] = propagate_bit[level][i] & propagate_bit[level][i - (1 << level)];
          end else begin : g_pass
            assign propagate_bit[level + 1][i] = propagate_bit[level][i];
          end
        end
      end
    end

    assign difference = propagate_bit[0][48:1] ^ generate_bit[6][47:0];

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        result_valid[R] <= 1'b0;
        parity_count[R] <= 1'b0;
      end else begin
        result_valid[R] <= stage_5_valid[t];
        parity_count[R] <= stage_5_valid[t] & parity_error;
      end
    end

    always_ff @(posedge tag_clk) begin
      result_parity_error <= parity_error;
      result_tag          <= stage_5_tag;
      result_stream       <= entry[53:48];
      result_opcode       <= entry[61:54];
      result_difference   <= difference;
    end

    // RESULT HALF
    assign saturated      = |result_difference[47:40];
    assign latency        = result_difference[39:0] | {40{saturated}};
    assign result_data[R] = {latency, result_opcode, result_stream, result_tag, result_parity_error, 1'b1};
  end

  // OUTPUTS
  assign result_a_valid = result_valid[0];
  assign result_a_data  = result_data[0];
  assign result_b_valid = result_valid[1];
  assign result_b_data  = result_data[1];

  assign count_a_inc = {3'd0, result_valid[0], 3'd0, parity_count[0], 3'd0, duplicate_count[0], 3'd0, stray_count[0]};
  assign count_b_inc = {3'd0, result_valid[1], 3'd0, parity_count[1], 3'd0, duplicate_count[1], 3'd0, stray_count[1]};

  assign tag_busy = (|event_valid)
                  | (|event_clear)
                  | (|buffer_valid)
                  | (|stage_4_valid)
                  | (|stage_5_valid)
                  | (|result_valid)
                  | (|stray_count)
                  | (|duplicate_count)
                  | (|parity_count);

endmodule
