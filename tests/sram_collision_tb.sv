// ----------------------------------------------------------------------------
// sram_collision_tb.sv : same-row read and write on the macro wrapper
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sram_collision_tb;

  logic        clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;
  int          errors = 0;
  string       which;

  sram_2p_128x64 dut (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  always #0.5 clk = ~clk;

  task automatic cycle();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", which))
      which = "clean";

    // Quiet edges arm the collision check
    repeat (6) cycle();

    // Write two rows, then read both back
    write_enable = 1'b1;
    write_address = 7'd5;
    write_data = 64'h0123_4567_89AB_CDEF;
    cycle();
    write_address = 7'd9;
    write_data = 64'hFEDC_BA98_7654_3210;
    cycle();
    write_enable = 1'b0;
    read_enable = 1'b1;
    read_address = 7'd5;
    cycle();
    if (read_data !== 64'h0123_4567_89AB_CDEF) begin
      $display("ERROR: row 5 reads %h", read_data);
      errors++;
    end

    // A read of another row during a write is legal
    write_enable = 1'b1;
    write_address = 7'd12;
    write_data = 64'h5555_AAAA_5555_AAAA;
    read_address = 7'd9;
    cycle();
    if (read_data !== 64'hFEDC_BA98_7654_3210) begin
      $display("ERROR: row 9 reads %h during a write of row 12", read_data);
      errors++;
    end

    // Same-row read and write: the model returns X and its assertion fires
    if (which == "collision") begin
      write_address = 7'd9;
      read_address = 7'd9;
      cycle();
      if (!$isunknown(read_data)) begin
        $display("ERROR: a same-row read returned %h, not X", read_data);
        errors++;
      end
    end

    write_enable = 1'b0;
    read_enable = 1'b0;
    cycle();
    if (errors == 0)
      $display("SRAM CASE %s DONE", which);
    else
      $error("SRAM CASE %s FAILED", which);
    $finish;
  end

endmodule
