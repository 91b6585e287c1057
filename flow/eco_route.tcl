# ----------------------------------------------------------------------------
# eco_route.tcl : pin moves and routing of the changed nets alone
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] settings eco.tcl]
source [file join [file dirname [info script]] eco_moves.tcl]

set block [ord::get_db_block]
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

proc fail {message} {
  puts "ECO ROUTE FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------
# ECO_MOVED says that the layout already holds the moves, as the placement
# of new cells leaves it.
set moves [read_moves $::env(ECO_MOVES)]
set moved [expr {[info exists ::env(ECO_MOVED)] && $::env(ECO_MOVED)}]
set changed [apply_moves $block $moves $moved]
puts "pin moves: [llength $moves], nets changed: [dict size $changed]"

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
# Every other net becomes special, its shapes special wires, so that the
# router neither moves nor rips it. Only the changed nets lose their wires.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        fail "[$net getName] has a block via, which the conversion does not take"
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wires: $held"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# ECO_ROUTE_LAYERS takes higher layers for a change that does not route on
# the settings' layers.
if {[info exists ::env(ECO_ROUTE_LAYERS)] && $::env(ECO_ROUTE_LAYERS) ne ""} {
  set eco_route_layers $::env(ECO_ROUTE_LAYERS)
}
set_routing_layers -signal [lindex $eco_route_layers 0]-[lindex $eco_route_layers end]
global_route -verbose
detailed_route \
  -output_drc [file join $results_dir eco_route.drc.rpt] \
  -bottom_routing_layer [lindex $eco_route_layers 0] \
  -top_routing_layer [lindex $eco_route_layers end] \
  -droute_end_iter $eco_route_iterations

set open {}
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  fail "nets left unrouted: $open"
}
set markers 0
if {[file exists [file join $results_dir eco_route.drc.rpt]]} {
  set markers [regexp -all -line {^violation type} [read [open [file join $results_dir eco_route.drc.rpt]]]]
}
if {$markers} {
  fail "the router left $markers violations (eco_route.drc.rpt)"
}

set channel [open [file join $results_dir eco_route.nets] w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

# Wire rectangles of the changed nets other than ties, for the crop picture
set channel [open [file join $results_dir eco_route.shapes] w]
dict for {name _} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [string match "tie_*" $name]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      puts $channel "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $channel
write_def [file join $results_dir eco_route.def]
