# ----------------------------------------------------------------------------
# views_model.tcl : Liberty timing model of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_setup.tcl]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# A load that the SDC sets after the parasitics are read is timed only once
# they are read again.
set spef_file $::env(MODEL_SPEF)
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  puts "views: no SPEF given, wires of the placed layout are estimated"
  estimate_parasitics -placement
}

set sdc_log ""
if {[catch {with_output_to_variable sdc_log {read_sdc $::env(MODEL_SDC)}} message]} {
  puts $sdc_log
  fail "$::env(MODEL_SDC): $message"
}
puts $sdc_log
if {[regexp {not found} $sdc_log]} {
  fail "$::env(MODEL_SDC): names that match nothing"
}
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $view_file
