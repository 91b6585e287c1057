# ----------------------------------------------------------------------------
# clock.tcl : clock trees, then setup and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock.tcl
source $flow_dir/settings/place.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and hung on the register tree's net afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis \
  -buf_list      $cts_buffers \
  -root_buf      $cts_root_buffer \
  -sink_clustering_enable \
  -balance_levels

foreach entry $macro_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The SDC is read again behind the tree, so that port budgets that count
# from the mean clock arrival see the built tree.
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement after the tree is not legal: $message"
}

estimate_parasitics -placement
report_clock_skew > [file join $report_dir 7_clock.skew.rpt]
report_clock_latency > [file join $report_dir 7_clock.latency.rpt]
report_worst_slack -max > [file join $report_dir 7_clock.wns.rpt]
report_worst_slack -min > [file join $report_dir 7_clock.hold.rpt]
report_checks -path_delay max -group_path_count $report_path_count \
  > [file join $report_dir 7_clock.paths.rpt]

save_stage 7_clock
