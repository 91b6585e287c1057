# ----------------------------------------------------------------------------
# views_model_check.tcl : boundary timing of the netlist or of its model
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_timer.tcl]
set side $::env(VIEWS_SIDE)

# The model stands as one instance under a top with the block's own ports,
# declared as in the hand-off netlist.
if {$side eq "netlist"} {
  read_handoff_netlist
} else {
  read_liberty $::env(VIEWS_MODEL)
  set channel [open $::env(VIEWS_NETLIST)]
  set header ""
  while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    append header $line \n
  }
  close $channel
  if {![regexp "module\\s+$::env(DESIGN_TOP)\\s*\\((\[^;\]*)\\);(.*)$" $header -> port_list declarations]} {
    fail "no module header in $::env(VIEWS_NETLIST)"
  }
  set ports [lmap port [split $port_list ,] {string trim $port}]
  set wrapper [file rootname $::env(VIEW_FILE)].top.v
  set channel [open $wrapper w]
  puts $channel "module model_top ([join $ports {, }]);"
  puts $channel $declarations
  puts $channel "  $::env(DESIGN_TOP) u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design model_top
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Both sides read the SDC that the model was written from. The model has no
# inner pins, so there each command that names one, or a clock defined on
# one, is left out and listed. The netlist side has checked every name.
if {$side eq "netlist"} {
  read_constraints $::env(VIEWS_SDC)
} else {
  set channel [open $::env(VIEWS_SDC)]
  set command ""
  while {[gets $channel line] >= 0} {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    if {$text ne "" && ![string match "#*" $text] && [catch {uplevel #0 $command} message]} {
      if {![regexp {not found|empty|no valid} $message]} {
        fail "$::env(VIEWS_SDC): $message in: $text"
      }
      puts "left out for the model: [lindex [split $text \n] 0] ($message)"
    }
    set command ""
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Boundary figures
# ----------------------------------------------------------------------------
# Inputs are timed from the edge of their clock at the port, so that their
# slack shows the setup and hold arcs alone. Outputs give their arrival from
# the launching edge at the clock port.
# The ports with a budget are taken from the netlist side, as the timer
# holds them, and each must have an arc in the model.
set budget_file $::env(VIEWS_PORTS)
if {$side eq "netlist"} {
  set written [file rootname $::env(VIEW_FILE)].written.sdc
  write_sdc -no_timestamp $written
  set budget_ports [dict create]
  set channel [open $written]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{(\S+)\}\]$} $line -> direction port]} {
      dict set budget_ports $port $direction
    }
  }
  close $channel
  set channel [open $budget_file w]
  puts $channel [join [dict keys $budget_ports] \n]
  close $channel
}
set budget_ports [dict create]
set channel [open $budget_file]
while {[gets $channel port] >= 0} {
  dict set budget_ports $port 1
}
close $channel

set ports_by_clock [dict create]
set with_arc [dict create]
set channel [open $::env(VIEWS_MAP)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] clock direction port
  if {[dict exists $budget_ports $port]} {
    dict lappend ports_by_clock "$clock $direction" $port
    dict set with_arc $port 1
  }
}
close $channel

proc worst_slack {ports side} {
  set worst ""
  foreach path_end [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Arrivals are read only after a full timing update.
report_worst_slack -max
report_worst_slack -min

set channel [open $::env(VIEW_FILE) w]
foreach port [dict keys $budget_ports] {
  if {![dict exists $with_arc $port]} {
    puts $channel [join [list $corner $side none "no arc" $port] \t]
  }
}
dict for {key names} $ports_by_clock {
  lassign $key clock direction
  set ports [get_ports $names]
  if {$direction eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $ports
    puts $channel [join [list $corner $side $clock "input setup" [figure [worst_slack $ports max] "setup slack from the inputs of $clock"]] \t]
    puts $channel [join [list $corner $side $clock "input hold" [figure [worst_slack $ports min] "hold slack from the inputs of $clock"]] \t]
  } else {
    set latest -1e12
    set earliest 1e12
    foreach port $ports {
      set pin [sta::get_port_pin $port]
      foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {[string is double -strict $late] && abs($late) < 1e9} {
          set latest [expr {max($latest, $late)}]
        }
        if {[string is double -strict $early] && abs($early) < 1e9} {
          set earliest [expr {min($earliest, $early)}]
        }
      }
    }
    puts $channel [join [list $corner $side $clock "output late" [figure $latest "late arrival at the outputs of $clock"]] \t]
    puts $channel [join [list $corner $side $clock "output early" [figure $earliest "early arrival at the outputs of $clock"]] \t]
  }
}
close $channel
