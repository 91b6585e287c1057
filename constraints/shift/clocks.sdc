# ----------------------------------------------------------------------------
# clocks.sdc : shift-mode clock, test settings and derates
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Setup has ample room at 100 MHz. Hold keeps the core figure, since shift
# hold is the check at risk.
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

set_max_transition 80 -clock_path [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Test settings
# ----------------------------------------------------------------------------

# Clock muxes at every root select scan_clk, and reset synchronizers are held
# inactive.
set_case_analysis 1 [get_ports test_mode]

# Flops take their scan input and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
