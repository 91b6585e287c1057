# ----------------------------------------------------------------------------
# eco_write.tcl : netlist of the ECO layout, pin moves checked
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]

# Every moved pin must sit on its new net in the spliced DEF, and every
# changed net must be routed.
set faults 0
set channel [open $::env(ECO_MOVES)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "instance\t*" $line]} {
    continue
  }
  lassign [split $line \t] name pin from to
  set net [[[$block findInst $name] findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $to} {
    puts "ECO WRITE FAIL: $name/$pin is not on $to"
    incr faults
  } elseif {[$net getWire] eq "NULL"} {
    puts "ECO WRITE FAIL: $to has no wires"
    incr faults
  }
}
close $channel
if {$faults} {
  exit 1
}
write_verilog $::env(ECO_NETLIST)
