# ----------------------------------------------------------------------------
# stage_slack.tcl : hold slack at chosen endpoints under a stage's timer
# ----------------------------------------------------------------------------

# The stage's own setup (libraries, corners, SDC, derates, RC) is sourced, so
# that each timer sees what its stage saw before its hold repair.
source [file join [file dirname [info script]] .. flow setup.tcl]
set timer $::env(STAGE_TIMER)
set_propagated_clock [all_clocks]

switch $timer {
  placement {
    # The clock stage reads its SDC again once the tree is built, because
    # port budgets count from the tree's mean arrival.
    source $flow_dir/settings/clock.tcl
    set_wire_rc -clock -layer $cts_wire_layer
    if {$::env(STAGE_MODE) eq "func"} {
      set ::clock_tree_built 1
      foreach sdc_file $::env(SDC_FILES) {
        read_sdc $sdc_file
      }
      set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
  }
  global_route {
    source $flow_dir/settings/route.tcl
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
  eco {
    # As in the ECO stage of r17: the extraction is not handed to the timer,
    # and core_clk to tx_clk hold has 10 ps over the SDC's 10 ps.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    if {[llength [get_clocks -quiet tx_clk]]} {
      set_clock_uncertainty -hold 20 -from [get_clocks core_clk] -to [get_clocks tx_clk]
    }
  }
  spef {
    read_extraction parasitics
  }
  default {
    fail "timer '$timer' is none of placement, global_route, eco, spef"
  }
}

# ----------------------------------------------------------------------------
# Slack at each endpoint
# ----------------------------------------------------------------------------
# Worst over the loaded corners, in ps (the time unit of the kit's Liberty).
# A pin that the timer does not know is written as missing, not dropped.
set input [open $::env(STAGE_ENDPOINTS)]
set output [open $::env(STAGE_SLACK) w]
foreach endpoint [split [string trim [read $input]] \n] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {[llength $pin] != 1} {
    puts $output "$endpoint missing"
    continue
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    puts $output "$endpoint missing"
    continue
  }
  puts $output [format "%s %.2f" $endpoint $slack]
}
close $input
close $output
