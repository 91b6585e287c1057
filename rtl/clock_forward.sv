// ----------------------------------------------------------------------------
// clock_forward.sv : forwarded transmit clock driver
// ----------------------------------------------------------------------------

module clock_forward (
  input  logic clk,
  output logic forwarded_clk
);

  // A delay cell, not a clock buffer: at SS and a port-buffer load its delay
  // (70 to 100 ps) and edge rate are within about 15 ps of the scan launch
  // flops' clock-to-output, so the clock and data leave the island together.
  HB3xp67_ASAP7_75t_R u_driver (
    .A (clk),
    .Y (forwarded_clk)
  );

endmodule
