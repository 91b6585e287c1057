# ----------------------------------------------------------------------------
# layout_pin_order.tcl : placed layout with two north pins swapped
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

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
