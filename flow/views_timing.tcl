# ----------------------------------------------------------------------------
# views_timing.tcl : worst slack per clock from the hand-off files
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_timer.tcl]
read_handoff_netlist

read_constraints $::env(VIEWS_SDC)

# Paths fall into the timer's groups: one for each capturing clock, and one
# for the paths of set_max_delay.
proc path_group {path_end} {
  if {[$path_end is_path_delay]} {
    return "path delay"
  }
  return [get_full_name [$path_end target_clk]]
}

set channel [open $::env(VIEW_FILE) w]
foreach {check side} {setup max hold min} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set group [path_group $path_end]
    set slack [figure [get_property $path_end slack] "$check slack of $group"]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  if {![dict size $worst]} {
    fail "no $check path"
  }
  dict for {group slack} $worst {
    puts $channel [format "%s\t%s\t%s\t%s\t%.4f" $::env(VIEWS_MODE) $corner $check $group $slack]
  }
}
close $channel

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
