# ----------------------------------------------------------------------------
# hold_repair.tcl : hold repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/routed_common.tcl

set block [ord::get_db_block]
set stage $::env(HOLD_STAGE)
set_propagated_clock [all_clocks]
read_extraction $stage.before
report_worst_slack -min > [file join $report_dir $stage.hold_before.rpt]
report_worst_slack -max > [file join $report_dir $stage.wns_before.rpt]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

repair_hold $final_hold_margin

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc [file join $report_dir $stage.drc.rpt] \
  -droute_end_iter $route_iterations
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement after the change is not legal: $message"
}

write_routed_stage $stage $::env(HOLD_FINAL)
