// ----------------------------------------------------------------------------
// map_derive.sv : derived client tables and map consistency check
// ----------------------------------------------------------------------------

module map_derive #(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // Both banks of both maps
  input  logic [1:0][2:0][19:0][6:0]       ingress_entry,
  input  logic [1:0][2:0][19:0][6:0]       connection_entry,
  input  logic [2:0]                        active_bank_ingress,
  input  logic [2:0]                        active_bank_connection,

  // Derivation of one swap
  input  logic                              derive_start,
  input  logic                              derive_ingress,
  input  logic [1:0]                        derive_port,
  output logic                              derive_idle,
  output logic                              derive_ready,
  input  logic                              swap_commit,

  // Active derived tables
  output logic [NUM_CLIENTS-1:0][1:0]       client_port,
  output logic [NUM_CLIENTS-1:0][4:0]       client_slots,
  output logic [NUM_CLIENTS-1:0][4:0]       client_start,
  output logic [NUM_CLIENTS-1:0]            client_held,
  output logic [2:0][19:0][4:0]             slot_list,
  output logic [NUM_CLIENTS-1:0]            client_recentre,
  output logic                              client_held_any
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_COUNT,
    PHASE_TABLE,
    PHASE_PLACE,
    PHASE_READY,
    PHASE_COPY
  } phase_t;

  phase_t     phase;
  logic       swap_ingress;
  logic [1:0] swap_port;
  logic [5:0] client;
  logic       last_client;
  logic       copy_delay;
  logic       copy_lists;
  logic       commit;

  // ==========================================================================
  // Entries of the state after the swap
  // ==========================================================================

  logic [2:0]  target_ingress;
  logic [2:0]  target_connection;
  logic [59:0] new_ingress_hit;
  logic [59:0] old_ingress_hit;
  logic [59:0] new_connection_hit;

  always_comb begin
    target_ingress    = active_bank_ingress;
    target_connection = active_bank_connection;
    if (swap_ingress) begin
      target_ingress[swap_port] = ~active_bank_ingress[swap_port];
    end else begin
      target_connection[swap_port] = ~active_bank_connection[swap_port];
    end
  end

  // Slots of the client under derivation, in both banks
  always_comb begin
    for (int j = 0; j < 60; j++) begin
      logic [1:0] ingress_hit;
      logic [1:0] connection_hit;
      for (int b = 0; b < 2; b++) begin
        ingress_hit[b]    = ingress_entry[b][j/20][j%20][6] & (ingress_entry[b][j/20][j%20][5:0] == client);
        connection_hit[b] = connection_entry[b][j/20][j%20][6] & (connection_entry[b][j/20][j%20][5:0] == client);
      end
      new_ingress_hit[j]    = ingress_hit[target_ingress[j/20]];
      old_ingress_hit[j]    = ingress_hit[active_bank_ingress[j/20]];
      new_connection_hit[j] = connection_hit[target_connection[j/20]];
    end
  end

  // ==========================================================================
  // Client counts
  // ==========================================================================

  logic [59:0] ingress_hit_q;
  logic [59:0] old_ingress_hit_q;
  logic [59:0] connection_hit_q;
  logic        count_changed;

  always_ff @(posedge clk) begin
    if (phase == PHASE_COUNT) begin
      ingress_hit_q     <= new_ingress_hit;
      old_ingress_hit_q <= old_ingress_hit;
      connection_hit_q  <= new_connection_hit;
    end
  end

  assign count_changed = swap_ingress & ((ingress_hit_q ^ old_ingress_hit_q) != 60'd0);

  logic [2:0][4:0] ingress_count;
  logic [5:0]      connection_count;
  logic [2:0]      ingress_ports;
  logic [2:0]      connection_ports;

  always_comb begin
    connection_count = '0;
    for (int p = 0; p < 3; p++) begin
      ingress_count[p] = '0;
      for (int s = 0; s < 20; s++) begin
        ingress_count[p] = ingress_count[p] + {4'd0, ingress_hit_q[20*p+s]};
        connection_count = connection_count + {5'd0, connection_hit_q[20*p+s]};
      end
      ingress_ports[p]    = |ingress_hit_q[20*p +: 20];
      connection_ports[p] = |connection_hit_q[20*p +: 20];
    end
  end

  // ==========================================================================
  // Client table after the swap
  // ==========================================================================

  logic            several_ingress;
  logic            several_connection;
  logic [1:0]      port_index;
  logic [4:0]      slot_count;
  logic [2:0][4:0] port_fill;
  logic [2:0][4:0] port_tail;
  logic [4:0]      client_first;
  logic            client_single;

  logic [NUM_CLIENTS-1:0][1:0] shadow_port;
  logic [NUM_CLIENTS-1:0][4:0] shadow_slots;
  logic [NUM_CLIENTS-1:0][4:0] shadow_start;
  logic [NUM_CLIENTS-1:0]      shadow_consistent;
  logic [NUM_CLIENTS-1:0]      shadow_changed;

  assign several_ingress    = (ingress_ports[0] & ingress_ports[1])
                            | (ingress_ports[0] & ingress_ports[2])
                            | (ingress_ports[1] & ingress_ports[2]);
  assign several_connection = (connection_ports[0] & connection_ports[1])
                            | (connection_ports[0] & connection_ports[2])
                            | (connection_ports[1] & connection_ports[2]);
  assign port_index         = ingress_ports[2] ? 2'd2 : (ingress_ports[1] ? 2'd1 : 2'd0);
  assign slot_count         = ingress_count[port_index];

  logic [1:0] table_port;
  logic [4:0] table_slots;
  logic [4:0] table_start;
  logic       table_consistent;

  assign table_port       = port_index;
  assign table_slots      = slot_count;
  assign table_start      = port_fill[port_index];
  assign table_consistent = ~several_ingress & ~several_connection & ({1'b0, slot_count} == connection_count);

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_shadow
    logic       shadow_clk;
    logic [1:0] port_q;
    logic [4:0] slots_q;
    logic [4:0] start_q;
    logic       consistent_q;
    logic       changed_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((phase == PHASE_TABLE) & (client == 6'(c))),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      port_q       <= table_port;
      slots_q      <= table_slots;
      start_q      <= table_start;
      consistent_q <= table_consistent;
      changed_q    <= count_changed;
    end

    assign shadow_port[c]       = port_q;
    assign shadow_slots[c]      = slots_q;
    assign shadow_start[c]      = start_q;
    assign shadow_consistent[c] = consistent_q;
    assign shadow_changed[c]    = changed_q;
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_TABLE) begin
      client_first  <= table_start;
      client_single <= ~several_ingress;
    end
  end

  // ==========================================================================
  // Slot lists after the swap
  // ==========================================================================

  // The client's slots are placed one a cycle, lowest first. Clients on
  // several ports are held, and their slots are stacked from the end of each
  // list so that they never move another client's range.
  logic [59:0]           placed;
  logic [59:0]           unplaced;
  logic [5:0]            pick;
  logic [1:0]            pick_port;
  logic [4:0]            pick_slot;
  logic [4:0]            place_count;
  logic [4:0]            place_index;
  logic [2:0][19:0][4:0] shadow_list;

  assign unplaced = ingress_hit_q & ~placed;

  always_comb begin
    pick = 6'd0;
    for (int j = 59; j >= 0; j--) begin
      if (unplaced[j]) begin
        pick = 6'(j);
      end
    end
    if (pick >= 6'd40) begin
      pick_port = 2'd2;
      pick_slot = 5'(pick - 6'd40);
    end else if (pick >= 6'd20) begin
      pick_port = 2'd1;
      pick_slot = 5'(pick - 6'd20);
    end else begin
      pick_port = 2'd0;
      pick_slot = pick[4:0];
    end
  end

  assign place_index = client_single ? (client_first + place_count) : port_tail[pick_port];

  for (genvar p = 0; p < 3; p++) begin : g_list_port
    for (genvar i = 0; i < 20; i++) begin : g_list_entry
      logic       entry_clk;
      logic [4:0] slot_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((phase == PHASE_PLACE) & (unplaced != 60'd0) & (pick_port == 2'(p)) & (place_index == 5'(i))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_q <= pick_slot;
      end

      assign shadow_list[p][i] = slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      port_fill <= '0;
      port_tail <= {3{5'd19}};
    end else if (phase == PHASE_TABLE && !several_ingress) begin
      port_fill[port_index] <= port_fill[port_index] + slot_count;
    end else if (phase == PHASE_PLACE && unplaced != 60'd0 && !client_single) begin
      port_tail[pick_port] <= port_tail[pick_port] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_PLACE && unplaced != 60'd0) begin
      placed[pick] <= 1'b1;
      place_count  <= place_count + 5'd1;
    end else if (phase != PHASE_PLACE) begin
      placed      <= '0;
      place_count <= '0;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  assign last_client = (client == 6'(NUM_CLIENTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      swap_ingress <= 1'b0;
      swap_port    <= 2'd0;
      client       <= 6'd0;
      copy_delay   <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          client <= 6'd0;
          if (derive_start) begin
            phase        <= PHASE_COUNT;
            swap_ingress <= derive_ingress;
            swap_port    <= derive_port;
          end
        end
        PHASE_COUNT: begin
          phase <= PHASE_TABLE;
        end
        PHASE_TABLE: begin
          phase <= PHASE_PLACE;
        end
        PHASE_PLACE: begin
          if (unplaced == 60'd0) begin
            client <= client + 6'd1;
            phase  <= last_client ? PHASE_READY : PHASE_COUNT;
          end
        end
        PHASE_READY: begin
          copy_delay <= 1'b0;
          if (swap_commit) begin
            phase <= PHASE_COPY;
          end
        end
        default: begin
          copy_delay <= 1'b1;
          if (copy_delay) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign derive_idle  = (phase == PHASE_IDLE);
  assign derive_ready = (phase == PHASE_READY);
  assign commit       = derive_ready & swap_commit;

  // The slot lists are copied two cycles after the client tables, when the
  // first word looked up with the new tables reaches the slot lookup.
  assign copy_lists = (phase == PHASE_COPY) & copy_delay;

  // ==========================================================================
  // Active tables
  // ==========================================================================

  logic table_clk;
  logic list_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (commit | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (copy_lists | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      client_port  <= '0;
      client_slots <= '0;
      client_start <= '0;
      client_held  <= '0;
    end else begin
      client_port  <= shadow_port;
      client_slots <= shadow_slots;
      client_start <= shadow_start;
      client_held  <= ~shadow_consistent;
    end
  end

  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      slot_list <= '0;
    end else begin
      slot_list <= shadow_list;
    end
  end

  // A client re-centres when its ingress slots change or its hold ends. The
  // request is given in the cycle of the swap so that no service fetched
  // with the new tables misses it.
  assign client_recentre = {NUM_CLIENTS{commit}} & (shadow_changed | (client_held & shadow_consistent));

  assign client_held_any = |client_held;

endmodule
