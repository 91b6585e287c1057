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

  localparam int PAIRS      = (NUM_CLIENTS + 1) / 2;
  localparam int WALK_STEPS = (PAIRS + 1 > 20) ? PAIRS + 1 : 20;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WALK,
    PHASE_READY,
    PHASE_COPY
  } phase_t;

  // Number of set bits, added as a tree of four groups
  function automatic logic [4:0] count_bits(input logic [19:0] bits);
    logic [3:0][2:0] group;
    for (int g = 0; g < 4; g++) begin
      group[g] = {2'd0, bits[5*g]} + {2'd0, bits[5*g+1]} + {2'd0, bits[5*g+2]}
               + {2'd0, bits[5*g+3]} + {2'd0, bits[5*g+4]};
    end
    count_bits = ({2'd0, group[0]} + {2'd0, group[1]}) + ({2'd0, group[2]} + {2'd0, group[3]});
  endfunction

  phase_t     phase;
  logic       swap_ingress;
  logic [1:0] swap_port;
  logic [5:0] step;
  logic       copy_delay;
  logic       copy_lists;
  logic       commit;

  // ==========================================================================
  // Entries of the state after the swap
  // ==========================================================================

  logic [2:0]       target_ingress;
  logic [2:0]       target_connection;
  logic [59:0]      new_ingress_valid;
  logic [59:0][5:0] new_ingress_client;
  logic [59:0]      old_ingress_valid;
  logic [59:0][5:0] old_ingress_client;
  logic [59:0]      new_connection_valid;
  logic [59:0][5:0] new_connection_client;

  always_comb begin
    target_ingress    = active_bank_ingress;
    target_connection = active_bank_connection;
    for (int p = 0; p < 3; p++) begin
      if (swap_port == 2'(p)) begin
        target_ingress[p]    = active_bank_ingress[p] ^ swap_ingress;
        target_connection[p] = active_bank_connection[p] ^ ~swap_ingress;
      end
    end
  end

  // An entry whose client is out of range counts as disabled
  always_comb begin
    for (int j = 0; j < 60; j++) begin
      logic [6:0] new_ingress;
      logic [6:0] old_ingress;
      logic [6:0] new_connection;
      new_ingress    = ingress_entry[target_ingress[j/20]][j/20][j%20];
      old_ingress    = ingress_entry[active_bank_ingress[j/20]][j/20][j%20];
      new_connection = connection_entry[target_connection[j/20]][j/20][j%20];
      new_ingress_valid[j]     = new_ingress[6] & ({1'b0, new_ingress[5:0]} < 7'(NUM_CLIENTS));
      old_ingress_valid[j]     = old_ingress[6] & ({1'b0, old_ingress[5:0]} < 7'(NUM_CLIENTS));
      new_connection_valid[j]  = new_connection[6] & ({1'b0, new_connection[5:0]} < 7'(NUM_CLIENTS));
      new_ingress_client[j]    = new_ingress[5:0];
      old_ingress_client[j]    = old_ingress[5:0];
      new_connection_client[j] = new_connection[5:0];
    end
  end

  // ==========================================================================
  // Client walk, two clients a cycle
  // ==========================================================================

  // Clients 2g and 2g + 1 share the compare of the upper five bits
  logic       walk_on;
  logic [4:0] walk_pair;

  assign walk_on   = (phase == PHASE_WALK) & (step < 6'(PAIRS));
  assign walk_pair = step[4:0];

  logic [1:0][2:0][4:0] ingress_count;
  logic [1:0][2:0][4:0] connection_count;
  logic [1:0]           slots_changed;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [59:0] new_ingress_hit;
      logic [59:0] old_ingress_hit;
      logic [59:0] new_connection_hit;
      for (int j = 0; j < 60; j++) begin
        new_ingress_hit[j]    = new_ingress_valid[j] & (new_ingress_client[j] == {walk_pair, 1'(h)});
        old_ingress_hit[j]    = old_ingress_valid[j] & (old_ingress_client[j] == {walk_pair, 1'(h)});
        new_connection_hit[j] = new_connection_valid[j] & (new_connection_client[j] == {walk_pair, 1'(h)});
      end
      for (int p = 0; p < 3; p++) begin
        ingress_count[h][p]    = count_bits(new_ingress_hit[20*p +: 20]);
        connection_count[h][p] = count_bits(new_connection_hit[20*p +: 20]);
      end
      slots_changed[h] = swap_ingress & ((new_ingress_hit ^ old_ingress_hit) != 60'd0);
    end
  end

  logic                 table_on;
  logic [4:0]           table_pair;
  logic [1:0][2:0][4:0] ingress_count_q;
  logic [1:0][2:0][4:0] connection_count_q;
  logic [1:0]           slots_changed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_on <= 1'b0;
    end else begin
      table_on <= walk_on;
    end
  end

  always_ff @(posedge clk) begin
    table_pair         <= walk_pair;
    ingress_count_q    <= ingress_count;
    connection_count_q <= connection_count;
    slots_changed_q    <= slots_changed;
  end

  // ==========================================================================
  // Client table after the swap
  // ==========================================================================

  // Starts count the slots of every lower client on the port, held ones too,
  // in the same order as the slot lists.
  logic [2:0][4:0]       port_fill;
  logic [1:0][1:0]       table_port;
  logic [1:0][4:0]       table_slots;
  logic [1:0][4:0]       table_start;
  logic [1:0]            table_consistent;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0] ingress_ports;
      logic [2:0] connection_ports;
      logic [5:0] connection_total;
      logic       several_ingress;
      logic       several_connection;
      for (int p = 0; p < 3; p++) begin
        ingress_ports[p]    = (ingress_count_q[h][p] != 5'd0);
        connection_ports[p] = (connection_count_q[h][p] != 5'd0);
      end
      connection_total   = {1'b0, connection_count_q[h][0]} + {1'b0, connection_count_q[h][1]}
                         + {1'b0, connection_count_q[h][2]};
      several_ingress    = (ingress_ports[0] & ingress_ports[1])
                         | (ingress_ports[0] & ingress_ports[2])
                         | (ingress_ports[1] & ingress_ports[2]);
      several_connection = (connection_ports[0] & connection_ports[1])
                         | (connection_ports[0] & connection_ports[2])
                         | (connection_ports[1] & connection_ports[2]);
      table_port[h]       = ingress_ports[2] ? 2'd2 : (ingress_ports[1] ? 2'd1 : 2'd0);
      table_slots[h]      = ingress_count_q[h][table_port[h]];
      table_consistent[h] = ~several_ingress & ~several_connection & ({1'b0, table_slots[h]} == connection_total);
    end
    table_start[0] = port_fill[table_port[0]];
    table_start[1] = port_fill[table_port[1]] + ingress_count_q[0][table_port[1]];
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      port_fill <= '0;
    end else if (table_on) begin
      for (int p = 0; p < 3; p++) begin
        port_fill[p] <= port_fill[p] + ingress_count_q[0][p] + ingress_count_q[1][p];
      end
    end
  end

  // The table is registered once more ahead of its fanout to the clients
  logic                        entry_on;
  logic [4:0]                  entry_pair;
  logic [1:0][1:0]             entry_port;
  logic [1:0][4:0]             entry_slots;
  logic [1:0][4:0]             entry_start;
  logic [1:0]                  entry_consistent;
  logic [1:0]                  entry_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_on <= 1'b0;
    end else begin
      entry_on <= table_on;
    end
  end

  always_ff @(posedge clk) begin
    entry_pair       <= table_pair;
    entry_port       <= table_port;
    entry_slots      <= table_slots;
    entry_start      <= table_start;
    entry_consistent <= table_consistent;
    entry_changed    <= slots_changed_q;
  end

  logic [NUM_CLIENTS-1:0][1:0] shadow_port;
  logic [NUM_CLIENTS-1:0][4:0] shadow_slots;
  logic [NUM_CLIENTS-1:0][4:0] shadow_start;
  logic [NUM_CLIENTS-1:0]      shadow_consistent;
  logic [NUM_CLIENTS-1:0]      shadow_changed;

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_shadow
    logic       shadow_clk;
    logic [1:0] port_q;
    logic [4:0] slots_q;
    logic [4:0] start_q;
    logic       consistent_q;
    logic       changed_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_on & (entry_pair == 5'(c / 2))),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      port_q       <= entry_port[c % 2];
      slots_q      <= entry_slots[c % 2];
      start_q      <= entry_start[c % 2];
      consistent_q <= entry_consistent[c % 2];
      changed_q    <= entry_changed[c % 2];
    end

    assign shadow_port[c]       = port_q;
    assign shadow_slots[c]      = slots_q;
    assign shadow_start[c]      = start_q;
    assign shadow_consistent[c] = consistent_q;
    assign shadow_changed[c]    = changed_q;
  end

  // ==========================================================================
  // Slot lists after the swap
  // ==========================================================================

  // Each port's list is its 20 slots sorted by client, lowest slot first
  // within a client, and disabled slots last. One slot of every port is
  // ranked a cycle against all 20, which gives the same starts as the walk.
  logic [2:0][19:0][6:0] sort_key;
  logic                  rank_on;
  logic [4:0]            rank_slot;
  logic [2:0][6:0]       rank_key;
  logic                  place_on;
  logic [4:0]            place_slot;
  logic [2:0][4:0]       place_index;
  logic [2:0][19:0][4:0] shadow_list;

  always_comb begin
    for (int j = 0; j < 60; j++) begin
      sort_key[j/20][j%20] = new_ingress_valid[j] ? {1'b0, new_ingress_client[j]} : 7'h40;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_on  <= 1'b0;
      place_on <= 1'b0;
    end else begin
      rank_on  <= (phase == PHASE_WALK) & (step < 6'd20);
      place_on <= rank_on;
    end
  end

  always_ff @(posedge clk) begin
    rank_slot <= step[4:0];
    for (int p = 0; p < 3; p++) begin
      rank_key[p] <= 7'h40;
      for (int s = 0; s < 20; s++) begin
        if (step == 6'(s)) begin
          rank_key[p] <= sort_key[p][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    place_slot <= rank_slot;
    for (int p = 0; p < 3; p++) begin
      logic [19:0] below;
      for (int s = 0; s < 20; s++) begin
        below[s] = (sort_key[p][s] < rank_key[p]) | ((sort_key[p][s] == rank_key[p]) & (5'(s) < rank_slot));
      end
      place_index[p] <= count_bits(below);
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_list_port
    for (genvar i = 0; i < 20; i++) begin : g_list_entry
      logic       entry_clk;
      logic [4:0] slot_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (place_on & (place_index[p] == 5'(i))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_q <= place_slot;
      end

      assign shadow_list[p][i] = slot_q;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // The walk ends when the last list entry and the last client are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      swap_ingress <= 1'b0;
      swap_port    <= 2'd0;
      step         <= 6'd0;
      copy_delay   <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          step <= 6'd0;
          if (derive_start) begin
            phase        <= PHASE_WALK;
            swap_ingress <= derive_ingress;
            swap_port    <= derive_port;
          end
        end
        PHASE_WALK: begin
          step <= step + 6'd1;
          if (step == 6'(WALK_STEPS + 1)) begin
            phase <= PHASE_READY;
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
