// Scan clock select at a clock root.

module tld_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // Kit cells are instantiated so that synthesis keeps exactly one AND-OR
  // stage on the clock path. The kit has no two-input multiplexer cell.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
