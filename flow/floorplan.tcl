# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro row, pins and port islands
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/pin_order.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Scan twin of a plain flop, by the swap map
proc scan_master {master} {
  global db scan_swap_map
  foreach {plain scan} $scan_swap_map {
    if {[regsub "^${plain}(x\\d+_ASAP7_75t_\\w+)$" [$master getName] "${scan}\\1" name]} {
      set twin [$db findMaster $name]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  return $master
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Cell area after the scan swap
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area [scan_master $master]]}]
  }
}
if {[llength $macros] != 20} {
  fail "found [llength $macros] $macro_master instances, expected 20"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_needed [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {sqrt($core_needed / $core_aspect)}]
  set core_width  [expr {$core_height * $core_aspect}]
}
set core_width  [snap $core_width [expr {2 * $site_width}]]
set core_height [snap $core_height [expr {2 * $row_height}]]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
suppress_message PPL 70
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# Copy groups run west to east. Inside a group the pin edge (west in R0)
# of each macro faces a channel: macro 0 alone, macros 1 and 2 and macros
# 3 and 4 as mirrored pairs sharing one channel.
set macro_cell   [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_cell getWidth] / double($dbu)}]
set macro_height [expr {[$macro_cell getHeight] / double($dbu)}]
if {$macro_height > $macro_row_top} {
  fail "macros of $macro_height um do not fit the $macro_row_top um macro band"
}
set group_fixed  [expr {5 * $macro_width + 2 * $macro_back_gap}]
set channel [expr {($core_width - $macro_center_gap_min - 4 * $group_fixed) / 12.0}]
set channel [expr {min($channel, $macro_channel_max)}]
set channel [snap $channel $site_width]
if {$channel < $macro_channel_min} {
  fail "macro channels of $channel um are below $macro_channel_min um; the core is too narrow"
}
set group_width [expr {$group_fixed + 3 * $channel}]
set center_gap  [expr {$core_width - 4 * $group_width}]
puts [format "macro row: channel %.3f um, group %.3f um, center gap %.3f um" \
  $channel $group_width $center_gap]

set macro_offsets [list \
  [list $channel R0] \
  [list [expr {$channel + $macro_width + $macro_back_gap}] MY] \
  [list [expr {2 * $channel + 2 * $macro_width + $macro_back_gap}] R0] \
  [list [expr {2 * $channel + 3 * $macro_width + 2 * $macro_back_gap}] MY] \
  [list [expr {3 * $channel + 4 * $macro_width + 2 * $macro_back_gap}] R0]]

set placed_slots {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $macro_name_regexp $name -> copy index] || $copy > 3 || $index > 4} {
    fail "cannot read copy and macro index from $name"
  }
  if {[lsearch $placed_slots "$copy $index"] >= 0} {
    fail "two macros claim copy $copy macro $index"
  }
  lappend placed_slots "$copy $index"
  if {$copy < 2} {
    set group_x [expr {$core_x0 + $copy * $group_width}]
  } else {
    set group_x [expr {$core_x1 - (4 - $copy) * $group_width}]
  }
  lassign [lindex $macro_offsets $index] offset orientation
  set macro_x [to_dbu [expr {$group_x + $offset}]]
  set pin_edge [expr {$orientation eq "R0" ? $macro_x : $macro_x + [$macro_cell getWidth]}]
  set phase [to_dbu [dict get $macro_pin_phase $orientation]]
  set shift [expr {($pin_edge - $phase) % [to_dbu $macro_pin_period]}]
  set macro_x [expr {$macro_x - $shift}]
  place_macro -macro_name $name -location [list [expr {$macro_x / double($dbu)}] $core_y0] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  copy %d macro %d  %-4s %8.3f %8.3f  %s" $copy $index $orientation \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}] $name]
}

# Legality: inside the core, clear of each other
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [to_dbu $core_x0] || [$box xMax] > [to_dbu $core_x1]
      || [$box yMin] < [to_dbu $core_y0] || [$box yMax] > [to_dbu $core_y1]} {
    fail "[$inst getName] leaves the core"
  }
  lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
}
set boxes [lsort -integer -index 0 $boxes]
for {set index 1} {$index < [llength $boxes]} {incr index} {
  if {[lindex $boxes $index 0] < [lindex $boxes [expr {$index - 1}] 1]} {
    fail "[lindex $boxes $index 2] overlaps [lindex $boxes [expr {$index - 1}] 2]"
  }
}

# The macro band holds no rows, so the channels stay free for the macro
# pins' wiring and every rail above it spans the core for the grid.
set band_top [to_dbu [expr {$core_y0 + $macro_row_top}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_top} {
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc place_edge_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# North: ports 0 to 2 west to east; receive and transmit bits alternate, with
# valid, cal and both clocks in the middle of each port's span.
set port_span [expr {$core_width / 3.0}]
for {set port 0} {$port < 3} {incr port} {
  set order [north_pin_order $port]
  set step [expr {$port_span / [llength $order]}]
  set x [expr {$core_x0 + $port * $port_span + $step / 2.0}]
  set index 0
  foreach name $order {
    place_edge_pin $name [lindex $north_layers [expr {$index % 2}]] $x $die_height
    set x [expr {$x + $step}]
    incr index
  }
}

# West and east: the ring, centred on the ring node's strip
set ring_y [expr {$core_y0 + $ring_pin_y_fraction * $core_height}]
set west_order [ring_pin_order west]
set east_order [ring_pin_order east]
# Each east pin stands level with its west twin, on the same layer, so that
# the ring runs straight through the block.
set y [expr {$ring_y - $side_pin_pitch * ([llength $west_order] - 1) / 2.0}]
set index 0
foreach name $west_order {
  set layer [lindex $side_layers [expr {$index % 2}]]
  place_edge_pin $name $layer 0 $y
  set twin [string map {ring_in ring_out} $name]
  if {[lsearch -exact $east_order $twin] >= 0} {
    place_edge_pin $twin $layer $die_width $y
  }
  set y [expr {$y + $side_pin_pitch}]
  incr index
}

# South: core_clk in the middle of the macro row's centre gap, core and test
# inputs to its west, scan outputs to its east.
set south_x [expr {$die_width / 2.0}]
place_edge_pin core_clk M7 $south_x 0
set west_south [list core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 scan_clk scan_en test_mode]
set east_south {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend west_south "scan_in\[$bit\]"
  lappend east_south "scan_out\[$bit\]"
}
foreach {order direction} [list $west_south -1 $east_south 1] {
  set index 1
  foreach name $order {
    set x [expr {$south_x + $direction * $index * $south_pin_pitch}]
    place_edge_pin $name [lindex $north_layers [expr {$index % 2}]] $x 0
    incr index
  }
}
set south_reach [expr {$south_pin_pitch * (max([llength $west_south], [llength $east_south]) + 1)}]
if {2 * $south_reach > $center_gap} {
  fail "south pins need [expr {2 * $south_reach}] um, the centre gap has $center_gap um"
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Port islands
# ----------------------------------------------------------------------------
# Each island is a fence under its port's pin span, against the north edge,
# with channels between islands for the core's wires and repair buffers.
set island_width [expr {$port_span - $island_gap}]
for {set port 0} {$port < 3} {incr port} {
  set members {}
  set area 0.0
  foreach pattern $island_patterns {
    set pattern [format $pattern $port]
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend members $inst
        set area [expr {$area + [master_area [scan_master [$inst getMaster]]]}]
        incr matched
      }
    }
    if {!$matched} {
      fail "island pattern $pattern matches no instance"
    }
  }
  set height [expr {max($island_height_min, $area / ($island_density * $island_width))}]
  set height [snap $height $row_height]
  set x0 [expr {$core_x0 + $port * $port_span + $island_gap / 2.0}]
  set y1 $core_y1
  set y0 [expr {$y1 - $height}]
  set region [odb::dbRegion_create $block island$port]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu [expr {$x0 + $island_width}]] [to_dbu $y1]
  set group [odb::dbGroup_create $region island$port]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "island %d: %d cells, %.1f um2, %.3f x %.3f um at (%.3f, %.3f), density %.2f" \
    $port [llength $members] $area $island_width $height $x0 $y0 \
    [expr {$area / ($island_width * $height)}]]
}

save_stage 1_floorplan
