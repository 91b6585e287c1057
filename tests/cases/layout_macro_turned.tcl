# ----------------------------------------------------------------------------
# layout_macro_turned.tcl : placed layout with one macro's pins turned away
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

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
