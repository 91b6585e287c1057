# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl

set block [ord::get_db_block]
set stage $::env(ECO_STAGE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -min > [file join $report_dir $stage.hold_before.rpt]
report_worst_slack -max > [file join $report_dir $stage.wns_before.rpt]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move. The
# stage runs with the slow and the fast corner loaded, so that hold buffers
# for the fast corner are not bought with setup at the slow one.
remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# With SS and FF in one session the divided tx_clk reaches the launch flops
# at FF about 10 ps earlier than when FF is timed alone, as sign-off does
# (run r15). The holding-to-launch paths get that much more hold uncertainty
# while they are repaired.
if {[llength [get_clocks -quiet tx_clk]]} {
  set_clock_uncertainty -hold [expr {$core_hold_uncertainty + $divided_clock_hold_extra}] \
    -from [get_clocks core_clk] -to [get_clocks tx_clk]
}

set changes [lsort [glob -nocomplain eco/*.tcl]]
foreach change $changes {
  puts "eco: $change"
  source $change
}
if {![llength $changes]} {
  if {$::env(ECO_SETUP)} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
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
  -output_drc [file join $report_dir $stage.drc.rpt] \
  -droute_end_iter $route_iterations
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement after the change is not legal: $message"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage $stage
if {$::env(ECO_FINAL)} {
  write_def [file join $results_dir $::env(DESIGN_TOP).final.def]
  write_verilog [file join $results_dir $::env(DESIGN_TOP).final.v]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > [file join $report_dir $stage.wns.rpt]
report_worst_slack -min > [file join $report_dir $stage.hold.rpt]
report_checks -path_delay min -group_path_count 10 > [file join $report_dir $stage.hold_paths.rpt]
