`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_HALF_NS = 5.0;
  localparam int  PORTS = 16;

  `include "scan_chains.svh"

  // PORTS
  logic          scan_clk = 0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic [255:0]  rec_a_data;
  logic          rec_a_valid;
  logic [255:0]  rec_b_data;
  logic          rec_b_valid;
  logic [127:0]  lat_data;
  logic          lat_valid;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  // Functional clocks stand still, because scan_mode selects scan_clk at
  // every clock root, and scan_en opens every clock gate.
  toyon_tld dut (
    .flit_a_data  ('0),
    .flit_a_valid (1'b0),
    .flit_a_first (1'b0),
    .rec_a_data   (rec_a_data),
    .rec_a_valid  (rec_a_valid),
    .lat_data     (lat_data),
    .lat_valid    (lat_valid),
    .rec_b_data   (rec_b_data),
    .rec_b_valid  (rec_b_valid),
    .flit_b_data  ('0),
    .flit_b_valid (1'b0),
    .flit_b_first (1'b0),
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .apb_clk      (1'b0),
    .apb_rst_n    (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .ts_clk       (1'b0),
    .ts_gray      (48'd0),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN
  // Zeros until every chain is flushed, a single one that walks through
  // the longest chain and beyond, then random bits. Bit n of a chain enters
  // at the scan_clk edge n.
  localparam int WALK_AT = LONGEST + 1;
  localparam int RANDOM_AT = WALK_AT + LONGEST + 8;
  localparam int CYCLES = RANDOM_AT + 2 * LONGEST;
  localparam int FLOP_CHECK_EVERY = 37;

  bit pattern [CHAINS][CYCLES];
  int unsigned seed = 11;

  initial begin
    for (int c = 0; c < CHAINS; c++)
      for (int n = 0; n < CYCLES; n++)
        pattern[c][n] = (n == WALK_AT) | ((n >= RANDOM_AT) & $random(seed));
  end

  // Value of the flop at a position (1 is next to scan_in) after the edge
  // of a cycle, with one inversion per stage where the chain inverts.
  function automatic logic expected(input int cycle, input int chain, input int position);
    return pattern[chain][cycle - position + 1] ^ (STAGE_INVERTS[chain] & position[0]);
  endfunction

  // CHECKS
  int errors = 0;
  int flop_checks = 0;
  int out_checks = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %s", text);
  endtask

  task automatic check_flop(input int cycle, input int chain, input int position, input logic value);
    logic want;
    want = expected(cycle, chain, position);
    flop_checks++;
    if (value !== want)
      report($sformatf("flop %0d of chain %0d holds %b after edge %0d, expected %b",
                       position, chain, value, cycle, want));
  endtask

  // LENGTH MEASURE
  // The walking one leaves scan_out as the only bit that differs from the
  // background, LENGTH - 1 edges after it entered.
  int pulse_count [CHAINS];
  int pulse_cycle [CHAINS];
  logic background [CHAINS];

  // SHIFT
  int cycle;

  initial begin
    load_table();
    for (int c = 0; c < CHAINS; c++) begin
      pulse_count[c] = 0;
      pulse_cycle[c] = -1;
    end
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[PORT[c]] = pattern[c][cycle];
      #(SCAN_HALF_NS);
      scan_clk = 1;
      #(SCAN_HALF_NS);
      scan_clk = 0;

      // Output streams
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] - 1) begin
          out_checks++;
          if (scan_out[PORT[c]] !== expected(cycle, c, LENGTH[c]))
            report($sformatf("scan_out[%0d] is %b after edge %0d, expected %b", PORT[c],
                             scan_out[PORT[c]], cycle, expected(cycle, c, LENGTH[c])));
        end
        if (cycle == WALK_AT - 1)
          background[c] = scan_out[PORT[c]];
        if (cycle >= WALK_AT && cycle < RANDOM_AT && scan_out[PORT[c]] !== background[c]) begin
          pulse_count[c]++;
          pulse_cycle[c] = cycle;
        end
      end

      // Every flop against the report's order
      if (cycle >= LONGEST && (cycle % FLOP_CHECK_EVERY == 0 || cycle == WALK_AT + 1 || cycle == CYCLES - 1))
        check_flops(cycle);
    end

    // Lengths
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(background[c]) || pulse_count[c] != 1)
        report($sformatf("chain %0d: the walking one left scan_out[%0d] %0d times", c, PORT[c], pulse_count[c]));
      else if (pulse_cycle[c] - WALK_AT + 1 != LENGTH[c])
        report($sformatf("chain %0d is %0d flops long in the netlist, %0d in the report", c,
                         pulse_cycle[c] - WALK_AT + 1, LENGTH[c]));
      else
        $display("CHAIN %0d scan_in[%0d] to scan_out[%0d]: %0d flops, %s", c, PORT[c], PORT[c], LENGTH[c],
                 STAGE_INVERTS[c] ? "each stage inverting" : "not inverting");
    end

    if (total_length() != DESIGN_FLOPS)
      report($sformatf("the chains hold %0d flops, the design %0d", total_length(), DESIGN_FLOPS));

    if (errors == 0)
      $display("PASS scan-shift: %0d chains, %0d flops, %0d shift cycles, %0d scan_out bits and %0d flop states checked",
               CHAINS, total_length(), CYCLES, out_checks, flop_checks);
    else
      $display("FAIL scan-shift: %0d mismatches", errors);
    $finish;
  end

  function automatic int total_length();
    int total = 0;
    for (int c = 0; c < CHAINS; c++)
      total += LENGTH[c];
    return total;
  endfunction

endmodule

// CLOCK GATE MODEL
// Yosys' read_liberty gives no model for the integrated clock gate, so it
// is written here for every size and Vt of the kit: a latch open while CLK
// is low.
`define CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enabled; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enabled <= ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

module TAPCELL_ASAP7_75t_L;
endmodule
