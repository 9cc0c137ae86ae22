// Behavioural model of the kit's 128 x 64 two-port register file macro.

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [0:127];

  // Fault injection for parity tests: every read of row flip_row returns
  // bit 0 inverted. The row is taken from +sram_flip_row=N; 128 disables it.
  int flip_row = 128;

  initial begin
    if (!$value$plusargs("sram_flip_row=%d", flip_row))
      flip_row = 128;
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (int'(raddr_in) == flip_row)
        rdata_out <= memory[raddr_in] ^ 64'd1;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
