// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled as data because the kit's scan flops have no
  // asynchronous reset, so assertion also takes two clock edges.
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2 | test_mode;

endmodule
