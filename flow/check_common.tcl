# ----------------------------------------------------------------------------
# check_common.tcl : one check of a check script, counted in faults
# ----------------------------------------------------------------------------

set faults 0

proc check {condition message} {
  global faults
  if {![uplevel 1 [list expr $condition]]} {
    puts "CHECK FAIL: $message"
    incr faults
  }
}
