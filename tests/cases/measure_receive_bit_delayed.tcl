# ----------------------------------------------------------------------------
# measure_receive_bit_delayed.tcl : delay cells on one receive bit
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. measure session.tcl]
read_layout

# Three delay cells go between rx1_data[100] and its capture flop, as hold
# repair might put them. Moving the flop instead stretches its clock wire
# too, which hides most of the change.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set flop [instance_named {g_rx[1].u_rx_capture.capture_word[100]$_DFF_N_}]
set data_pin [$flop findITerm D]
set net [$data_pin getNet]
lassign [$flop getLocation] x y
$data_pin disconnect
for {set index 0} {$index < 3} {incr index} {
  set cell [odb::dbInst_create $block $delay_cell case_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block case_delay_net_$index]
  [$cell findITerm Y] connect $net
}
$data_pin connect $net
write_def $::env(CASE_DIR)/bad.def
puts "expected miss: port 1 spreads"
