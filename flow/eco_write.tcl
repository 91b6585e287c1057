# ----------------------------------------------------------------------------
# eco_write.tcl : netlist of the ECO layout, pin moves checked
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] eco_moves.tcl]

set block [ord::get_db_block]

# Every moved pin must sit on its new net in the spliced DEF, and every
# changed net must be routed.
set faults 0
foreach move [read_moves $::env(ECO_MOVES)] {
  lassign $move name pin from to
  set net [[[$block findInst $name] findITerm $pin] getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $to} {
    puts "ECO WRITE FAIL: $name/$pin is not on $to"
    incr faults
  } elseif {$net ne "NULL" && [$net getWire] eq "NULL"} {
    puts "ECO WRITE FAIL: $to has no wires"
    incr faults
  }
}
if {$faults} {
  exit 1
}
write_verilog $::env(ECO_NETLIST)
