# ----------------------------------------------------------------------------
# layout_pin_order.tcl : placed layout with two north pins swapped
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow read_layout.tcl]

# rx1_data[7] and tx1_data[9] trade places, which breaks the interleave.
set block [ord::get_db_block]
set first  [lindex [[$block findBTerm {rx1_data[7]}] getBPins] 0]
set second [lindex [[$block findBTerm {tx1_data[9]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer  [$first_box getTechLayer]
set second_layer [$second_box getTechLayer]
set first_rect  [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first  $second_layer {*}$second_rect
odb::dbBox_create $second $first_layer  {*}$first_rect
puts "swapped rx1_data\[7\] and tx1_data\[9\]"
write_def $::env(BAD_DEF)
