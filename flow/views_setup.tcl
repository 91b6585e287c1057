# ----------------------------------------------------------------------------
# views_setup.tcl : cells of one corner and the routed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings design.tcl]
set_thread_count $::env(VIEWS_THREADS)
set view_file $::env(VIEW_FILE)

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  source [file join [file dirname [info script]] views_liberty.tcl]
  read_corner_liberty $corner
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_def $::env(VIEWS_DEF)

# The technology LEF gives no resistance, and without the platform's values
# extraction guesses the vias' resistance from their size.
source $platform_dir/setRC.tcl
