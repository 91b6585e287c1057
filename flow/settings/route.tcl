# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing
# ----------------------------------------------------------------------------

set route_adjustments     {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set route_iterations      64
set fill_cells            {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
