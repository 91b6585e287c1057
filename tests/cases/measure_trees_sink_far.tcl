# ----------------------------------------------------------------------------
# measure_trees_sink_far.tcl : one receive FIFO flop moved off its leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. measure session.tcl]
read_layout

# A FIFO flop of port 0 goes to the east end of the core, about 200 um from
# the leaf buffer that still drives its clock pin.
set inst [instance_named {g_rx[0].u_rx_fifo.g_entry[0].stored[0]$_DFF_P_}]
set block [$inst getBlock]
set dbu [$block getDefUnits]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[[$block getDieArea] xMax] - 4 * $dbu}] [expr {40 * $dbu}]
puts "moved [$inst getName]"
write_def $::env(CASE_DIR)/bad.def
puts "expected miss: rx_clk0 skew"
