// ----------------------------------------------------------------------------
// clock_divider.sv : divide-by-three transmit clock source
// ----------------------------------------------------------------------------

module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  logic [1:0] count;

  // Phase counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end
    else if (count == 2'd2) begin
      count <= 2'd0;
    end
    else begin
      count <= count + 2'd1;
    end
  end

  // The output is high for the core cycle after count 0. Its first rising
  // edge is the first core edge out of reset, while the rest of the core is
  // still held, so the transmit flops see the reset on that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divided_clk <= 1'b0;
    end
    else begin
      divided_clk <= (count == 2'd0);
    end
  end

endmodule
