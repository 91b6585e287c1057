# ----------------------------------------------------------------------------
# shift_hold.tcl : hold repair in scan shift
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock.tcl

# In shift every root mux takes scan_clk, so the paths that cross between
# clock domains in func become paths within one clock. This stage reads the
# shift SDC and pads those that miss hold.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min > [file join $report_dir 7_shift.hold_before.rpt]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement after shift hold repair is not legal: $message"
}

estimate_parasitics -placement
report_worst_slack -min > [file join $report_dir 7_shift.hold.rpt]
report_worst_slack -max > [file join $report_dir 7_shift.wns.rpt]
report_checks -path_delay min -group_path_count 10 > [file join $report_dir 7_shift.hold_paths.rpt]

save_stage 7_shift
