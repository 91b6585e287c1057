// ----------------------------------------------------------------------------
// panay_xc.sv : 66b-block cross-connect top level
// ----------------------------------------------------------------------------

module panay_xc #(
  parameter int NUM_CLIENTS = 32
) (
  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Receive ports
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic [263:0] rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_cal,
  input  logic [263:0] rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_cal,
  input  logic [263:0] rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_cal,

  // Transmit ports
  output logic         tx_clk0,
  output logic         tx_clk1,
  output logic         tx_clk2,
  output logic [263:0] tx0_data,
  output logic         tx0_valid,
  output logic         tx0_cal,
  output logic [263:0] tx1_data,
  output logic         tx1_valid,
  output logic         tx1_cal,
  output logic [263:0] tx2_data,
  output logic         tx2_valid,
  output logic         tx2_cal,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [31:0]  ring_out_data,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Port bundles
  // ==========================================================================

  logic [2:0]          rx_clk_pin;
  logic [2:0]          rx_rst_pin_n;
  logic [2:0][263:0]   rx_data_pin;
  logic [2:0]          rx_valid_pin;
  logic [2:0]          rx_cal_pin;
  logic [2:0]          tx_clk_pin;
  logic [2:0][263:0]   tx_data_pin;
  logic [2:0]          tx_valid_pin;
  logic [2:0]          tx_cal_pin;

  assign rx_clk_pin   = {rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_pin_n = {rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data_pin  = {rx2_data, rx1_data, rx0_data};
  assign rx_valid_pin = {rx2_valid, rx1_valid, rx0_valid};
  assign rx_cal_pin   = {rx2_cal, rx1_cal, rx0_cal};

  assign tx_clk0   = tx_clk_pin[0];
  assign tx_clk1   = tx_clk_pin[1];
  assign tx_clk2   = tx_clk_pin[2];
  assign tx0_data  = tx_data_pin[0];
  assign tx1_data  = tx_data_pin[1];
  assign tx2_data  = tx_data_pin[2];
  assign tx0_valid = tx_valid_pin[0];
  assign tx1_valid = tx_valid_pin[1];
  assign tx2_valid = tx_valid_pin[2];
  assign tx0_cal   = tx_cal_pin[0];
  assign tx1_cal   = tx_cal_pin[1];
  assign tx2_cal   = tx_cal_pin[2];

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic       core_root;
  logic       ring_root;
  logic       tx_root;
  logic       divided_clk;
  logic [2:0] rx_root;
  logic       divider_rst_n;
  logic       rst_n;
  logic       ring_sync_rst_n;

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (core_root)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (ring_root)
  );

  for (genvar n = 0; n < 3; n++) begin : g_rx_clock
    clock_mux u_rx_clock_mux (
      .functional_clk (rx_clk_pin[n]),
      .scan_clk       (scan_clk),
      .test_mode      (test_mode),
      .clk            (rx_root[n])
    );
  end

  // Transmit clock, defined at the output of its mux
  clock_divider u_clock_divider (
    .clk         (core_root),
    .rst_n       (divider_rst_n),
    .divided_clk (divided_clk)
  );

  clock_mux u_tx_clock_mux (
    .functional_clk (divided_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (tx_root)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset_sync (
    .clk       (core_root),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (divider_rst_n)
  );

  // The rest of the core leaves reset two cycles after the divider, so that
  // the transmit clock already runs while the transmit flops are reset.
  reset_sync u_core_reset_delay (
    .clk       (core_root),
    .raw_rst_n (divider_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_root),
    .raw_rst_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_sync_rst_n)
  );

  // ==========================================================================
  // Receive ports
  // ==========================================================================

  logic [2:0][265:0] capture_word;
  logic [2:0]        rx_sync_rst_n;
  logic [2:0]        read_turn;
  logic [2:0]        word_ready;
  logic [2:0][265:0] fifo_word;
  logic [2:0]        fifo_slip;
  logic [2:0]        fifo_in_reset;

  for (genvar n = 0; n < 3; n++) begin : g_rx
    rx_capture u_rx_capture (
      .clk          (rx_root[n]),
      .raw_rst_n    (rx_rst_pin_n[n]),
      .test_mode    (test_mode),
      .rx_data      (rx_data_pin[n]),
      .rx_valid     (rx_valid_pin[n]),
      .rx_cal       (rx_cal_pin[n]),
      .capture_word (capture_word[n]),
      .rst_n        (rx_sync_rst_n[n])
    );

    rx_fifo u_rx_fifo (
      .rx_clk       (rx_root[n]),
      .rx_rst_n     (rx_sync_rst_n[n]),
      .capture_word (capture_word[n]),
      .core_clk     (core_root),
      .core_rst_n   (rst_n),
      .raw_rx_rst_n (rx_rst_pin_n[n]),
      .test_mode    (test_mode),
      .test_enable  (scan_en),
      .turn         (read_turn[n]),
      .word_ready   (word_ready[n]),
      .word         (fifo_word[n]),
      .slip         (fifo_slip[n]),
      .in_reset     (fifo_in_reset[n])
    );
  end

  // ==========================================================================
  // Ingress writer
  // ==========================================================================

  logic            write_enable;
  logic [6:0]      write_row;
  logic [267:0]    write_data;
  logic [3:0]      flag_idle;
  logic [3:0]      flag_eop;
  logic [2:0][6:0] write_position;
  logic [2:0]      realign;
  logic [2:0]      calendar_start;
  logic [2:0]      port_down;
  logic [2:0]      port_aligned;
  logic [2:0]      port_in_reset;
  logic [2:0]      slip_event;

  ingress_writer u_ingress_writer (
    .clk            (core_root),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .read_turn      (read_turn),
    .word_ready     (word_ready),
    .word           (fifo_word),
    .fifo_slip      (fifo_slip),
    .fifo_in_reset  (fifo_in_reset),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_data     (write_data),
    .flag_idle      (flag_idle),
    .flag_eop       (flag_eop),
    .write_position (write_position),
    .realign        (realign),
    .calendar_start (calendar_start),
    .port_down      (port_down),
    .port_aligned   (port_aligned),
    .port_in_reset  (port_in_reset),
    .slip_event     (slip_event)
  );

  // ==========================================================================
  // Block buffer, one copy per egress lane
  // ==========================================================================

  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_row;
  logic [3:0][1:0]  block_select;
  logic [3:0][66:0] read_block;

  for (genvar k = 0; k < 4; k++) begin : g_copy
    block_buffer u_block_buffer (
      .clk          (core_root),
      .write_enable (write_enable),
      .write_row    (write_row),
      .write_data   (write_data),
      .read_enable  (read_enable[k]),
      .read_row     (read_row[k]),
      .block_select (block_select[k]),
      .read_block   (read_block[k])
    );
  end

  // ==========================================================================
  // Egress scheduler and maps
  // ==========================================================================

  logic [2:0]                  hold_load;
  logic [263:0]                hold_data;
  logic                        hold_cal;
  logic [7:0]                  low_mark;
  logic [7:0]                  high_mark;
  logic [2:0]                  tx_enable;
  logic [5:0]                  client_counter_select;
  logic                        client_counter_clear;
  logic [16:0]                 client_counter_value;
  logic [3:0]                  parity_error;
  logic [1:0]                  lookup_port;
  logic [2:0]                  lookup_word;
  logic [3:0][6:0]             lookup_entry;
  logic [NUM_CLIENTS-1:0][1:0] client_port;
  logic [NUM_CLIENTS-1:0][4:0] client_slots;
  logic [NUM_CLIENTS-1:0][4:0] client_start;
  logic [NUM_CLIENTS-1:0]      client_held;
  logic [2:0][19:0][4:0]       slot_list;
  logic [NUM_CLIENTS-1:0]      client_recentre;

  egress_scheduler #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_egress_scheduler (
    .clk                   (core_root),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .write_enable          (write_enable),
    .write_row             (write_row),
    .flag_idle             (flag_idle),
    .flag_eop              (flag_eop),
    .write_position        (write_position),
    .realign               (realign),
    .read_enable           (read_enable),
    .read_row              (read_row),
    .block_select          (block_select),
    .read_block            (read_block),
    .hold_load             (hold_load),
    .hold_data             (hold_data),
    .hold_cal              (hold_cal),
    .low_mark              (low_mark),
    .high_mark             (high_mark),
    .client_counter_select (client_counter_select),
    .client_counter_clear  (client_counter_clear),
    .client_counter_value  (client_counter_value),
    .parity_error          (parity_error),
    .lookup_port           (lookup_port),
    .lookup_word           (lookup_word),
    .lookup_entry          (lookup_entry),
    .client_port           (client_port),
    .client_slots          (client_slots),
    .client_start          (client_start),
    .client_held           (client_held),
    .slot_list             (slot_list),
    .client_recentre       (client_recentre)
  );

  logic            map_access_valid;
  logic            map_access_write;
  logic [15:0]     map_access_address;
  logic [31:0]     map_access_wdata;
  logic [31:0]     map_read_data;
  logic            map_write_refused;
  logic [2:0]      swap_request_ingress;
  logic [2:0]      swap_request_connection;
  logic [2:0]      map_pending_ingress;
  logic [2:0]      map_pending_connection;
  logic [2:0]      active_bank_ingress;
  logic [2:0]      active_bank_connection;
  logic [2:0][1:0] map_state_ingress;
  logic [2:0][1:0] map_state_connection;
  logic            client_held_any;

  map_tables #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_map_tables (
    .clk                     (core_root),
    .rst_n                   (rst_n),
    .test_enable             (scan_en),
    .map_access_valid        (map_access_valid),
    .map_access_write        (map_access_write),
    .map_access_address      (map_access_address),
    .map_access_wdata        (map_access_wdata),
    .map_read_data           (map_read_data),
    .map_write_refused       (map_write_refused),
    .swap_request_ingress    (swap_request_ingress),
    .swap_request_connection (swap_request_connection),
    .map_pending_ingress     (map_pending_ingress),
    .map_pending_connection  (map_pending_connection),
    .active_bank_ingress     (active_bank_ingress),
    .active_bank_connection  (active_bank_connection),
    .map_state_ingress       (map_state_ingress),
    .map_state_connection    (map_state_connection),
    .client_held_any         (client_held_any),
    .calendar_start          (calendar_start),
    .port_down               (port_down),
    .lookup_port             (lookup_port),
    .lookup_word             (lookup_word),
    .lookup_entry            (lookup_entry),
    .client_port             (client_port),
    .client_slots            (client_slots),
    .client_start            (client_start),
    .client_held             (client_held),
    .slot_list               (slot_list),
    .client_recentre         (client_recentre)
  );

  // ==========================================================================
  // Registers and register ring
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_refused;

  csr_block #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_csr_block (
    .clk                     (core_root),
    .rst_n                   (rst_n),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_wdata            (access_wdata),
    .access_done             (access_done),
    .access_rdata            (access_rdata),
    .access_refused          (access_refused),
    .tx_enable               (tx_enable),
    .low_mark                (low_mark),
    .high_mark               (high_mark),
    .map_access_valid        (map_access_valid),
    .map_access_write        (map_access_write),
    .map_access_address      (map_access_address),
    .map_access_wdata        (map_access_wdata),
    .map_read_data           (map_read_data),
    .map_write_refused       (map_write_refused),
    .swap_request_ingress    (swap_request_ingress),
    .swap_request_connection (swap_request_connection),
    .map_pending_ingress     (map_pending_ingress),
    .map_pending_connection  (map_pending_connection),
    .active_bank_ingress     (active_bank_ingress),
    .active_bank_connection  (active_bank_connection),
    .client_held_any         (client_held_any),
    .port_aligned            (port_aligned),
    .port_in_reset           (port_in_reset),
    .slip_event              (slip_event),
    .realign                 (realign),
    .parity_error            (parity_error),
    .client_counter_select   (client_counter_select),
    .client_counter_clear    (client_counter_clear),
    .client_counter_value    (client_counter_value)
  );

  ring_node u_ring_node (
    .ring_clk             (ring_root),
    .ring_rst_n           (ring_sync_rst_n),
    .core_clk             (core_root),
    .core_rst_n           (rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_sop          (ring_in_sop),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_sop         (ring_out_sop),
    .ring_out_data        (ring_out_data),
    .map_state_ingress    (map_state_ingress),
    .map_state_connection (map_state_connection),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .access_refused       (access_refused)
  );

  // ==========================================================================
  // Transmit ports
  // ==========================================================================

  for (genvar n = 0; n < 3; n++) begin : g_tx
    tx_port u_tx_port (
      .core_clk    (core_root),
      .tx_clk      (tx_root),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .hold_load   (hold_load[n]),
      .hold_data   (hold_data),
      .hold_cal    (hold_cal),
      .tx_enable   (tx_enable[n]),
      .tx_data     (tx_data_pin[n]),
      .tx_valid    (tx_valid_pin[n]),
      .tx_cal      (tx_cal_pin[n]),
      .tx_clk_out  (tx_clk_pin[n])
    );
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
