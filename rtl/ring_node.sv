// ----------------------------------------------------------------------------
// ring_node.sv : register ring node and posted core access
// ----------------------------------------------------------------------------

module ring_node #(
  parameter logic [7:0] NODE_ADDRESS = 8'h5A
) (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,

  // Register ring
  input  logic            ring_in_valid,
  input  logic            ring_in_sop,
  input  logic [31:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic            ring_out_sop,
  output logic [31:0]     ring_out_data,

  // Map state levels (core_clk)
  input  logic [2:0][1:0] map_state_ingress,
  input  logic [2:0][1:0] map_state_connection,

  // Register access (core_clk)
  output logic            access_valid,
  output logic            access_write,
  output logic [15:0]     access_address,
  output logic [31:0]     access_wdata,
  input  logic            access_done,
  input  logic [31:0]     access_rdata,
  input  logic            access_refused
);

  localparam logic [15:0] ADDRESS_NODE_STATUS = 16'hFFFE;
  localparam logic [15:0] ADDRESS_RESULT      = 16'hFFFF;
  localparam logic [15:0] ADDRESS_SWAP        = 16'h0003;
  localparam logic [6:0]  PAGE_INGRESS_MAP    = 7'b0000010;
  localparam logic [6:0]  PAGE_CONNECTION_MAP = 7'b0000100;
  localparam logic [1:0]  STATUS_REQUEST      = 2'b00;
  localparam logic [1:0]  STATUS_ACCEPTED     = 2'b01;
  localparam logic [1:0]  STATUS_BUSY         = 2'b10;

  logic            stage_valid;
  logic            stage_sop;
  logic [31:0]     stage_data;
  logic [31:0]     out_data;

  logic            header_word;
  logic            data_word;
  logic            header_hit;
  logic            header_write;
  logic [15:0]     header_address;
  logic            hit_node_status;
  logic            hit_result;
  logic            hit_local;
  logic [1:0]      map_port;
  logic            map_bank;
  logic            hit_ingress_map;
  logic            hit_connection_map;
  logic            ingress_blocked;
  logic            connection_blocked;
  logic            map_write_blocked;
  logic            core_accept;
  logic            local_accept;
  logic            header_accept;
  logic            core_header;

  logic            local_read_pending;
  logic            local_read_status;
  logic [31:0]     local_read_value;
  logic [31:0]     node_status;

  logic            node_ready;
  logic            link_up;
  logic            down_entered;
  logic            link_open;
  logic            core_data_pending;
  logic            request_armed;
  logic            access_outstanding;
  logic            access_complete;
  logic            swap_forward;
  logic            request_toggle;
  logic            request_write;
  logic [15:0]     request_address;
  logic [31:0]     request_wdata;
  logic [31:0]     result_register;
  logic            refused_register;

  logic            acknowledge_toggle;
  logic            core_ready;
  logic [31:0]     completion_data;
  logic            completion_refused;
  logic            acknowledge_seen;
  logic            core_ready_seen;

  logic [2:0][1:0] ingress_state_seen;
  logic [2:0][1:0] connection_state_seen;
  logic [2:0]      ingress_active;
  logic [2:0]      connection_active;
  logic [2:0]      ingress_level_pending;
  logic [2:0]      connection_level_pending;
  logic [2:0]      ingress_pending;
  logic [2:0]      connection_pending;

  // --------------------------------------------------------------------------
  // Ring pipeline
  // --------------------------------------------------------------------------

  // Input stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid <= 1'b0;
      stage_sop   <= 1'b0;
    end else begin
      stage_valid <= ring_in_valid;
      stage_sop   <= ring_in_sop;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data <= ring_in_data;
  end

  // Status and local read data
  always_comb begin
    out_data = stage_data;
    if (header_hit) begin
      out_data[22:21] = header_accept ? STATUS_ACCEPTED : STATUS_BUSY;
    end else if (data_word && local_read_pending) begin
      out_data = local_read_value;
    end
  end

  // Output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
    end else begin
      ring_out_valid <= stage_valid;
      ring_out_sop   <= stage_sop;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_data;
  end

  // --------------------------------------------------------------------------
  // Header decode and accept rules
  // --------------------------------------------------------------------------

  assign header_word     = stage_valid && stage_sop;
  assign data_word       = stage_valid && !stage_sop;
  assign header_write    = stage_data[23];
  assign header_address  = stage_data[15:0];
  assign header_hit      = header_word && (stage_data[31:24] == NODE_ADDRESS) && (stage_data[22:21] == STATUS_REQUEST);
  assign hit_node_status = header_address == ADDRESS_NODE_STATUS;
  assign hit_result      = header_address == ADDRESS_RESULT;
  assign hit_local       = hit_node_status || hit_result;

  // Map bank check
  assign map_port           = header_address[6:5];
  assign map_bank           = header_address[8];
  assign hit_ingress_map    = header_address[15:9] == PAGE_INGRESS_MAP;
  assign hit_connection_map = header_address[15:9] == PAGE_CONNECTION_MAP;

  always_comb begin
    ingress_blocked    = 1'b0;
    connection_blocked = 1'b0;
    for (int port = 0; port < 3; port++) begin
      if (map_port == 2'(port)) begin
        ingress_blocked    = ingress_pending[port] || (ingress_active[port] == map_bank);
        connection_blocked = connection_pending[port] || (connection_active[port] == map_bank);
      end
    end
  end

  assign map_write_blocked = header_write && ((hit_ingress_map && ingress_blocked) || (hit_connection_map && connection_blocked));

  // Accept or busy
  assign core_accept   = link_open && core_ready_seen && !access_outstanding && !map_write_blocked;
  assign local_accept  = hit_node_status || !access_outstanding;
  assign header_accept = hit_local ? local_accept : core_accept;
  assign core_header   = header_hit && !hit_local && core_accept;

  // --------------------------------------------------------------------------
  // Node-local registers
  // --------------------------------------------------------------------------

  assign node_status = {17'd0,
                        refused_register,
                        connection_active,
                        ingress_active,
                        connection_pending,
                        ingress_pending,
                        !link_open,
                        access_outstanding};

  assign local_read_value = local_read_status ? node_status : result_register;

  // The data word of an accepted local read is the next valid word
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      local_read_pending <= 1'b0;
    end else if (stage_valid) begin
      local_read_pending <= header_hit && hit_local && local_accept && !header_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_hit) begin
      local_read_status <= hit_node_status;
    end
  end

  // RESULT and refusal flag
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      result_register  <= 32'd0;
      refused_register <= 1'b0;
    end else if (access_complete) begin
      if (request_write) begin
        refused_register <= completion_refused;
      end else begin
        result_register  <= completion_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  // {node_ready, link_up} steps 00 -> 10 -> 11 -> 01 -> 00, one bit at a time,
  // so the core never samples a state that was not held. The node leaves 00
  // only once the core has shown not ready, and opens only once the core is
  // ready again with its acknowledge at 0.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_ready <= 1'b0;
    end else if (link_up && !core_ready_seen) begin
      node_ready <= 1'b0;
    end else if (!link_up && !down_entered && !core_ready_seen) begin
      node_ready <= 1'b1;
    end
  end

  // Ignore the first synchronizer sample after node_ready falls, because it
  // was taken before the core could see the fall and may predate a rise.
  always_ff @(posedge ring_clk) begin
    down_entered <= !ring_rst_n || node_ready;
  end

  always_ff @(posedge ring_clk) begin
    if (!node_ready) begin
      link_up <= 1'b0;
    end else if (ring_rst_n && core_ready_seen && !acknowledge_seen) begin
      link_up <= 1'b1;
    end
  end

  assign link_open = node_ready && link_up;

  // --------------------------------------------------------------------------
  // Posted core access
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !link_open) begin
      core_data_pending <= 1'b0;
    end else if (stage_valid) begin
      core_data_pending <= core_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !link_open) begin
      request_armed <= 1'b0;
    end else begin
      request_armed <= core_data_pending && data_word;
    end
  end

  // A header without its data word drops the access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !link_open) begin
      access_outstanding <= 1'b0;
    end else if (core_header) begin
      access_outstanding <= 1'b1;
    end else if (access_complete || (core_data_pending && header_word)) begin
      access_outstanding <= 1'b0;
    end
  end

  assign access_complete = access_outstanding && !core_data_pending && !request_armed && core_ready_seen && (request_toggle == acknowledge_seen);

  // Held request, stable for a ring cycle before the toggle
  always_ff @(posedge ring_clk) begin
    if (core_header) begin
      request_write   <= header_write;
      request_address <= header_address;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (core_data_pending && data_word) begin
      request_wdata <= stage_data;
    end
  end

  // Cleared one cycle after node_ready falls, so the core always sees the
  // node drop before it can see the toggle move.
  always_ff @(posedge ring_clk) begin
    if (!node_ready) begin
      request_toggle <= 1'b0;
    end else if (request_armed) begin
      request_toggle <= !request_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Swap pending copy
  // --------------------------------------------------------------------------

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      ingress_active[port]           = ingress_state_seen[port][1];
      connection_active[port]        = connection_state_seen[port][1];
      ingress_level_pending[port]    = ingress_state_seen[port][1] ^ ingress_state_seen[port][0];
      connection_level_pending[port] = connection_state_seen[port][1] ^ connection_state_seen[port][0];
    end
  end

  assign swap_forward = core_data_pending && data_word && request_write && (request_address == ADDRESS_SWAP);

  // Set by a forwarded swap request and held until its acknowledge; the core
  // moves the level before it toggles the acknowledge, so the level is
  // current when the copy starts to follow it again.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ingress_pending    <= 3'd0;
      connection_pending <= 3'd0;
    end else if (swap_forward) begin
      ingress_pending    <= ingress_pending | stage_data[2:0];
      connection_pending <= connection_pending | stage_data[6:4];
    end else if (!access_outstanding) begin
      ingress_pending    <= ingress_level_pending;
      connection_pending <= connection_level_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings into ring_clk
  // --------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk      (ring_clk),
    .async_in ({acknowledge_toggle, core_ready}),
    .sync_out ({acknowledge_seen, core_ready_seen})
  );

  // Gray coded per port, so every sample is an old or a new state
  sync_2ff #(
    .WIDTH (12)
  ) u_map_state_sync (
    .clk      (ring_clk),
    .async_in ({map_state_connection, map_state_ingress}),
    .sync_out ({connection_state_seen, ingress_state_seen})
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  ring_handshake_core u_core (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .request_toggle     (request_toggle),
    .node_ready         (node_ready),
    .link_up            (link_up),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .core_ready         (core_ready),
    .completion_data    (completion_data),
    .completion_refused (completion_refused),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_refused     (access_refused)
  );

endmodule
