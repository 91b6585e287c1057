# ----------------------------------------------------------------------------
# read_layout.tcl : the kit's LEFs and the layout named by LAYOUT_DEF
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)
