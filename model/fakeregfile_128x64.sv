// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : simulation model of the 1R1W register file
// ----------------------------------------------------------------------------

// Ports follow the kit's abstract and timing views of this macro. Write-first
// behaviour is not assumed: a read of the row being written at the same edge
// returns X and fails an assertion. Both clocks must be the same net for that
// comparison to mean anything, as they are in sram_2p_128x64.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port
  // A testbench may ask for one stored bit to be inverted through
  // sram_fault_pkg, to show the lanes' parity check. The first macro that
  // writes after the request takes it.
  logic [63:0] fault_mask;

  always @(posedge wclk) begin
    if (wen_in) begin
      fault_mask = '0;
      if (sram_fault_pkg::flip_writes > 0) begin
        sram_fault_pkg::flip_writes = sram_fault_pkg::flip_writes - 1;
        fault_mask = 64'd1 << sram_fault_pkg::flip_bit;
      end
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ((wdata_in ^ fault_mask) & wmask_in);
    end
  end

  // Read port, output held while not reading
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Same-row read and write
  // The check is armed after four edges with both enables low, which every
  // reset of the logic driving the macro gives, so that a random or all-ones
  // start state before the first reset is not reported as a collision.
  logic [2:0] quiet_edges = 3'd0;

  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0 && quiet_edges != 3'd4) begin
      quiet_edges <= quiet_edges + 3'd1;
    end
    else if (quiet_edges != 3'd4) begin
      quiet_edges <= 3'd0;
    end
  end

  always @(posedge rclk) begin
    if (quiet_edges == 3'd4) begin
      assert (!(ren_in && wen_in && raddr_in == waddr_in))
        else $error("fakeregfile_128x64 %m: row %0d read while written", raddr_in);
    end
  end

endmodule
