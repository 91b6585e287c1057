# ----------------------------------------------------------------------------
# scan_common.tcl : net walks shared by chain stitching and ordering
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Clock root of a net: the port or register behind buffers, inverters,
# clock gates and the functional side of the clock muxes, and whether an
# odd number of inverters lies on the way.
proc clock_root {net} {
  global root_cache
  set key $net
  if {[info exists root_cache($key)]} {
    return $root_cache($key)
  }
  set inverted 0
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root "undriven [$net getName]"
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      INV*    { set inverted [expr {!$inverted}]; set net [input_net $inst A] }
      BUF*    { set net [input_net $inst A] }
      HB*     { set net [input_net $inst A] }
      ICG*    { set net [input_net $inst CLK] }
      AO22*   { set net [input_net $inst A1] }
      default { set root [$inst getName]; break }
    }
  }
  set root_cache($key) [list $root $inverted]
  return $root_cache($key)
}

# A net that drives nothing any more goes, with the ties, buffers and
# inverters that only fed it.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set inputs {}
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master] && ![string match INV* $master]
        && ![string match HB* $master]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set removed 1
  } else {
    set removed 0
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    incr removed [remove_dead_net $input]
  }
  return $removed
}
