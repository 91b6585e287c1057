// ----------------------------------------------------------------------------
// clock_mux.sv : functional or scan clock select
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  logic functional_select;

  // The kit has no two-input mux, so a non-inverting AND-OR is used: both
  // clocks then take the same kind of arc to the output and keep their
  // polarity. test_mode is static, so the select needs no glitch protection.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
