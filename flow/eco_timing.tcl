# ----------------------------------------------------------------------------
# eco_timing.tcl : setup and hold through an ECO's new cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. measure session.tcl]

set corner $::env(MEASURE_CORNER)
set mode   $::env(MEASURE_MODE)
set name   "eco_timing $corner $mode"

read_timing $corner
report "mode        %s" $mode

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
set new_cells {}
set channel [open $::env(ECO_CELLS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "instance\t*" $line]} {
    continue
  }
  set cell_name [lindex [split $line \t] 0]
  set cell [get_cells -quiet $cell_name]
  if {[llength $cell] != 1} {
    cannot "the timer has no cell $cell_name"
  }
  lappend new_cells $cell
}
close $channel

set register_names [lmap cell [all_registers -cells] {get_full_name $cell}]
set register_clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]

# ----------------------------------------------------------------------------
# Worst path through each new cell
# ----------------------------------------------------------------------------
# Paths that leave the cell pass its outputs, and paths that end in a new
# register end at its data pins.
proc worst_path {cell side} {
  global register_names register_clock_pins
  set queries [list [list -through [get_pins -of_objects $cell -filter "direction == output"]]]
  if {[get_full_name $cell] in $register_names} {
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] ni $register_clock_pins} {
        lappend data_pins $pin
      }
    }
    lappend queries [list -to $data_pins]
  }
  set worst {}
  foreach query $queries {
    foreach path_end [find_timing_paths -path_delay $side {*}$query -group_path_count 1 -endpoint_path_count 1] {
      if {![llength $worst] || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
  }
  return $worst
}

report ""
report "%-46s %9s %9s  %s" cell "setup ps" "hold ps" "worst setup endpoint"
set worst [dict create max {} min {}]
set without 0
foreach cell $new_cells {
  set slacks {}
  set endpoint "-"
  foreach side {max min} {
    set path_end [worst_path $cell $side]
    if {![llength $path_end]} {
      lappend slacks "-"
      continue
    }
    lappend slacks [format %.1f [get_property $path_end slack]]
    if {$side eq "max"} {
      set endpoint [get_full_name [get_property $path_end endpoint]]
    }
    set previous [dict get $worst $side]
    if {![llength $previous] || [get_property $path_end slack] < [get_property $previous slack]} {
      dict set worst $side $path_end
    }
  }
  if {$slacks eq {- -}} {
    set endpoint "no constrained path"
    incr without
  }
  report "%-46s %9s %9s  %s" [get_full_name $cell] {*}$slacks $endpoint
}

# ----------------------------------------------------------------------------
# Summary and worst paths
# ----------------------------------------------------------------------------
if {![llength [dict get $worst max]] && ![llength [dict get $worst min]]} {
  cannot "no constrained path passes a new cell"
}
report ""
set paths_file [file rootname $report_file].paths.rpt
file delete $paths_file
foreach {side label} {max setup min hold} {
  set path_end [dict get $worst $side]
  if {![llength $path_end]} {
    report "worst %-5s none" $label
    continue
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  report "worst %-5s %8.1f ps  %s -> %s" $label [get_property $path_end slack] $start $end
  with_output_to_variable text {
    report_checks -path_delay $side -from [get_property $path_end startpoint] \
      -to [get_property $path_end endpoint] -format full_clock_expanded -digits 1
  }
  set channel [open $paths_file a]
  puts $channel $text
  close $channel
}
report "cells on no constrained path: %d" $without
write_reports
