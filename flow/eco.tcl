# ----------------------------------------------------------------------------
# eco.tcl : change script on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move, and
# every net whose pins change loses its wires before the incremental route.
remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set changes [lsort [glob -nocomplain eco/*.tcl]]
foreach change $changes {
  puts "eco: $change"
  source $change
}
if {![llength $changes]} {
  repair_timing -setup
  repair_timing -hold
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc [file join $report_dir 9_eco.drc.rpt] \
  -droute_end_iter $route_iterations
filler_placement $fill_cells
global_connect

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > [file join $report_dir 9_eco.wns.rpt]
report_worst_slack -min > [file join $report_dir 9_eco.hold.rpt]

save_stage 9_eco
write_def [file join $results_dir $::env(DESIGN_TOP).eco.def]
