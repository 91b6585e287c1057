# ----------------------------------------------------------------------------
# crop_picture.tcl : crop of a layout with chosen cells outlined
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_layout.tcl]

# Wires and straps hide the cells at this scale.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset Layers/M8 Layers/M9 Layers/V8} {
  lappend options -display_option [list $control false]
}
# The area is in microns (x0 y0 x1 y1). The outlines of the cells that match
# MARK_CELLS go to a list of rectangles in the picture's pixels, and the
# rectangles of MARK_SHAPES (if any) to a second list; the caller draws both.
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
set width 1200
save_image -width $width -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE)
set scale [expr {$width / ($x1 - $x0)}]
set height [expr {round(($y1 - $y0) * $scale)}]
set draw {}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc pixels {xmin ymin xmax ymax} {
  global x0 y0 scale height units
  return [format "rectangle %.0f,%.0f %.0f,%.0f" \
    [expr {($xmin / double($units) - $x0) * $scale}] [expr {$height - ($ymax / double($units) - $y0) * $scale}] \
    [expr {($xmax / double($units) - $x0) * $scale}] [expr {$height - ($ymin / double($units) - $y0) * $scale}]]
}

# MARK_FILE, if set, names further cells exactly, one a line.
set marked_names [dict create]
if {[info exists ::env(MARK_FILE)] && $::env(MARK_FILE) ne ""} {
  set channel [open $::env(MARK_FILE)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set marked_names $name 1
  }
  close $channel
}
foreach inst [$block getInsts] {
  set marked [dict exists $marked_names [$inst getName]]
  foreach pattern $::env(MARK_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set marked 1
    }
  }
  if {!$marked} {
    continue
  }
  set box [$inst getBBox]
  lappend draw [pixels [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set out [open $::env(PICTURE).draw w]
puts $out [join $draw \n]
close $out

# MARK_SHAPES names a file of rectangles in database units, one a line.
if {[info exists ::env(MARK_SHAPES)] && $::env(MARK_SHAPES) ne ""} {
  set wires {}
  set channel [open $::env(MARK_SHAPES)]
  while {[gets $channel line] >= 0} {
    lappend wires [pixels {*}$line]
  }
  close $channel
  set out [open $::env(PICTURE).wires.draw w]
  puts $out [join $wires \n]
  close $out
}
