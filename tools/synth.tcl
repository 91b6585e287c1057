# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of panay_xc at the slow corner
# ----------------------------------------------------------------------------

set top         $::env(DESIGN_TOP)
set out_dir     $::env(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT first, so that flops and clock buffers come out LVT and the
# SLVT share stays low. The macro's view is typical only and comes last,
# because the first file sets the units.
read_liberty $::env(SYNTH_LIBS)

# Flops with a scan twin only (DFFHQN and DFFLQN become SDFH and SDFL after the
# floorplan), and the platform's own bars on fractional and scan cells.
set_dont_use $::env(DONT_USE_CELLS_SYNTH)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and polarity so that the netlist can be compared
# with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter NUM_CLIENTS=$::env(NUM_CLIENTS) $::env(RTL_FILES)

foreach sdc $::env(FUNC_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# Clock gates, clock muxes and forwarded-clock drivers of the wrappers stay as
# written, enabled or not.
set_dont_touch [get_cells -hierarchical {*.u_icg *.u_mux *.u_select_inv *.u_driver}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/$top.synth.v
