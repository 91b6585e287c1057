# ----------------------------------------------------------------------------
# check_layout.tcl : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pin_order.tcl
foreach stage {design floorplan power scan place} {
  source $flow_dir/settings/$stage.tcl
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
source $flow_dir/check_common.tcl

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# The rows under the macro band are removed, so the core is taken as the
# die less the flow's margin rather than as the rows' extent.
set die  [$block getDieArea]
set core_x0 [expr {[um [$die xMin]] + $core_margin}]
set core_y0 [expr {[um [$die yMin]] + $core_margin}]
set core_x1 [expr {[um [$die xMax]] - $core_margin}]
set core_y1 [expr {[um [$die yMax]] - $core_margin}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - $core_aspect) <= 0.05 * $core_aspect} \
  [format "core aspect %.3f, target %.1f" $aspect $core_aspect]

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells  {}
set taps   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[string match CORE* [$master getType]]} {
    lappend cells $inst
  }
  set cell_area [expr {$cell_area + $area}]
  check {[$inst isPlaced]} "[plain_name $inst] is not placed"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.3f x %.3f um)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height]
check {$utilization >= $core_utilization - 0.02 && $utilization <= $placed_utilization_max} \
  [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($core_utilization - 0.02)}] [expr {100 * $placed_utilization_max}]]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
check {[llength $macros] == 20} "[llength $macros] macros, expected 20"
set expected_orient {R0 MY R0 MY R0}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box xMax]] $inst]
}
set boxes [lsort -real -index 0 $boxes]
set slot 0
foreach entry $boxes {
  lassign $entry x0 x1 inst
  set name [plain_name $inst]
  set copy  [expr {$slot / 5}]
  set index [expr {$slot % 5}]
  check {[regexp $macro_name_regexp [$inst getName] -> named_copy named_index]
         && $named_copy == $copy && $named_index == $index} \
    "$name sits in slot of copy $copy macro $index"
  check {[$inst getOrient] eq [lindex $expected_orient $index]} \
    "$name is [$inst getOrient], expected [lindex $expected_orient $index]"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
  check {abs([um [[$inst getBBox] yMin]] - $core_y0) <= 0.05} "$name is not flush with the south core edge"
  check {[um [[$inst getBBox] yMax]] <= $core_y0 + $macro_row_top} "$name reaches above the macro band"

  # The pin edge must face a channel of at least the minimum width.
  if {[$inst getOrient] eq "R0"} {
    set neighbour [expr {$slot > 0 ? [lindex $boxes [expr {$slot - 1}] 1] : $core_x0}]
    set channel [expr {$x0 - $neighbour}]
  } else {
    set neighbour [expr {$slot < 19 ? [lindex $boxes [expr {$slot + 1}] 0] : $core_x1}]
    set channel [expr {$neighbour - $x1}]
  }
  check {$channel >= $macro_channel_min - 0.001} [format "%s faces a channel of %.3f um" $name $channel]
  incr slot
}
set gap_west [lindex $boxes 9 1]
set gap_east [lindex $boxes 10 0]
set die_center [expr {[um [$die xMax]] / 2.0}]
check {$gap_west < $die_center && $gap_east > $die_center} "the centre gap does not hold the die centre"

# ----------------------------------------------------------------------------
# Keep-outs and islands
# ----------------------------------------------------------------------------
set band_top [expr {$core_y0 + $macro_row_top}]
set band_cells 0
foreach inst [concat $cells $taps] {
  if {[um [[$inst getBBox] yMin]] < $band_top} {
    incr band_cells
  }
}
check {$band_cells == 0} "$band_cells cells lie in the macro band"

set port_span [expr {$core_width / 3.0}]
for {set port 0} {$port < 3} {incr port} {
  set region [$block findRegion island$port]
  check {$region ne "NULL"} "island $port is missing"
  if {$region eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set span_x0 [expr {$core_x0 + $port * $port_span}]
  check {[um [$box xMin]] >= $span_x0 && [um [$box xMax]] <= $span_x0 + $port_span} \
    "island $port leaves its port's pin span"
  check {abs([um [$box yMax]] - $core_y1) <= 0.01} "island $port is not against the north edge"
  set outside 0
  set members 0
  foreach inst $cells {
    set name [plain_name $inst]
    foreach pattern $island_patterns {
      if {[string match [format $pattern $port] $name]} {
        incr members
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < [$box xMin] || [$cell_box xMax] > [$box xMax]
            || [$cell_box yMin] < [$box yMin] || [$cell_box yMax] > [$box yMax]} {
          incr outside
        }
      }
    }
  }
  check {$members > 0} "island $port has no members"
  check {$outside == 0} "$outside cells of island $port lie outside it"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
foreach tap $taps {
  lassign [$tap getLocation] x y
  lappend tap_rows($y) $x
}
set far 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  set nearest 1e9
  foreach row_y [list $y [expr {$y - round($row_height * $dbu)}] [expr {$y + round($row_height * $dbu)}]] {
    if {![info exists tap_rows($row_y)]} {
      continue
    }
    foreach tap_x $tap_rows($row_y) {
      set nearest [expr {min($nearest, abs($tap_x - $x))}]
    }
  }
  if {[um $nearest] > $tap_rule_distance} {
    incr far
  }
}
check {$far == 0} "$far cells lie more than $tap_rule_distance um from a tap"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]]
}

proc edge_of {x y} {
  global die
  set width  [um [$die xMax]]
  set height [um [$die yMax]]
  set distances [list [list north [expr {$height - $y}]] [list south $y] \
    [list west $x] [list east [expr {$width - $x}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

set north_count 0
for {set port 0} {$port < 3} {incr port} {
  set order [north_pin_order $port]
  set last_x -1
  set misplaced 0
  foreach name $order {
    set place [pin_place $name]
    if {$place eq ""} {
      check 0 "port $name has no pin"
      continue
    }
    lassign $place x y layer
    if {[edge_of $x $y] ne "north" || [lsearch $north_layers $layer] < 0 || $x <= $last_x
        || $x < $core_x0 + $port * $port_span || $x > $core_x0 + ($port + 1) * $port_span} {
      incr misplaced
    }
    set last_x $x
    incr north_count
  }
  check {$misplaced == 0} "$misplaced pins of port $port are off the north edge, its span or its order"
}
check {$north_count == 1602} "$north_count north pins, expected 1602"

set sides_wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set place [pin_place $name]
  if {$place eq ""} {
    check 0 "port $name has no pin"
    continue
  }
  lassign $place x y layer
  set edge [edge_of $x $y]
  if {[regexp {^(rx|tx)\d_|^(rx|tx)_clk\d$} $name]} {
    continue
  } elseif {[regexp {^ring_in_|^ring_clk$|^ring_rst_n$} $name]} {
    set expected west
  } elseif {[regexp {^ring_out_} $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$edge ne $expected} {
    puts "  $name on the $edge edge, expected $expected"
    incr sides_wrong
  }
  if {$expected eq "south" && ($x < $gap_west || $x > $gap_east)} {
    puts "  $name lies outside the centre gap"
    incr sides_wrong
  }
}
check {$sides_wrong == 0} "$sides_wrong ports on the wrong edge"
lassign [pin_place core_clk] clock_x
check {abs($clock_x - $die_center) <= 1.0} [format "core_clk at x %.3f um, die centre %.3f um" $clock_x $die_center]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
check {$signal_layers eq {M2 M7}} "signal layers $signal_layers, expected M2 to M7"
check {$clock_layers eq {M2 M7}} "clock layers $clock_layers, expected M2 to M7"
check {$supply_layers eq {M8 M9}} "supply layers $supply_layers, expected M8 and M9"
# Short pads of the via stacks may lie on M3 to M7, straps may not.
set strap_layers [list M1 M2 {*}$supply_layers]
set wrong_straps 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [lsearch $strap_layers [[$box getTechLayer] getName]] >= 0} {
          continue
        }
        if {[um [expr {max([$box getDX], [$box getDY])}]] > 2 * $m9_width} {
          incr wrong_straps
        }
      }
    }
  }
}
check {$wrong_straps == 0} "$wrong_straps supply straps outside M1, M2, M8 and M9"
set high_wires 0
set top_routing [[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "$high_wires signal wires above [lindex $signal_layers end]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan inputs and ports on a net, also behind the buffers that repair put in
proc load_of {net pin_names {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port*" [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {[lsearch $pin_names $pin] >= 0 && ($pin ne "D" || [string match DLL* $master])} {
      lappend found $iterm
    } elseif {$depth < 8 && $pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[load_of $output $pin_names [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc clock_net_root {net} {
  global root_cache
  if {![info exists root_cache($net)]} {
    set root_cache($net) [clock_root_of $net]
  }
  return $root_cache($net)
}

proc clock_root_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      INV* - BUF* - HB* { set net [[$inst findITerm A] getNet] }
      ICG*              { set net [[$inst findITerm CLK] getNet] }
      AO22*             { set net [[$inst findITerm A1] getNet] }
      default           { return [$inst getName] }
    }
  }
  return ""
}

# Repair buffers the scan enable with buffers and inverter pairs, so each
# SE pin is traced back to the port with an even number of inversions.
proc from_port {net port} {
  global enable_cache
  if {[info exists enable_cache($net)]} {
    return $enable_cache($net)
  }
  set start $net
  set enable_cache($start) [port_behind $net $port]
  return $enable_cache($start)
}

proc port_behind {net port} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ [string match INV* $master]}]
      }
    }
    set net $next
  }
  return 0
}

set scan_flops 0
set enable_open 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  }
  if {[string match SDF* $master] || [string match ICG* $master]} {
    if {![from_port [[$inst findITerm SE] getNet] $scan_enable_port]} {
      incr enable_open
    }
  }
}
check {$enable_open == 0} "$enable_open scan flops or clock gates have SE off $scan_enable_port"

set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set net [$scan_in getNet]
  set length 0
  set seen_rising 0
  set previous_root ""
  set previous_lockup 0
  set last ""
  set broken ""
  while {$net ne "NULL"} {
    set loads [load_of $net {SI D}]
    set ports [lsearch -all -inline -glob [lmap load $loads {expr {[string match *dbBTerm* $load] ? [$load getName] : ""}}] ?*]
    set pins  [lsearch -all -inline -glob $loads *dbITerm*]
    if {[llength $ports]} {
      if {$ports ne [list "$scan_out_port\[$index\]"]} {
        set broken "chain reaches ports $ports"
      }
      break
    }
    if {[llength $pins] != 1} {
      set broken "net [$net getName] reaches [llength $pins] scan inputs"
      break
    }
    set inst [[lindex $pins 0] getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $lockup_master} {
      set previous_lockup 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {![string match SDF* $master]} {
      set broken "net [$net getName] leaves the chain at [plain_name $inst]"
      break
    }
    set falling [string match SDFL* $master]
    if {$falling && $seen_rising} {
      set broken "falling-edge flop [plain_name $inst] follows a rising-edge one"
      break
    }
    set seen_rising [expr {$seen_rising || !$falling}]
    set root [clock_net_root [[$inst findITerm CLK] getNet]]
    if {$previous_root ne "" && $root ne $previous_root && !$previous_lockup} {
      set broken "clock changes at [plain_name $inst] without a lockup latch"
      break
    }
    set previous_root $root
    set previous_lockup 0
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  check {$broken eq ""} "chain $index: $broken"
  check {$length > 0} "chain $index is empty"
  if {$last ne ""} {
    check {![string match $sync_first_stage [plain_name $last]]} \
      "chain $index ends on synchronizer stage [plain_name $last]"
  }
  incr chained $length
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops are on the chains"
puts "scan: $scan_flops flops, $chained on $scan_chain_count chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$faults} {
  puts "CHECK FAIL: $faults faults in $::env(LAYOUT_DEF)"
  exit 1
}
puts "CHECK PASS: $::env(LAYOUT_DEF)"
