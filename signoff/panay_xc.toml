include = ["signoff/panay_xc.limits.toml", "signoff/coverage.toml", "signoff/implementation.toml"]
design = "build/rev05/src/design.json"
patience = 2

[files]
synth = "build/syn/panay_xc.synth.v"
def   = "build/pnr/panay_xc.final.def"
gds   = "build/pnr/panay_xc.gds"

# ----------------------------------------------------------------------------
# Release 2.0 goals
# ----------------------------------------------------------------------------
# Under release 1.2 (run r28: 9,766.1 um2, 46.85 mW at TT); the cell area
# counts the spare cells. Placed, tie and spare cells and the standard-cell
# leakage are measured by make measure.
[[goal]]
figure = "cell_area_um2"
max    = 9700

[[goal]]
figure = "power_mw"
max    = 46.5

# ----------------------------------------------------------------------------
# Revision 04 crossing
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from     = ["u_reset_delay.pending"]
gated_by = ["test_mode"]
reason   = "the core's reset-pending level crosses to the ring node through a two-flop synchronizer; test_mode, static in each mode, holds it low in shift"
