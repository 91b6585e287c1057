# ----------------------------------------------------------------------------
# clock_common.tcl : clock net walk and mean arrival
# ----------------------------------------------------------------------------

# Breadth first from a net: BODY runs in the caller's scope for each
# instance pin on the nets of a level, with the pin in ITERM_VAR, and gives
# the nets that it reaches for the next level.
proc walk_nets {start_net iterm_var body} {
  upvar 1 $iterm_var iterm
  set frontier [list $start_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        lappend next {*}[uplevel 1 $body]
      }
    }
    set frontier $next
  }
}

# Mean clock arrival (late, rising) at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
