# ----------------------------------------------------------------------------
# transmit_window.tcl : transmit data against forwarded clock at the pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set corner       $::env(MEASURE_CORNER)
set name         "transmit_window $corner"
set window_limit 80.0

read_timing $corner

# ----------------------------------------------------------------------------
# Offsets at the pins
# ----------------------------------------------------------------------------
# Data and forwarded clock both count from the rising edge of tx_clk that
# launches them. The offset of a bit is its arrival at its pin less that of
# tx_clkN's rising edge at its pin, both taken late, then both early.
report "offset      data pin less tx_clkN rise at its pin, same derate side"
report ""
report "%-12s %29s %29s" "" "late (ps)" "early (ps)"
report "%-6s %5s %9s %9s %9s %9s %9s %9s %9s" port bits clock min max clock min max worst
detail "%-22s %9s %9s" bit late early

set worst 0.0
for {set port 0} {$port < 3} {incr port} {
  set clock_port [get_ports tx_clk$port]
  if {[llength $clock_port] != 1} {
    cannot "no forwarded clock port tx_clk$port"
  }
  set clock_late  [time_at $clock_port arrival_max_rise]
  set clock_early [time_at $clock_port arrival_min_rise]
  set outputs [port_group tx$port]

  set late  {}
  set early {}
  foreach output $outputs {
    set late_offset  [expr {[data_arrival $output max] - $clock_late}]
    set early_offset [expr {[data_arrival $output min] - $clock_early}]
    lappend late  $late_offset
    lappend early $early_offset
    detail "%-22s %9.1f %9.1f" [get_full_name $output] $late_offset $early_offset
    foreach offset [list $late_offset $early_offset] {
      if {abs($offset) > $window_limit} {
        miss "%s lies %.1f ps from tx_clk%d at %s, limit +/-%.0f ps" \
          [get_full_name $output] $offset $port $corner $window_limit
      }
    }
  }

  set port_worst [tcl::mathfunc::max {*}[lmap offset [concat $late $early] {expr {abs($offset)}}]]
  set worst [expr {max($worst, $port_worst)}]
  report "%-6s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $port [llength $late] \
    $clock_late [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    $clock_early [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $port_worst
}

report ""
verdict [format "worst offset %.1f ps, limit +/-%.0f ps" $worst $window_limit]
