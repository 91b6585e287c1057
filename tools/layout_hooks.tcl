# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr options for the layout stages
# ----------------------------------------------------------------------------

# laypnr pads endpoints that meet the hold margin narrowly, beyond the
# margin asked for. -hold_missed_only keeps the repair to the margin, which
# the flow derives from the measured correlation with sign-off.
set ::hold_repair_options {-hold_missed_only}

# Ahead of detailed routing, laypnr's setup repair sizes and buffers cells
# across the whole design for the few endpoints that the global routes break
# (RSZ-9969). -few_cells keeps it to the cells of the failing paths.
set ::route_repair_options {-few_cells}
