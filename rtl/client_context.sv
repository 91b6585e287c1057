// ----------------------------------------------------------------------------
// client_context.sv : per-client head, packet state and counters
// ----------------------------------------------------------------------------

module client_context #(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // Read ports, one per lane
  input  logic [3:0][5:0]                   read_client,
  output logic [3:0][8:0]                   read_head,
  output logic [3:0]                        read_waiting,
  output logic [3:0]                        read_last_generated,
  output logic [3:0]                        read_pending,

  // Write-back, one per lane
  input  logic [3:0]                        write_select,
  input  logic [3:0]                        write_valid,
  input  logic [3:0][5:0]                   write_client,
  input  logic [3:0][8:0]                   write_head,
  input  logic [3:0]                        write_waiting,
  input  logic [3:0]                        write_last_generated,
  input  logic [3:0]                        write_clear_pending,
  input  logic [3:0][2:0]                   underrun_lanes,
  input  logic [3:0]                        overflow,

  // Re-centre requests
  input  logic [NUM_CLIENTS-1:0]            recentre_event,

  // Counter read-out
  input  logic [NUM_CLIENTS-1:0]            client_held,
  input  logic [5:0]                        counter_select,
  input  logic                              counter_clear,
  output logic [16:0]                       counter_value
);

  localparam int INDEX_BITS = $clog2(NUM_CLIENTS);

  logic [NUM_CLIENTS-1:0][8:0] head;
  logic [NUM_CLIENTS-1:0]      waiting;
  logic [NUM_CLIENTS-1:0]      last_generated;
  logic [NUM_CLIENTS-1:0]      pending;
  logic [NUM_CLIENTS-1:0][7:0] underrun_count;
  logic [NUM_CLIENTS-1:0][7:0] overflow_count;
  logic                        clear_request;
  logic [5:0]                  clear_client;

  // Counter clears are registered first to keep the decode off the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
      clear_client  <= 6'd0;
    end else begin
      clear_request <= counter_clear;
      clear_client  <= counter_select;
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // Client numbers arrive below NUM_CLIENTS
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [INDEX_BITS-1:0] index;
      index                  = read_client[k][INDEX_BITS-1:0];
      read_head[k]           = head[index];
      read_waiting[k]        = waiting[index];
      read_last_generated[k] = last_generated[index];
      read_pending[k]        = pending[index];
    end
  end

  // ==========================================================================
  // Contexts
  // ==========================================================================

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_client
    logic [3:0] lane_match;
    logic       selected;
    logic       written;
    logic       cleared;
    logic [2:0] underrun_step;
    logic       overflow_step;
    logic       counter_reset;
    logic       update;
    logic       gated_clk;
    logic [8:0] next_head;
    logic       next_waiting;
    logic       next_last_generated;
    logic [8:0] underrun_sum;
    logic [7:0] overflow_base;
    logic [8:0] head_q;
    logic       waiting_q;
    logic       last_generated_q;
    logic       pending_q;
    logic [7:0] underrun_q;
    logic [7:0] overflow_q;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        lane_match[k] = (write_client[k] == 6'(c));
      end
    end

    // Only the client's last lane writes or counts, so at most one term is set
    always_comb begin
      selected            = 1'b0;
      written             = 1'b0;
      cleared             = 1'b0;
      next_head           = '0;
      next_waiting        = 1'b0;
      next_last_generated = 1'b0;
      underrun_step       = 3'd0;
      overflow_step       = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (lane_match[k] && write_select[k]) begin
          selected = 1'b1;
        end
        if (lane_match[k] && write_valid[k]) begin
          written             = 1'b1;
          cleared             = write_clear_pending[k];
          next_head           = write_head[k];
          next_waiting        = write_waiting[k];
          next_last_generated = write_last_generated[k];
        end
        if (lane_match[k]) begin
          underrun_step = underrun_step | underrun_lanes[k];
          overflow_step = overflow_step | overflow[k];
        end
      end
    end

    assign counter_reset = clear_request & (clear_client == 6'(c));

    // The clock opens for any service of the client, decided or not, to keep
    // the late write decision off the clock gate enable.
    assign update        = ~rst_n | selected | recentre_event[c] | counter_reset;

    // A clear and a count in the same cycle leave that cycle's count
    assign underrun_sum  = (counter_reset ? 9'd0 : {1'b0, underrun_q}) + {6'd0, underrun_step};
    assign overflow_base = counter_reset ? 8'd0 : overflow_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    // Every client starts with a re-centre pending, so its first service
    // places the head behind the write position.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        head_q           <= '0;
        waiting_q        <= 1'b1;
        last_generated_q <= 1'b1;
        pending_q        <= 1'b1;
        underrun_q       <= '0;
        overflow_q       <= '0;
      end else begin
        if (written) begin
          head_q           <= next_head;
          waiting_q        <= next_waiting;
          last_generated_q <= next_last_generated;
        end
        pending_q  <= (pending_q & ~(written & cleared)) | recentre_event[c];
        underrun_q <= underrun_sum[8] ? 8'hFF : underrun_sum[7:0];
        if (overflow_step && overflow_base != 8'hFF) begin
          overflow_q <= overflow_base + 8'd1;
        end else begin
          overflow_q <= overflow_base;
        end
      end
    end

    assign head[c]           = head_q;
    assign waiting[c]        = waiting_q;
    assign last_generated[c] = last_generated_q;
    assign pending[c]        = pending_q;
    assign underrun_count[c] = underrun_q;
    assign overflow_count[c] = overflow_q;
  end

  // ==========================================================================
  // Counter read-out
  // ==========================================================================

  logic [INDEX_BITS-1:0] counter_index;

  assign counter_index = counter_select[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_value <= '0;
    end else if ({1'b0, counter_select} < 7'(NUM_CLIENTS)) begin
      counter_value <= {client_held[counter_index], overflow_count[counter_index], underrun_count[counter_index]};
    end else begin
      counter_value <= '0;
    end
  end

endmodule
