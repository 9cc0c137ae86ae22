// Two-flop synchronizer without reset.

module tld_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic metastable;

  always_ff @(posedge clk) begin
    metastable <= async_in;
    sync_out   <= metastable;
  end

endmodule
