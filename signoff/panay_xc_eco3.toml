include = ["signoff/panay_xc.limits.toml", "signoff/coverage.toml", "signoff/implementation.toml"]
design = "build/eco3/src/design.json"
patience = 2

[files]
synth = "build/eco3/syn/panay_xc.synth.v"
def   = "build/eco3/pnr/panay_xc.final.def"
gds   = "build/eco3/pnr/panay_xc.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------
# The release 2.1 final DEF as the ECO 2 stage builds it. ECO 3 adds the
# reset delay and the node's pending synchronizer in free sites, each new
# flop on an existing leaf of its tree. Its nets are routed on M2 to M4, and
# three clock leaf nets that gained a sink lose their M5 to M7 wires, so the
# wires and vias from V7 up (and the pads) stay those of release 2.1.
[frozen]
start  = "build/eco2/pnr/panay_xc.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["u_reset_delay.*", "u_ring_node.u_pending_sync.*"]
reason = "ECO 3 is an all-layer change: new cells go into sites that fill or decap held, and no start cell moves or changes size; the eleven new registers of the reset delay and the node's pending synchronizer are the only new sinks of the core and ring trees, each on a leaf net that was already there"

# ----------------------------------------------------------------------------
# ECO 3 goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 150

# Release 2.0 goals, held on the changed layout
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
