# ----------------------------------------------------------------------------
# clock_slew.tcl : clock-pin slew against the SDC's clock-path limits
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set corner $::env(MEASURE_CORNER)
set name   "clock_slew $corner"

read_timing $corner

# ----------------------------------------------------------------------------
# Limits set by the SDC
# ----------------------------------------------------------------------------
# Each entry holds the limit, the clocks it covers and the edges.
set limits {}
foreach call $slew_limits {
  if {"-clock_path" ni $call} {
    continue
  }
  set words [lsearch -all -inline -not -glob $call -*]
  if {[llength $words] != 2} {
    cannot "set_max_transition $call gives no single limit and object list"
  }
  lassign $words value objects
  set transitions [lsearch -all -inline -regexp $call {^-(rise|fall)$}]
  set transitions [expr {[llength $transitions] ? [string map {- {}} $transitions] : {rise fall}}]
  set clocks {}
  foreach object $objects {
    if {$object eq [current_design]} {
      lappend clocks {*}[all_clocks]
    } elseif {[lsearch -exact [all_clocks] $object] >= 0} {
      lappend clocks $object
    } else {
      cannot "set_max_transition -clock_path names $object, which is neither a clock nor the design"
    }
  }
  lappend limits [list $value $clocks $transitions]
}

if {![llength $limits]} {
  report "Clock-pin slew is not limited by the SDC (no set_max_transition -clock_path)."
  report ""
  verdict "not limited by the SDC"
}

# ----------------------------------------------------------------------------
# Slew at the register clock pins
# ----------------------------------------------------------------------------
report ""
report "%-9s %7s %9s %9s %9s  %s" clock pins edges "slew (ps)" "limit" "worst pin"
# Forwarded clocks end at their ports and reach no register.
set worst 0.0
set measured 0
foreach limit $limits {
  lassign $limit value clocks transitions
  foreach clock $clocks {
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
      continue
    }
    incr measured
    set clock_worst 0.0
    set worst_pin ""
    foreach pin $pins {
      foreach transition $transitions {
        set slew [time_at $pin slew_max_$transition]
        if {$slew > $clock_worst} {
          set clock_worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    set worst [expr {max($worst, $clock_worst)}]
    report "%-9s %7d %9s %9.1f %9.1f  %s" [get_name $clock] [llength $pins] [join $transitions /] \
      $clock_worst $value $worst_pin
    if {$clock_worst > $value} {
      miss "%s clock-pin slew %.1f ps at %s, SDC limit %.1f ps" [get_name $clock] $clock_worst $corner $value
    }
  }
}

if {!$measured} {
  cannot "no clock under an SDC limit reaches a register clock pin"
}

report ""
verdict [format "worst clock-pin slew %.1f ps" $worst]
