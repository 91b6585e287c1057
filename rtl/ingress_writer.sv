// ----------------------------------------------------------------------------
// ingress_writer.sv : port turns, calendar tracking and row write
// ----------------------------------------------------------------------------

module ingress_writer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Receive FIFOs
  output logic [2:0]           read_turn,
  input  logic [2:0]           word_ready,
  input  logic [2:0][265:0]    word,
  input  logic [2:0]           fifo_slip,
  input  logic [2:0]           fifo_in_reset,

  // Row write
  output logic                 write_enable,
  output logic [6:0]           write_row,
  output logic [267:0]         write_data,
  output logic [3:0]           flag_idle,
  output logic [3:0]           flag_eop,

  // Port state
  output logic [2:0][6:0]      write_position,
  output logic [2:0]           realign,
  output logic [2:0]           calendar_start,
  output logic [2:0]           port_down,
  output logic [2:0]           port_aligned,
  output logic [2:0]           port_in_reset,
  output logic [2:0]           slip_event
);

  // ==========================================================================
  // Port turns
  // ==========================================================================

  // Port N reads its FIFO in core cycles t with t mod 3 = N, counted from
  // the end of the core reset, and its word is handled in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 3'b001;
    end
    else begin
      read_turn <= {read_turn[1:0], read_turn[2]};
    end
  end

  // ==========================================================================
  // Word of this cycle
  // ==========================================================================

  logic [265:0] selected;
  logic         word_valid;
  logic         word_cal;

  always_comb begin
    selected = '0;
    for (int n = 0; n < 3; n++) begin
      selected = selected | (word[n] & {266{word_ready[n]}});
    end
  end

  assign word_valid = selected[264];
  assign word_cal   = selected[265];

  // ==========================================================================
  // Calendar tracking
  // ==========================================================================

  logic [2:0][3:0] epoch;
  logic [2:0][2:0] word_index;
  logic [2:0]      aligned;
  logic [2:0][2:0] quiet_turns;
  logic [2:0]      was_in_reset;

  logic [2:0]      port_write;
  logic [2:0][3:0] row_epoch;
  logic [2:0][2:0] row_word;
  logic [2:0]      mismatch;

  for (genvar n = 0; n < 3; n++) begin : g_port
    logic       taken;
    logic       expected_cal;
    logic [3:0] next_epoch;

    assign taken        = word_ready[n] && word_valid && !fifo_in_reset[n];
    assign expected_cal = word_index[n] == 3'd0;
    assign next_epoch   = epoch[n] + 4'd1;

    // Write decision
    // A calendar start where none is due begins the next calendar at once.
    // A missing one drops the word and waits for the next calendar start.
    always_comb begin
      port_write[n] = 1'b0;
      mismatch[n]   = 1'b0;
      row_epoch[n]  = epoch[n];
      row_word[n]   = word_index[n];
      if (taken) begin
        if (!aligned[n]) begin
          port_write[n] = word_cal;
        end
        else if (word_cal == expected_cal) begin
          port_write[n] = 1'b1;
        end
        else if (word_cal) begin
          port_write[n] = 1'b1;
          mismatch[n]   = 1'b1;
          row_epoch[n]  = next_epoch;
          row_word[n]   = 3'd0;
        end
        else begin
          mismatch[n] = 1'b1;
        end
      end
    end

    // Position, alignment and realignment
    // Losing alignment moves the position to the start of the next calendar,
    // so that rows of the broken calendar are never counted as written.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epoch[n]      <= 4'd0;
        word_index[n] <= 3'd0;
        aligned[n]    <= 1'b0;
        realign[n]    <= 1'b0;
      end
      else if (fifo_in_reset[n] || fifo_slip[n] || (mismatch[n] && !port_write[n])) begin
        if (!expected_cal) begin
          epoch[n]      <= next_epoch;
          word_index[n] <= 3'd0;
        end
        aligned[n] <= 1'b0;
        realign[n] <= fifo_slip[n] || mismatch[n] || (fifo_in_reset[n] && !was_in_reset[n]);
      end
      else if (port_write[n]) begin
        epoch[n]      <= (row_word[n] == 3'd4) ? row_epoch[n] + 4'd1 : row_epoch[n];
        word_index[n] <= (row_word[n] == 3'd4) ? 3'd0 : row_word[n] + 3'd1;
        aligned[n]    <= 1'b1;
        realign[n]    <= mismatch[n];
      end
      else begin
        realign[n] <= 1'b0;
      end
    end

    // Receive reset edge
    // A port still in reset when the core leaves reset needs no realignment.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        was_in_reset[n] <= 1'b1;
      end
      else begin
        was_in_reset[n] <= fifo_in_reset[n];
      end
    end

    // Port down after a calendar of turns without a valid word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quiet_turns[n] <= 3'd5;
      end
      else if (taken) begin
        quiet_turns[n] <= 3'd0;
      end
      else if (read_turn[(n + 1) % 3] && quiet_turns[n] != 3'd5) begin
        quiet_turns[n] <= quiet_turns[n] + 3'd1;
      end
    end

    // Calendar start
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        calendar_start[n] <= 1'b0;
      end
      else begin
        calendar_start[n] <= port_write[n] && word_cal;
      end
    end

    assign write_position[n] = {epoch[n], word_index[n]};
    assign port_down[n]      = fifo_in_reset[n] || quiet_turns[n] == 3'd5;
    assign port_aligned[n]   = aligned[n] && !fifo_in_reset[n];
  end

  assign port_in_reset = fifo_in_reset;
  assign slip_event    = fifo_slip;

  // ==========================================================================
  // Row write
  // ==========================================================================

  logic       write_now;
  logic [2:0] row_epoch_now;
  logic [3:0] row_slot_now;
  logic       row_clk;

  assign write_now = |port_write;

  always_comb begin
    row_epoch_now = '0;
    row_slot_now  = '0;
    for (int n = 0; n < 3; n++) begin
      if (port_write[n]) begin
        row_epoch_now = row_epoch[n][2:0];
        row_slot_now  = 4'(5 * n) + {1'b0, row_word[n]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end
    else begin
      write_enable <= write_now;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  // Stored blocks with parity and flags
  for (genvar j = 0; j < 4; j++) begin : g_block
    logic [65:0] block;
    logic        control;
    logic [7:0]  block_type;
    logic        ends_packet;

    assign block      = selected[66*j +: 66];
    assign control    = block[65:64] == 2'b10;
    assign block_type = block[63:56];

    always_comb begin
      case (block_type)
        8'h1E, 8'h4B, 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: ends_packet = 1'b1;
        default: ends_packet = 1'b0;
      endcase
    end

    always_ff @(posedge row_clk) begin
      write_data[67*j +: 67] <= {^block, block};
      flag_idle[j]           <= control && block_type == 8'h1E && block[55:0] == 56'h0;
      flag_eop[j]            <= control && ends_packet;
    end
  end

  always_ff @(posedge row_clk) begin
    write_row <= {row_epoch_now, row_slot_now};
  end

endmodule
