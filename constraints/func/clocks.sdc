# ----------------------------------------------------------------------------
# clocks.sdc : functional-mode clocks, uncertainty and derates
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Core and transmit
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 853.333 [get_ports core_clk]

# The divide-by-3 clock is defined on the tx root mux, one cell after the
# divider register, because a clock on the register's own output stops the
# tree builder. It is high for one core cycle in three.
create_generated_clock -name tx_clk -source [get_ports core_clk] -edges {1 3 7} \
    [get_pins u_tx_clock_mux.u_mux/Y]

set_clock_uncertainty -setup 25 [get_clocks {core_clk tx_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk tx_clk}]

# ----------------------------------------------------------------------------
# Receive
# ----------------------------------------------------------------------------

# The duty cycle of rx_clkN may lie anywhere from one third to two thirds. The
# waveform takes the late falling edge (two thirds), which is the worst case
# for port hold and for the capture-to-FIFO half cycle. The early falling edge
# (one third) is worst for port setup, and receive.sdc covers it by adding
# 853.333 ps to the maximum input delay.
foreach port {0 1 2} {
    create_clock -name rx_clk$port -period 2560 -waveform {0 1706.667} [get_ports rx_clk$port]
}

# Receive clocks are locked to the core by SyncE and carry the core's figures.
set_clock_uncertainty -setup 25 [get_clocks {rx_clk0 rx_clk1 rx_clk2}]
set_clock_uncertainty -hold  10 [get_clocks {rx_clk0 rx_clk1 rx_clk2}]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# One percent of the period for a free-running clock of unknown source
set_clock_uncertainty -setup 50 [get_clocks ring_clk]
set_clock_uncertainty -hold  10 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

set_max_transition 80 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
