# ----------------------------------------------------------------------------
# measure_slew_weak_leaf.tcl : a receive leaf buffer swapped for a BUFx2
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. measure session.tcl]
read_layout

# The buffer that clocks a capture flop of port 1 keeps its place and its
# loads but gets the drive of a BUFx2, so its leaf rises slowly.
set flop [instance_named {g_rx[1].u_rx_capture.capture_word[100]$_DFF_N_}]
set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
  error "the clock pin of [$flop getName] is not driven by a buffer"
}
set buffer [$leaf getInst]
if {![$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]} {
  error "[$buffer getName] cannot take a BUFx2"
}
puts "[$buffer getName] drives [llength [[$leaf getNet] getITerms]] pins as a BUFx2"
write_def $::env(CASE_DIR)/bad.def
puts "expected miss: rx_clk1 clock-path slew"
