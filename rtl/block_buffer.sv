// ----------------------------------------------------------------------------
// block_buffer.sv : one lane's copy of the block buffer
// ----------------------------------------------------------------------------

module block_buffer (
  input  logic         clk,

  // Row write to every copy
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [267:0] write_data,

  // Lane read
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  input  logic [1:0]   block_select,
  output logic [66:0]  read_block
);

  // Macro m holds bits [14m+13:14m] of the four stored blocks, block j in
  // macro bits [14j+13:14j]. Macro 4 holds only bits [66:56], and every
  // unused macro bit is written as zero.
  for (genvar m = 0; m < 5; m++) begin : g_macro
    localparam int BITS = (m == 4) ? 11 : 14;

    logic [63:0]     macro_write_data;
    logic [63:0]     macro_read_data;
    logic [1:0]      select;
    logic [BITS-1:0] slice;

    always_comb begin
      macro_write_data = '0;
      for (int j = 0; j < 4; j++) begin
        macro_write_data[14*j +: BITS] = write_data[67*j + 14*m +: BITS];
      end
    end

    sram_2p_128x64 u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (macro_write_data),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (macro_read_data)
    );

    // Block select, registered beside the macro with its read address
    always_ff @(posedge clk) begin
      if (read_enable) begin
        select <= block_select;
      end
    end

    always_comb begin
      case (select)
        2'd0:    slice = macro_read_data[0 +: BITS];
        2'd1:    slice = macro_read_data[14 +: BITS];
        2'd2:    slice = macro_read_data[28 +: BITS];
        default: slice = macro_read_data[42 +: BITS];
      endcase
    end

    assign read_block[14*m +: BITS] = slice;
  end

endmodule
