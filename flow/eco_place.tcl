# ----------------------------------------------------------------------------
# eco_place.tcl : new cells of an ECO placed in fill sites
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] settings eco.tcl]
source [file join [file dirname [info script]] eco_moves.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
set results_dir $::env(RESULTS_DIR)
set tag $::env(ECO_TAG)
file mkdir $results_dir

proc fail {message} {
  puts "ECO PLACE FAIL: $message"
  exit 1
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

# Orientation as DEF writes it
proc def_orient {inst} {
  return [string map {R0 N MX FS MY FN R180 S} [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# New cells and pin moves
# ----------------------------------------------------------------------------
set supply [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    dict set supply [$net getSigType] $net
  }
}

set new_cells {}
set domain [dict create]
set channel [open $::env(ECO_CELLS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "instance\t*" $line]} {
    continue
  }
  lassign [split $line \t] name master_name cell_domain
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "$name: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "$name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supply $type]} {
      $iterm connect [dict get $supply $type]
    }
  }
  lappend new_cells $inst
  dict set domain $name $cell_domain
}
close $channel
if {![llength $new_cells]} {
  fail "no new cell in $::env(ECO_CELLS)"
}

set moves [read_moves $::env(ECO_MOVES)]
set changed [apply_moves $block $moves]
puts "new cells: [llength $new_cells], pin moves: [llength $moves], nets changed: [dict size $changed]"

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins that each new cell joins
# ----------------------------------------------------------------------------
# Each signal pin of a new cell pulls it to the other pins of its net. On a
# clock net or a net of more than eco_place_net_pins pins only the driver
# pulls, since the new pin joins the tree near its driver, not at its
# centroid. A pin of another new cell counts by that cell's name.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pulls {inst} {
  global is_new eco_place_net_pins
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others $other
      }
    }
    if {[$net getSigType] eq "CLOCK" || [llength $others] + 1 > $eco_place_net_pins} {
      set drivers [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
      if {[llength $drivers]} {
        set others $drivers
      }
    }
    foreach other $others {
      set name [[$other getInst] getName]
      if {[dict exists $is_new $name]} {
        lappend result [list new $name]
      } else {
        lappend result [concat fixed [pin_center $other]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend result [list fixed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $result
}

# Centroid of a cell's pulls, with other new cells at the given places
proc centroid {pull_list places} {
  set x 0.0
  set y 0.0
  foreach pull $pull_list {
    if {[lindex $pull 0] eq "new"} {
      lassign [dict get $places [lindex $pull 1]] px py
    } else {
      lassign [lrange $pull 1 2] px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $pull_list]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set pull [dict create]
foreach inst $new_cells {
  set pull_list [pulls $inst]
  if {![llength $pull_list]} {
    fail "[$inst getName] joins no pin"
  }
  dict set pull [$inst getName] $pull_list
}

# Cells joined only to new cells start at the mean of the fixed pulls and
# follow their neighbours as the centroids are iterated.
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach {name pull_list} $pull {
  foreach item $pull_list {
    if {[lindex $item 0] eq "fixed"} {
      set fixed_x [expr {$fixed_x + [lindex $item 1]}]
      set fixed_y [expr {$fixed_y + [lindex $item 2]}]
      incr fixed_count
    }
  }
}
if {!$fixed_count} {
  fail "no new cell joins an existing pin"
}
set target [dict create]
foreach inst $new_cells {
  dict set target [$inst getName] [list [expr {round($fixed_x / $fixed_count)}] [expr {round($fixed_y / $fixed_count)}]]
}
for {set round 0} {$round < $eco_place_centroid_rounds} {incr round} {
  set next [dict create]
  foreach {name pull_list} $pull {
    dict set next $name [centroid $pull_list $target]
  }
  set target $next
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# One string per row, a character per site: F starts a fill or decap cell
# and f continues it, V is a site freed by a removed fill cell, N holds a new
# cell and X anything else. Region fences are X for the new cells.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set site_count [$row getSiteCount]
  lappend rows [dict create row $row x $row_x y $row_y width $site_width count $site_count \
                  height [[$row getSite] getHeight] orient [$row getOrient]]
}
set rows [lsort -command {apply {{a b} {expr {[dict get $a y] - [dict get $b y]}}}} $rows]
set row_at_y [dict create]
set index 0
foreach row $rows {
  dict set row_at_y [dict get $row y] $index
  set state($index) [string repeat X [dict get $row count]]
  incr index
}

proc is_fill {master} {
  foreach pattern $::eco_place_fill_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" || ![is_fill $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_at_y $y]} {
    fail "fill cell [$inst getName] is on no row"
  }
  set index [dict get $row_at_y $y]
  set row [lindex $rows $index]
  set first [expr {($x - [dict get $row x]) / [dict get $row width]}]
  set width [expr {[$master getWidth] / [dict get $row width]}]
  set state($index) [string replace $state($index) $first [expr {$first + $width - 1}] \
                       F[string repeat f [expr {$width - 1}]]]
  set fill($index,$first) $inst
  incr fill_count
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set index 0
    foreach row $rows {
      set y [dict get $row y]
      if {$y >= [$box yMin] && $y + [dict get $row height] <= [$box yMax]} {
        set first [expr {max(0, ([$box xMin] - [dict get $row x]) / [dict get $row width])}]
        set last [expr {min([dict get $row count] - 1, ([$box xMax] - [dict get $row x]) / [dict get $row width])}]
        if {$last >= $first} {
          set state($index) [string replace $state($index) $first $last [string repeat X [expr {$last - $first + 1}]]]
        }
      }
      incr index
    }
  }
}
puts "fill and decap cells: $fill_count"

# ----------------------------------------------------------------------------
# Held wires over the sites
# ----------------------------------------------------------------------------
# The router keeps every existing wire where it is. A new cell may therefore
# put no shape on the access layer within eco_place_clearance_um of one, and
# each pin that it has only below that layer needs a via landing that they
# leave free. The wires are kept by row.
set access_layer $eco_place_access_layer
set clearance [expr {round($eco_place_clearance_um * $units)}]
set row_base [dict get [lindex $rows 0] y]
set row_height [dict get [lindex $rows 0] height]
foreach row $rows {
  if {[dict get $row height] != $row_height || ([dict get $row y] - $row_base) % $row_height} {
    fail "rows are not of one height on one grid"
  }
}

proc rows_of {ymin ymax} {
  global row_base row_height clearance rows
  set first [expr {max(0, ($ymin - $clearance - $row_base) / $row_height)}]
  set last [expr {min([llength $rows] - 1, ($ymax + $clearance - $row_base) / $row_height)}]
  return [list $first $last]
}

proc add_wire {key box} {
  upvar #0 $key wires
  lassign [rows_of [lindex $box 1] [lindex $box 3]] first last
  for {set index $first} {$index <= $last} {incr index} {
    lappend wires($index) $box
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set wire_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[[$shape getTechLayer] getName] eq $access_layer} {
        add_wire held [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        incr wire_count
      }
      continue
    }
    set via [$shape getTechVia]
    set via_box [$via getBBox]
    set dx [expr {[$shape xMin] - [$via_box xMin]}]
    set dy [expr {[$shape yMin] - [$via_box yMin]}]
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $access_layer} {
        add_wire held [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        incr wire_count
      }
    }
  }
}
puts "held shapes on $access_layer: $wire_count"

# A master's shapes on the access layer, and its signal pins that have
# shapes only below it, in the master's own coordinates
proc master_shapes {master} {
  global master_cache access_layer
  set name [$master getName]
  if {[info exists master_cache($name)]} {
    return $master_cache($name)
  }
  set upper {}
  set lower_pins {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $access_layer} {
      lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set lower {}
    set on_access 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getName] eq $access_layer} {
          lappend upper $rect
          set on_access 1
        } elseif {[$layer getType] eq "ROUTING"} {
          lappend lower $rect
        }
      }
    }
    if {!$on_access} {
      lappend lower_pins $lower
    }
  }
  set master_cache($name) [list $upper $lower_pins]
  return $master_cache($name)
}

# A master rectangle at a site of a row, flipped in y on a flipped row
proc placed_rect {rect x y height orient} {
  lassign $rect xmin ymin xmax ymax
  if {$orient eq "MX"} {
    return [list [expr {$x + $xmin}] [expr {$y + $height - $ymax}] [expr {$x + $xmax}] [expr {$y + $height - $ymin}]]
  }
  return [list [expr {$x + $xmin}] [expr {$y + $ymin}] [expr {$x + $xmax}] [expr {$y + $ymax}]]
}

proc near {box xmin ymin xmax ymax margin} {
  lassign $box bxmin bymin bxmax bymax
  return [expr {$bxmin < $xmax + $margin && $bxmax > $xmin - $margin && $bymin < $ymax + $margin && $bymax > $ymin - $margin}]
}

# A cell's shapes on the access layer at a site, as {ok shapes}, or nothing
# where a held wire or a shape of another new cell is in the way
proc site_shapes {inst index first} {
  global rows held placed_shapes clearance eco_place_landing_um units
  set row [lindex $rows $index]
  set master [$inst getMaster]
  set x [expr {[dict get $row x] + $first * [dict get $row width]}]
  set y [dict get $row y]
  set height [dict get $row height]
  set orient [dict get $row orient]
  set xmax [expr {$x + [$master getWidth]}]
  set obstacles {}
  foreach key [list held($index) placed_shapes($index)] {
    if {[info exists $key]} {
      foreach box [set $key] {
        if {[near $box $x $y $xmax [expr {$y + $height}] $clearance]} {
          lappend obstacles $box
        }
      }
    }
  }
  lassign [master_shapes $master] upper lower_pins
  set shapes [lmap rect $upper {placed_rect $rect $x $y $height $orient}]
  foreach rect $shapes {
    foreach box $obstacles {
      if {[near $box {*}$rect $clearance]} {
        return {}
      }
    }
  }

  # A landing is a via's enclosure on the access layer, centred on the pin.
  set half [expr {round($eco_place_landing_um * $units / 2)}]
  set step [expr {max(1, $half)}]
  foreach pin $lower_pins {
    set reached 0
    foreach rect $pin {
      lassign [placed_rect $rect $x $y $height $orient] pin_xmin pin_ymin pin_xmax pin_ymax
      for {set landing_y [expr {$pin_ymin + $half}]} {!$reached && $landing_y <= $pin_ymax - $half} {incr landing_y $step} {
        for {set landing_x [expr {$pin_xmin + $half}]} {$landing_x <= $pin_xmax - $half} {incr landing_x $step} {
          set free 1
          foreach box [concat $obstacles $shapes] {
            if {[near $box [expr {$landing_x - $half}] [expr {$landing_y - $half}] \
                   [expr {$landing_x + $half}] [expr {$landing_y + $half}] $clearance]} {
              set free 0
              break
            }
          }
          if {$free} {
            set reached 1
            break
          }
        }
      }
    }
    if {!$reached} {
      return {}
    }
  }
  return [list ok $shapes]
}

# ----------------------------------------------------------------------------
# Site search
# ----------------------------------------------------------------------------
# Cells that fill needs to close the vacant runs of a row piece
proc refill_count {text} {
  set count 0
  foreach run [regexp -all -inline {V+} $text] {
    set length [string length $run]
    incr count [expr {$length / 2 + $length % 2}]
  }
  return $count
}

# The sites that a cell on sites first to first + width - 1 frees or takes:
# from the start of the first fill cell it touches to the end of the last,
# widened over the vacant sites beside them. Returns the span and the refill
# cells that it needs before and after the placement.
proc footprint {index first width} {
  global state
  set text $state($index)
  set start $first
  while {[string index $text $start] eq "f"} {
    incr start -1
  }
  set end [expr {$first + $width}]
  while {[string index $text $end] eq "f"} {
    incr end
  }
  set low $start
  while {$low > 0 && [string index $text [expr {$low - 1}]] eq "V"} {
    incr low -1
  }
  set high $end
  while {[string index $text $high] eq "V"} {
    incr high
  }
  set before [string range $text $low [expr {$high - 1}]]
  set after [string range $text $low [expr {$start - 1}]]
  append after [string repeat V [expr {$first - $start}]] [string repeat N $width] \
    [string repeat V [expr {$end - $first - $width}]] [string range $text $end [expr {$high - 1}]]
  return [list $start $end [refill_count $before] [refill_count $after]]
}

# Best site for a cell centred on target: the least distance from it, in
# microns, plus eco_place_refill_penalty for each refill cell it adds
proc best_site {inst center} {
  global rows state units eco_place_refill_penalty eco_place_search_um eco_place_search_limit_um
  lassign $center target_x target_y
  set master [$inst getMaster]
  set radius $eco_place_search_um
  while {1} {
    set best {}
    set best_cost 1e9
    set index 0
    foreach row $rows {
      set site_width [dict get $row width]
      set width [expr {[$master getWidth] / $site_width}]
      set row_center [expr {[dict get $row y] + [dict get $row height] / 2.0}]
      set dy [expr {abs($row_center - $target_y) / $units}]
      if {$dy > $radius} {
        incr index
        continue
      }
      set half [expr {$width / 2.0}]
      set center_site [expr {($target_x - [dict get $row x]) / double($site_width) - $half}]
      set reach [expr {int(ceil($radius * $units / $site_width))}]
      set low [expr {max(0, int($center_site) - $reach)}]
      set high [expr {min([dict get $row count], int($center_site) + $reach + $width + 1)}]
      set text [string range $state($index) $low [expr {$high - 1}]]
      foreach run [regexp -all -inline -indices {[FfV]+} $text] {
        lassign $run run_first run_last
        for {set first [expr {$low + $run_first}]} {$first + $width - 1 <= $low + $run_last} {incr first} {
          set x [expr {[dict get $row x] + ($first + $half) * $site_width}]
          set distance [expr {abs($x - $target_x) / $units + $dy}]
          if {$distance >= $best_cost} {
            continue
          }
          if {![llength [site_shapes $inst $index $first]]} {
            continue
          }
          lassign [footprint $index $first $width] start end before after
          set cost [expr {$distance + $eco_place_refill_penalty * ($after - $before)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $first $width $start $end]
          }
        }
      }
      incr index
    }
    if {[llength $best] && $best_cost <= $radius} {
      return $best
    }
    if {$radius >= $eco_place_search_limit_um} {
      fail "no free sites for [$inst getName] within $eco_place_search_limit_um um of its pins"
    }
    set radius [expr {min($eco_place_search_limit_um, max(2 * $radius, $best_cost))}]
  }
}

proc take_site {inst site} {
  global rows state placed placed_shapes
  lassign $site index first width start end
  foreach box [lindex [site_shapes $inst $index $first] 1] {
    lappend placed_shapes($index) [concat $box [list [$inst getName]]]
  }
  set row [lindex $rows $index]
  set text $state($index)
  set text [string replace $text $start [expr {$end - 1}] [string repeat V [expr {$end - $start}]]]
  set state($index) [string replace $text $first [expr {$first + $width - 1}] [string repeat N $width]]
  $inst setOrient [dict get $row orient]
  $inst setLocation [expr {[dict get $row x] + $first * [dict get $row width]}] [dict get $row y]
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] $site
}

# A fill cell comes back once no new cell covers any of its sites.
proc give_back {inst} {
  global rows state placed fill placed_shapes
  lassign [dict get $placed [$inst getName]] index first width
  if {[info exists placed_shapes($index)]} {
    set placed_shapes($index) [lsearch -all -inline -exact -not -index 4 $placed_shapes($index) [$inst getName]]
  }
  set state($index) [string replace $state($index) $first [expr {$first + $width - 1}] [string repeat V $width]]
  dict unset placed [$inst getName]
  foreach key [array names fill $index,*] {
    set start [lindex [split $key ,] 1]
    set length [expr {[[$fill($key) getMaster] getWidth] / [dict get [lindex $rows $index] width]}]
    if {[string range $state($index) $start [expr {$start + $length - 1}]] eq [string repeat V $length]} {
      set state($index) [string replace $state($index) $start [expr {$start + $length - 1}] \
                           F[string repeat f [expr {$length - 1}]]]
    }
  }
}

# Centres of the new cells as placed
proc new_centers {} {
  set places [dict create]
  foreach inst $::new_cells {
    set box [$inst getBBox]
    dict set places [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Wider cells first, each cell then by its pulls from existing pins. Later
# passes take each cell out and place it again at the centroid of its pins
# as placed, so that cells joined only to new cells follow their neighbours.
proc fixed_pulls {inst} {
  return [llength [lsearch -all -index 0 [dict get $::pull [$inst getName]] fixed]]
}
set order [lsort -command {apply {{a b} {
  set wider [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
  expr {$wider != 0 ? $wider : [fixed_pulls $b] - [fixed_pulls $a]}
}}} $new_cells]

set placed [dict create]
foreach inst $order {
  take_site $inst [best_site $inst [dict get $target [$inst getName]]]
}
for {set pass 1} {$pass < $eco_place_passes} {incr pass} {
  set moved 0
  foreach inst $order {
    set center [centroid [dict get $pull [$inst getName]] [new_centers]]
    dict set target [$inst getName] $center
    set old [$inst getLocation]
    give_back $inst
    take_site $inst [best_site $inst $center]
    if {[$inst getLocation] ne $old} {
      incr moved
    }
  }
  puts "placement pass $pass: $moved cells moved"
  if {!$moved} {
    break
  }
}

# ----------------------------------------------------------------------------
# Fill taken out and refill
# ----------------------------------------------------------------------------
set removed {}
foreach key [lsort -dictionary [array names fill]] {
  lassign [split $key ,] index start
  if {[string index $state($index) $start] in {V N}} {
    lappend removed $fill($key)
  }
}
set over [dict create]
foreach inst $removed {
  set box [$inst getBBox]
  set names {}
  foreach cell $new_cells {
    set cell_box [$cell getBBox]
    if {[$cell_box yMin] == [$box yMin] && [$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin]} {
      lappend names [$cell getName]
    }
  }
  dict set over [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [def_orient $inst] $names]
  odb::dbInst_destroy $inst
}

# Each vacant run takes the fewest cells of the refill masters, widest first.
set refill_masters [lmap name $eco_place_refill_masters {$db findMaster $name}]
set refill {}
set index 0
foreach row $rows {
  foreach run [regexp -all -inline -indices {V+} $state($index)] {
    lassign $run first last
    set site $first
    foreach master $refill_masters {
      set width [expr {[$master getWidth] / [dict get $row width]}]
      while {$site + $width - 1 <= $last} {
        set inst [odb::dbInst_create $block $master ${tag}_fill_[llength $refill]]
        $inst setOrient [dict get $row orient]
        $inst setLocation [expr {[dict get $row x] + $site * [dict get $row width]}] [dict get $row y]
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
        foreach iterm [$inst getITerms] {
          set type [[$iterm getMTerm] getSigType]
          if {[dict exists $supply $type]} {
            $iterm connect [dict get $supply $type]
          }
        }
        lappend refill $inst
        incr site $width
      }
    }
    if {$site <= $last} {
      fail "sites $site to $last of row [[dict get $row row] getName] cannot be refilled"
    }
  }
  incr index
}

set added [expr {[llength $new_cells] + [llength $refill]}]
puts "fill taken out: [llength $removed], refill cells: [llength $refill], cells added: $added"
if {$added > $::env(ECO_CELL_LIMIT)} {
  fail "$added cells added, more than the limit of $::env(ECO_CELL_LIMIT)"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Placement table and report
# ----------------------------------------------------------------------------
# The table lists each new cell with its distance from the centroid of its
# pins, each fill cell taken out with the new cells over it, and each refill
# cell. Places are lower-left corners in microns.
set table [open [file join $results_dir eco_place.tsv] w]
set report [open [file join $results_dir eco_place.rpt] w]
puts $table [join {kind instance master x y orient domain centroid_x centroid_y distance over} \t]
set total 0.0
set farthest 0.0
set lines {}
foreach inst $new_cells {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set places [new_centers]
  lassign [dict get $places $name] center_x center_y
  lassign [centroid [dict get $pull $name] $places] target_x target_y
  set distance [expr {(abs($center_x - $target_x) + abs($center_y - $target_y)) / double($units)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
  set under [lmap {fill_name entry} $over {expr {$name in [lindex $entry 3] ? $fill_name : [continue]}}]
  puts $table [join [list new $name [[$inst getMaster] getName] [format %.3f [microns $x]] [format %.3f [microns $y]] \
                       [def_orient $inst] [dict get $domain $name] [format %.3f [microns $target_x]] \
                       [format %.3f [microns $target_y]] [format %.2f $distance] [join $under ,]] \t]
  lappend lines [format "%-48s %-20s %9.3f %8.3f %-3s %6.2f  %s" $name [[$inst getMaster] getName] \
                   [microns $x] [microns $y] [def_orient $inst] $distance [join $under " "]]
}
dict for {name entry} $over {
  lassign $entry master location orient names
  puts $table [join [list removed $name $master [format %.3f [microns [lindex $location 0]]] \
                       [format %.3f [microns [lindex $location 1]]] $orient - - - - [join $names ,]] \t]
}
foreach inst $refill {
  lassign [$inst getLocation] x y
  puts $table [join [list refill [$inst getName] [[$inst getMaster] getName] [format %.3f [microns $x]] \
                       [format %.3f [microns $y]] [def_orient $inst] - - - - -] \t]
}
close $table

puts $report [format "new cells          %d" [llength $new_cells]]
puts $report [format "fill taken out     %d" [llength $removed]]
puts $report [format "refill cells       %d" [llength $refill]]
puts $report [format "cells added        %d (limit %d)" $added $::env(ECO_CELL_LIMIT)]
puts $report [format "distance, mean     %.2f um" [expr {$total / [llength $new_cells]}]]
puts $report [format "distance, largest  %.2f um" $farthest]
puts $report ""
puts $report [format "%-48s %-20s %9s %8s %-3s %6s  %s" instance master x y or um "fill taken out"]
puts $report [join $lines \n]
close $report

# Brackets are escaped as in the base's register names, so that the netlist
# and the parasitics name each new register and not a bus bit.
foreach inst $new_cells {
  $inst rename [string map {[ \\[ ] \\]} [$inst getName]]
}

write_def [file join $results_dir eco_place.def]
