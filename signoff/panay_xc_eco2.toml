include = ["signoff/panay_xc.limits.toml", "signoff/coverage.toml", "signoff/implementation.toml"]
design = "build/eco2/src/design.json"
patience = 2

[files]
synth = "build/eco2/syn/panay_xc.synth.v"
def   = "build/eco2/pnr/panay_xc.final.def"
gds   = "build/eco2/pnr/panay_xc.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------
# The release 2.0 final DEF as the base flow builds it. ECO 2 moves pins of
# spare and existing cells only, and routes the changed nets on M1 to M4.
[frozen]
start  = "build/pnr/panay_xc.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 is a metal-only change: spare gates and existing cells change their connections on M1 to M4 and V1 to V3, and every wire and via from V4 up stays as release 2.0 built it"

# ----------------------------------------------------------------------------
# ECO 2 goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

# Release 2.0 goals, held on the changed layout
[[goal]]
figure = "cell_area_um2"
max    = 9700

[[goal]]
figure = "power_mw"
max    = 46.5
