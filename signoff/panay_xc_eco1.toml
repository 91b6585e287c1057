include = ["signoff/panay_xc_eco1.limits.toml", "signoff/coverage.toml", "signoff/implementation.toml"]
design = "build/eco1/src/design.json"
patience = 2

[files]
synth = "build/eco1/syn/panay_xc.synth.v"
def   = "build/eco1/pnr/panay_xc.final.def"
gds   = "build/eco1/pnr/panay_xc.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------
# The release 1.1 layout, as the base flow builds it. The patch adds one
# register a port (holding_enable, on the holding register's clock leaf) and
# removes no cell: the gates of the old transmit enable now feed the new
# registers.
[frozen]
start  = "build/pnr/panay_xc.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_tx[*].u_tx_port.holding_enable$_DFF_P_"]
reason = "ECO 1 adds a holding_enable register to each transmit port, a new sink of the holding register's clock leaf"

# ----------------------------------------------------------------------------
# ECO 1 goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 500

# Release 1.1 goals, held on the changed layout
[[goal]]
figure = "cell_area_um2"
max    = 9900

[[goal]]
figure = "power_mw"
max    = 46.93
