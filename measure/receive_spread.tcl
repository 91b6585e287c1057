# ----------------------------------------------------------------------------
# receive_spread.tcl : receive data against clock at the capture flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set corner        $::env(MEASURE_CORNER)
set name          "receive_spread $corner"
set spread_limit  80.0
set capture_cells {g_rx\[%d\].u_rx_capture.*}

read_timing $corner

# ----------------------------------------------------------------------------
# Offsets at the capture flops
# ----------------------------------------------------------------------------
# The offset of a bit is its delay from its pin to D less the delay of the
# capturing (falling) clock edge from rx_clkN to CLK, both taken late, then
# both early.
report "offset      pin to D less rx_clkN fall to CLK, same derate side"
report ""
report "%-12s %29s %29s" "" "late (ps)" "early (ps)"
report "%-6s %5s %9s %9s %9s %9s %9s %9s %9s" port bits min max spread min max spread worst
detail "%-22s %-48s %9s %9s" bit flop late early

set worst 0.0
for {set port 0} {$port < 3} {incr port} {
  set clock rx_clk$port
  set clock_port [get_ports $clock]
  set clock_late  [time_at $clock_port arrival_max_fall]
  set clock_early [time_at $clock_port arrival_min_fall]
  set capture_pins [dict create]
  foreach pin [all_registers -fall_clock $clock -data_pins -edge_triggered] {
    dict set capture_pins [get_full_name $pin] $pin
  }
  set inputs [port_group rx$port]

  set late  {}
  set early {}
  foreach input $inputs {
    set bit [get_full_name $input]
    set ends {}
    foreach pin [get_fanout -from $input -endpoints_only] {
      if {[dict exists $capture_pins [get_full_name $pin]]} {
        lappend ends $pin
      }
    }
    if {[llength $ends] != 1} {
      miss "%s reaches %d falling-edge flops of %s" $bit [llength $ends] $clock
      continue
    }
    set data [lindex $ends 0]
    set flop [get_property $data instance]
    if {![string match [format $capture_cells $port] [get_full_name $flop]]} {
      miss "%s is captured by %s, outside the port's capture unit" $bit [get_full_name $flop]
    }
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} {
      cannot "[get_full_name $flop] has [llength $clock_pin] clock pins"
    }
    set late_offset [expr {[data_arrival $data max] - [data_arrival $input max]
                           - [time_at $clock_pin arrival_max_fall] + $clock_late}]
    set early_offset [expr {[data_arrival $data min] - [data_arrival $input min]
                            - [time_at $clock_pin arrival_min_fall] + $clock_early}]
    lappend late  $late_offset
    lappend early $early_offset
    detail "%-22s %-48s %9.1f %9.1f" $bit [get_full_name $flop] $late_offset $early_offset
  }
  if {![llength $late]} {
    cannot "no bit of port $port reaches a capture flop"
  }

  set port_spread [expr {max([spread $late], [spread $early])}]
  set worst [expr {max($worst, $port_spread)}]
  report "%-6s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $port [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [spread $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [spread $early] $port_spread
  if {$port_spread > $spread_limit} {
    miss "port %d spreads %.1f ps at %s, limit %.0f ps" $port $port_spread $corner $spread_limit
  }
}

report ""
verdict [format "worst spread %.1f ps, limit %.0f ps" $worst $spread_limit]
