# ----------------------------------------------------------------------------
# clock.tcl : clock trees, then setup and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/clock_common.tcl
source $flow_dir/slack_recovery.tcl

set block [ord::get_db_block]

# Register clock pins of a clock, macros and the divider left out
proc register_clock_pins {clock} {
  global divider_pattern
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {![string match *u_macro/* $name] && ![string match $divider_pattern $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc read_constraints {} {
  foreach sdc_file $::env(SDC_FILES) {
    read_sdc $sdc_file
  }
  set_propagated_clock [all_clocks]
}

proc tx_offset {} {
  set core [mean_arrival [register_clock_pins core_clk]]
  set tx   [mean_arrival [register_clock_pins tx_clk]]
  return [list [expr {$tx - $core}] $core $tx]
}

# Tries each of the delay cells in the place of cell, and keeps the one whose
# figure, which the command measure returns, lies nearest the target. One cell
# of a single kind moved the tx sinks by about 25 ps. Returns the kept master
# and its figure's distance from the target.
proc choose_delay_cell {cell measure target} {
  global delay_cells
  set best_master ""
  set best_error  ""
  foreach master $delay_cells {
    replace_cell $cell $master
    estimate_parasitics -placement
    set error [expr {abs([uplevel #0 $measure] - $target)}]
    if {$best_master eq "" || $error < $best_error} {
      set best_master $master
      set best_error  $error
    }
  }
  replace_cell $cell $best_master
  estimate_parasitics -placement
  return [list $best_master $best_error]
}

proc tx_offset_only {} {
  return [lindex [tx_offset] 0]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Divider output
# ----------------------------------------------------------------------------
# The divider's output register, the inverter behind its QN and the transmit
# mux are timed as clock cells. Fast cells there keep the transmit tree within
# reach of the core tree.
set db [ord::get_db]
set tx_mux [$block findInst $tx_mux_instance]
$tx_mux swapMaster [$db findMaster $tx_mux_master]
set divider_output ""
foreach iterm [$tx_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match $divider_pattern [$inst getName]]} {
      set divider_output $inst
      break
    }
    if {![string match INV* [[$inst getMaster] getName]]} {
      break
    }
    $inst swapMaster [$db findMaster $divider_inverter]
    set net [[$inst findITerm A] getNet]
  }
}
if {$divider_output eq ""} {
  fail "no divider register found behind $tx_mux_instance"
}
$divider_output swapMaster [$db findMaster $divider_flop_master]
puts "divider output [$divider_output getName] is [[$divider_output getMaster] getName]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis \
  -buf_list      $cts_buffers \
  -root_buf      $cts_root_buffer \
  -max_skew      $cts_max_skew \
  -max_slew      $cts_max_slew \
  -no_gate_clones
swap_leaf_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider on the core trunk
# ----------------------------------------------------------------------------
# The divider is clocked from the net at the core root mux, ahead of the
# balanced levels, so that the transmit tree below it lands just after the
# mean core sink. Delay cells in front of the divider then set the offset.
set root_iterm [$block findITerm $core_mux_pin]
set root_net   [$root_iterm getNet]
set divider_pins {}
foreach inst [$block getInsts] {
  if {![string match $divider_pattern [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      $iterm disconnect
      $iterm connect $root_net
      lappend divider_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set divider_inst $inst
    }
  }
}
if {[llength $divider_pins] != 3} {
  fail "expected the three divider flops, found [llength $divider_pins] clock pins"
}

# The divider and the root of the transmit tree stand beside the root mux,
# whose net clocks the divider. Left near the transmit tree's root, 46 um
# away, the divider's wire slowed the root mux and the whole core tree by
# 21 ps; moving the divider alone moved that wire onto the transmit path
# (run r46). The cells on the divider's output and the transmit mux's
# output go along.
lassign [[$block findInst [lindex [split $core_mux_pin /] 0]] getLocation] root_x root_y
set moved [list $tx_mux]
foreach inst [$block getInsts] {
  if {[string match $divider_pattern [$inst getName]]} {
    lappend moved $inst
  }
}
foreach net [list [[$divider_output findITerm QN] getNet] [[$tx_mux findITerm Y] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $moved [$iterm getInst]] < 0} {
      lappend moved [$iterm getInst]
    }
  }
}
foreach inst $moved {
  $inst setLocation $root_x $root_y
}
detailed_placement
estimate_parasitics -placement

lassign [$divider_inst getLocation] divider_x divider_y
set delay_count 0
lassign [tx_offset] offset core_mean tx_mean
puts "divider on the trunk: tx sinks [format %.1f $offset] ps after the core mean"

# Where the tx tree lands too late, delay cells go ahead of the core tree's
# first buffer instead, behind the divider's tap, and hold the core sinks back.
set core_root_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match $divider_pattern [[$iterm getInst] getName]]} {
    lappend core_root_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set core_delay_count 0
while {$offset > $tx_offset_max && $core_delay_count < $delay_cells_max} {
  set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $core_root_pins \
              -location [list [expr {$divider_x / 1000.0}] [expr {$divider_y / 1000.0}]] \
              -buffer_name core_delay -net_name core_delayed_clock]
  incr core_delay_count
  lassign [choose_delay_cell $cell tx_offset_only $tx_offset_target] master error
  if {$error >= abs($offset - $tx_offset_target)} {
    remove_buffers [get_full_name $cell]
    estimate_parasitics -placement
    lassign [tx_offset] offset core_mean tx_mean
    break
  }
  set_dont_touch $cell
  lassign [tx_offset] offset core_mean tx_mean
  puts [format "core delay cell %d as %s: tx sinks %.1f ps after the core mean" $core_delay_count $master $offset]
  set core_root_pins [list [get_pins [get_full_name $cell]/A]]
}
puts "core delay cells: $core_delay_count, tx sinks [format %.1f $offset] ps after the core mean"
while {$offset < $tx_offset_min && $delay_count < $delay_cells_max} {
  set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $divider_pins \
              -location [list [expr {$divider_x / 1000.0}] [expr {$divider_y / 1000.0}]] \
              -buffer_name divider_delay -net_name divider_clock]
  incr delay_count
  lassign [choose_delay_cell $cell tx_offset_only $tx_offset_target] master error
  set_dont_touch $cell
  lassign [tx_offset] offset core_mean tx_mean
  puts [format "divider delay cell %d as %s: tx sinks %.1f ps after the core mean" $delay_count $master $offset]
}
puts "divider delay cells: $delay_count, tx sinks [format %.1f $offset] ps after the core mean"
if {$offset < 0 || $offset > 40} {
  puts "FLOW WARNING: tx offset [format %.1f $offset] ps is outside 0 to 40 ps"
}

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pins, fed from the
# ungated core tree net that, with the buffer and the way to it, lands
# nearest the mean core sink less the lead, within the registers' spread.
# The buffer keeps the macros' pin load off the register tree.
set tree_nets {}
walk_nets $root_net iterm {
  set reached {}
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$iterm isOutputSignal] && ![$master isSequential] && ![string match ICG* [$master getName]]
      && [$master getType] eq "CORE"} {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend reached [$out getNet]
        lappend tree_nets [list [$out getNet] $inst [$master getName] [$out getMTerm]]
      }
    }
  }
  set reached
}
set core_mean [mean_arrival [register_clock_pins core_clk]]
set target [expr {$core_mean - $macro_clock_lead - $macro_buffer_delay}]
set taps {}
foreach entry $tree_nets {
  lassign $entry net inst master mterm
  if {![string match BUF* $master]} {
    continue
  }
  set arrival [get_property [sta::find_pin "[$inst getName]/[$mterm getName]"] arrival_max_rise]
  lassign [$inst getLocation] x y
  lappend taps [list $net $arrival $x $y]
}
if {![llength $taps]} {
  fail "no buffered net on the ungated core tree"
}
puts "macro taps: [llength $taps] buffered core tree nets, target arrival [format %.1f $target] ps"

set macro_insts {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {[lsearch -exact $macro_insts $inst] < 0} {
    lappend macro_insts $inst
  }
}
set buffer_master [$db findMaster $macro_clock_buffer]
set dbu [$block getDefUnits]
set tap_use [dict create]
set index 0
foreach inst $macro_insts {
  set box [[$inst findITerm rclk] getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best ""
  set reach $macro_tap_reach
  while {$best eq ""} {
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance > $reach} {
        continue
      }
      if {[dict exists $tap_use $net] && [dict get $tap_use $net] >= $macro_taps_per_net} {
        continue
      }
      set cost [expr {abs($arrival - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    set reach [expr {$reach * 1.5}]
  }
  dict incr tap_use $best
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation [expr {$pin_x - int($macro_buffer_offset * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block macro_clock_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $macro_net
  }
  incr index
}
global_connect
for {set i 0} {$i < $index} {incr i} {
  set_dont_touch [get_cells macro_clock_buffer_$i]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Holding registers
# ----------------------------------------------------------------------------
# A port's holding registers sit behind its holding clock gate, which the
# tree builder clocks early, while the launch flops that they feed hang on
# the transmit tree, which lands after the core mean. Those short paths then
# need hold cells by the hundred. Delay cells ahead of the gate's clock pin
# bring the holding registers to the launch flops; the check stage into the
# holding registers gains the same time.
proc clock_pins_of {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    lappend pins [get_pins [get_full_name $cell]/CLK]
  }
  return $pins
}

proc holding_gap {port} {
  global holding_registers launch_registers
  set holding [mean_arrival [clock_pins_of [format $holding_registers $port]]]
  set launch  [mean_arrival [clock_pins_of [format $launch_registers $port]]]
  return [expr {$holding - $launch}]
}

foreach port {0 1 2} {
  set gate [format $holding_gate $port]
  if {[llength [get_cells -quiet $gate]] != 1
      || ![llength [clock_pins_of [format $holding_registers $port]]]
      || ![llength [clock_pins_of [format $launch_registers $port]]]} {
    fail "port $port: holding gate or registers not found"
  }
  set gap [holding_gap $port]
  puts [format "port %d: holding registers %.1f ps after the launch flops" $port $gap]
  set count 0
  while {$gap < -$holding_gap_tolerance && $count < $delay_cells_max} {
    lassign [[sta::sta_to_db_inst [get_cells $gate]] getLocation] gate_x gate_y
    set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $gate/CLK] \
                -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
                -buffer_name holding_delay_$port -net_name holding_clock_$port]
    incr count
    lassign [choose_delay_cell $cell [list holding_gap $port] 0.0] master error
    # A cell that brings the gap no nearer zero is taken out again.
    if {$error >= abs($gap)} {
      remove_buffers [get_full_name $cell]
      estimate_parasitics -placement
      puts [format "port %d: no delay cell brings the gap nearer zero" $port]
      break
    }
    set_dont_touch $cell
    set gap [holding_gap $port]
    puts [format "port %d: holding delay cell %d as %s, holding registers %.1f ps after the launch flops" \
            $port $count $master $gap]
  }
}

# ----------------------------------------------------------------------------
# Gated launch leaves
# ----------------------------------------------------------------------------
# Some registers behind small clock gates feed registers of the same clock
# over a single gate, a path shorter than the hold uncertainty and margin.
# Where the tree gathered such gates on leaf nets of their own, a delay cell
# ahead of the leaf buffer lets those registers launch after the registers
# that they feed, and the paths need no hold cells (run r33: the 300
# slot_list registers of map_derive took 90 to 346 of them).
proc gated_lead {launch_pins capture_pins} {
  return [expr {[mean_arrival $launch_pins] - [mean_arrival $capture_pins]}]
}

proc registers_below {net} {
  set pins {}
  walk_nets $net iterm {
    set reached {}
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal]} {
      if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend reached [$out getNet]
          }
        }
      } elseif {[$master isSequential] && [$iterm isClocked]} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set reached
  }
  return $pins
}

foreach {gate_pattern capture_pattern} $gated_launch_groups {
  set capture_pins [clock_pins_of $capture_pattern]
  set gates [get_cells -quiet $gate_pattern]
  if {![llength $capture_pins] || ![llength $gates]} {
    fail "gated launch group $gate_pattern: no gates or no capture registers"
  }
  # Leaf nets whose loads are all gates of the group
  set leaf_nets {}
  foreach gate $gates {
    set net [[[sta::sta_to_db_inst $gate] findITerm CLK] getNet]
    if {[lsearch -exact $leaf_nets $net] >= 0} {
      continue
    }
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match $gate_pattern [[$iterm getInst] getName]]} {
        set own 0
      }
    }
    if {$own} {
      lappend leaf_nets $net
    }
  }
  foreach net $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set launch_pins [registers_below $net]
    if {![llength $launch_pins]} {
      continue
    }
    set lead [gated_lead $launch_pins $capture_pins]
    if {$lead >= $gated_launch_lead_min} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] \
                -load_pins [get_pins [string map {\\ {}} [$driver getName]]/A] \
                -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
                -buffer_name gated_launch_delay -net_name gated_launch_clock]
    lassign [choose_delay_cell $cell [list gated_lead $launch_pins $capture_pins] $gated_launch_lead] \
      master error
    set_dont_touch $cell
    puts [format "leaf %s: %d gated registers %.1f ps after the capture registers, now %.1f with %s" \
            [$net getName] [llength $launch_pins] $lead \
            [gated_lead $launch_pins $capture_pins] $master]
  }
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# The forwarded-clock driver from the RTL is matched to the launch flops'
# clock-to-output delay, but its slew at the port passes 100 ps. It becomes
# a buffer strong enough for the port, and a hold cell ahead of it restores
# the delay. The hold cell may sit away from the crowded top row.
foreach port {0 1 2} {
  set driver [$block findInst [string map [list PORT $port] $forward_driver_instance]]
  if {$driver eq "NULL"} {
    fail "no forwarded-clock driver for port $port"
  }
  $driver swapMaster [$db findMaster $forward_driver]
  lassign [$driver getLocation] x y
  set delay [insert_buffer -buffer_cell $forward_delay \
               -load_pins [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"] \
               -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
               -buffer_name forward_delay_$port -net_name forward_delay_$port]
  set_dont_touch $delay
}

# scan_clk reaches the root muxes through a small tree of its own: a leaf
# buffer for each group of nearby muxes and a hub that feeds the leaves.
# Design repair left a chain on this net that is removed first.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_net [[[lindex [$scan_port_net getITerms] 0] getInst] findITerm Y]
set scan_net [$scan_net getNet]
set repair_buffers {}
walk_nets $scan_net iterm {
  set reached {}
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend repair_buffers [$inst getName]
    lappend reached [[$inst findITerm Y] getNet]
  }
  set reached
}
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / 1000.0}]
    set sum_y [expr {$sum_y + $y / 1000.0}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set leaf_pins {}
set scan_clock_cells {}
set index 0
foreach group $scan_clock_groups {
  set pins {}
  foreach mux $group {
    lappend pins [get_pins $mux/$scan_clock_mux_pin]
  }
  set leaf [insert_buffer -buffer_cell $scan_clock_leaf -load_pins $pins -location [centroid $pins] \
              -buffer_name scan_clock_leaf_$index -net_name scan_clock_leaf_$index]
  lappend scan_clock_cells $leaf
  lappend leaf_pins [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
  incr index
}
lappend scan_clock_cells [insert_buffer -buffer_cell $scan_clock_hub -load_pins $leaf_pins \
                           -location [centroid $leaf_pins] -buffer_name scan_clock_hub -net_name scan_clock_hub]

# scan_clk is no clock in func, so timing repair would take these buffers
# out again.
foreach cell $scan_clock_cells {
  set_dont_touch $cell
}
estimate_parasitics -placement

# A clock gate whose own net passes the slew target is sized up, one step at
# a time. The target leaves room for the extracted wires.
set resized 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set inst [sta::sta_to_db_inst $gate]
  set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set master [[$inst getMaster] getName]
  set step [lsearch -exact $clock_gate_sizes [regsub {_ASAP7.*} $master {}]]
  if {$worst > $clock_slew_target && $step >= 0 && $step < [llength $clock_gate_sizes] - 1} {
    set bigger [lindex $clock_gate_sizes [expr {$step + 1}]][regsub {^[^_]*} $master {}]
    $inst swapMaster [$db findMaster $bigger]
    puts [format "clock gate %s: %.1f ps, now %s" [$inst getName] $worst $bigger]
    incr resized
  }
}
puts "clock gates sized up: $resized"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The SDC is read again behind the tree, so that port budgets that count
# from the mean clock arrival see the built tree.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
remove_series_repairs
estimate_parasitics -placement
repair_design_with_scan_enable

# The early side of the transmit window is repaired to the window itself.
# The hold margin stands for the fast corner on register paths, and there
# the data and the forwarded clock both speed up. The SDC is read again after.
foreach port {0 1 2} {
  set outputs [get_ports [list tx${port}_data* tx${port}_valid tx${port}_cal]]
  set_output_delay -clock tx_clk$port -min [expr {$transmit_window + $hold_margin}] $outputs
}
repair_hold $hold_margin
read_constraints
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement after the tree is not legal: $message"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set clock_report [open [file join $report_dir 7_clock.clocks.rpt] w]
foreach clock {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 ring_clk} {
  set pins [register_clock_pins $clock]
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts $clock_report [format "%-9s sinks %5d  arrival %6.1f to %6.1f ps  mean %6.1f ps" $clock \
    [llength $pins] [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $pins]]
}
lassign [tx_offset] offset core_mean tx_mean
puts $clock_report [format "tx sinks after the core mean %6.1f ps (%d delay cells)" $offset $delay_count]
set macro_arrivals {}
foreach inst $macro_insts {
  lappend macro_arrivals [get_property [sta::find_pin "[$inst getName]/rclk"] arrival_max_rise]
}
set macro_arrivals [lsort -real $macro_arrivals]
puts $clock_report [format "macro rclk arrival %6.1f to %6.1f ps" [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
close $clock_report
puts [exec cat [file join $report_dir 7_clock.clocks.rpt]]

report_worst_slack -max > [file join $report_dir 7_clock.wns.rpt]
report_worst_slack -min > [file join $report_dir 7_clock.hold.rpt]
report_tns > [file join $report_dir 7_clock.tns.rpt]
report_checks -path_delay max -group_path_count $report_path_count \
  > [file join $report_dir 7_clock.paths.rpt]
report_checks -path_delay min -group_path_count $report_path_count \
  > [file join $report_dir 7_clock.hold_paths.rpt]

save_stage 7_clock
