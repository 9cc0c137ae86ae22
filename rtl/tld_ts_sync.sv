// Timestamp capture, per-bit synchronization into the core clock and Gray to binary conversion.

module tld_ts_sync (
  input  logic        ts_clk,
  input  logic        clk,
  input  logic [47:0] ts_gray,
  output logic [47:0] timestamp
);

  logic [47:0] gray_capture;
  logic [47:0] gray_core;
  logic [47:0] group_suffix;            // XOR of bits i up to the top of its byte
  logic [5:1]  group_parity;
  logic [5:0]  upper_parity;            // XOR of all bytes above byte g

  // CAPTURE IN TS_CLK
  always_ff @(posedge ts_clk) begin
    gray_capture <= ts_gray;
  end

  // BIT SYNCHRONIZERS
  for (genvar i = 0; i < 48; i++) begin : g_bit
    tld_sync u_sync (
      .clk      (clk),
      .async_in (gray_capture[i]),
      .sync_out (gray_core[i])
    );
  end

  // GRAY TO BINARY
  // Binary bit i is the XOR of Gray bits 47 down to i. Synthesis turns any
  // XOR tree for this into a shared chain, so the chain is cut by a register:
  // suffixes within each byte first, then the parities of the bytes above.
  for (genvar i = 0; i < 48; i++) begin : g_suffix
    always_ff @(posedge clk) begin
      group_suffix[i] <= ^gray_core[(i | 7) : i];
    end
  end

  for (genvar g = 1; g < 6; g++) begin : g_parity
    assign group_parity[g] = group_suffix[8 * g];
  end

  for (genvar g = 0; g < 6; g++) begin : g_group
    if (g == 5) begin : g_top
      assign upper_parity[g] = 1'b0;
    end else begin : g_below
      assign upper_parity[g] = ^group_parity[5 : g + 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 48; i++) begin
      timestamp[i] <= group_suffix[i] ^ upper_parity[i / 8];
    end
  end

endmodule
