// Reset synchronizer from an asynchronous active-low input to a synchronous active-high reset.

module tld_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic released;

  // The raw reset reaches only the first stage's D input, because the scan
  // flops of the kit have no asynchronous reset.
  always_ff @(posedge clk) begin
    released <= rst_n_async;
    rst      <= ~released;
  end

endmodule
