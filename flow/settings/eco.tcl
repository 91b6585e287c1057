# ----------------------------------------------------------------------------
# eco.tcl : metal-only ECO settings
# ----------------------------------------------------------------------------

# The changed nets route on M2 to M4 and reach pins on M1, so only M1 to M4
# and V1 to V3 change; V4 and above stay as built.
set eco_route_layers      {M2 M3 M4}
set eco_route_iterations  64

# ----------------------------------------------------------------------------
# New cells in fill sites
# ----------------------------------------------------------------------------
# A refill cell costs as much as this distance in microns, so a site whose
# removed fill covers the new cell exactly is taken over a nearer one that
# leaves a gap.
set eco_place_fill_masters     {FILLER* DECAP*}
set eco_place_refill_masters   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set eco_place_refill_penalty   2.0
set eco_place_net_pins         12
set eco_place_centroid_rounds  50
set eco_place_passes           4
set eco_place_search_um        3.0
set eco_place_search_limit_um  40.0

# A new cell's shapes on the access layer keep the layer's end-of-line
# spacing from the held wires, and each pin below it needs a free landing of
# a via's enclosure.
set eco_place_access_layer     M2
set eco_place_clearance_um     0.031
set eco_place_landing_um       0.018
