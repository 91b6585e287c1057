# ----------------------------------------------------------------------------
# transmit.sdc : transmit ports against their forwarded clocks
# ----------------------------------------------------------------------------

# Each forwarded clock is a copy of tx_clk at its port.
foreach port {0 1 2} {
    create_generated_clock -name tx_clk$port -source [get_pins u_tx_clock_mux.u_mux/Y] \
        -divide_by 1 [get_ports tx_clk$port]
}

# The forwarded clocks are created after clocks.sdc sets the clock-path slew
# limit, so they take it here.
set_max_transition 80 -clock_path [get_clocks {tx_clk0 tx_clk1 tx_clk2}]

# One edge launches both the data and the forwarded clock, so jitter is common
# to them. What is left is noise on the few buffers that they do not share.
set_clock_uncertainty 5 [get_clocks {tx_clk0 tx_clk1 tx_clk2}]

# Data must lie within 80 ps of the forwarded edge at the pins, which makes
# the window [-80, +80] against that same edge.
foreach port {0 1 2} {
    set outputs [get_ports [list tx${port}_data* tx${port}_valid tx${port}_cal]]
    set_output_delay -clock tx_clk$port -max -80 $outputs
    set_output_delay -clock tx_clk$port -min 80 $outputs

    # Data and forwarded clock leave on the same tx_clk edge, so setup is
    # checked against that edge rather than the next one.
    set_multicycle_path -setup 0 -from [get_clocks tx_clk] -to $outputs

    # Hold is checked against the same edge as setup.
    set_multicycle_path -hold -1 -from [get_clocks tx_clk] -to $outputs
}
