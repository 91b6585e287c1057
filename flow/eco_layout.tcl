# ----------------------------------------------------------------------------
# eco_layout.tcl : functional patch on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/routed_common.tcl

set block [ord::get_db_block]
set stage $::env(ECO_STAGE)
set step  $::env(ECO_STEP)
set tag   $::env(ECO_TAG)
set_propagated_clock [all_clocks]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

proc is_fill {inst} {
  return [string match {FILLER*} [[$inst getMaster] getName]] || \
         [string match {DECAP*} [[$inst getMaster] getName]]
}

# Fill and decap of every row, west to east, as {x1 x2 inst}, by the row's
# lower edge
proc index_fill {} {
  set ::eco_row_fill [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      set box [$inst getBBox]
      dict lappend ::eco_row_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y fill} $::eco_row_fill {
    dict set ::eco_row_fill $y [lsort -integer -index 0 $fill]
  }
}

proc row_fill {row} {
  set y [[$row getBBox] yMin]
  if {[dict exists $::eco_row_fill $y]} {
    return [dict get $::eco_row_fill $y]
  }
  return {}
}

# The island region that holds a point, or none. A new cell whose pins
# centre in an island joins its group, and any other stays outside every
# island, as the placer requires.
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

proc fits_region {region x1 x2 y1 y2} {
  foreach other [[ord::get_db_block] getRegions] {
    foreach box [$other getBoundaries] {
      set inside [expr {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]}]
      set apart [expr {$x2 <= [$box xMin] || $x1 >= [$box xMax] || $y2 <= [$box yMin] || $y1 >= [$box yMax]}]
      if {$other eq $region && !$inside} {
        return 0
      }
      if {$other ne $region && !$apart} {
        return 0
      }
    }
  }
  return 1
}

# A new cell goes where fill next to its target point is wide enough. Only
# that fill is taken out, so no other cell moves, and the gap left over is
# filled again afterwards.
proc make_room {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set region [region_at $x $y]
  if {$region ne "NULL"} {
    [$block findGroup [$region getName]] addInst $inst
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_y - $y) > 4 * [$row_box dy]} {
      continue
    }
    set fill [row_fill $row]
    for {set first 0} {$first < [llength $fill]} {incr first} {
      set x1 [lindex $fill $first 0]
      set x2 $x1
      set last $first
      while {$last < [llength $fill] && [lindex $fill $last 0] == $x2 && $x2 - $x1 < $width} {
        set x2 [lindex $fill $last 1]
        incr last
      }
      if {$x2 - $x1 < $width} {
        continue
      }
      if {![fits_region $region $x1 [expr {$x1 + $width}] [$row_box yMin] [$row_box yMax]]} {
        continue
      }
      set distance [expr {abs($x1 + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $x1 [lrange $fill $first [expr {$last - 1}]]]
      }
    }
  }
  if {$best eq ""} {
    fail "no room for [$inst getName] near ($x, $y)"
  }
  lassign $best distance row x1 taken
  set row_y [[$row getBBox] yMin]
  set kept {}
  foreach entry [dict get $::eco_row_fill $row_y] {
    if {[lsearch -exact $taken $entry] < 0} {
      lappend kept $entry
    }
  }
  dict set ::eco_row_fill $row_y $kept
  foreach entry $taken {
    lappend ::eco_fill_removed [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x1 [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  puts "eco: [$inst getName] at ([expr {$x1 / 1000.0}], [expr {[[$row getBBox] yMin] / 1000.0}]) in place of [llength $taken] fill cells"
}

# Centre of the cells that a cell connects to, leaving out nets of more
# than ten pins (resets, enables), whose pins lie all over the block
proc pin_centre {inst {fanout_limit 10}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count && $fanout_limit < 1000000} {
    return [pin_centre $inst 1000000]
  }
  if {!$count} {
    fail "[$inst getName] connects to no placed cell"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new register goes beside the register before it in its chain, which
# shares its clock leaf; other cells go to the centre of their pins.
proc target_of {inst} {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL"} {
    set net [$scan_input getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
        return [[$iterm getInst] getLocation]
      }
    }
  }
  return [pin_centre $inst]
}

# Cells created since the start of this step, placed next to their pins
proc place_new_cells {new_cells} {
  set ::eco_fill_removed {}
  index_fill
  foreach inst $new_cells {
    lassign [target_of $inst] x y
    make_room $inst $x $y
  }
  puts "eco: [llength $new_cells] cells placed, [llength $::eco_fill_removed] fill cells taken out"
}

# Start cells that the placer could move are locked meanwhile.
proc lock_start_cells {} {
  global start_cells
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked [$inst getName]
    }
  }
}

proc unlock_start_cells {} {
  set block [ord::get_db_block]
  foreach name $::eco_locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
read_extraction $stage.before
report_worst_slack -min > [file join $report_dir $stage.hold_before.rpt]
global_route -start_incremental

set ::eco_new_cells {}
set ::eco_dead_nets {}
set ::eco_touched_nets {}
if {$step eq "patch"} {
  source $::env(ECO_PATCH)

  # A net whose pins changed is routed again whole.
  set rerouted 0
  foreach net [lsort -unique $::eco_touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: wires of $rerouted changed nets taken off"

  foreach net [lsort -unique $::eco_dead_nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
} else {
  repair_hold $final_hold_margin
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
lock_start_cells
place_new_cells $new_cells
foreach inst $new_cells {
  set ::eco_target([$inst getName]) [$inst getLocation]
}
detailed_placement
foreach inst $new_cells {
  if {[$inst getLocation] ne $::eco_target([$inst getName])} {
    puts "eco: [$inst getName] moved by the placer from $::eco_target([$inst getName]) to [$inst getLocation]"
  }
}
filler_placement -prefix ${tag}_${step}_FILL_ $fill_cells
unlock_start_cells
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc [file join $report_dir $stage.drc.rpt] \
  -droute_end_iter $route_iterations
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement after the change is not legal: $message"
}
check_supply_pins

write_routed_stage $stage $::env(ECO_FINAL)
