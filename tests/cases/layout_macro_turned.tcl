# ----------------------------------------------------------------------------
# layout_macro_turned.tcl : placed layout with one macro's pins turned away
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow read_layout.tcl]

# Macro 1 of the westmost copy faces its channel in MY; in R0 its pins face
# the back of macro 0.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set inst [lindex [lsort -integer -index 0 $macros] 1 1]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
puts "turned [$inst getName] to R0"
write_def $::env(BAD_DEF)
