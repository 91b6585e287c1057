# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/scan.tcl
source $flow_dir/scan_common.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Serpentine order over bands of rows, west to east then back
proc serpentine {flops} {
  global scan_band_height dbu
  set keyed {}
  foreach flop $flops {
    lassign [[lindex $flop 0] getLocation] x y
    set band [expr {int($y / ($scan_band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

proc net_or_new {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set is_scan 0
  foreach pattern $scan_masters {
    if {[string match $pattern $master]} {
      set is_scan 1
    }
  }
  if {!$is_scan} {
    continue
  }
  lassign [clock_root [input_net $inst CLK]] root inverted
  set falling [expr {[string match SDFL* $master] ^ $inverted}]
  lappend domain_flops($root) [list $inst $falling]
  incr flop_count
}
if {$flop_count == 0} {
  fail "no scan flops found"
}
foreach root [array names domain_flops] {
  if {[string match "undriven*" $root]} {
    fail "scan flops on an $root clock"
  }
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Every domain gets a chain of its own while there are chains enough, so
# that no lockup latch joins unrelated clocks. The rest are shared out in
# proportion to the flops. With more domains than chains, the smallest
# domains join the end of the shortest chain through a lockup latch, except
# those with falling-edge flops, which must start a chain.
set domains {}
foreach root [array names domain_flops] {
  lappend domains [list $root [llength $domain_flops($root)]]
}
set large {}
set small {}
foreach entry [lsort -integer -decreasing -index 1 $domains] {
  set root [lindex $entry 0]
  set has_falling [llength [lsearch -all -index 1 $domain_flops($root) 1]]
  if {[llength $large] >= $scan_chain_count && !$has_falling} {
    lappend small $root
  } else {
    lappend large $root
  }
}
foreach root $large {
  set share [expr {int(round(double([llength $domain_flops($root)]) * $scan_chain_count / $flop_count))}]
  set chains($root) [expr {max($share, 1)}]
}
proc chain_total {} {
  global chains
  set total 0
  foreach root [array names chains] {
    incr total $chains($root)
  }
  return $total
}
proc per_chain {root} {
  global chains domain_flops
  return [expr {double([llength $domain_flops($root)]) / $chains($root)}]
}
while {[chain_total] > $scan_chain_count} {
  set best ""
  foreach root $large {
    if {$chains($root) > 1 && ($best eq "" || [per_chain $root] < [per_chain $best])} {
      set best $root
    }
  }
  if {$best eq ""} {
    fail "more clock domains with falling-edge flops than scan chains"
  }
  incr chains($best) -1
}
while {[chain_total] < $scan_chain_count} {
  set best [lindex $large 0]
  foreach root $large {
    if {[per_chain $root] > [per_chain $best]} {
      set best $root
    }
  }
  incr chains($best)
}

# Each chain is a list of segments, one domain each, falling-edge flops first.
# Flops clocked from the trunk ahead of the balanced tree (the divider) go
# last in their domain's last chain, because each would miss hold into any
# flop behind it.
set chain_list {}
foreach root $large {
  set falling {}
  set rising {}
  set trunk {}
  foreach flop $domain_flops($root) {
    if {[string match $scan_trunk_flops [[lindex $flop 0] getName]]} {
      lappend trunk [lindex $flop 0]
    } elseif {[lindex $flop 1]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  foreach falling_part [split_even [serpentine $falling] $chains($root)] \
          rising_part  [split_even [serpentine $rising] $chains($root)] {
    set segment {}
    foreach flop [concat $falling_part $rising_part] {
      lappend segment [lindex $flop 0]
    }
    lappend chain_list [list [list $root $segment]]
  }
  if {[llength $trunk]} {
    lset chain_list end [list [list $root [concat $segment $trunk]]]
  }
}
foreach root $small {
  set shortest 0
  set shortest_size -1
  for {set index 0} {$index < [llength $chain_list]} {incr index} {
    set size 0
    foreach segment [lindex $chain_list $index] {
      incr size [llength [lindex $segment 1]]
    }
    if {$shortest_size < 0 || $size < $shortest_size} {
      set shortest $index
      set shortest_size $size
    }
  }
  set segment {}
  foreach flop [serpentine $domain_flops($root)] {
    lappend segment [lindex $flop 0]
  }
  lset chain_list $shortest [concat [lindex $chain_list $shortest] [list [list $root $segment]]]
}

# No chain may end on a synchronizer's first stage: the nearest other flop
# of the last segment is moved behind it.
for {set index 0} {$index < [llength $chain_list]} {incr index} {
  set chain [lindex $chain_list $index]
  lassign [lindex $chain end] root segment
  if {![string match $sync_first_stage [[lindex $segment end] getName]]} {
    continue
  }
  for {set position [expr {[llength $segment] - 2}]} {$position >= 0} {incr position -1} {
    if {![string match $sync_first_stage [[lindex $segment $position] getName]]} {
      break
    }
  }
  if {$position < 0} {
    fail "chain $index holds only synchronizer first stages at its end"
  }
  set moved [lindex $segment $position]
  set segment [concat [lreplace $segment $position $position] [list $moved]]
  lset chain_list $index end [list $root $segment]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set lockup_cell [$db findMaster $lockup_master]
set report [open [file join $report_dir scan_chains.rpt] w]
puts $report [format "%-6s %7s %8s  %s" chain flops lockups domains]
set total_lockups 0
for {set index 0} {$index < [llength $chain_list]} {incr index} {
  set scan_in  [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "port $scan_in_port\[$index\] or $scan_out_port\[$index\] is missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $scan_in connect $previous
  }

  set last_flop ""
  set lockups 0
  set length 0
  set roots {}
  foreach segment [lindex $chain_list $index] {
    lassign $segment root flops
    lappend roots $root
    if {$last_flop ne ""} {
      set name "scan_lockup_${index}_$lockups"
      set latch [odb::dbInst_create $block $lockup_cell $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [input_net $last_flop CLK]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$last_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [net_or_new [$flop findITerm QN] "scan_net_${index}_$length"]
      set last_flop $flop
      incr length
    }
  }

  # The netlist ties each scan output low; the tie goes once it drives nothing.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_net $old_net
  }
  $scan_out connect $previous
  if {[$block findNet [$scan_out getName]] eq "NULL"} {
    $previous rename [$scan_out getName]
  }

  puts $report [format "%-6d %7d %8d  %s" $index $length $lockups [join $roots " "]]
  incr total_lockups $lockups
}
close $report
puts [exec cat [file join $report_dir scan_chains.rpt]]
puts "scan stitch: $flop_count flops in [llength $chain_list] chains, $total_lockups lockup latches"

global_connect
check_supply_pins
save_stage 5_scan_stitch
