// ----------------------------------------------------------------------------
// rx_fifo.sv : four-entry receive to core clock FIFO
// ----------------------------------------------------------------------------

module rx_fifo (
  // Receive side
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [265:0] capture_word,

  // Core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         raw_rx_rst_n,
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic         turn,
  output logic         word_ready,
  output logic [265:0] word,
  output logic         slip,
  output logic         in_reset
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [2:0]        write_pointer;
  logic [2:0]        write_next;
  logic [2:0]        write_gray;
  logic [3:0]        entry_clk;
  logic [3:0][265:0] entry;

  assign write_next = write_pointer + 3'd1;

  // Write pointer, binary and Gray
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_pointer <= 3'd0;
      write_gray    <= 3'd0;
    end
    else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // Entries
  // Each entry is written on the rising edge after its capture, a half-cycle
  // path from the falling-edge capture flops.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [265:0] stored;

    clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (rx_rst_n && write_pointer[1:0] == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= capture_word;
    end

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic       rx_rst_core_n;
  logic       read_rst_n;
  logic [2:0] write_gray_sync;
  logic [2:0] write_count;
  logic [2:0] read_pointer;
  logic [2:0] occupancy;
  logic       running;
  logic       ahead;
  logic       out_of_range;
  logic       read_now;
  logic       slip_now;
  logic       flush_now;
  logic       word_clk;

  // Receive reset into the core domain
  reset_sync u_rx_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (raw_rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_rst_core_n)
  );

  assign read_rst_n = core_rst_n & rx_rst_core_n;
  assign in_reset   = ~rx_rst_core_n;

  // Write pointer into the core domain
  sync_2ff #(
    .WIDTH (3)
  ) u_pointer_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign write_count[2] = write_gray_sync[2];
  assign write_count[1] = write_gray_sync[2] ^ write_gray_sync[1];
  assign write_count[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];

  assign occupancy = write_count - read_pointer;

  // Read rule at the port's turn
  // Once started, the synchronized occupancy stays at 1 to 3 because the
  // clocks are frequency-locked. The start waits for two entries, and an
  // occupancy seen out of range while waiting is flushed without a slip.
  assign ahead        = occupancy == 3'd2 || occupancy == 3'd3;
  assign out_of_range = occupancy == 3'd0 || occupancy[2];
  assign read_now     = turn && (running ? !out_of_range : ahead);
  assign slip_now     = turn && running && out_of_range;
  assign flush_now    = turn && !running && occupancy[2];

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 3'd0;
      running      <= 1'b0;
    end
    else if (slip_now || flush_now) begin
      read_pointer <= write_count;
      running      <= 1'b0;
    end
    else if (read_now) begin
      read_pointer <= read_pointer + 3'd1;
      running      <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      word_ready <= 1'b0;
      slip       <= 1'b0;
    end
    else begin
      word_ready <= read_now;
      slip       <= slip_now;
    end
  end

  // Output word
  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (read_now),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= entry[read_pointer[1:0]];
  end

endmodule
