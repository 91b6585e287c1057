# ----------------------------------------------------------------------------
# pin_order.tcl : edge pin order of the interface
# ----------------------------------------------------------------------------

# North, one port from west to east: receive and transmit bits alternate,
# with valid, cal and both clocks in the middle of the span
proc north_pin_order {port} {
  set order {}
  for {set bit 0} {$bit < 132} {incr bit} {
    lappend order "rx${port}_data\[$bit\]" "tx${port}_data\[$bit\]"
  }
  lappend order rx${port}_valid rx${port}_cal rx_clk${port} tx_clk${port} tx${port}_valid tx${port}_cal
  for {set bit 132} {$bit < 264} {incr bit} {
    lappend order "rx${port}_data\[$bit\]" "tx${port}_data\[$bit\]"
  }
  return $order
}

# West (ring in) or east (ring out), from south to north
proc ring_pin_order {edge} {
  set direction [dict get {west in east out} $edge]
  set order {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend order "ring_${direction}_data\[$bit\]"
  }
  lappend order ring_${direction}_valid ring_${direction}_sop
  if {$edge eq "west"} {
    lappend order ring_clk ring_rst_n
  }
  for {set bit 16} {$bit < 32} {incr bit} {
    lappend order "ring_${direction}_data\[$bit\]"
  }
  return $order
}
