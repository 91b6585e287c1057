// ----------------------------------------------------------------------------
// egress_scheduler.sv : egress sequence, pointer loop and fill control
// ----------------------------------------------------------------------------

module egress_scheduler
  import panay_pkg::*;
#(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // Ingress writer
  input  logic                              write_enable,
  input  logic [6:0]                        write_row,
  input  logic [3:0]                        flag_idle,
  input  logic [3:0]                        flag_eop,
  input  logic [2:0][6:0]                   write_position,
  input  logic [2:0]                        realign,

  // Block buffer
  output logic [3:0]                        read_enable,
  output logic [3:0][6:0]                   read_row,
  output logic [3:0][1:0]                   block_select,
  input  logic [3:0][66:0]                  read_block,

  // Transmit ports
  output logic [2:0]                        hold_load,
  output logic [263:0]                      hold_data,
  output logic                              hold_cal,

  // Registers
  input  logic [7:0]                        low_mark,
  input  logic [7:0]                        high_mark,
  input  logic [5:0]                        client_counter_select,
  input  logic                              client_counter_clear,
  output logic [16:0]                       client_counter_value,
  output logic [3:0]                        parity_error,

  // Maps
  output logic [1:0]                        lookup_port,
  output logic [2:0]                        lookup_word,
  input  logic [3:0][6:0]                   lookup_entry,
  input  logic [NUM_CLIENTS-1:0][1:0]       client_port,
  input  logic [NUM_CLIENTS-1:0][4:0]       client_slots,
  input  logic [NUM_CLIENTS-1:0][4:0]       client_start,
  input  logic [NUM_CLIENTS-1:0]            client_held,
  input  logic [2:0][19:0][4:0]             slot_list,
  input  logic [NUM_CLIENTS-1:0]            client_recentre
);

  localparam int         INDEX_BITS = $clog2(NUM_CLIENTS);
  localparam logic [1:0] KIND_IDLE  = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_BLOCK = 2'd2;

  // Slot positions of a signed distance in calendars. A head is never more
  // than one calendar ahead of the write position, so only 14 and 15 read as
  // ahead. A head eight or more calendars behind must still read as behind,
  // or it would pass the overflow limit unseen.
  function automatic logic [9:0] calendar_slots(input logic [3:0] distance);
    case (distance)
      4'd0:    calendar_slots = 10'd0;
      4'd1:    calendar_slots = 10'd20;
      4'd2:    calendar_slots = 10'd40;
      4'd3:    calendar_slots = 10'd60;
      4'd4:    calendar_slots = 10'd80;
      4'd5:    calendar_slots = 10'd100;
      4'd6:    calendar_slots = 10'd120;
      4'd7:    calendar_slots = 10'd140;
      4'd8:    calendar_slots = 10'd160;
      4'd9:    calendar_slots = 10'd180;
      4'd10:   calendar_slots = 10'd200;
      4'd11:   calendar_slots = 10'd220;
      4'd12:   calendar_slots = 10'd240;
      4'd13:   calendar_slots = 10'd260;
      4'd14:   calendar_slots = -10'd40;
      default: calendar_slots = -10'd20;
    endcase
  endfunction

  // ==========================================================================
  // Egress sequence
  // ==========================================================================

  logic [1:0] sequence_port;
  logic [2:0] sequence_word;
  logic [1:0] hold_port;
  logic [2:0] hold_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_port <= 2'd0;
      sequence_word <= 3'd0;
    end else if (sequence_port == 2'd2) begin
      sequence_port <= 2'd0;
      sequence_word <= (sequence_word == 3'd4) ? 3'd0 : sequence_word + 3'd1;
    end else begin
      sequence_port <= sequence_port + 2'd1;
    end
  end

  assign lookup_port = sequence_port;
  assign lookup_word = sequence_word;

  // The holding registers load seven cycles after the lookup, so this copy
  // of the sequence starts seven positions back (port 2, word 2).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_port <= 2'd2;
      hold_word <= 3'd2;
    end else if (hold_port == 2'd2) begin
      hold_port <= 2'd0;
      hold_word <= (hold_word == 3'd4) ? 3'd0 : hold_word + 3'd1;
    end else begin
      hold_port <= hold_port + 2'd1;
    end
  end

  always_comb begin
    hold_load = 3'b000;
    hold_load[hold_port] = 1'b1;
  end

  assign hold_cal = (hold_word == 3'd0);

  // ==========================================================================
  // Write positions and fill limits
  // ==========================================================================

  logic [2:0][3:0]        position_epoch;
  logic [2:0][2:0]        position_word;
  logic [2:0]             position_jump;
  logic [2:0]             port_event;
  logic [7:0]             centre_mark;
  logic [2:0][9:0]        base_readable;
  logic [2:0][9:0]        base_low;
  logic [2:0][9:0]        base_high;
  logic [2:0][9:0]        base_centre;
  logic [2:0][9:0]        base_overflow;

  assign centre_mark = 8'(({1'b0, low_mark} + {1'b0, high_mark}) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_epoch <= '0;
      position_word  <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        position_epoch[p] <= write_position[p][6:3];
        position_word[p]  <= write_position[p][2:0];
      end
    end
  end

  // A write position that moves other than one word forward is treated as a
  // realignment too, so rows that it passes over are never taken as new.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic [6:0] expected;
      if (position_word[p] == 3'd4) begin
        expected = {position_epoch[p] + 4'd1, 3'd0};
      end else begin
        expected = {position_epoch[p], position_word[p] + 3'd1};
      end
      position_jump[p] = (write_position[p] != {position_epoch[p], position_word[p]})
                       & (write_position[p] != expected);
      port_event[p] = realign[p] | position_jump[p];
    end
  end

  // Limits relative to the start of the port's current calendar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_readable <= '0;
      base_low      <= '0;
      base_high     <= '0;
      base_centre   <= '0;
      base_overflow <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        logic [9:0] written;
        written = {5'd0, write_position[p][2:0], 2'b00};
        base_readable[p] <= written;
        base_low[p]      <= written - {2'b00, low_mark};
        base_high[p]     <= written - {2'b00, high_mark};
        base_centre[p]   <= written - {2'b00, centre_mark};
        base_overflow[p] <= written - 10'(OVERFLOW_FILL);
      end
    end
  end

  // ==========================================================================
  // Stored block flags
  // ==========================================================================

  logic [3:0] idle_flag [8][15];
  logic [3:0] eop_flag  [8][15];

  for (genvar e = 0; e < 8; e++) begin : g_flag_epoch
    for (genvar r = 0; r < 15; r++) begin : g_flag_row
      logic       row_clk;
      logic [3:0] idle_q;
      logic [3:0] eop_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable & (write_row == {3'(e), 4'(r)})),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        idle_q <= flag_idle;
        eop_q  <= flag_eop;
      end

      assign idle_flag[e][r] = idle_q;
      assign eop_flag[e][r]  = eop_q;
    end
  end

  // ==========================================================================
  // Client contexts
  // ==========================================================================

  logic [3:0][5:0]              context_read_client;
  logic [3:0][8:0]              context_head;
  logic [3:0]                   context_waiting;
  logic [3:0]                   context_last_generated;
  logic [3:0]                   context_pending;
  logic [3:0]                   write_select;
  logic [3:0]                   write_valid;
  logic [3:0][5:0]              write_client;
  logic [3:0][8:0]              write_head;
  logic [3:0]                   write_waiting;
  logic [3:0]                   write_last_generated;
  logic [3:0]                   write_clear_pending;
  logic [3:0][2:0]              lane_underrun;
  logic [3:0]                   lane_overflow;
  logic [NUM_CLIENTS-1:0]       recentre_event;

  // Port events are registered once, and every client of the port is then
  // re-centred and its services in flight are turned into generated idles.
  logic [3:0] port_event_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_event_any <= '0;
    end else begin
      port_event_any <= {1'b0, port_event};
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      recentre_event[c] = client_recentre[c] | port_event_any[client_port[c]];
    end
  end

  client_context #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_context (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .read_client          (context_read_client),
    .read_head            (context_head),
    .read_waiting         (context_waiting),
    .read_last_generated  (context_last_generated),
    .read_pending         (context_pending),
    .write_select         (write_select),
    .write_valid          (write_valid),
    .write_client         (write_client),
    .write_head           (write_head),
    .write_waiting        (write_waiting),
    .write_last_generated (write_last_generated),
    .write_clear_pending  (write_clear_pending),
    .underrun_lanes       (lane_underrun),
    .overflow             (lane_overflow),
    .recentre_event       (recentre_event),
    .client_held          (client_held),
    .counter_select       (client_counter_select),
    .counter_clear        (client_counter_clear),
    .counter_value        (client_counter_value)
  );

  // ==========================================================================
  // Stage 1: lane prefix, context and table fetch
  // ==========================================================================

  logic [3:0]           fetch_on;
  logic [3:0][5:0]      fetch_client;
  logic [3:0][3:0]      fetch_same;
  logic [3:0][1:0]      fetch_prefix;
  logic [3:0][2:0]      fetch_lanes;
  logic [3:0]           fetch_first;
  logic [3:0]           fetch_last;
  logic [3:0][3:0]      fetch_bypass;

  // Loop stage clients, read here for the bypass
  logic [3:0]           loop_on;
  logic [3:0][5:0]      loop_client;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch_on[k]     = lookup_entry[k][6];
      fetch_client[k] = lookup_entry[k][5:0];
    end

    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        fetch_same[j][k] = (j != k) & fetch_on[j] & fetch_on[k]
                         & (fetch_client[j] == fetch_client[k]);
      end
    end

    for (int k = 0; k < 4; k++) begin
      fetch_prefix[k] = 2'd0;
      fetch_lanes[k]  = 3'd1;
      fetch_first[k]  = 1'b1;
      fetch_last[k]   = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (fetch_same[j][k]) begin
          fetch_lanes[k] = fetch_lanes[k] + 3'd1;
          if (j < k) begin
            fetch_prefix[k] = fetch_prefix[k] + 2'd1;
            fetch_first[k]  = 1'b0;
          end else begin
            fetch_last[k]   = 1'b0;
          end
        end
      end
    end

    // The loop stage writes its clients back at the end of this cycle, one
    // service ahead of the read made here.
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        fetch_bypass[k][j] = fetch_on[k] & write_valid[j] & (fetch_client[k] == loop_client[j]);
      end
    end
  end

  assign context_read_client = fetch_client;

  // Stage 2 registers
  logic [3:0]           wrap_on;
  logic [3:0][5:0]      wrap_client;
  logic [3:0][3:0]      wrap_same;
  logic [3:0][1:0]      wrap_prefix;
  logic [3:0][2:0]      wrap_lanes;
  logic [3:0]           wrap_first;
  logic [3:0]           wrap_last;
  logic [3:0][3:0]      wrap_bypass;
  logic [3:0][8:0]      wrap_head;
  logic [3:0]           wrap_waiting;
  logic [3:0]           wrap_last_generated;
  logic [3:0]           wrap_pending;
  logic [3:0][1:0]      wrap_port;
  logic [3:0]           wrap_killed;
  logic [3:0][4:0]      wrap_slots;
  logic [3:0][4:0]      wrap_start;
  logic [3:0]           wrap_held;
  logic [3:0][6:0]      wrap_first_limit;
  logic [3:0][6:0]      wrap_second_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_on     <= '0;
      wrap_killed <= '0;
    end else begin
      wrap_on <= fetch_on;
      for (int k = 0; k < 4; k++) begin
        wrap_killed[k] <= port_event_any[client_port[fetch_client[k][INDEX_BITS-1:0]]];
      end
    end
  end

  always_ff @(posedge clk) begin
    wrap_client         <= fetch_client;
    wrap_same           <= fetch_same;
    wrap_prefix         <= fetch_prefix;
    wrap_lanes          <= fetch_lanes;
    wrap_first          <= fetch_first;
    wrap_last           <= fetch_last;
    wrap_bypass         <= fetch_bypass;
    wrap_head           <= context_head;
    wrap_waiting        <= context_waiting;
    wrap_last_generated <= context_last_generated;
    wrap_pending        <= context_pending;
    for (int k = 0; k < 4; k++) begin
      wrap_port[k]  <= client_port[fetch_client[k][INDEX_BITS-1:0]];
      wrap_slots[k] <= client_slots[fetch_client[k][INDEX_BITS-1:0]];
      wrap_start[k] <= client_start[fetch_client[k][INDEX_BITS-1:0]];
      wrap_held[k]  <= client_held[fetch_client[k][INDEX_BITS-1:0]];
    end
    for (int k = 0; k < 4; k++) begin
      logic [6:0] slots;
      slots = {2'b00, client_slots[fetch_client[k][INDEX_BITS-1:0]]};
      wrap_first_limit[k]  <= slots - {5'd0, fetch_prefix[k]} + 7'd1;
      wrap_second_limit[k] <= (slots << 1) - {5'd0, fetch_prefix[k]} + 7'd1;
    end
  end

  // ==========================================================================
  // Stage 2: bypass, rank wrap and fill limits
  // ==========================================================================

  // Write-back of the previous cycle
  logic [3:0][8:0]      written_head;
  logic [3:0]           written_waiting;
  logic [3:0]           written_last_generated;
  logic [3:0]           written_clear_pending;

  logic [3:0][8:0]      current_head;
  logic [3:0]           current_waiting;
  logic [3:0]           current_last_generated;
  logic [3:0]           current_pending;
  logic [3:0][3:0][4:0] candidate_rank;
  logic [3:0][3:0][3:0] candidate_epoch;
  logic [3:0][3:0][2:0] candidate_delta;
  logic [3:0][2:0][4:0] candidate_index;
  logic [3:0][9:0]      limit_readable;
  logic [3:0][9:0]      limit_low;
  logic [3:0][9:0]      limit_high;
  logic [3:0][9:0]      limit_centre;
  logic [3:0][9:0]      limit_overflow;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] epoch_distance;
      logic [9:0] calendar_fill;

      current_head[k]           = wrap_head[k];
      current_waiting[k]        = wrap_waiting[k];
      current_last_generated[k] = wrap_last_generated[k];
      current_pending[k]        = wrap_pending[k];
      for (int j = 0; j < 4; j++) begin
        if (wrap_bypass[k][j]) begin
          current_head[k]           = written_head[j];
          current_waiting[k]        = written_waiting[j];
          current_last_generated[k] = written_last_generated[j];
          current_pending[k]        = wrap_pending[k] & ~written_clear_pending[j];
        end
      end

      // Offsets prefix - 1 to prefix + 2, wrapped into 0..n-1. A consistent
      // client has at most n lanes, so one wrap back or two forward suffice.
      // The wrap limits (n - offset, 2n - offset) come registered from the
      // fetch stage, so the bypassed head meets only a compare and adds.
      for (int c = 0; c < 4; c++) begin
        logic signed [6:0] offset;
        logic signed [6:0] slots;
        logic signed [6:0] rank;
        logic signed [6:0] first_limit;
        logic signed [6:0] second_limit;
        logic signed [6:0] step;
        slots        = $signed({2'b00, wrap_slots[k]});
        offset       = $signed({5'd0, wrap_prefix[k]}) + $signed(7'(c - 1));
        first_limit  = $signed(wrap_first_limit[k]) - 7'(c);
        second_limit = $signed(wrap_second_limit[k]) - 7'(c);
        rank         = $signed({2'b00, current_head[k][4:0]});
        if (offset < 0 && rank == 0) begin
          step                  = slots - 7'sd1;
          candidate_delta[k][c] = 3'b111;
        end else if (rank >= second_limit) begin
          step                  = -second_limit;
          candidate_delta[k][c] = 3'd2;
        end else if (rank >= first_limit) begin
          step                  = -first_limit;
          candidate_delta[k][c] = 3'd1;
        end else begin
          step                  = offset;
          candidate_delta[k][c] = 3'd0;
        end
        candidate_rank[k][c]  = 5'(rank + step);
        candidate_epoch[k][c] = current_head[k][8:5] + {candidate_delta[k][c][2], candidate_delta[k][c]};
      end

      for (int c = 0; c < 3; c++) begin
        candidate_index[k][c] = wrap_start[k] + candidate_rank[k][c];
      end

      // Fill of slot 0 of the head's calendar, in slot positions
      epoch_distance = position_epoch[wrap_port[k]] - current_head[k][8:5];
      calendar_fill  = calendar_slots(epoch_distance);
      limit_readable[k] = calendar_fill + base_readable[wrap_port[k]];
      limit_low[k]      = calendar_fill + base_low[wrap_port[k]];
      limit_high[k]     = calendar_fill + base_high[wrap_port[k]];
      limit_centre[k]   = calendar_fill + base_centre[wrap_port[k]];
      limit_overflow[k] = calendar_fill + base_overflow[wrap_port[k]];
    end
  end

  // Stage 3 registers
  logic [3:0]           test_on;
  logic [3:0][5:0]      test_client;
  logic [3:0][3:0]      test_same;
  logic [3:0][2:0]      test_lanes;
  logic [3:0]           test_first;
  logic [3:0]           test_last;
  logic [3:0][8:0]      test_head;
  logic [3:0]           test_waiting;
  logic [3:0]           test_last_generated;
  logic [3:0]           test_pending;
  logic [3:0][1:0]      test_port;
  logic [3:0][2:0]      test_list_port;
  logic [3:0][2:0]      test_flag_port;
  logic [3:0]           test_killed;
  logic [3:0]           test_held;
  logic [3:0][3:0][4:0] test_rank;
  logic [3:0][3:0][3:0] test_epoch;
  logic [3:0][2:0][2:0] test_delta;
  logic [3:0][2:0][4:0] test_index;
  logic [3:0][9:0]      test_limit_readable;
  logic [3:0][9:0]      test_limit_low;
  logic [3:0][9:0]      test_limit_high;
  logic [3:0][9:0]      test_limit_centre;
  logic [3:0][9:0]      test_limit_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_on     <= '0;
      test_killed <= '0;
    end else begin
      test_on <= wrap_on;
      for (int k = 0; k < 4; k++) begin
        test_killed[k] <= wrap_killed[k] | port_event_any[wrap_port[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    test_client         <= wrap_client;
    test_same           <= wrap_same;
    test_lanes          <= wrap_lanes;
    test_first          <= wrap_first;
    test_last           <= wrap_last;
    test_head           <= current_head;
    test_waiting        <= current_waiting;
    test_last_generated <= current_last_generated;
    test_pending        <= current_pending;
    test_port           <= wrap_port;
    for (int k = 0; k < 4; k++) begin
      test_list_port[k] <= 3'b001 << wrap_port[k];
      test_flag_port[k] <= 3'b001 << wrap_port[k];
    end
    test_held           <= wrap_held;
    test_rank           <= candidate_rank;
    test_epoch          <= candidate_epoch;
    test_index          <= candidate_index;
    test_limit_readable <= limit_readable;
    test_limit_low      <= limit_low;
    test_limit_high     <= limit_high;
    test_limit_centre   <= limit_centre;
    test_limit_overflow <= limit_overflow;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 3; c++) begin
        test_delta[k][c] <= candidate_delta[k][c];
      end
    end
  end

  // ==========================================================================
  // Stage 3: slot lookup, flags and fill tests
  // ==========================================================================

  logic [3:0][2:0]      candidate_readable;
  logic [3:0][2:0][6:0] candidate_row;
  logic [3:0][2:0][1:0] candidate_block;
  logic [3:0]           fill_below_low;
  logic [3:0]           fill_above_high;
  logic [3:0]           fill_due;
  logic [3:0]           fill_overflow;
  logic [3:0]           head_idle;
  logic [3:0]           before_head_eop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [19:0]       port_slots_idle;
      logic [19:0]       port_slots_eop;
      logic [2:0][4:0]   slot;
      logic [2:0][9:0]   position;
      logic [2:0][9:0]   shift;
      logic [19:0][4:0]  port_list;

      // Flags of the head's and the previous block's calendar, and the slot
      // list of the client's port. Separate one-hot copies of the port keep
      // the fanout off the slot path.
      for (int w = 0; w < 5; w++) begin
        port_slots_idle[4*w +: 4] = 4'd0;
        port_slots_eop[4*w +: 4]  = 4'd0;
        for (int p = 0; p < 3; p++) begin
          port_slots_idle[4*w +: 4] |= {4{test_flag_port[k][p]}} & idle_flag[test_epoch[k][1][2:0]][5*p+w];
          port_slots_eop[4*w +: 4]  |= {4{test_flag_port[k][p]}} & eop_flag[test_epoch[k][0][2:0]][5*p+w];
        end
      end

      for (int i = 0; i < 20; i++) begin
        port_list[i] = 5'd0;
        for (int p = 0; p < 3; p++) begin
          port_list[i] |= {5{test_list_port[k][p]}} & slot_list[p][i];
        end
      end

      // Limits are moved by the candidate's calendar beside the slot lookup,
      // so the slot meets only a compare.
      for (int c = 0; c < 3; c++) begin
        shift[c]    = 10'($signed(test_delta[k][c]) * 20);
        slot[c]     = (test_index[k][c] < 5'd20) ? port_list[test_index[k][c]] : 5'd0;
        position[c] = {5'd0, slot[c]};
        candidate_readable[k][c] = $signed(position[c]) < $signed(test_limit_readable[k] - shift[c]);
        candidate_row[k][c]      = {test_epoch[k][c][2:0], 4'(5 * test_port[k] + slot[c][4:2])};
        candidate_block[k][c]    = slot[c][1:0];
      end

      fill_below_low[k]  = $signed(position[1]) >  $signed(test_limit_low[k] - shift[1]);
      fill_above_high[k] = $signed(position[1]) <  $signed(test_limit_high[k] - shift[1]);
      fill_due[k]        = $signed(position[1]) <= $signed(test_limit_centre[k] - shift[1]);
      fill_overflow[k]   = $signed(position[1]) <  $signed(test_limit_overflow[k] - shift[1]);
      head_idle[k]       = port_slots_idle[slot[1]];
      before_head_eop[k] = port_slots_eop[slot[0]];
    end
  end

  // Loop stage registers
  logic [3:0][3:0]      loop_same;
  logic [3:0]           loop_single;
  logic [3:0][2:0]      loop_lanes;
  logic [3:0]           loop_first;
  logic [3:0]           loop_last;
  logic [3:0][8:0]      loop_head;
  logic [3:0]           loop_waiting;
  logic [3:0]           loop_last_generated;
  logic [3:0]           loop_pending;
  logic [3:0][1:0]      loop_port;
  logic [3:0]           loop_killed;
  logic [3:0]           loop_held;
  logic [3:0][2:0][8:0] loop_next_head;
  logic [3:0][2:0]      loop_readable;
  logic [3:0][2:0][6:0] loop_row;
  logic [3:0][2:0][1:0] loop_block;
  logic [3:0]           loop_below_low;
  logic [3:0]           loop_above_high;
  logic [3:0]           loop_due;
  logic [3:0]           loop_overflow;
  logic [3:0]           loop_idle;
  logic [3:0]           loop_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_on     <= '0;
      loop_killed <= '0;
    end else begin
      loop_on <= test_on;
      for (int k = 0; k < 4; k++) begin
        loop_killed[k] <= test_killed[k] | port_event_any[test_port[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    loop_client         <= test_client;
    loop_same           <= test_same;
    loop_first          <= test_first;
    loop_last           <= test_last;
    loop_head           <= test_head;
    loop_waiting        <= test_waiting;
    loop_last_generated <= test_last_generated;
    loop_pending        <= test_pending;
    loop_port           <= test_port;
    loop_held           <= test_held;
    loop_readable       <= candidate_readable;
    loop_row            <= candidate_row;
    loop_block          <= candidate_block;
    loop_below_low      <= fill_below_low;
    loop_above_high     <= fill_above_high;
    loop_due            <= fill_due;
    loop_overflow       <= fill_overflow;
    loop_idle           <= head_idle;
    loop_lanes          <= test_lanes;
    loop_eop            <= before_head_eop;
    for (int k = 0; k < 4; k++) begin
      loop_single[k] <= (test_lanes[k] == 3'd1);
      for (int c = 0; c < 3; c++) begin
        loop_next_head[k][c] <= {test_epoch[k][c+1], test_rank[k][c+1]};
      end
    end
  end

  // ==========================================================================
  // Loop stage: decision, lane selection and write-back
  // ==========================================================================

  logic [3:0]           serve;
  logic [3:0]           stopped;
  logic [3:0]           recentre;
  logic [3:0]           substitute;
  logic [3:0]           wait_for_fill;
  logic [3:0]           boundary;
  logic [3:0]           overflow;
  logic [3:0]           skip;
  logic [3:0]           generate_idle;
  logic [3:0]           underrun;
  logic [3:0][1:0]      lane_kind;
  logic [3:0][1:0]      lane_choice;
  logic [3:0][3:0]      recentre_epoch;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      recentre_epoch[p] = position_epoch[p] + {3'd0, position_word[p] != 3'd0};
    end
    recentre_epoch[3] = 4'd0;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic head_idle_routed;
      logic eop_routed;
      logic [2:0] readable_routed;
      logic below_low_routed;
      logic above_high_routed;
      logic due_routed;
      logic needed_readable;
      logic active;

      // Head flags from the client's first lane, fill tests from its last
      head_idle_routed  = 1'b0;
      eop_routed        = 1'b0;
      overflow[k]       = 1'b0;
      readable_routed   = 3'b000;
      below_low_routed  = 1'b0;
      above_high_routed = 1'b0;
      due_routed        = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if ((j == k || loop_same[j][k]) && loop_first[j]) begin
          head_idle_routed = loop_idle[j];
          eop_routed       = loop_eop[j];
          overflow[k]      = loop_overflow[j];
        end
        if ((j == k || loop_same[j][k]) && loop_last[j]) begin
          readable_routed   = loop_readable[j];
          below_low_routed  = loop_below_low[j];
          above_high_routed = loop_above_high[j];
          due_routed        = loop_due[j];
        end
      end

      serve[k]         = loop_on[k] & ~loop_held[k] & ~loop_killed[k] & ~port_event_any[loop_port[k]];
      stopped[k]       = loop_on[k] & ~serve[k];
      recentre[k]      = serve[k] & (loop_pending[k] | overflow[k]);
      substitute[k]    = (stopped[k] & ~loop_held[k]) | recentre[k];
      wait_for_fill[k] = serve[k] & ~recentre[k] & loop_waiting[k] & ~due_routed;
      active           = serve[k] & ~recentre[k] & ~wait_for_fill[k];
      boundary[k]      = eop_routed | loop_last_generated[k];
      skip[k]          = head_idle_routed & above_high_routed & readable_routed[2];
      generate_idle[k] = ~skip[k] & boundary[k] & below_low_routed;

      if (skip[k]) begin
        needed_readable = readable_routed[2];
        lane_choice[k]  = 2'd2;
      end else if (generate_idle[k]) begin
        needed_readable = loop_single[k] | readable_routed[0];
        lane_choice[k]  = 2'd0;
      end else begin
        needed_readable = readable_routed[1];
        lane_choice[k]  = 2'd1;
      end
      underrun[k] = active & ~needed_readable;

      // A service cut by a realignment or a re-centre ends a packet like an underrun
      if (substitute[k]) begin
        lane_kind[k] = boundary[k] ? KIND_IDLE : KIND_ERROR;
      end else if (!active || (generate_idle[k] && loop_first[k])) begin
        lane_kind[k] = KIND_IDLE;
      end else if (underrun[k]) begin
        lane_kind[k] = boundary[k] ? KIND_IDLE : KIND_ERROR;
      end else begin
        lane_kind[k] = KIND_BLOCK;
      end
    end
  end

  // Write-back by the client's last lane
  // A held or cut service keeps its head and notes the generated block, so
  // the re-centre that follows it sees a packet boundary.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_select[k]         = loop_last[k] & loop_on[k];
      write_valid[k]          = loop_last[k] & loop_on[k] & ~wait_for_fill[k];
      write_client[k]         = loop_client[k];
      write_clear_pending[k]  = recentre[k];
      write_waiting[k]        = recentre[k] | (stopped[k] & loop_waiting[k]);
      write_last_generated[k] = stopped[k] | recentre[k] | underrun[k] | (generate_idle[k] & loop_single[k]);
      if (recentre[k]) begin
        write_head[k] = {recentre_epoch[loop_port[k]], 5'd0};
      end else if (underrun[k] || stopped[k]) begin
        write_head[k] = loop_head[k];
      end else begin
        write_head[k] = loop_next_head[k][lane_choice[k]];
      end
      lane_underrun[k] = (loop_last[k] & (underrun[k] | (substitute[k] & ~boundary[k]))) ? loop_lanes[k] : 3'd0;
      lane_overflow[k] = loop_last[k] & serve[k] & overflow[k];
    end
  end

  always_ff @(posedge clk) begin
    written_head           <= write_head;
    written_waiting        <= write_waiting;
    written_last_generated <= write_last_generated;
    written_clear_pending  <= write_clear_pending;
  end

  // ==========================================================================
  // Buffer read and lanes
  // ==========================================================================

  logic [3:0][1:0] read_kind;
  logic [3:0][1:0] data_kind;
  logic [3:0][65:0] lane_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_kind   <= '0;
      data_kind   <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        read_enable[k] <= (lane_kind[k] == KIND_BLOCK);
      end
      read_kind <= lane_kind;
      data_kind <= read_kind;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_row[k]     <= loop_row[k][lane_choice[k]];
      block_select[k] <= loop_block[k][lane_choice[k]];
    end
  end

  // A lane reads only written blocks, so it never meets the row being written
  for (genvar k = 0; k < 4; k++) begin : g_collision
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(read_enable[k] && write_enable && read_row[k] == write_row));
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    egress_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .lane_kind    (data_kind[k]),
      .read_block   (read_block[k]),
      .lane_block   (lane_block[k]),
      .parity_error (parity_error[k])
    );
  end

  assign hold_data = lane_block;

endmodule
