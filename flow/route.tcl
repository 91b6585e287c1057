# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing, fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/slack_recovery.tcl

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $report_dir 8_route.congestion.rpt]

estimate_parasitics -global_routing
repair_design_with_scan_enable
repair_timing -setup -setup_margin $route_setup_margin {*}$::route_repair_options
# A repair kept to the failing paths may leave some of them failing; the
# whole design is then repaired as well.
if {[llength $::route_repair_options]} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  puts [format "setup after the repair of failing paths: %.1f ps" $worst]
  if {$worst < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
}
remove_series_repairs
estimate_parasitics -global_routing
repair_design_with_scan_enable
repair_hold $route_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
# Fill and decap go in ahead of the router, so that no cell added later can
# break spacing to a wire.
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement before detailed routing is not legal: $message"
}

detailed_route \
  -output_drc [file join $report_dir 8_route.drc.rpt] \
  -droute_end_iter $route_iterations

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage 8_route

read_extraction 8_route
report_worst_slack -max > [file join $report_dir 8_route.wns.rpt]
report_worst_slack -min > [file join $report_dir 8_route.hold.rpt]
report_tns > [file join $report_dir 8_route.tns.rpt]
report_checks -path_delay max -group_path_count 10 > [file join $report_dir 8_route.paths.rpt]
report_checks -path_delay min -group_path_count 10 > [file join $report_dir 8_route.hold_paths.rpt]
