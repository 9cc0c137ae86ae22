// Decode path of one link direction, from flit beats to transaction records.

module tld_direction #(
  parameter int D = 4
) (
  input  logic         clk,
  input  logic         decode_clk,
  input  logic         record_clk,
  input  logic         scan_en,
  input  logic         decode_rst,
  input  logic         record_rst,
  input  logic         flit_valid,
  input  logic         flit_first,
  input  logic [511:0] flit_data,
  input  logic [47:0]  timestamp,
  output logic [255:0] rec_data,
  output logic         rec_valid,
  output logic         tag_valid,
  output logic         tag_request,
  output logic [7:0]   tag_tag,
  output logic [5:0]   tag_stream,
  output logic [7:0]   tag_opcode,
  output logic [47:0]  tag_stamp,
  output logic         table_clear,    // other direction's table, a cycle ahead like the tag events
  output logic [47:0]  count_inc,
  output logic         decode_busy,
  output logic         record_busy
);

  // FLIT UNPACK
  logic [6:2]          stage;
  logic [D-1:0]        pass_valid;
  logic [D-1:0][127:0] pass_header;
  logic [D-1:0][3:0]   pass_slot;
  logic [47:0]         pass_stamp;
  logic [47:0]         decode_stamp;
  logic [7:0]          decode_sequence;
  logic                clear_request;
  logic                sequence_clear;
  logic [47:0]         unpack_count;
  logic                unpack_busy;

  tld_flit_unpack #(
    .D (D)
  ) u_unpack (
    .clk             (clk),
    .decode_clk      (decode_clk),
    .decode_rst      (decode_rst),
    .flit_valid      (flit_valid),
    .flit_first      (flit_first),
    .flit_data       (flit_data),
    .timestamp       (timestamp),
    .stage           (stage),
    .pass_valid      (pass_valid),
    .pass_header     (pass_header),
    .pass_slot       (pass_slot),
    .pass_stamp      (pass_stamp),
    .decode_stamp    (decode_stamp),
    .decode_sequence (decode_sequence),
    .clear_request   (clear_request),
    .sequence_clear  (sequence_clear),
    .count_inc       (unpack_count),
    .busy            (unpack_busy)
  );

  // HEADER DECODE
  logic [D-1:0][10:0]  lane_key;
  logic [D-1:0]        decode_valid;
  logic [D-1:0][127:0] decode_header;
  logic [D-1:0][3:0]   decode_slot;
  logic [D-1:0][1:0]   decode_position;
  logic [D-1:0][D-1:0] decode_forward;
  logic [D-1:0][10:0]  decode_key;
  logic [D-1:0][47:0]  decode_upper;

  for (genvar j = 0; j < D; j++) begin : g_decode
    assign lane_key[j] = {pass_header[j][34:32], pass_header[j][15:10], pass_header[j][1:0]};
    assign decode_key[j] = {decode_header[j][34:32], decode_header[j][15:10], decode_header[j][1:0]};
    assign decode_upper[j] = decode_header[j][127:80];

    tld_header_decode #(
      .D     (D),
      .INDEX (j)
    ) u_decode (
      .decode_clk  (decode_clk),
      .load        (stage[2]),
      .lane_valid  (pass_valid),
      .lane_key    (lane_key),
      .lane_header (pass_header[j]),
      .lane_slot   (pass_slot[j]),
      .valid       (decode_valid[j]),
      .header      (decode_header[j]),
      .slot        (decode_slot[j]),
      .position    (decode_position[j]),
      .forward     (decode_forward[j])
    );
  end

  // ADDRESS RESTORE
  logic [D-1:0][47:0] restored_upper;
  logic [D-1:0]       restored_unresolved;
  logic [D-1:0]       restored_parity_error;
  logic [47:0]        restore_count;
  logic               restore_busy;

  tld_addr_restore #(
    .D (D)
  ) u_restore (
    .decode_clk            (decode_clk),
    .decode_rst            (decode_rst),
    .scan_en               (scan_en),
    .stage                 (stage[6:3]),
    .clear_request         (clear_request),
    .sequence_clear        (sequence_clear),
    .header_valid          (decode_valid),
    .header_key            (decode_key),
    .header_upper          (decode_upper),
    .position              (decode_position),
    .forward               (decode_forward),
    .restored_upper        (restored_upper),
    .restored_unresolved   (restored_unresolved),
    .restored_parity_error (restored_parity_error),
    .count_inc             (restore_count),
    .table_clear           (table_clear),
    .busy                  (restore_busy)
  );

  // RECORD FORMAT
  tld_record_format #(
    .D (D)
  ) u_format (
    .record_clk            (record_clk),
    .record_rst            (record_rst),
    .load                  (stage[6]),
    .header_valid          (decode_valid),
    .header                (decode_header),
    .slot                  (decode_slot),
    .stamp                 (decode_stamp),
    .flit_sequence         (decode_sequence),
    .restored_upper        (restored_upper),
    .restored_unresolved   (restored_unresolved),
    .restored_parity_error (restored_parity_error),
    .rec_data              (rec_data),
    .rec_valid             (rec_valid),
    .busy                  (record_busy)
  );

  // TAG EVENTS
  // Header 0 comes from its lane in cycle 2, header i from its decode
  // register in cycle 2 + i, which still holds the lane as received.
  logic        event_valid;
  logic [23:0] event_fields;
  logic [47:0] event_stamp;

  always_comb begin
    event_valid = stage[2] & pass_valid[0];
    event_fields = {24{stage[2]}} & pass_header[0][23:0];
    event_stamp = {48{stage[2]}} & pass_stamp;
    for (int i = 1; i < D; i++) begin
      event_valid = event_valid | (stage[2 + i] & decode_valid[i]);
      event_fields = event_fields | ({24{stage[2 + i]}} & decode_header[i][23:0]);
      event_stamp = event_stamp | ({48{stage[2 + i]}} & decode_stamp);
    end
  end

  assign tag_valid = event_valid & (event_fields[1] ^ event_fields[0]);
  assign tag_request = event_fields[1:0] == 2'd1;
  assign tag_tag = event_fields[23:16];
  assign tag_stream = tag_request ? event_fields[15:10] : 6'd0;
  assign tag_opcode = event_fields[9:2];
  assign tag_stamp = event_stamp;

  // COUNTS AND CLOCK ENABLES
  assign count_inc = unpack_count | restore_count;
  assign decode_busy = unpack_busy | restore_busy;

endmodule
