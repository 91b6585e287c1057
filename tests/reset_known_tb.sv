// ----------------------------------------------------------------------------
// reset_known_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_known_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_clk0 = 1'b0;
  logic         rx_clk1 = 1'b0;
  logic         rx_clk2 = 1'b0;
  logic         rx_rst_n0 = 1'b0;
  logic         rx_rst_n1 = 1'b0;
  logic         rx_rst_n2 = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic [263:0] tx0_data;
  logic [263:0] tx1_data;
  logic [263:0] tx2_data;
  logic         tx0_valid;
  logic         tx1_valid;
  logic         tx2_valid;
  logic         tx0_cal;
  logic         tx1_cal;
  logic         tx2_cal;
  logic         tx_clk0;
  logic         tx_clk1;
  logic         tx_clk2;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;
  int           unknowns = 0;

  panay_xc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk0),
    .rx_clk1        (rx_clk1),
    .rx_clk2        (rx_clk2),
    .rx_rst_n0      (rx_rst_n0),
    .rx_rst_n1      (rx_rst_n1),
    .rx_rst_n2      (rx_rst_n2),
    .rx0_data       ('0),
    .rx1_data       ('0),
    .rx2_data       ('0),
    .rx0_valid      (1'b0),
    .rx1_valid      (1'b0),
    .rx2_valid      (1'b0),
    .rx0_cal        (1'b0),
    .rx1_cal        (1'b0),
    .rx2_cal        (1'b0),
    .tx_clk0        (tx_clk0),
    .tx_clk1        (tx_clk1),
    .tx_clk2        (tx_clk2),
    .tx0_data       (tx0_data),
    .tx1_data       (tx1_data),
    .tx2_data       (tx2_data),
    .tx0_valid      (tx0_valid),
    .tx1_valid      (tx1_valid),
    .tx2_valid      (tx2_valid),
    .tx0_cal        (tx0_cal),
    .tx1_cal        (tx1_cal),
    .tx2_cal        (tx2_cal),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Clocks at the specified periods
  always #0.426667 core_clk = ~core_clk;
  always #1.28 rx_clk0 = ~rx_clk0;
  initial #0.7 forever #1.28 rx_clk1 = ~rx_clk1;
  initial #1.5 forever #1.28 rx_clk2 = ~rx_clk2;
  always #2.5 ring_clk = ~ring_clk;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      $display("ERROR: %s is unknown at %0.3f ns", name, $realtime);
      unknowns++;
    end
  endtask

  // Control outputs from the cycle in which the core leaves reset
  initial begin
    #40;
    core_rst_n = 1'b1;
    rx_rst_n0 = 1'b1;
    rx_rst_n1 = 1'b1;
    rx_rst_n2 = 1'b1;
    ring_rst_n = 1'b1;

    // The core leaves reset three core cycles after the pin, through its two
    // synchronizers; the transmit flops take their reset one cycle earlier.
    repeat (3) @(posedge core_clk);
    repeat (100) begin
      @(negedge core_clk);
      check("tx0_valid", tx0_valid);
      check("tx1_valid", tx1_valid);
      check("tx2_valid", tx2_valid);
      check("tx0_cal", tx0_cal);
      check("tx1_cal", tx1_cal);
      check("tx2_cal", tx2_cal);
      check("tx_clk0", tx_clk0);
      check("tx_clk1", tx_clk1);
      check("tx_clk2", tx_clk2);
      check("ring_out_valid", ring_out_valid);
      check("ring_out_sop", ring_out_sop);
      check("scan_out", ^scan_out);
    end
    if (unknowns == 0)
      $display("RESET KNOWN DONE");
    else
      $error("RESET KNOWN FAILED: %0d unknown samples", unknowns);
    $finish;
  end

endmodule
