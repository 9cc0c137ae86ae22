// Transaction-layer decoder for both directions of one x4 scale-up link.

module toyon_tld #(
  parameter int D = 4
) (
  input  logic [511:0] flit_a_data,
  input  logic         flit_a_valid,
  input  logic         flit_a_first,
  output logic [255:0] rec_a_data,
  output logic         rec_a_valid,
  output logic [127:0] lat_data,
  output logic         lat_valid,
  output logic [255:0] rec_b_data,
  output logic         rec_b_valid,
  input  logic [511:0] flit_b_data,
  input  logic         flit_b_valid,
  input  logic         flit_b_first,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         ts_clk,
  input  logic [47:0]  ts_gray,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,         // chains are stitched after placement
  output logic [15:0]  scan_out
);

  logic        clk;
  logic        apb_clock;
  logic        ts_clock;
  logic        core_rst;
  logic        apb_rst;

  logic        decode_a_rst;
  logic        decode_b_rst;
  logic        tag_rst;
  logic        record_rst;
  logic        control_rst;
  logic        decode_a_enable;
  logic        decode_b_enable;
  logic        tag_enable;
  logic        record_enable;
  logic        control_enable;
  logic        decode_a_clk;
  logic        decode_b_clk;
  logic        tag_clk;
  logic        record_clk;
  logic        control_clk;

  logic [47:0] timestamp;

  logic        tag_a_valid;
  logic        tag_a_request;
  logic [7:0]  tag_a_tag;
  logic [5:0]  tag_a_stream;
  logic [7:0]  tag_a_opcode;
  logic [47:0] tag_a_stamp;
  logic        tag_a_clear;
  logic        tag_b_valid;
  logic        tag_b_request;
  logic [7:0]  tag_b_tag;
  logic [5:0]  tag_b_stream;
  logic [7:0]  tag_b_opcode;
  logic [47:0] tag_b_stamp;
  logic        tag_b_clear;

  logic [47:0] direction_a_count_inc;
  logic [47:0] direction_b_count_inc;
  logic [15:0] tag_a_count_inc;
  logic [15:0] tag_b_count_inc;

  logic        decode_a_busy;
  logic        decode_b_busy;
  logic        record_a_busy;
  logic        record_b_busy;
  logic        tag_busy;
  logic        latency_busy;
  logic        control_busy;

  logic        result_a_valid;
  logic [63:0] result_a_data;
  logic        result_b_valid;
  logic [63:0] result_b_data;

  // CLOCK ROOTS
  tld_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  tld_clock_mux u_apb_clock_mux (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clock)
  );

  tld_clock_mux u_ts_clock_mux (
    .clk       (ts_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ts_clock)
  );

  // RESET SYNCHRONIZERS
  tld_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  tld_reset_sync u_apb_reset_sync (
    .clk         (apb_clock),
    .rst_n_async (apb_rst_n),
    .rst         (apb_rst)
  );

  // REGION RESETS AND ENABLES
  tld_region_enable u_enable (
    .clk             (clk),
    .core_rst        (core_rst),
    .flit_a_valid    (flit_a_valid),
    .flit_b_valid    (flit_b_valid),
    .decode_a_busy   (decode_a_busy),
    .decode_b_busy   (decode_b_busy),
    .tag_busy        (tag_busy),
    .record_a_busy   (record_a_busy),
    .record_b_busy   (record_b_busy),
    .latency_busy    (latency_busy),
    .control_busy    (control_busy),
    .decode_a_rst    (decode_a_rst),
    .decode_b_rst    (decode_b_rst),
    .tag_rst         (tag_rst),
    .record_rst      (record_rst),
    .control_rst     (control_rst),
    .decode_a_enable (decode_a_enable),
    .decode_b_enable (decode_b_enable),
    .tag_enable      (tag_enable),
    .record_enable   (record_enable),
    .control_enable  (control_enable)
  );

  // REGIONAL CLOCK GATES
  tld_clock_gate u_gate_decode_a (
    .clk         (clk),
    .enable      (decode_a_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_a_clk)
  );

  tld_clock_gate u_gate_decode_b (
    .clk         (clk),
    .enable      (decode_b_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_b_clk)
  );

  tld_clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  tld_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  tld_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // TIMESTAMP
  tld_ts_sync u_ts_sync (
    .ts_clk    (ts_clock),
    .clk       (clk),
    .ts_gray   (ts_gray),
    .timestamp (timestamp)
  );

  // DIRECTIONS
  tld_direction #(
    .D (D)
  ) u_direction_a (
    .clk           (clk),
    .decode_clk    (decode_a_clk),
    .record_clk    (record_clk),
    .scan_en       (scan_en),
    .decode_rst    (decode_a_rst),
    .record_rst    (record_rst),
    .flit_valid    (flit_a_valid),
    .flit_first    (flit_a_first),
    .flit_data     (flit_a_data),
    .timestamp     (timestamp),
    .rec_data      (rec_a_data),
    .rec_valid     (rec_a_valid),
    .tag_valid     (tag_a_valid),
    .tag_request   (tag_a_request),
    .tag_tag       (tag_a_tag),
    .tag_stream    (tag_a_stream),
    .tag_opcode    (tag_a_opcode),
    .tag_stamp     (tag_a_stamp),
    .table_clear   (tag_a_clear),
    .count_inc     (direction_a_count_inc),
    .decode_busy   (decode_a_busy),
    .record_busy   (record_a_busy)
  );

  tld_direction #(
    .D (D)
  ) u_direction_b (
    .clk           (clk),
    .decode_clk    (decode_b_clk),
    .record_clk    (record_clk),
    .scan_en       (scan_en),
    .decode_rst    (decode_b_rst),
    .record_rst    (record_rst),
    .flit_valid    (flit_b_valid),
    .flit_first    (flit_b_first),
    .flit_data     (flit_b_data),
    .timestamp     (timestamp),
    .rec_data      (rec_b_data),
    .rec_valid     (rec_b_valid),
    .tag_valid     (tag_b_valid),
    .tag_request   (tag_b_request),
    .tag_tag       (tag_b_tag),
    .tag_stream    (tag_b_stream),
    .tag_opcode    (tag_b_opcode),
    .tag_stamp     (tag_b_stamp),
    .table_clear   (tag_b_clear),
    .count_inc     (direction_b_count_inc),
    .decode_busy   (decode_b_busy),
    .record_busy   (record_b_busy)
  );

  // TAG TRACKER
  tld_tag_tracker u_tag (
    .tag_clk        (tag_clk),
    .scan_en        (scan_en),
    .rst            (tag_rst),
    .tag_a_valid    (tag_a_valid),
    .tag_a_request  (tag_a_request),
    .tag_a_tag      (tag_a_tag),
    .tag_a_stream   (tag_a_stream),
    .tag_a_opcode   (tag_a_opcode),
    .tag_a_stamp    (tag_a_stamp),
    .tag_a_clear    (tag_a_clear),
    .tag_b_valid    (tag_b_valid),
    .tag_b_request  (tag_b_request),
    .tag_b_tag      (tag_b_tag),
    .tag_b_stream   (tag_b_stream),
    .tag_b_opcode   (tag_b_opcode),
    .tag_b_stamp    (tag_b_stamp),
    .tag_b_clear    (tag_b_clear),
    .result_a_valid (result_a_valid),
    .result_a_data  (result_a_data),
    .result_b_valid (result_b_valid),
    .result_b_data  (result_b_data),
    .count_a_inc    (tag_a_count_inc),
    .count_b_inc    (tag_b_count_inc),
    .tag_busy       (tag_busy)
  );

  // LATENCY OUTPUT
  tld_latency_out u_latency (
    .record_clk     (record_clk),
    .rst            (record_rst),
    .result_a_valid (result_a_valid),
    .result_a_data  (result_a_data),
    .result_b_valid (result_b_valid),
    .result_b_data  (result_b_data),
    .lat_data       (lat_data),
    .lat_valid      (lat_valid),
    .latency_busy   (latency_busy)
  );

  // CONTROL
  tld_control #(
    .D (D)
  ) u_control (
    .clk          (clk),
    .control_clk  (control_clk),
    .rst          (control_rst),
    .count_a_inc  ({tag_a_count_inc, direction_a_count_inc}),
    .count_b_inc  ({tag_b_count_inc, direction_b_count_inc}),
    .timestamp    (timestamp),
    .control_busy (control_busy),
    .apb_clk      (apb_clock),
    .apb_rst      (apb_rst),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // SCAN
  assign scan_out = '0;

endmodule
