# ----------------------------------------------------------------------------
# report_paths.tcl : review paths on the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set prefix [file join $report_dir paths]

# Pointer loop, head register to head register
set heads [get_pins -hierarchical u_egress_scheduler.u_context.g_client*.head_q*/CLK]
report_checks -path_delay max -from $heads -to [get_pins -hierarchical u_egress_scheduler.u_context.g_client*.head_q*/D] \
  -digits 1 > $prefix.pointer_loop.rpt

# Macro read stage, macro clock pins to the lane registers
set macros [get_cells -hierarchical *u_macro]
set lanes  [get_pins -hierarchical u_egress_scheduler.g_lane*.u_lane.lane_register*/D]
report_checks -path_delay max -from $macros -to $lanes -digits 1 > $prefix.macro_read.rpt

# Lane register to holding register, where parity is checked
set holding [get_pins -hierarchical g_tx*.u_tx_port.holding_data*/D]
report_checks -path_delay max -from [get_pins -hierarchical u_egress_scheduler.g_lane*.u_lane.lane_register*/CLK] \
  -to $holding -digits 1 > $prefix.lane_check.rpt

# Receive capture, setup and hold from the port pins
set receive [get_ports {rx0_data* rx0_valid rx0_cal rx1_data* rx1_valid rx1_cal rx2_data* rx2_valid rx2_cal}]
report_checks -path_delay max -from $receive -digits 1 > $prefix.receive_setup.rpt
report_checks -path_delay min -from $receive -digits 1 > $prefix.receive_hold.rpt

foreach name {pointer_loop macro_read lane_check receive_setup receive_hold} {
  set channel [open $prefix.$name.rpt]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
    fail "$name: no path found"
  }
  puts "path $name: slack $slack ps"
}
