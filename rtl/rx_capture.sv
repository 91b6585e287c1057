// ----------------------------------------------------------------------------
// rx_capture.sv : receive port capture and reset synchronizer
// ----------------------------------------------------------------------------

module rx_capture (
  input  logic         clk,
  input  logic         raw_rst_n,
  input  logic         test_mode,
  input  logic [263:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_cal,
  output logic [265:0] capture_word,
  output logic         rst_n
);

  // Falling-edge capture
  // Data change around the rising edge of the forwarded clock, so the
  // falling edge sits in the middle of the eye.
  always_ff @(negedge clk) begin
    capture_word <= {rx_cal, rx_valid, rx_data};
  end

  // Receive reset
  reset_sync u_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

endmodule
