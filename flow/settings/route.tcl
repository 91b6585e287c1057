# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing
# ----------------------------------------------------------------------------

set route_adjustments     {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set route_iterations      64

# Hold before the extraction: SS misses only (settings/clock.tcl)
set route_setup_margin    0
set route_hold_margin     0

# The repair on the routed database times the fast corner alone (Makefile), on
# extracted wires. It keeps the 10 ps that the block leaves for integration
# at FF, plus 4 ps by which this timer read kinder than sign-off's on the
# endpoints under 25 ps (run r18).
set final_hold_margin     15

# Fill and decap of every threshold flavour, so that each gap takes the
# implant of its neighbours
set fill_cells            {}
foreach vt $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
