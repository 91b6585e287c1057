# ----------------------------------------------------------------------------
# asynchronous.sdc : resets and clock-domain crossings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 ring_rst_n}]

# Raw resets are asynchronous and reach only two-flop synchronizers. One core
# period bounds their wiring, so that every synchronizer of one reset sees an
# edge within a cycle of the others.
set_max_delay 853.333 -ignore_clock_latency -from $resets

# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Receive FIFOs
# ----------------------------------------------------------------------------

# The Gray write pointer enters the core through synchronizers, and a FIFO
# word is read only after the synchronized pointer shows it. One core period
# keeps the pointer bits within one write cycle of each other and lets a word
# settle before it can be read.
foreach port {0 1 2} {
    set_max_delay 853.333 -ignore_clock_latency -from [get_clocks rx_clk$port] -to [get_clocks core_clk]
}

# Unrelated clocks have no hold relation.
foreach port {0 1 2} {
    set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

# Requests and acknowledges cross as toggles through synchronizers, and the
# words beside them stay still until the toggle has been seen. The bank state
# moves two core edges ahead of the acknowledge, so both directions are held
# under one core period with margin (800 ps). That keeps the two in order at
# the ring side and every word settled when it is sampled.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
