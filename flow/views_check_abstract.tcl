# ----------------------------------------------------------------------------
# views_check_abstract.tcl : LEF pins and obstructions against the interface
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pin_order.tcl
foreach stage {design floorplan} {
  source $flow_dir/settings/$stage.tcl
}

set lef_file $::env(VIEWS_LEF)
if {![file exists $lef_file]} {
  puts "CHECK FAIL: no abstract $lef_file"
  exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
if {$master eq "NULL"} {
  puts "CHECK FAIL: $lef_file has no macro $::env(DESIGN_TOP)"
  exit 1
}

set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
source $flow_dir/check_common.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin as its layers and the centre of its shapes, in um
set pins [dict create]
foreach mterm [$master getMTerms] {
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    check 0 "pin [$mterm getName] has no shape"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set pins [$mterm getName] [list [lsort -unique $layers] $x $y [$mterm getSigType]]
}

proc edge_of {x y} {
  global width height
  set distances [list [list north [expr {$height - $y}]] [list south $y] \
    [list west $x] [list east [expr {$width - $x}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Pins of one edge in the given order, each further along the axis in the
# given direction than the last, with the layers alternating from the first
proc check_order {edge names axis layers {direction 1} {start ""} {low ""} {high ""}} {
  global pins
  set last $start
  set misplaced {}
  set index 0
  foreach name $names {
    if {![dict exists $pins $name]} {
      check 0 "port $name has no pin"
      incr index
      continue
    }
    lassign [dict get $pins $name] pin_layers x y
    set position [expr {$direction * ($axis eq "x" ? $x : $y)}]
    set layer [lindex $layers [expr {$index % 2}]]
    if {[edge_of $x $y] ne $edge || $pin_layers ne [list $layer]
        || ($last ne "" && $position <= $last)
        || ($low ne "" && ($position < $low || $position > $high))} {
      lappend misplaced $name
    }
    set last $position
    incr index
  }
  check {[llength $misplaced] == 0} \
    "[llength $misplaced] pins off the $edge edge, their layer or their order, first [lindex $misplaced 0]"
  return [llength $names]
}

# North: ports 0 to 2 from west to east, each in its third of the core width
set core_x0 $core_margin
set port_span [expr {($width - 2 * $core_margin) / 3.0}]
set checked 0
for {set port 0} {$port < 3} {incr port} {
  set order [north_pin_order $port]
  set low [expr {$core_x0 + $port * $port_span}]
  incr checked [check_order north $order x $north_layers 1 "" $low [expr {$low + $port_span}]]
}

# West and east: the ring from south to north, each bit level with its twin
set west_order [ring_pin_order west]
set east_order [ring_pin_order east]
incr checked [check_order west $west_order y $side_layers]
incr checked [check_order east $east_order y $side_layers]
set off_level {}
foreach name $east_order {
  set twin [string map {ring_out ring_in} $name]
  if {[dict exists $pins $name] && [dict exists $pins $twin]
      && abs([lindex [dict get $pins $name] 2] - [lindex [dict get $pins $twin] 2]) >= 0.001} {
    lappend off_level [format "%s %+.3f um" $name [expr {[lindex [dict get $pins $name] 2] - [lindex [dict get $pins $twin] 2]}]]
  }
}
check {[llength $off_level] == 0} \
  "[llength $off_level] east pins are not level with their west twins, first [lindex $off_level 0]"

# South: core_clk at the middle on M7, the others outward from it, the k-th
# on M7 when k is odd
set west_south [list core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 scan_clk scan_en test_mode]
set east_south {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend west_south "scan_in\[$bit\]"
  lappend east_south "scan_out\[$bit\]"
}
set south_layers [lreverse $north_layers]
incr checked [check_order south core_clk x [lrange $south_layers 0 0]]
lassign [dict get $pins core_clk] clock_layers clock_x
check {abs($clock_x - $width / 2.0) <= 1.0} [format "core_clk at x %.3f um, middle %.3f um" $clock_x [expr {$width / 2.0}]]
incr checked [check_order south $west_south x $south_layers -1 [expr {-$clock_x}]]
incr checked [check_order south $east_south x $south_layers 1 $clock_x]

# Supplies on the strap layers, and no port left over
set supplies 0
dict for {name pin} $pins {
  lassign $pin pin_layers x y type
  if {$type in {POWER GROUND}} {
    check {[llength $pin_layers] == 1 && [lsearch $supply_layers [lindex $pin_layers 0]] >= 0} \
      "supply $name on $pin_layers, expected [join $supply_layers { or }]"
    incr supplies
  }
}
check {$supplies == 2} "$supplies supply pins, expected VDD and VSS"
check {[dict size $pins] == $checked + $supplies} \
  "[dict size $pins] pins, the interface places [expr {$checked + $supplies}]"
puts "pins: $checked signal pins and $supplies supplies checked"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Each layer from M1 to M9 must be blocked over the whole outline, so that
# the chip reaches the block only through its pins.
proc covered_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i])
                                 * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend blocked $layer [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set outline [expr {$width * $height}]
for {set level 1} {$level <= 9} {incr level} {
  set layer M$level
  set area [expr {[dict exists $blocked $layer] ? [covered_area [dict get $blocked $layer]] : 0.0}]
  check {$area >= $outline - 0.001} [format "%s obstructions cover %.1f of %.1f um2" $layer $area $outline]
}

if {$faults} {
  puts "CHECK FAIL: $lef_file, $faults faults"
  exit 1
}
puts "CHECK PASS: $lef_file, [format {%.3f x %.3f um} $width $height]"
