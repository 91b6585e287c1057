# ----------------------------------------------------------------------------
# receive.sdc : receive ports against their forwarded clocks
# ----------------------------------------------------------------------------

# Data change within 120 ps of the rising edge of rx_clkN at the pins and are
# captured on the falling edge. The waveform puts that edge at two thirds of
# the cycle, which is the hold case. The maximum delay carries another
# 853.333 ps, so that setup is checked as at one third. Either way 733.333 ps
# remain at the pins before the tree.
foreach port {0 1 2} {
    set inputs [get_ports [list rx${port}_data* rx${port}_valid rx${port}_cal]]
    set_input_delay -clock rx_clk$port -max 973.333 $inputs
    set_input_delay -clock rx_clk$port -min -120 $inputs
}
