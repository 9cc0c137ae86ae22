// Latency result output register, one 64-bit half per response direction.

module tld_latency_out (
  input  logic         record_clk,
  input  logic         rst,
  input  logic         result_a_valid,
  input  logic [63:0]  result_a_data,
  input  logic         result_b_valid,
  input  logic [63:0]  result_b_data,
  output logic [127:0] lat_data,
  output logic         lat_valid,
  output logic         latency_busy
);

  // OUTPUT REGISTER
  // The data holds its last value while no result leaves, and a half without
  // a result is zero while the other half carries one.
  always_ff @(posedge record_clk) begin
    if (rst) begin
      lat_valid <= 1'b0;
      lat_data  <= '0;
    end else begin
      lat_valid <= result_a_valid | result_b_valid;
      if (result_a_valid | result_b_valid) begin
        lat_data[63:0]   <= result_a_valid ? result_a_data : 64'd0;
        lat_data[127:64] <= result_b_valid ? result_b_data : 64'd0;
      end
    end
  end

  assign latency_busy = lat_valid;

endmodule
