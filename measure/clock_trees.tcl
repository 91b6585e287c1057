# ----------------------------------------------------------------------------
# clock_trees.tcl : insertion and skew of each clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set corner $::env(MEASURE_CORNER)
set name   "clock_trees $corner"

# Limits
set insertion_limit  {core_clk 350.0 tx_clk 420.0 rx_clk0 350.0 rx_clk1 350.0 rx_clk2 350.0}
set skew_limit       80.0

# Figures of the plan, printed only
set tx_after_core    {0.0 40.0}
set capture_skew_max 50.0
set launch_skew_max  40.0

# Cells found by name
set divider_cells    {u_clock_divider.*}
set capture_cells    {g_rx\[%d\].u_rx_capture.*}
set launch_cells     {g_tx\[%d\].u_tx_port.*}
set forward_cells    {g_tx\[%d\].u_tx_port.u_clock_forward.*}

read_timing $corner

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------
# The late arrival at each clock pin of a register or macro, by the edge
# that it takes, less the arrival of the same edge at the source port. Every
# sink of the tree counts, the macros and the divider included.
proc tree_latencies {clock port} {
  global macro_master
  set latencies [dict create]
  foreach transition {rise fall} {
    set source [time_at $port arrival_max_$transition]
    foreach pin [all_registers -${transition}_clock $clock -clock_pins -edge_triggered] {
      dict set latencies [get_full_name $pin] [expr {[time_at $pin arrival_max_$transition] - $source}]
    }
  }

  # The macros' write clock pins, which have no arc of their own in the
  # macro's view, so all_registers leaves them out
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
    foreach pin [get_pins -of_objects $cell -filter "name == wclk"] {
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
        dict set latencies [get_full_name $pin] [expr {[time_at $pin arrival_max_rise] - [time_at $port arrival_max_rise]}]
      }
    }
  }
  if {![dict size $latencies]} {
    cannot "$clock reaches no register"
  }
  return $latencies
}

set core_port [get_ports core_clk]
set core_rise [time_at $core_port arrival_max_rise]
set trees [dict create]
dict set trees core_clk [tree_latencies core_clk $core_port]

set tx [tree_latencies tx_clk $core_port]
for {set port 0} {$port < 3} {incr port} {
  set pin [get_pins -of_objects [get_cells [format $forward_cells $port]] -filter "direction==input"]
  if {[llength $pin] != 1} {
    cannot "found [llength $pin] inputs of the forwarded-clock cell of port $port"
  }

  # A delay cell that the flow puts ahead of the forwarded-clock cell is part
  # of it, so the sink is where the chain leaves the tree. It keeps the
  # cell's name, which places it in its port's launch group.
  set sink_name [get_full_name $pin]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1 || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] != 2
        || [string match clkbuf* [get_full_name $cell]]} {
      break
    }
    set pin $inputs
  }
  dict set tx $sink_name [expr {[time_at $pin arrival_max_rise] - $core_rise}]
}
dict set trees tx_clk $tx

for {set port 0} {$port < 3} {incr port} {
  dict set trees rx_clk$port [tree_latencies rx_clk$port [get_ports rx_clk$port]]
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------
report "latency     late arrival at the sinks less the same edge at the source port"
report ""
report "%-9s %6s %9s %9s %9s %9s %9s %9s" tree sinks min max mean skew "max limit" "skew limit"
foreach {clock latencies} $trees {
  set values [dict values $latencies]
  set insertion [tcl::mathfunc::max {*}$values]
  set limit [dict get $insertion_limit $clock]
  report "%-9s %6d %9.1f %9.1f %9.1f %9.1f %9.0f %9.0f" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $insertion [mean $values] [spread $values] $limit $skew_limit
  if {$insertion > $limit} {
    miss "%s insertion %.1f ps, limit %.0f ps" $clock $insertion $limit
  }
  if {[spread $values] > $skew_limit} {
    miss "%s skew %.1f ps, limit %.0f ps" $clock [spread $values] $skew_limit
  }
}

# ----------------------------------------------------------------------------
# Figures of the plan
# ----------------------------------------------------------------------------
set core_mean [mean [dict values [dict get $trees core_clk]]]
report ""
report "Plan figures, not judged here (ps)"
set offsets [lmap value [dict values [dict get $trees tx_clk]] {expr {$value - $core_mean}}]
report "  tx sinks after the mean core sink     %7.1f to %7.1f  (plan %.0f to %.0f)" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] {*}$tx_after_core

# Core sinks by kind: the divider, the macros and the registers
set core_sinks [dict get $trees core_clk]
set kinds [dict create divider {} macros {} registers {}]
dict for {pin latency} $core_sinks {
  set cell [get_cells -of_objects [get_pins $pin]]
  if {[string match $divider_cells [get_full_name $cell]]} {
    set kind divider
  } elseif {[get_property $cell ref_name] eq $macro_master} {
    set kind macros
  } else {
    set kind registers
  }
  dict lappend kinds $kind $latency
  if {$kind ne "registers"} {
    detail "%-8s %-60s %7.1f" $kind $pin $latency
  }
}
foreach {kind note} {divider "early tap" macros "clock pins" registers ""} {
  set values [dict get $kinds $kind]
  if {![llength $values]} {
    miss "no core_clk sink of the kind %s" $kind
    continue
  }
  report "  core %-9s %5d sinks  %7.1f to %7.1f, spread %5.1f  %s" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values] $note
}
set balanced [concat [dict get $kinds registers] [dict get $kinds macros]]
report "  core registers and macros             spread %5.1f (divider left out)" [spread $balanced]

# The capture group is the falling-edge flops of the port's capture unit.
for {set port 0} {$port < 3} {incr port} {
  set capture [dict create]
  foreach pin [all_registers -fall_clock rx_clk$port -clock_pins -edge_triggered] {
    set pin_name [get_full_name $pin]
    if {[string match [format $capture_cells $port] $pin_name]} {
      dict set capture $pin_name [dict get $trees rx_clk$port $pin_name]
    }
  }
  set launch [dict filter [dict get $trees tx_clk] key [format $launch_cells $port]]
  if {![dict size $capture] || [dict size $launch] < 2} {
    miss "port %d has %d capture and %d launch sinks" $port [dict size $capture] [dict size $launch]
    continue
  }
  report "  port %d capture group skew  %4d sinks %7.1f  (plan %.0f)" $port [dict size $capture] \
    [spread [dict values $capture]] $capture_skew_max
  report "  port %d launch group skew   %4d sinks %7.1f  (plan %.0f, forwarded-clock cell included)" \
    $port [dict size $launch] [spread [dict values $launch]] $launch_skew_max
}

report ""
set summary {}
foreach {clock latencies} $trees {
  lappend summary [format "%s %.0f/%.0f" $clock [tcl::mathfunc::max {*}[dict values $latencies]] \
    [spread [dict values $latencies]]]
}
verdict "insertion/skew in ps: [join $summary {, }]"
