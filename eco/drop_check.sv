// ----------------------------------------------------------------------------
// drop_check.sv : no core access both dropped and completed
// ----------------------------------------------------------------------------

module drop_check (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic access_complete,
  input logic access_dropped
);

  int drops;
  int completions;
  int errors;

  // Both terms are sampled ahead of the edge's register updates
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      if ($isunknown({access_complete, access_dropped})) begin
        errors++;
        $error("%0t DROP_CHECK_UNKNOWN access_complete=%b access_dropped=%b",
               $time, access_complete, access_dropped);
      end else if (access_complete && access_dropped) begin
        errors++;
        $error("%0t DROP_WITH_COMPLETION in %m", $time);
      end

      if (access_dropped === 1'b1)
        drops++;
      if (access_complete === 1'b1)
        completions++;
    end
  end

  // Summary
  final begin
    if (errors == 0 && drops > 0 && completions > 0)
      $display("DROP CHECK PASS: %0d drops, %0d completions seen", drops, completions);
    else
      $display("DROP CHECK FAIL: %0d drops, %0d completions seen, %0d errors",
               drops, completions, errors);
  end

endmodule

bind ring_node drop_check u_drop_check (
  .ring_clk        (ring_clk),
  .ring_rst_n      (ring_rst_n),
  .access_complete (access_complete),
  .access_dropped  (access_dropped)
);
