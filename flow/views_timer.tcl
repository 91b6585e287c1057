# ----------------------------------------------------------------------------
# views_timer.tcl : Liberty and hand-off files at one corner
# ----------------------------------------------------------------------------

set views_dir [file dirname [file normalize [info script]]]
source $views_dir/settings/design.tcl
source $views_dir/views_liberty.tcl
set corner $::env(VIEWS_CORNER)

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# OpenSTA passes no rising edge through a clock gate whose SE or ENA is held
# at 1, which would leave the gated registers untimed in shift. The SEQ files
# are read from run-time copies whose gate arcs have no condition.
read_corner_liberty $corner $::env(VIEWS_SEQUENTIAL_DIR)

proc read_handoff_netlist {} {
  foreach name {VIEWS_NETLIST VIEWS_SPEF} {
    if {![file exists $::env($name)]} {
      fail "no file $::env($name)"
    }
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(DESIGN_TOP)
  read_spef $::env(VIEWS_SPEF)
}

# A name that matches nothing stops the session, because a constraint that is
# silently dropped would change the figures.
proc read_constraints {sdc_file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set sdc_log [sta::redirect_string_end]
  puts $sdc_log
  if {$failed} {
    fail "$sdc_file: $message"
  }
  if {[regexp -line {not found|Warning: .*empty} $sdc_log]} {
    fail "$sdc_file names objects that the netlist lacks"
  }
}

# One figure in ps, or a failure where the timer has none
proc figure {value what} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "no $what"
  }
  return $value
}
