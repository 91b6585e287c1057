# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing
# ----------------------------------------------------------------------------

set route_adjustments     {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set route_iterations      64

# Hold is repaired at SS with room for the fast corner, which sign-off
# checks too
set route_setup_margin    0
set route_hold_margin     30

# The repair on the routed database has both corners loaded. It aims 8 ps
# above the 10 ps of hold that the block leaves for integration at FF,
# because the flow's extraction read up to 6 ps kinder than sign-off's (r15).
set eco_hold_margin       18
# Fill and decap of every threshold flavour, so that each gap takes the
# implant of its neighbours
set fill_cells            {}
foreach vt $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Hold uncertainty of core_clk in the SDC, and the extra that the routed
# repair adds on core_clk to tx_clk paths
set core_hold_uncertainty    10
set divided_clock_hold_extra 10
