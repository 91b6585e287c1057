# ----------------------------------------------------------------------------
# measure_slew_unlimited.tcl : a functional clock without a slew limit
# ----------------------------------------------------------------------------

# A clock on scan_clk in the functional mode is created after the limits are
# set, so its pins up to the root muxes have none and cannot be judged.
set channel [open $::env(CASE_DIR)/extra.sdc w]
puts $channel "create_clock -name unlimited_clk -period 10000 \[get_ports scan_clk\]"
close $channel
puts "expected miss: no clock-path slew limit"
