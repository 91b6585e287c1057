# ----------------------------------------------------------------------------
# views_arrivals.tcl : clock arrivals at every register
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_timer.tcl]
read_handoff_netlist

# The draft SDC counts the budgets from the clock edge, which leaves the
# clock arrivals as they are.
read_constraints $::env(VIEWS_SDC)

# Each register counts at its active edge, from the time of that edge. The
# register files have clock pins but are no registers here.
set channel [open $::env(VIEW_FILE) w]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set fall_time [expr {[lindex [$clock waveform] 1] * 1e12}]
  set count 0
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "rise" ? 0.0 : $fall_time}]
    foreach clock_pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $clock_pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
      }
      set name [get_full_name $clock_pin]
      set late  [figure [get_property $clock_pin arrival_max_$edge] "late arrival at $name"]
      set early [figure [get_property $clock_pin arrival_min_$edge] "early arrival at $name"]
      puts $channel [join [list $clock_name $name $edge [expr {$late - $edge_time}] [expr {$early - $edge_time}]] \t]
      incr count
    }
  }
  puts "$clock_name: $count registers"
}
close $channel
