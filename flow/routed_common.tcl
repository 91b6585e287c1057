# ----------------------------------------------------------------------------
# routed_common.tcl : end of a repair stage on the routed database
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
proc write_routed_stage {stage final} {
  global results_dir report_dir
  save_stage $stage
  if {$final} {
    write_def [file join $results_dir $::env(DESIGN_TOP).final.def]
    write_verilog [file join $results_dir $::env(DESIGN_TOP).final.v]
  }

  read_extraction $stage
  report_worst_slack -max > [file join $report_dir $stage.wns.rpt]
  report_worst_slack -min > [file join $report_dir $stage.hold.rpt]
  report_checks -path_delay min -group_path_count 10 > [file join $report_dir $stage.hold_paths.rpt]
}
