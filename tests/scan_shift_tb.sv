// ----------------------------------------------------------------------------
// scan_shift_tb.sv : random stream through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  EXTRA_CYCLES = 200;
  localparam int  SEARCH       = 8;
  localparam real HALF_PERIOD  = 5.0;

  `include "panay_xc_ports.svh"

  panay_xc dut (.*);

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int flops = 0;
  int longest = 0;
  int cycles;

  initial begin
    int chains;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: +chains must give %0d chains", CHAINS);
    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "SCAN SHIFT FAIL: +flops is missing");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: +length%0d is missing", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + EXTRA_CYCLES;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every flop has only an inverting output, so a chain of odd length
  // returns the stream inverted. Bits are driven a quarter period after the
  // falling edge and read just before the rising edge, so a chain that
  // starts on falling-edge flops has the same delay in cycles as one that
  // does not.
  bit sent       [CHAINS][$];
  bit received   [CHAINS][$];
  bit known      [CHAINS][$];
  int wrong      [CHAINS];
  int unknown    [CHAINS];
  int first_miss [CHAINS];

  initial begin
    // The register files see random enables and rows while shifting, so
    // their same-row collision assertion means nothing here.
    $assertoff(0, dut);

    // Functional clocks stay stopped and every flop shifts on scan_clk
    hold_inputs_low();
    scan_en = 1'b1;
    test_mode = 1'b1;

    #1;
    @(posedge scan_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end

      #(HALF_PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain] === 1'b1);
        known[chain].push_back(!$isunknown(scan_out[chain]));
      end
    end
    report();
    $finish;
  end

  function automatic bit expected(int chain, int cycle, int delay);
    return sent[chain][cycle - delay] ^ delay[0];
  endfunction

  // A delay near the listed one that explains every flushed bit
  function automatic int observed_delay(int chain);
    for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
      bit fits = (delay > 0);
      for (int cycle = length[chain] + SEARCH; fits && cycle < cycles; cycle++)
        fits = known[chain][cycle] && received[chain][cycle] == expected(chain, cycle, delay);
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic report();
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (!known[chain][cycle])
          unknown[chain]++;
        else if (received[chain][cycle] != expected(chain, cycle, length[chain]))
          wrong[chain]++;
        else
          continue;
        if (first_miss[chain] < 0)
          first_miss[chain] = cycle;
      end

      if (wrong[chain] == 0 && unknown[chain] == 0) begin
        $display("chain %2d  %5d flops  %s  %5d bits  pass", chain, length[chain],
                 length[chain] % 2 ? "inverted" : "true    ", cycles - length[chain]);
      end
      else begin
        int delay = observed_delay(chain);
        failed++;
        $display("chain %2d  %5d flops  %s  %5d bits  FAIL: %0d wrong, %0d unknown, first at cycle %0d, %s",
                 chain, length[chain], length[chain] % 2 ? "inverted" : "true    ",
                 cycles - length[chain], wrong[chain], unknown[chain], first_miss[chain],
                 delay < 0 ? "no nearby delay fits" : $sformatf("shifts as %0d flops", delay));
      end
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles", CHAINS, flops, cycles);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
  endtask

  // Watchdog
  initial begin
    #1;
    #((cycles + 10) * 2 * HALF_PERIOD);
    $fatal(1, "SCAN SHIFT FAIL: time-out after %0d cycles", cycles + 10);
  end

endmodule
