# ----------------------------------------------------------------------------
# scan_order.tcl : scan chain order along the clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/scan.tcl
source $flow_dir/scan_common.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The cells from the clock root down to a register, root first. Two
# registers on one leaf net share all but the last wire of their clock
# paths, so a hop between them loses almost nothing to the early and late
# derates, while a hop between branches that part near the root loses up
# to a tenth of the insertion delay.
proc clock_branch {inst} {
  global branch_cache
  set leaf [input_net $inst CLK]
  if {[info exists branch_cache($leaf)]} {
    return $branch_cache($leaf)
  }
  set branch {}
  set net $leaf
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set branch [linsert $branch 0 [$cell getName]]
    switch -glob [[$cell getMaster] getName] {
      BUF* - INV* - HB* { set net [input_net $cell A] }
      ICG*              { set net [input_net $cell CLK] }
      default           { break }
    }
  }
  set branch_cache($leaf) $branch
  return $branch
}

# The scan flop or lockup latch whose scan input hangs on a net, through
# the buffers and inverter pairs that repair put on the way. The new order
# joins each scan input to the flop output itself.
proc next_in_chain {net} {
  global scan_masters lockup_master
  set nets [list $net]
  while {[llength $nets]} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_master $master]} {
          return $inst
        }
        if {$pin eq "D" && $master eq $lockup_master} {
          return $inst
        }
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return NULL
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master] || [string match HB* $master])} {
          lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

proc is_scan_master {master} {
  global scan_masters
  foreach pattern $scan_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  global lockup_master
  if {[[$inst getMaster] getName] eq $lockup_master} {
    return [[$inst findITerm Q] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

# Chain order: branches of the tree in turn, each branch's registers
# together, and among branches the order of their registers' first
# positions, so that the chain keeps to the region it had
proc branch_order {flops} {
  global order_key
  array unset first_position
  set position 0
  foreach flop $flops {
    set prefix {}
    foreach cell [clock_branch $flop] {
      lappend prefix $cell
      if {![info exists first_position($prefix)]} {
        set first_position($prefix) $position
      }
    }
    incr position
  }
  set keyed {}
  set position 0
  foreach flop $flops {
    set key {}
    set prefix {}
    foreach cell [clock_branch $flop] {
      lappend prefix $cell
      lappend key $first_position($prefix)
    }
    lappend key $position
    lappend keyed [list $key $flop]
    incr position
  }
  return [lmap entry [lsort -command compare_keys -index 0 $keyed] {lindex $entry 1}]
}

proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

proc is_falling {flop} {
  set inverted [lindex [clock_root [input_net $flop CLK]] 1]
  expr {[string match SDFL* [[$flop getMaster] getName]] ^ $inverted}
}

proc shares_leaf {a b} {
  expr {[input_net $a CLK] eq [input_net $b CLK]}
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Falling-edge flops start a segment and the divider's flops end one. Each
# run of falling and of rising flops is reordered within itself, with its
# first and last register left in place, so lockup latches, chain ends and
# the rule on synchronizers hold.
set report [open [file join $report_dir scan_order.rpt] w]
puts $report [format "%-6s %7s %9s %9s" chain flops before after]
set total_before 0
set total_after 0
set removed_buffers 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set segments {}
  set segment {}
  while {[set inst [next_in_chain $net]] ne "NULL"} {
    if {[[$inst getMaster] getName] eq $lockup_master} {
      lappend segments $segment
      set segment {}
    } else {
      lappend segment $inst
    }
    set net [output_net $inst]
  }
  lappend segments $segment
  if {![reaches_port $net "$scan_out_port\[$index\]"]} {
    fail "chain $index does not end on $scan_out_port\[$index\]"
  }

  set flops 0
  set before 0
  set after 0
  foreach segment $segments {
    incr flops [llength $segment]
    set falling 0
    while {$falling < [llength $segment] && [is_falling [lindex $segment $falling]]} {
      incr falling
    }
    set last [expr {[llength $segment] - 2}]
    while {$last > $falling && [string match $scan_trunk_flops [[lindex $segment [expr {$last + 1}]] getName]]} {
      incr last -1
    }
    for {set i 1} {$i < [llength $segment]} {incr i} {
      incr before [shares_leaf [lindex $segment [expr {$i - 1}]] [lindex $segment $i]]
    }

    # Each run between fixed ends is ordered on its own
    set ordered $segment
    foreach {from to} [list 1 [expr {$falling - 2}] [expr {$falling + 1}] $last] {
      if {$to - $from >= 1} {
        set ordered [lreplace $ordered $from $to {*}[branch_order [lrange $ordered $from $to]]]
      }
    }

    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set scan_input [[lindex $ordered $i] findITerm SI]
      set old_net [$scan_input getNet]
      set new_net [output_net [lindex $ordered [expr {$i - 1}]]]
      if {$old_net eq $new_net} {
        continue
      }
      $scan_input disconnect
      $scan_input connect $new_net
      incr removed_buffers [remove_dead_net $old_net]
    }
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      incr after [shares_leaf [lindex $ordered [expr {$i - 1}]] [lindex $ordered $i]]
    }
  }
  puts $report [format "%-6d %7d %9d %9d" $index $flops $before $after]
  incr total_before $before
  incr total_after $after
}
puts $report "hops within one leaf net: $total_before before, $total_after after; $removed_buffers buffers left driving nothing were removed"
close $report
puts [exec cat [file join $report_dir scan_order.rpt]]

global_connect
check_supply_pins
save_stage 7_scan_order
