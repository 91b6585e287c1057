# ----------------------------------------------------------------------------
# measure_slvt_swapped.tcl : a third of the RVT cells swapped to SLVT
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. measure session.tcl]
read_layout

# Every third RVT cell that has an SLVT twin of the same size takes it.
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_SL twin_name] || [incr count] % 3} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_def $::env(CASE_DIR)/bad.def
puts "expected miss: SLVT share"
