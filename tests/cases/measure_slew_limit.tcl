# ----------------------------------------------------------------------------
# measure_slew_limit.tcl : an SDC limit on clock-path slew
# ----------------------------------------------------------------------------

# A clock-path limit of 10 ps, which no leaf buffer meets, must be measured.
set channel [open $::env(CASE_DIR)/extra.sdc w]
puts $channel "set_max_transition 10 -clock_path \[all_clocks\]"
close $channel
puts "expected miss: clock-pin slew"
