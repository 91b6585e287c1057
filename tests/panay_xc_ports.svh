// ----------------------------------------------------------------------------
// panay_xc_ports.svh : testbench signals for every top-level port
// ----------------------------------------------------------------------------

logic         core_clk, core_rst_n;
logic         rx_clk0, rx_clk1, rx_clk2;
logic         rx_rst_n0, rx_rst_n1, rx_rst_n2;
logic [263:0] rx0_data, rx1_data, rx2_data;
logic         rx0_valid, rx1_valid, rx2_valid;
logic         rx0_cal, rx1_cal, rx2_cal;
logic         ring_clk, ring_rst_n;
logic         ring_in_valid, ring_in_sop;
logic [31:0]  ring_in_data;
logic         scan_clk, scan_en, test_mode;
logic [15:0]  scan_in;

wire  [263:0] tx0_data, tx1_data, tx2_data;
wire          tx0_valid, tx1_valid, tx2_valid;
wire          tx0_cal, tx1_cal, tx2_cal;
wire          tx_clk0, tx_clk1, tx_clk2;
wire          ring_out_valid, ring_out_sop;
wire  [31:0]  ring_out_data;
wire  [15:0]  scan_out;

// Every input low: clocks stopped, resets asserted, scan off
task automatic hold_inputs_low();
  {core_clk, rx_clk0, rx_clk1, rx_clk2, ring_clk, scan_clk} = '0;
  {core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, ring_rst_n} = '0;
  {rx0_data, rx1_data, rx2_data} = '0;
  {rx0_valid, rx1_valid, rx2_valid, rx0_cal, rx1_cal, rx2_cal} = '0;
  {ring_in_valid, ring_in_sop, ring_in_data} = '0;
  {scan_en, test_mode, scan_in} = '0;
endtask
