# ----------------------------------------------------------------------------
# ports.sdc : shift-mode drivers, loads and port delays
# ----------------------------------------------------------------------------

# Same drivers and loads as in the functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

# The tester drives every synchronous input between 1 ns and 4 ns after the
# rising edge of scan_clk, and strobes every output 3.5 ns to 4 ns before the
# next one. Functional ports take the same figures, since scan_en does not stop
# their paths into the flops' data pins.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

set inputs [get_ports {scan_in* rx0_* rx1_* rx2_* ring_in_*}]
set outputs [get_ports {scan_out* tx0_* tx1_* tx2_* ring_out_* tx_clk0 tx_clk1 tx_clk2}]

set_input_delay  {*}$scan -max 4000 $inputs
set_input_delay  {*}$scan -min 1000 $inputs
set_output_delay {*}$scan -max 4000 $outputs
set_output_delay {*}$scan -min 3500 $outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 ring_rst_n}]

# Raw resets stay asynchronous in shift and reach only their synchronizers,
# whose outputs test_mode holds inactive. One scan period bounds their wiring.
set_max_delay 10000 -ignore_clock_latency -from $resets

# An asynchronous input has no hold relation to scan_clk.
set_false_path -hold -from $resets
