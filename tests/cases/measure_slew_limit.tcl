# ----------------------------------------------------------------------------
# measure_slew_limit.tcl : clock-path slew limit tightened in the SDC
# ----------------------------------------------------------------------------

# A limit of 10 ps in both modes, which no tree pin meets, must reach the
# measurement from the SDC alone.
foreach file {extra.sdc extra_shift.sdc} {
  set channel [open $::env(CASE_DIR)/$file w]
  puts $channel "set_max_transition 10 -clock_path \[all_clocks\]"
  close $channel
}
puts "expected miss: over the SDC limit of 10.0 ps"
