# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr options for the layout stages
# ----------------------------------------------------------------------------

# laypnr pads endpoints that meet the hold margin narrowly, beyond the
# margin asked for. -hold_missed_only keeps the repair to the margin, which
# the flow derives from the measured correlation with sign-off.
set ::hold_repair_options {-hold_missed_only}
