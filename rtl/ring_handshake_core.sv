// ----------------------------------------------------------------------------
// ring_handshake_core.sv : core half of the ring access handshake
// ----------------------------------------------------------------------------

module ring_handshake_core (
  input  logic        clk,
  input  logic        rst_n,

  // Ring node (ring_clk)
  input  logic        request_toggle,
  input  logic        node_ready,
  input  logic        link_up,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_toggle,
  output logic        core_ready,
  output logic [31:0] completion_data,
  output logic        completion_refused,

  // Register access
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_refused
);

  logic request_seen;
  logic node_ready_seen;
  logic link_up_seen;
  logic reset_released;
  logic access_busy;
  logic request_new;

  // Crossings into core_clk
  sync_2ff #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk      (clk),
    .async_in ({request_toggle, node_ready, link_up}),
    .sync_out ({request_seen, node_ready_seen, link_up_seen})
  );

  // A core reset also moves the map state levels, and not in Gray code.
  // Holding core_ready low for a cycle after the reset ends puts two edges
  // between the last level change and the rise, so the node never opens on
  // a level from before the reset.
  always_ff @(posedge clk) begin
    reset_released <= rst_n;
  end

  // Ready only while the node is between not ready and open, with its
  // toggle at 0 and nothing left in the register pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n || !node_ready_seen) begin
      core_ready <= 1'b0;
    end else if (reset_released && !link_up_seen && !request_seen && !access_busy) begin
      core_ready <= 1'b1;
    end
  end

  // Request detection
  assign request_new = core_ready && !access_busy && (request_seen != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
    end else if (request_new) begin
      access_busy <= 1'b1;
    end else if (access_done) begin
      access_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_new;
    end
  end

  // The ring holds these fields while the request is outstanding
  always_ff @(posedge clk) begin
    if (request_new) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (access_done) begin
      completion_data    <= access_rdata;
      completion_refused <= access_refused;
    end
  end

  // Cleared one cycle after core_ready falls, so the node always sees the
  // core drop before it can see the toggle move.
  always_ff @(posedge clk) begin
    if (!core_ready) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_done) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

endmodule
