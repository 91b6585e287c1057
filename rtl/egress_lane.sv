// ----------------------------------------------------------------------------
// egress_lane.sv : lane register, parity check and substitution
// ----------------------------------------------------------------------------

module egress_lane
  import panay_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic [1:0]                        lane_kind,
  input  logic [66:0]                       read_block,
  output logic [65:0]                       lane_block,
  output logic                              parity_error
);

  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_BLOCK = 2'd2;

  logic [66:0] lane_register;
  logic [1:0]  kind_register;
  logic        gated_clk;
  logic        parity_good;

  // Raw block register
  clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_kind == KIND_BLOCK),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    lane_register <= read_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_register <= 2'd0;
    end else begin
      kind_register <= lane_kind;
    end
  end

  // Parity check and substitution toward the holding register
  assign parity_good = ~^lane_register;

  always_comb begin
    if (kind_register == KIND_BLOCK) begin
      lane_block = parity_good ? lane_register[65:0] : ERROR_BLOCK;
    end else if (kind_register == KIND_ERROR) begin
      lane_block = ERROR_BLOCK;
    end else begin
      lane_block = IDLE_BLOCK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= (kind_register == KIND_BLOCK) & ~parity_good;
    end
  end

endmodule
