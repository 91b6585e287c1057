// ----------------------------------------------------------------------------
// reset_known_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_known_tb;

  `include "panay_xc_ports.svh"

  int unknowns = 0;

  panay_xc dut (.*);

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
    hold_inputs_low();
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

      // In a netlist scan_out is the last flop of each chain, which may hold
      // data that no reset touches.
      if (!$test$plusargs("netlist"))
        check("scan_out", ^scan_out);
    end
    if (unknowns == 0)
      $display("RESET KNOWN DONE");
    else
      $error("RESET KNOWN FAILED: %0d unknown samples", unknowns);
    $finish;
  end

endmodule
