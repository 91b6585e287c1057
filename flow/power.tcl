# ----------------------------------------------------------------------------
# power.tcl : M8/M9 grid, rail stacks and macro connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/power.tcl

set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]
set top_layer  [lindex $supply_layers end]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern "^${power_net}$" -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern "^${ground_net}$" -ground
global_connect

# ----------------------------------------------------------------------------
# Strap mesh
# ----------------------------------------------------------------------------
# The wide M8 straps run only over the macro band. Over the rows they would
# cut the stack of every rail of the other net beneath them. The mesh is built
# first and on its own, because pdngen takes a grid's lowest strap layer
# as the rails' only way up and would report every rail away from M8 open.
# The M9 straps run to the die edge: the top row's rail lies on the core
# edge, and a strap that ends there leaves no room for its stacks.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name mesh -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -number_of_straps $m8_pairs
add_pdn_stripe -grid mesh -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $cut_pitch_top
pdngen -failed_via_report [file join $report_dir power_mesh_failed_vias.rpt]

# ----------------------------------------------------------------------------
# Rails and macro stacks
# ----------------------------------------------------------------------------
# The same M9 straps are drawn again on the mesh's own, so that the rail
# and macro stacks have a strap to land on. Each stack is two cuts wide to
# leave M3 to M7 open under the straps.
pdngen -reset
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name rails -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid rails -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch $cut_pitch_stack -max_columns $stack_columns

define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch_stack -max_columns $macro_stack_columns
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch $cut_pitch_stack -max_columns $macro_stack_columns
pdngen -failed_via_report [file join $report_dir power_rails_failed_vias.rpt]

# ----------------------------------------------------------------------------
# Row straps on M8
# ----------------------------------------------------------------------------
# Over the cell rows M8 carries current east and west between the M9 straps,
# most of which pass no bump. A strap is centred on every third rail of its
# own net, the nets alternating, and is narrow enough that the other net's
# rail stacks pass beside it. It rests on its own net's rail stacks, whose
# V8 cuts join it to every M9 strap of that net that it crosses, so it adds
# no stack through M3 to M7. pdngen cannot draw a strap that follows chosen
# rails, so the straps are drawn on the database.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set half_width [expr {round($row_strap_width * [$block getDefUnits]) / 2}]
foreach net_name [list $ground_net $power_net] first [list 0 [expr {($row_strap_every - 1) / 2}]] {
  set net [$block findNet $net_name]
  set rails {}
  set strap_edges {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M2 { lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] }
        M9 { lappend strap_edges [$box xMin] [$box xMax] }
      }
    }
  }
  set rails [lsort -integer -unique $rails]
  set west [tcl::mathfunc::min {*}$strap_edges]
  set east [tcl::mathfunc::max {*}$strap_edges]
  set swire [odb::dbSWire_create $net ROUTED]
  for {set index $first} {$index < [llength $rails]} {incr index $row_strap_every} {
    set y [lindex $rails $index]
    odb::dbSBox_create $swire $m8 $west [expr {$y - $half_width}] $east [expr {$y + $half_width}] STRIPE
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supply_pins
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file [file join $report_dir power_$net.rpt]} message]} {
    fail "grid of $net: $message"
  }
}

save_stage 2_power
