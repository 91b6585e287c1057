# ----------------------------------------------------------------------------
# shift_hold.tcl : hold repair in scan shift
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock.tcl
source $flow_dir/clock_common.tcl

set block [ord::get_db_block]

# In shift every root mux takes scan_clk, so the paths that cross between
# clock domains in func become paths within one clock. This stage reads the
# shift SDC and pads those that miss hold.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Receive and ring trees in shift
# ----------------------------------------------------------------------------
# Register clock pins behind a root mux
proc mux_sinks {mux} {
  global divider_pattern
  set sinks {}
  walk_nets [[[sta::sta_to_db_inst [get_cells $mux]] findITerm Y] getNet] iterm {
    set reached {}
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {
      switch -glob [[$inst getMaster] getName] {
        SDF* {
          if {![string match $divider_pattern [$inst getName]]} {
            lappend sinks [sta::find_pin "[$inst getName]/CLK"]
          }
        }
        BUF* - INV* - HB* { lappend reached [[$inst findITerm Y] getNet] }
        ICG*              { lappend reached [[$inst findITerm GCLK] getNet] }
      }
    }
    set reached
  }
  return $sinks
}

# Their registers then meet the core registers in shift, across the
# receive FIFOs and the ring node, with no more skew than inside a tree.
# Cells go in while the lag exceeds half the last cell's delay.
set core_mean [mean_arrival [mux_sinks [lindex [split $core_mux_pin /] 0]]]
set shift_delays {}
set index 0
foreach pattern $shift_delay_muxes {
  set mux [get_full_name [get_cells $pattern]]
  set sinks [mux_sinks $mux]
  set step 0.0
  set lag [expr {$core_mean - [mean_arrival $sinks]}]
  for {set count 0} {$count < $shift_delay_cells_max && $lag > $step / 2} {incr count} {
    lassign [[sta::sta_to_db_inst [get_cells $mux]] getLocation] x y
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $mux/$scan_clock_mux_pin] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name shift_delay_${index}_$count -net_name shift_delay_${index}_$count]
    set_dont_touch $cell
    estimate_parasitics -placement
    set new_lag [expr {$core_mean - [mean_arrival $sinks]}]
    set step [expr {$lag - $new_lag}]
    set lag $new_lag
  }
  lappend shift_delays [format "%-40s %2d delay cells, sinks %6.1f ps from the core mean" $mux $count [expr {-$lag}]]
  incr index
}
set delay_report [open [file join $report_dir 7_shift.delays.rpt] w]
puts $delay_report [join $shift_delays \n]
close $delay_report
puts [join $shift_delays \n]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
report_worst_slack -min > [file join $report_dir 7_shift.hold_before.rpt]
repair_hold $hold_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement after shift hold repair is not legal: $message"
}

estimate_parasitics -placement
report_worst_slack -min > [file join $report_dir 7_shift.hold.rpt]
report_worst_slack -max > [file join $report_dir 7_shift.wns.rpt]
report_checks -path_delay min -group_path_count 10 > [file join $report_dir 7_shift.hold_paths.rpt]

save_stage 7_shift
