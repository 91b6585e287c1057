# ----------------------------------------------------------------------------
# picture.tcl : small PNG of a placed or routed layout
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

# Supply straps hide the cells at this size, so they are
# left out of the picture.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
