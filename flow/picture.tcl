# ----------------------------------------------------------------------------
# picture.tcl : small PNG of a placed or routed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_layout.tcl]

# Supply straps hide the cells at this size, so they are
# left out of the picture.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
