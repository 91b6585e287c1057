// ----------------------------------------------------------------------------
// tx_launch_check.sv : transmit bits move only with their forwarded clock
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tx_launch_check #(
  parameter int PORT = 0
) (
  input logic         forwarded_clk,
  input logic [263:0] data,
  input logic         valid,
  input logic         cal
);

  // The transmit constraints time every bit against the same tx_clk edge
  // that raises tx_clkN (a multicycle of 0 for setup and -1 for hold), which
  // holds only while the bits change on that edge alone. A change counts as
  // launched by a rising edge when it lies within the transmit window (80 ps)
  // on either side of it, so that the order of events inside one time step of
  // a zero-delay run does not matter.
  localparam realtime WINDOW_NS = 0.080;

  realtime      rise_time   = 0.0;
  realtime      change_time = 0.0;
  bit           started     = 1'b0;
  bit           change_open = 1'b0;
  string        change_name = "";
  logic [265:0] last_bits   = 'x;

  function automatic string bit_name(logic [265:0] old_bits, logic [265:0] new_bits);
    if (old_bits[265] !== new_bits[265])
      return $sformatf("tx%0d_cal", PORT);
    if (old_bits[264] !== new_bits[264])
      return $sformatf("tx%0d_valid", PORT);
    for (int i = 0; i < 264; i++)
      if (old_bits[i] !== new_bits[i])
        return $sformatf("tx%0d_data[%0d]", PORT, i);
    return $sformatf("tx%0d", PORT);
  endfunction

  function automatic void report();
    $error("%s changed at %0.3f ns, %0.3f ns after the rising edge of tx_clk%0d, with no rising edge within %0.3f ns",
           change_name, change_time, change_time - rise_time, PORT, WINDOW_NS);
    change_open = 1'b0;
  endfunction

  // Rising edge: closes a change made just ahead of it
  always @(posedge forwarded_clk) begin
    if (forwarded_clk === 1'b1) begin
      if (change_open && $realtime - change_time > WINDOW_NS)
        report();
      change_open = 1'b0;
      rise_time = $realtime;
      started = 1'b1;
    end
  end

  // Falling edge: a change still open this late belongs to no rising edge
  always @(negedge forwarded_clk) begin
    if (change_open && $realtime - change_time > WINDOW_NS)
      report();
  end

  // Changes before the first rising edge are power-up settling
  always @(data or valid or cal) begin
    if (started && !change_open && $realtime - rise_time > WINDOW_NS) begin
      change_open = 1'b1;
      change_time = $realtime;
      change_name = bit_name(last_bits, {cal, valid, data});
    end
    last_bits = {cal, valid, data};
  end

  final begin
    if (change_open && $realtime - change_time > WINDOW_NS)
      report();
  end

endmodule
