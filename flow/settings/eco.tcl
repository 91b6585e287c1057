# ----------------------------------------------------------------------------
# eco.tcl : metal-only ECO settings
# ----------------------------------------------------------------------------

# The changed nets route on M2 to M4 and reach pins on M1, so only M1 to M4
# and V1 to V3 change; V4 and above stay as built.
set eco_route_layers      {M2 M3 M4}
set eco_route_iterations  64
