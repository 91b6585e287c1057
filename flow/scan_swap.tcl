# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/scan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# Each flop is rebuilt under its own name with the same D, CLK and QN nets.
# The twin has the same drive, and its SI stays open until stitching.
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name ""
  foreach {plain scan} $scan_swap_map {
    if {[regsub "^${plain}(x\\d+_ASAP7_75t_\\w+)$" $master_name "${scan}\\1" candidate]} {
      set twin_name $candidate
      break
    }
  }
  if {$twin_name eq ""} {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE" && ![string match ICG* $master_name]} {
      lappend unmapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend unmapped "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $new
  }
  incr swapped
}

puts "scan swap: $swapped flops"
if {[llength $unmapped]} {
  foreach entry [lrange $unmapped 0 9] {
    puts "  no scan twin: $entry"
  }
  fail "[llength $unmapped] sequential cells have no scan twin"
}

# Latches and the clock gates' own flops are left out above on purpose; the
# clock gates get scan_en on their SE pin from the netlist.
global_connect
check_supply_pins

save_stage 3_scan_swap
