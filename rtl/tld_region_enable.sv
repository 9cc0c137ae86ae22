// Region reset registers and registered clock enables of the five gated regions.

module tld_region_enable (
  input  logic clk,
  input  logic core_rst,             // core reset synchronizer output
  input  logic flit_a_valid,         // straight from the port
  input  logic flit_b_valid,
  input  logic decode_a_busy,
  input  logic decode_b_busy,
  input  logic tag_busy,
  input  logic record_a_busy,
  input  logic record_b_busy,
  input  logic latency_busy,
  input  logic control_busy,
  output logic decode_a_rst,
  output logic decode_b_rst,
  output logic tag_rst,
  output logic record_rst,
  output logic control_rst,
  output logic decode_a_enable,
  output logic decode_b_enable,
  output logic tag_enable,
  output logic record_enable,
  output logic control_enable
);

  logic decode_a_enable_last;
  logic decode_b_enable_last;
  logic tag_enable_last;
  logic decode_recent;
  logic tag_recent;

  // REGION RESETS
  // One register per region, so that each can be placed beside its region.
  // The keep attribute stops synthesis from merging the identical registers.
  (* keep *)
  always_ff @(posedge clk) begin
    decode_a_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    decode_b_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tag_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    record_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    control_rst <= core_rst;
  end

  // UPSTREAM WINDOW
  // An enable that is high in cycle k opens its gate for the edge ending k.
  // So a register of an upstream region changes at that edge only if the
  // upstream enable was high in cycle k, and the downstream region must then
  // take the new value at the next edge (its enable high in k + 1) and move it
  // out of its first stage at the edge after (enable high in k + 2). The
  // downstream enable register therefore samples the upstream enable and its
  // one-cycle-old copy, and its own busy term covers the later stages.
  always_ff @(posedge clk) begin
    decode_a_enable_last <= decode_a_enable;
    decode_b_enable_last <= decode_b_enable;
    tag_enable_last      <= tag_enable;
  end

  assign decode_recent = decode_a_enable | decode_a_enable_last | decode_b_enable | decode_b_enable_last;
  assign tag_recent    = tag_enable | tag_enable_last;

  // ENABLE REGISTERS
  // The reset synchronizer output is one cycle ahead of the region reset
  // registers, so the gates are already open at the first edge that sees a
  // region reset, and the region reset term keeps them open for one edge
  // after it ends.
  always_ff @(posedge clk) begin
    decode_a_enable <= flit_a_valid | decode_a_busy | core_rst | decode_a_rst;
    decode_b_enable <= flit_b_valid | decode_b_busy | core_rst | decode_b_rst;
    tag_enable      <= decode_recent | tag_busy | core_rst | tag_rst;
    record_enable   <= decode_recent | tag_recent | record_a_busy | record_b_busy | latency_busy | core_rst | record_rst;
    control_enable  <= decode_recent | tag_recent | control_busy | core_rst | control_rst;
  end

endmodule
