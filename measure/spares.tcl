# ----------------------------------------------------------------------------
# spares.tcl : spare clusters against reach, share and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set name spares
read_layout
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every cell named spare_N_KINDn joins cluster N. A cluster's centre is the
# mean of its cells' centres.
set others 0
set spares {}
foreach inst [placed_cells] {
  if {![is_spare $inst]} {
    incr others
  }
}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  lappend spares $inst
  if {![regexp "^${spare_prefix}_(\\d+)_(\[a-z\]+)(\\d+)\$" [$inst getName] -> cluster kind index]} {
    miss "%s is not named %s_<cluster>_<kind><n>" [$inst getName] $spare_prefix
    continue
  }
  if {![$inst isPlaced]} {
    miss "%s is not placed" [$inst getName]
  }
  lappend members($cluster) $inst
  dict lappend kinds($cluster) $kind [[$inst getMaster] getName]
}
if {![llength $spares]} {
  cannot "$::env(MEASURE_DEF) holds no cell named ${spare_prefix}_*"
}
if {!$others} {
  cannot "$::env(MEASURE_DEF) holds no other placed standard cell"
}

foreach cluster [lsort -integer [array names members]] {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members($cluster) {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [$box xMin]] + [um [$box dx]] / 2.0}]
    set sum_y [expr {$sum_y + [um [$box yMin]] + [um [$box dy]] / 2.0}]
  }
  set count [llength $members($cluster)]
  set centre($cluster) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach {kind master count} $spare_cells {
    set found [expr {[dict exists $kinds($cluster) $kind] ? [dict get $kinds($cluster) $kind] : {}}]
    if {$found ne [lrepeat $count $master]} {
      set held [expr {[llength $found] ? "[llength $found] [join [lsort -unique $found] {, }]" : "none"}]
      miss "cluster %d: %s cells %s, expected %d %s" $cluster $kind $held $count $master
    }
  }
  foreach kind [dict keys $kinds($cluster)] {
    if {$kind ni [lmap {known master count} $spare_cells {set known}]} {
      miss "cluster %d: %s cells, a kind that no cluster holds" $cluster $kind
    }
  }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# The core band is the rows' extent, from the macro band to the north core
# edge. A point of an island is served by that island's clusters, any other
# point by the clusters outside the islands.
set rows [lmap row [$block getRows] {$row getBBox}]
if {![llength $rows]} {
  cannot "$::env(MEASURE_DEF) has no rows"
}
lassign [box_extent $rows] core_x0 core_y0 core_x1 core_y1

set areas {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend areas [$region getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc area_of {x y} {
  foreach {area box} $::areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $area
    }
  }
  return core
}

foreach cluster [array names centre] {
  lappend served([area_of {*}$centre($cluster)]) $centre($cluster)
}

proc nearest_distance {x y points} {
  set nearest 1e9
  foreach point $points {
    lassign $point px py
    set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
  }
  return $nearest
}

# Each point keeps the distance to the nearest cluster of its area.
set steps_x [expr {int(ceil(($core_x1 - $core_x0) / $spare_sample_step))}]
set steps_y [expr {int(ceil(($core_y1 - $core_y0) / $spare_sample_step))}]
for {set i 0} {$i <= $steps_x} {incr i} {
  set x [expr {min($core_x0 + $i * $spare_sample_step, $core_x1)}]
  for {set j 0} {$j <= $steps_y} {incr j} {
    set y [expr {min($core_y0 + $j * $spare_sample_step, $core_y1)}]
    set area [area_of $x $y]
    set nearest [expr {[info exists served($area)] ? [nearest_distance $x $y $served($area)] : 1e9}]
    if {![info exists farthest($area)] || $nearest > [lindex $farthest($area) 0]} {
      set farthest($area) [list $nearest $x $y]
    }
  }
}

report "layout      %s" $::env(MEASURE_DEF)
report "spares      %d cells in %d clusters" [llength $spares] [array size members]
report "core band   %.3f to %.3f um wide, %.3f to %.3f um high, sampled every %.1f um" \
  $core_x0 $core_x1 $core_y0 $core_y1 $spare_sample_step
report ""
report "%-10s %8s %10s %20s" area clusters "reach (um)" "farthest point (um)"
set worst 0.0
foreach area [lsort [array names farthest]] {
  lassign $farthest($area) distance x y
  set count [expr {[info exists served($area)] ? [llength $served($area)] : 0}]
  report "%-10s %8d %10.2f %20s" $area $count $distance [format "(%.2f, %.2f)" $x $y]
  if {$distance > $spare_reach} {
    miss "%s point (%.2f, %.2f) lies %.2f um from the nearest cluster of its area, limit %.1f um" \
      $area $x $y $distance $spare_reach
  }
  set worst [expr {max($worst, $distance)}]
}

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
set share [expr {double([llength $spares]) / $others}]
report ""
report "placed      %d cells without the spares (fill, decap, taps and macros left out)" $others
report "share       %.2f%% spare cells, limit %.2f%%" [expr {100 * $share}] [expr {100 * $spare_share_max}]
if {$share > $spare_share_max} {
  miss "spare share %.2f%% of %d placed cells, limit %.2f%%" \
    [expr {100 * $share}] $others [expr {100 * $spare_share_max}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Inputs on a net of a constant-low tie, the clock pin on a driven net that
# is no tie's, outputs without a load. The flops' scan pins are the chains',
# which the scan checks cover.
proc driver_master {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# After a metal-only change, the spares that it used are listed with the net
# that each now drives, and keep only their clock and scan pins' rules.
set used [dict create]
if {[info exists ::env(MEASURE_SPARES_USED)] && $::env(MEASURE_SPARES_USED) ne ""} {
  set channel [open $::env(MEASURE_SPARES_USED)]
  gets $channel header
  if {[lrange [split $header \t] 0 6] ne {name master x y cluster used drives}} {
    cannot "$::env(MEASURE_SPARES_USED) is not a spare table with used spares"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] spare_name - - - - in_use drives
    if {$in_use eq "yes"} {
      dict set used $spare_name $drives
    }
  }
  close $channel
}

set pin_faults 0
foreach inst $spares {
  if {[dict exists $used [$inst getName]]} {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set drives [dict get $used [$inst getName]]
    if {$output eq "NULL" || [$output getName] ne $drives} {
      miss "used spare %s does not drive %s" [$inst getName] $drives
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set pin "[$inst getName]/[$mterm getName]"
    set driver [driver_master $net]
    if {[$mterm getName] in $spare_scan_pins} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      if {$driver eq "" || [string match TIE* $driver]} {
        set fault "$pin has no clock"
      }
    } elseif {[$iterm isInputSignal]} {
      if {![string match $spare_tie_master $driver]} {
        set fault "$pin is not on a $spare_tie_master net"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads} {
        set fault "$pin drives [expr {$loads == 1 ? "a load" : "$loads loads"}]"
      }
    }
    if {[info exists fault]} {
      if {$pin_faults < 10} {
        miss "spare pin %s" $fault
      }
      incr pin_faults
      unset fault
    }
  }
}
report "pins        %d faults (inputs tied low, clock driven, outputs open)" $pin_faults
if {[dict size $used]} {
  report "used        %d spares: %s" [dict size $used] [join [lsort [dict keys $used]] {, }]
  foreach spare_name [dict keys $used] {
    if {[$block findInst $spare_name] eq "NULL"} {
      miss "used spare %s is not in the layout" $spare_name
    }
  }

  # Farthest point of the core band from an unused spare, of any kind and
  # of each kind, as figures on a grid of twice the reach check's step
  set step [expr {2 * $spare_sample_step}]
  set figure_x [expr {int(ceil(($core_x1 - $core_x0) / $step))}]
  set figure_y [expr {int(ceil(($core_y1 - $core_y0) / $step))}]
  report ""
  report "%-8s %8s %22s" kind unused "farthest point (um)"
  foreach {kind master count} [concat {any * 0} $spare_cells] {
    set places {}
    foreach inst $spares {
      if {![dict exists $used [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend places [list [expr {[um [$box xMin]] + [um [$box dx]] / 2.0}] \
                             [expr {[um [$box yMin]] + [um [$box dy]] / 2.0}]]
      }
    }
    set far [list 0.0 0 0]
    for {set i 0} {$i <= $figure_x} {incr i} {
      set x [expr {min($core_x0 + $i * $step, $core_x1)}]
      for {set j 0} {$j <= $figure_y} {incr j} {
        set y [expr {min($core_y0 + $j * $step, $core_y1)}]
        set nearest [nearest_distance $x $y $places]
        if {$nearest > [lindex $far 0]} {
          set far [list $nearest $x $y]
        }
      }
    }
    report "%-8s %8d %22s" $kind [llength $places] \
      [format "%.2f at (%.2f, %.2f)" {*}$far]
  }
}
if {$pin_faults > 10} {
  miss "spare pins: %d faults in all" $pin_faults
}

report ""
verdict [format "%d clusters, %d cells (%.2f%% of %d placed), farthest point %.2f um (limit %.1f um)" \
  [array size members] [llength $spares] [expr {100 * $share}] $others $worst $spare_reach]
