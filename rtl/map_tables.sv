// ----------------------------------------------------------------------------
// map_tables.sv : ingress and connection map banks and swaps
// ----------------------------------------------------------------------------

module map_tables #(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // Register access
  input  logic                              map_access_valid,
  input  logic                              map_access_write,
  input  logic [15:0]                       map_access_address,
  input  logic [31:0]                       map_access_wdata,
  output logic [31:0]                       map_read_data,
  output logic                              map_write_refused,
  input  logic [2:0]                        swap_request_ingress,
  input  logic [2:0]                        swap_request_connection,
  output logic [2:0]                        map_pending_ingress,
  output logic [2:0]                        map_pending_connection,
  output logic [2:0]                        active_bank_ingress,
  output logic [2:0]                        active_bank_connection,
  output logic [2:0][1:0]                   map_state_ingress,
  output logic [2:0][1:0]                   map_state_connection,
  output logic                              client_held_any,

  // Ingress writer
  input  logic [2:0]                        calendar_start,
  input  logic [2:0]                        port_down,

  // Egress scheduler
  input  logic [1:0]                        lookup_port,
  input  logic [2:0]                        lookup_word,
  output logic [3:0][6:0]                   lookup_entry,
  output logic [NUM_CLIENTS-1:0][1:0]       client_port,
  output logic [NUM_CLIENTS-1:0][4:0]       client_slots,
  output logic [NUM_CLIENTS-1:0][4:0]       client_start,
  output logic [NUM_CLIENTS-1:0]            client_held,
  output logic [2:0][19:0][4:0]             slot_list,
  output logic [NUM_CLIENTS-1:0]            client_recentre
);

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic       access_decoded;
  logic       access_connection;
  logic       access_bank;
  logic [1:0] access_port;
  logic [4:0] access_slot;
  logic       access_refused;
  logic [6:0] access_entry;
  logic       access_store;

  // IMAP at 0x0400 and CMAP at 0x0800: bank in bit 8, port in 6:5, slot in 4:0
  assign access_connection = map_access_address[11];
  assign access_bank       = map_access_address[8];
  assign access_port       = map_access_address[6:5];
  assign access_slot       = map_access_address[4:0];
  assign access_decoded    = map_access_valid
                           & (map_access_address[15:12] == 4'h0)
                           & (map_access_address[11] != map_access_address[10])
                           & ~map_access_address[9]
                           & ~map_access_address[7]
                           & (access_port != 2'd3)
                           & (access_slot < 5'd20);

  // A write into the active bank, or into the other bank while its swap is
  // pending, is refused and leaves the entry unchanged.
  always_comb begin
    if (access_connection) begin
      access_refused = (access_bank == active_bank_connection[access_port]) | map_pending_connection[access_port];
    end else begin
      access_refused = (access_bank == active_bank_ingress[access_port]) | map_pending_ingress[access_port];
    end
  end

  assign access_store = access_decoded & map_access_write & ~access_refused;

  // Entries load zero through their open clock gates during reset
  logic [6:0] entry_data;

  assign entry_data = rst_n ? map_access_wdata[6:0] : 7'd0;

  // ==========================================================================
  // Map banks
  // ==========================================================================

  logic [1:0][2:0][19:0][6:0] ingress_entry;
  logic [1:0][2:0][19:0][6:0] connection_entry;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar p = 0; p < 3; p++) begin : g_port
      for (genvar s = 0; s < 20; s++) begin : g_slot
        logic       entry_store;
        logic       ingress_clk;
        logic       connection_clk;
        logic [6:0] ingress_q;
        logic [6:0] connection_q;

        assign entry_store = access_store & (access_bank == 1'(b)) & (access_port == 2'(p))
                           & (access_slot == 5'(s));

        clock_gate u_ingress_gate (
          .clk         (clk),
          .enable      ((entry_store & ~access_connection) | ~rst_n),
          .test_enable (test_enable),
          .gated_clk   (ingress_clk)
        );

        clock_gate u_connection_gate (
          .clk         (clk),
          .enable      ((entry_store & access_connection) | ~rst_n),
          .test_enable (test_enable),
          .gated_clk   (connection_clk)
        );

        always_ff @(posedge ingress_clk) begin
          ingress_q <= entry_data;
        end

        always_ff @(posedge connection_clk) begin
          connection_q <= entry_data;
        end

        assign ingress_entry[b][p][s]    = ingress_q;
        assign connection_entry[b][p][s] = connection_q;
      end
    end
  end

  // Read data and refusal, one cycle after the access
  always_comb begin
    if (access_port == 2'd3 || access_slot >= 5'd20) begin
      access_entry = 7'd0;
    end else if (access_connection) begin
      access_entry = connection_entry[access_bank][access_port][access_slot];
    end else begin
      access_entry = ingress_entry[access_bank][access_port][access_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_read_data     <= '0;
      map_write_refused <= 1'b0;
    end else begin
      map_write_refused <= access_decoded & map_access_write & access_refused;
      if (access_decoded && !map_access_write) begin
        map_read_data <= {25'd0, access_entry};
      end else begin
        map_read_data <= '0;
      end
    end
  end

  // ==========================================================================
  // Swap control
  // ==========================================================================

  // One swap at a time is derived and armed; the others stay pending.
  logic       derive_idle;
  logic       derive_start;
  logic       derive_ingress;
  logic [1:0] derive_port;
  logic       derive_ready;
  logic       armed_ingress;
  logic [1:0] armed_port;
  logic [2:0] commit_ingress;
  logic [2:0] commit_connection;
  logic       swap_commit;

  always_comb begin
    derive_ingress = 1'b1;
    derive_port    = 2'd0;
    if (map_pending_ingress[0]) begin
      derive_port = 2'd0;
    end else if (map_pending_ingress[1]) begin
      derive_port = 2'd1;
    end else if (map_pending_ingress[2]) begin
      derive_port = 2'd2;
    end else begin
      derive_ingress = 1'b0;
      if (map_pending_connection[1]) begin
        derive_port = 2'd1;
      end else if (map_pending_connection[2]) begin
        derive_port = 2'd2;
      end
    end
  end

  assign derive_start = derive_idle & ((map_pending_ingress != 3'b000) | (map_pending_connection != 3'b000));

  // Ingress swaps take effect with the calendar start, or at once on a port
  // that is down. Connection swaps take effect at the lookup of word 0.
  always_comb begin
    commit_ingress    = 3'b000;
    commit_connection = 3'b000;
    if (derive_ready) begin
      if (armed_ingress) begin
        commit_ingress[armed_port] = calendar_start[armed_port] | port_down[armed_port];
      end else begin
        commit_connection[armed_port] = (lookup_port == armed_port) & (lookup_word == 3'd0);
      end
    end
  end

  assign swap_commit = (commit_ingress != 3'b000) | (commit_connection != 3'b000);

  // Next bank state
  logic [2:0] pending_ingress_next;
  logic [2:0] pending_connection_next;
  logic [2:0] active_ingress_next;
  logic [2:0] active_connection_next;

  assign pending_ingress_next    = (map_pending_ingress & ~commit_ingress) | swap_request_ingress;
  assign pending_connection_next = (map_pending_connection & ~commit_connection) | swap_request_connection;
  assign active_ingress_next     = active_bank_ingress ^ commit_ingress;
  assign active_connection_next  = active_bank_connection ^ commit_connection;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_ingress          <= 1'b0;
      armed_port             <= 2'd0;
      map_pending_ingress    <= '0;
      map_pending_connection <= '0;
      active_bank_ingress    <= '0;
      active_bank_connection <= '0;
    end else begin
      if (derive_start) begin
        armed_ingress <= derive_ingress;
        armed_port    <= derive_port;
      end
      map_pending_ingress    <= pending_ingress_next;
      map_pending_connection <= pending_connection_next;
      active_bank_ingress    <= active_ingress_next;
      active_bank_connection <= active_connection_next;
    end
  end

  // Bank state for the ring node
  // Each Gray-coded pair comes straight from its own flops, because the
  // node's synchronizers would catch a glitch of a gate between flops.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (!rst_n) begin
        map_state_ingress[p]    <= 2'b00;
        map_state_connection[p] <= 2'b00;
      end else begin
        map_state_ingress[p]    <= {active_ingress_next[p], active_ingress_next[p] ^ pending_ingress_next[p]};
        map_state_connection[p] <= {active_connection_next[p], active_connection_next[p] ^ pending_connection_next[p]};
      end
    end
  end

  map_derive #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_derive (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .ingress_entry          (ingress_entry),
    .connection_entry       (connection_entry),
    .active_bank_ingress    (active_bank_ingress),
    .active_bank_connection (active_bank_connection),
    .derive_start           (derive_start),
    .derive_ingress         (derive_ingress),
    .derive_port            (derive_port),
    .derive_idle            (derive_idle),
    .derive_ready           (derive_ready),
    .swap_commit            (swap_commit),
    .client_port            (client_port),
    .client_slots           (client_slots),
    .client_start           (client_start),
    .client_held            (client_held),
    .slot_list              (slot_list),
    .client_recentre        (client_recentre),
    .client_held_any        (client_held_any)
  );

  // ==========================================================================
  // Connection lookup
  // ==========================================================================

  // The word that commits a connection swap is already looked up in the new
  // bank. An entry whose client is out of range is given as disabled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_entry <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic       bank;
        logic [6:0] entry;
        bank  = active_bank_connection[lookup_port] ^ commit_connection[lookup_port];
        entry = connection_entry[bank][lookup_port][{lookup_word, 2'(k)}];
        if (lookup_port == 2'd3 || lookup_word > 3'd4 || !entry[6] || {26'd0, entry[5:0]} >= NUM_CLIENTS) begin
          lookup_entry[k] <= 7'd0;
        end else begin
          lookup_entry[k] <= entry;
        end
      end
    end
  end

endmodule
