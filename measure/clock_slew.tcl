# ----------------------------------------------------------------------------
# clock_slew.tcl : slew at every clock tree pin against the SDC
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set corner $::env(MEASURE_CORNER)
set mode   $::env(MEASURE_MODE)
set name   "clock_slew $corner $mode"

read_timing $corner
report "mode        %s" $mode

# ----------------------------------------------------------------------------
# Limits set by the SDC
# ----------------------------------------------------------------------------
# A limit on a clock object binds its clock paths unless it names data paths
# alone. OpenSTA ignores -clock_path on ports and designs, so such a line
# limits no clock path and stops the measurement.
set limits [dict create]
foreach call $slew_limits {
  set flags [lsearch -all -inline -glob $call -*]
  set words [lsearch -all -inline -not -glob $call -*]
  if {[llength $words] != 2} {
    cannot "set_max_transition $call gives no single limit and object list"
  }
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    continue
  }
  lassign $words value objects
  set transitions {}
  foreach transition {rise fall} {
    if {"-$transition" in $flags} {
      lappend transitions $transition
    }
  }
  if {![llength $transitions]} {
    set transitions {rise fall}
  }
  foreach object $objects {
    if {[catch {get_name $object} clock] || [lsearch -exact [all_clocks] $object] < 0} {
      if {"-clock_path" in $flags} {
        cannot "set_max_transition -clock_path names $object, which is not a clock"
      }
      continue
    }
    foreach transition $transitions {
      dict set limits $clock $transition $value
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
# Each clock is traced from its sources, net by net, to the register and
# macro clock pins. Every driver and load of a net on the way is a tree pin,
# and a cell is passed where its output carries the same clock. A load whose
# cell passes no clock on is a sink.
proc net_pins {net} {
  return [concat [get_pins -of_objects $net] [get_ports -of_objects $net]]
}

proc carries {pin clock} {
  return [expr {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0}]
}

proc trace_tree {clock} {
  set pins [dict create]
  set drivers {}
  foreach source [get_property [get_clocks $clock] sources] {
    dict set pins [get_full_name $source] [list $source tree]
    if {!([get_property $source is_port] && [get_property $source direction] eq "output")} {
      lappend drivers $source
    }
  }
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      foreach pin [net_pins [get_nets -of_objects $driver]] {
        set pin_name [get_full_name $pin]
        if {[dict exists $pins $pin_name]} {
          continue
        }
        if {[get_property $pin is_port]} {
          dict set pins $pin_name [list $pin port]
          continue
        }
        set outputs {}
        if {![get_property $pin is_register_clock]} {
          foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction==output"] {
            if {![dict exists $pins [get_full_name $output]] && [carries $output $clock]} {
              lappend outputs $output
            }
          }
        }
        dict set pins $pin_name [list $pin [expr {[llength $outputs] ? "tree" : "sink"}]]
        foreach output $outputs {
          dict set pins [get_full_name $output] [list $output tree]
          lappend next $output
        }
      }
    }
    set drivers $next
  }
  return $pins
}

# A generated clock defined on a gate output is fed by its divider. The nets
# from the divider register to that gate carry the divided clock as data, so
# they are traced back from the gate through the inputs that data launched by
# a clock reach.
proc trace_divider {clock} {
  set pins [dict create]
  set loads {}
  foreach source [get_property [get_clocks $clock] sources] {
    if {![get_property $source is_port]} {
      lappend loads {*}[get_pins -of_objects [get_property $source instance] -filter "direction==input"]
    }
  }
  while {[llength $loads]} {
    set next {}
    foreach load $loads {
      if {[dict exists $pins [get_full_name $load]]
          || ![llength [get_property $load clock_domains]] || [llength [get_property $load clocks]]} {
        continue
      }
      set net [get_nets -of_objects $load]
      foreach pin [net_pins $net] {
        dict set pins [get_full_name $pin] [list $pin tree]
      }
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_property $driver instance]
        if {![llength [get_pins -of_objects $cell -filter "is_register_clock==1"]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==input"]
        }
      }
    }
    set loads $next
  }
  return $pins
}

# A pin on several trees, such as a forwarded-clock port on tx_clk and on its
# own clock, takes the tightest of their limits.
set trees [dict create]
set pin_clocks [dict create]
set pin_objects [dict create]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set pins [dict merge [trace_divider $clock] [trace_tree $clock]]
  dict set trees $clock $pins
  dict for {pin_name entry} $pins {
    dict lappend pin_clocks $pin_name $clock
    dict set pin_objects $pin_name [lindex $entry 0]
  }
}
if {![dict size $pin_objects]} {
  cannot "no clock reaches a pin"
}

proc pin_limit {pin_name transition} {
  set values {}
  foreach clock [dict get $::pin_clocks $pin_name] {
    if {[dict exists $::limits $clock $transition]} {
      lappend values [dict get $::limits $clock $transition]
    }
  }
  if {![llength $values]} {
    cannot "no clock-path slew limit on the $transition edge at $pin_name ([join [dict get $::pin_clocks $pin_name] {, }])"
  }
  return [tcl::mathfunc::min {*}$values]
}

# ----------------------------------------------------------------------------
# Slew at every tree pin
# ----------------------------------------------------------------------------
# Each pin keeps its edge of least margin.
set slews [dict create]
dict for {pin_name pin} $pin_objects {
  set margin ""
  foreach transition {rise fall} {
    set slew [time_at $pin slew_max_$transition]
    if {$slew <= 0} {
      cannot "no $transition slew at $pin_name"
    }
    set limit [pin_limit $pin_name $transition]
    if {$margin eq "" || $limit - $slew < $margin} {
      set margin [expr {$limit - $slew}]
      dict set slews $pin_name [list $slew $limit $transition]
    }
  }
  detail "%6.1f %6.1f %-4s  %s" {*}[dict get $slews $pin_name] $pin_name
}

report "sinks       register and macro clock pins"
report ""
report "%-9s %6s %5s %10s %10s %7s  %s" clock pins over "sinks (ps)" "worst (ps)" limit "worst pin"
set over_total 0
set worst ""
foreach clock [dict keys $trees] {
  set over 0
  set clock_worst ""
  set sink_slews {}
  dict for {pin_name entry} [dict get $trees $clock] {
    lassign [dict get $slews $pin_name] slew limit transition
    if {$slew > $limit} {
      incr over
    }
    if {[lindex $entry 1] eq "sink"} {
      lappend sink_slews $slew
    }
    if {$clock_worst eq "" || $limit - $slew < [lindex $clock_worst 1] - [lindex $clock_worst 0]} {
      set clock_worst [list $slew $limit $transition $pin_name]
    }
  }
  set sink_slew [expr {[llength $sink_slews] ? [format %.1f [tcl::mathfunc::max {*}$sink_slews]] : "-"}]
  lassign $clock_worst slew limit transition pin_name
  report "%-9s %6d %5d %10s %10.1f %7.1f  %s (%s)" $clock [dict size [dict get $trees $clock]] $over \
    $sink_slew $slew $limit $pin_name $transition
  if {$over} {
    miss "%s clock-path slew %.1f ps at %s, %d pins over the SDC limit of %.1f ps" \
      $clock $slew $pin_name $over $limit
  }
  if {$worst eq "" || $limit - $slew < [lindex $worst 1] - [lindex $worst 0]} {
    set worst $clock_worst
  }
}

dict for {pin_name entry} $slews {
  lassign $entry slew limit
  if {$slew > $limit} {
    incr over_total
  }
}

report ""
verdict [format "%d tree pins, worst %.1f ps against %.1f ps at %s, %d pins over" \
  [dict size $pin_objects] [lindex $worst 0] [lindex $worst 1] [lindex $worst 3] $over_total]
