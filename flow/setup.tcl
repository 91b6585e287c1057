# ----------------------------------------------------------------------------
# setup.tcl : libraries, design and constraints for every stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/design.tcl

set results_dir $::env(RESULTS_DIR)
set report_dir  [file join $results_dir reports]
file mkdir $report_dir
set_thread_count $::env(PNR_THREADS)

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc run_hook {name} {
  if {[llength [info procs ::$name]]} {
    puts "hook $name"
    ::$name
  }
}

proc save_stage {name} {
  global results_dir
  write_db [file join $results_dir $name.odb]
}

# Extracted wires reach the timer only through a SPEF file, one read for
# each corner loaded.
proc read_extraction {name} {
  global platform_dir results_dir lib_corners
  set spef_file [file join $results_dir $name.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  if {[llength $lib_corners] > 1} {
    foreach corner $lib_corners {
      read_spef -corner $corner $spef_file
    }
  } else {
    read_spef $spef_file
  }
}

# Hold repair with the delay cells alone, the buffers barred meanwhile:
# first the large cell where more than the small cell's delay is missing,
# then the small cell
proc repair_hold {margin} {
  global hold_small_cell hold_large_cell hold_small_delay dont_use_cells
  set buffers [get_lib_cells */BUF*]
  set_dont_use $buffers
  foreach {cell cell_margin} [list $hold_large_cell [expr {$margin - $hold_small_delay}] \
                                   $hold_small_cell $margin] {
    set cells [get_lib_cells */$cell]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $cell_margin {*}$::hold_repair_options
    set_dont_use $cells
  }
  unset_dont_use $buffers
  set_dont_use $dont_use_cells
}

# Every instance must have both supply pins on a supply net.
proc check_supply_pins {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open_pins < 10} {
          puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    fail "$open_pins supply pins are not on a supply net"
  }
}

# The scan enable is held by case analysis in the functional SDC, so its
# tree has no slew to repair. Design repair runs with the case lifted, and
# the SDC's value is set again afterwards.
proc repair_design_with_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  repair_design
  set_case_analysis 0 $port
}

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# One corner, or several for a repair that must hold at each of them
set lib_dir $platform_dir/lib/NLDM
set lib_corners $lib_corner
if {[info exists ::env(PNR_CORNERS)] && $::env(PNR_CORNERS) ne ""} {
  set lib_corners $::env(PNR_CORNERS)
}
set corner_option {}
if {[llength $lib_corners] > 1} {
  define_corners {*}$lib_corners
}
foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt $vt_flavors {
    set tag ${vt}VT
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$corner_option $lib_dir/$macro_master.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $stage_input
  link_design $::env(DESIGN_TOP)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning while the SDC is read, so
# the output is searched and the stage stops on it.
foreach sdc_file $::env(SDC_FILES) {
  set sdc_log ""
  if {[catch {with_output_to_variable sdc_log {read_sdc $sdc_file}} message]} {
    puts $sdc_log
    fail "$sdc_file: $message"
  }
  puts $sdc_log
  set unmatched [regexp -all -line {not found} $sdc_log]
  if {$unmatched} {
    fail "$sdc_file: $unmatched names match nothing"
  }
}
set_timing_derate -early $timing_derate_early
set_timing_derate -late  $timing_derate_late

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[[ord::get_db_block] getTrackGrids] ne ""} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

set ::hold_repair_options {}
set ::route_repair_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
run_hook hook_after_setup
