# ----------------------------------------------------------------------------
# eco_moves.tcl : pin moves of an ECO patch
# ----------------------------------------------------------------------------

# Rows of a moves table (instance, pin, from, to), comments and header left
# out. "-" stands for no net.
proc read_moves {path} {
  set moves {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "instance\t*" $line]} {
      continue
    }
    lappend moves [split $line \t]
  }
  close $channel
  return $moves
}

# Moves each pin from its old net to its new one, creating new nets, and
# returns the changed nets. With applied set, the layout already holds the
# moves, and each pin is only checked on its new net.
proc apply_moves {block moves {applied 0}} {
  set changed [dict create]
  foreach move $moves {
    lassign $move name pin from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$name has no pin $pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set expected [expr {$applied ? $to : $from}]
    if {$now ne $expected} {
      fail "$name/$pin is on $now, the patch expects $expected"
    }
    foreach changed_net [list $from $to] {
      if {$changed_net ne "-"} {
        dict set changed $changed_net 1
      }
    }
    if {$applied} {
      continue
    }
    if {$net ne "NULL"} {
      $iterm disconnect
    }
    if {$to eq "-"} {
      continue
    }
    set target [$block findNet $to]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block $to]
      $target setSigType SIGNAL
    }
    $iterm connect $target
  }
  return $changed
}
