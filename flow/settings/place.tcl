# ----------------------------------------------------------------------------
# place.tcl : global and detailed placement
# ----------------------------------------------------------------------------

set place_density         0.62
set place_seed            1
set report_clock          core_clk
set report_path_count     10
set port_buffer_cell      BUFx2_ASAP7_75t_R
