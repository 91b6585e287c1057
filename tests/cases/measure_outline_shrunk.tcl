# ----------------------------------------------------------------------------
# measure_outline_shrunk.tcl : layout 20 um narrower than the frozen outline
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. measure session.tcl]
source $::env(MEASURE_FLOORPLAN)
read_layout

# The outline is frozen 20 um wider than the core of the good layout, which
# then stands for a layout whose outline was shrunk.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set frozen [format "%.3f %.3f" \
  [expr {[$die dx] / double($dbu) - 2 * $core_margin + 20}] \
  [expr {[$die dy] / double($dbu) - 2 * $core_margin}]]

set channel [open $::env(MEASURE_FLOORPLAN)]
set settings [read $channel]
close $channel
if {![regsub -line {^set core_size .*$} $settings "set core_size [list $frozen]" settings]} {
  error "no core_size line in $::env(MEASURE_FLOORPLAN)"
}
set channel [open $::env(CASE_DIR)/floorplan.tcl w]
puts -nonewline $channel $settings
close $channel
puts "frozen core $frozen"
puts "expected miss: core width"
