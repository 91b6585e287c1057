# ----------------------------------------------------------------------------
# test.sdc : functional-mode settings of the test inputs
# ----------------------------------------------------------------------------

# Clock muxes at every root select the functional clock, and reset
# synchronizers pass their resets.
set_case_analysis 0 [get_ports test_mode]

# Scan flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
