# ----------------------------------------------------------------------------
# measure_transmit_flop_far.tcl : one launch flop moved off its island
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. measure session.tcl]
read_layout

# Bit 7 of port 2 goes to the west end of the core, above the macro band, so
# its data reach the pin well after the forwarded clock.
set inst [instance_named {g_tx[2].u_tx_port.tx_data[7]$_DFF_P_}]
set dbu [[ord::get_db_block] getDefUnits]
$inst setPlacementStatus PLACED
$inst setLocation [expr {2 * $dbu}] [expr {40 * $dbu}]
puts "moved [$inst getName]"
write_def $::env(CASE_DIR)/bad.def
puts "expected miss: from tx_clk2"
