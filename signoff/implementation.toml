# ----------------------------------------------------------------------------
# implementation.toml : modes, macros, power, scan and crossings of the block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func/clocks.sdc",
        "constraints/func/test.sdc",
        "constraints/func/scan.sdc",
        "constraints/func/ports.sdc",
        "constraints/func/receive.sdc",
        "constraints/func/transmit.sdc",
        "constraints/func/ring.sdc",
        "constraints/func/asynchronous.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/clocks.sdc",
        "constraints/shift/ports.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's view charges 1.345 pJ on every clock edge, a placeholder that the
# drop analysis would add to the specification's 1.5 mW a macro. Sign-off
# therefore reads a copy with the internal power removed and the timing
# unchanged, which make signoff-inputs writes.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["model/sram_fault_pkg.sv", "model/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# The chip's bumps feed the block from above, one VDD and one VSS every 50 um,
# VDD centred at (25 + 50i, 25 + 50j) um of the die and VSS at (50 + 50i,
# 50 + 50j) um. A bump reaches only the M9 straps of its net under its 16 um
# pad, so each such strap gets five points across the pad. Feeding every
# strap end instead would carry the macro row's current over a few microns of
# M9 and understate the drop. Bumps whose pads cross the die edge are left out.
[power]
mode = "func"
sources.VDD = [
  # bumps at y = 25 um
  ["M9",  20.08,  18.0], ["M9",  20.08,  21.5], ["M9",  20.08,  25.0], ["M9",  20.08,  28.5], ["M9",  20.08,  32.0],
  ["M9",  27.28,  18.0], ["M9",  27.28,  21.5], ["M9",  27.28,  25.0], ["M9",  27.28,  28.5], ["M9",  27.28,  32.0],
  ["M9",  70.48,  18.0], ["M9",  70.48,  21.5], ["M9",  70.48,  25.0], ["M9",  70.48,  28.5], ["M9",  70.48,  32.0],
  ["M9",  77.68,  18.0], ["M9",  77.68,  21.5], ["M9",  77.68,  25.0], ["M9",  77.68,  28.5], ["M9",  77.68,  32.0],
  ["M9", 120.88,  18.0], ["M9", 120.88,  21.5], ["M9", 120.88,  25.0], ["M9", 120.88,  28.5], ["M9", 120.88,  32.0],
  ["M9", 128.08,  18.0], ["M9", 128.08,  21.5], ["M9", 128.08,  25.0], ["M9", 128.08,  28.5], ["M9", 128.08,  32.0],
  ["M9", 171.28,  18.0], ["M9", 171.28,  21.5], ["M9", 171.28,  25.0], ["M9", 171.28,  28.5], ["M9", 171.28,  32.0],
  ["M9", 178.48,  18.0], ["M9", 178.48,  21.5], ["M9", 178.48,  25.0], ["M9", 178.48,  28.5], ["M9", 178.48,  32.0],
  ["M9", 221.68,  18.0], ["M9", 221.68,  21.5], ["M9", 221.68,  25.0], ["M9", 221.68,  28.5], ["M9", 221.68,  32.0],
  ["M9", 228.88,  18.0], ["M9", 228.88,  21.5], ["M9", 228.88,  25.0], ["M9", 228.88,  28.5], ["M9", 228.88,  32.0],
  # bumps at y = 75 um
  ["M9",  20.08,  68.0], ["M9",  20.08,  71.5], ["M9",  20.08,  75.0], ["M9",  20.08,  78.5], ["M9",  20.08,  82.0],
  ["M9",  27.28,  68.0], ["M9",  27.28,  71.5], ["M9",  27.28,  75.0], ["M9",  27.28,  78.5], ["M9",  27.28,  82.0],
  ["M9",  70.48,  68.0], ["M9",  70.48,  71.5], ["M9",  70.48,  75.0], ["M9",  70.48,  78.5], ["M9",  70.48,  82.0],
  ["M9",  77.68,  68.0], ["M9",  77.68,  71.5], ["M9",  77.68,  75.0], ["M9",  77.68,  78.5], ["M9",  77.68,  82.0],
  ["M9", 120.88,  68.0], ["M9", 120.88,  71.5], ["M9", 120.88,  75.0], ["M9", 120.88,  78.5], ["M9", 120.88,  82.0],
  ["M9", 128.08,  68.0], ["M9", 128.08,  71.5], ["M9", 128.08,  75.0], ["M9", 128.08,  78.5], ["M9", 128.08,  82.0],
  ["M9", 171.28,  68.0], ["M9", 171.28,  71.5], ["M9", 171.28,  75.0], ["M9", 171.28,  78.5], ["M9", 171.28,  82.0],
  ["M9", 178.48,  68.0], ["M9", 178.48,  71.5], ["M9", 178.48,  75.0], ["M9", 178.48,  78.5], ["M9", 178.48,  82.0],
  ["M9", 221.68,  68.0], ["M9", 221.68,  71.5], ["M9", 221.68,  75.0], ["M9", 221.68,  78.5], ["M9", 221.68,  82.0],
  ["M9", 228.88,  68.0], ["M9", 228.88,  71.5], ["M9", 228.88,  75.0], ["M9", 228.88,  78.5], ["M9", 228.88,  82.0],
]

sources.VSS = [
  # bumps at y = 50 um
  ["M9",  45.28,  43.0], ["M9",  45.28,  46.5], ["M9",  45.28,  50.0], ["M9",  45.28,  53.5], ["M9",  45.28,  57.0],
  ["M9",  52.48,  43.0], ["M9",  52.48,  46.5], ["M9",  52.48,  50.0], ["M9",  52.48,  53.5], ["M9",  52.48,  57.0],
  ["M9",  95.68,  43.0], ["M9",  95.68,  46.5], ["M9",  95.68,  50.0], ["M9",  95.68,  53.5], ["M9",  95.68,  57.0],
  ["M9", 102.88,  43.0], ["M9", 102.88,  46.5], ["M9", 102.88,  50.0], ["M9", 102.88,  53.5], ["M9", 102.88,  57.0],
  ["M9", 146.08,  43.0], ["M9", 146.08,  46.5], ["M9", 146.08,  50.0], ["M9", 146.08,  53.5], ["M9", 146.08,  57.0],
  ["M9", 153.28,  43.0], ["M9", 153.28,  46.5], ["M9", 153.28,  50.0], ["M9", 153.28,  53.5], ["M9", 153.28,  57.0],
  ["M9", 196.48,  43.0], ["M9", 196.48,  46.5], ["M9", 196.48,  50.0], ["M9", 196.48,  53.5], ["M9", 196.48,  57.0],
  ["M9", 203.68,  43.0], ["M9", 203.68,  46.5], ["M9", 203.68,  50.0], ["M9", 203.68,  53.5], ["M9", 203.68,  57.0],
  # bumps at y = 100 um
  ["M9",  45.28,  93.0], ["M9",  45.28,  96.5], ["M9",  45.28, 100.0], ["M9",  45.28, 103.5], ["M9",  45.28, 107.0],
  ["M9",  52.48,  93.0], ["M9",  52.48,  96.5], ["M9",  52.48, 100.0], ["M9",  52.48, 103.5], ["M9",  52.48, 107.0],
  ["M9",  95.68,  93.0], ["M9",  95.68,  96.5], ["M9",  95.68, 100.0], ["M9",  95.68, 103.5], ["M9",  95.68, 107.0],
  ["M9", 102.88,  93.0], ["M9", 102.88,  96.5], ["M9", 102.88, 100.0], ["M9", 102.88, 103.5], ["M9", 102.88, 107.0],
  ["M9", 146.08,  93.0], ["M9", 146.08,  96.5], ["M9", 146.08, 100.0], ["M9", 146.08, 103.5], ["M9", 146.08, 107.0],
  ["M9", 153.28,  93.0], ["M9", 153.28,  96.5], ["M9", 153.28, 100.0], ["M9", 153.28, 103.5], ["M9", 153.28, 107.0],
  ["M9", 196.48,  93.0], ["M9", 196.48,  96.5], ["M9", 196.48, 100.0], ["M9", 196.48, 103.5], ["M9", 196.48, 107.0],
  ["M9", 203.68,  93.0], ["M9", 203.68,  96.5], ["M9", 203.68, 100.0], ["M9", 203.68, 103.5], ["M9", 203.68, 107.0],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Clocks and ports beyond the locked limits
# ----------------------------------------------------------------------------

# Receive clocks are locked to the core by SyncE and carry its figures.
[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2"]
modes = ["func"]
uncertainty_ns = [0.010, 0.025]

# The same tx_clk edge launches data and forwarded clock, so jitter is common
# to both. What remains is noise on the few buffers that they do not share.
[[timing.clock]]
name = ["tx_clk0", "tx_clk1", "tx_clk2"]
modes = ["func"]
uncertainty_ns = [0.005, 0.005]

# One percent of the period for a free-running clock of unknown source
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.050]

# Shift hold keeps the core figure; setup has ample room at 100 MHz.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.100]

# A BUFx4 of the neighbouring block drives every input; every output sees one
# BUFx4 input and about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift the tester drives inputs 1 to 4 ns after the scan_clk edge and
# strobes outputs 3.5 to 4 ns before the next one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [3.5, 4.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_rx[*].u_rx_fifo.write_gray"]
reason = "Gray-coded write pointer of each receive FIFO into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["g_rx[*].u_rx_fifo.g_entry[*].stored"]
to     = ["g_rx[*].u_rx_fifo.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle", "u_ring_node.node_ready", "u_ring_node.link_up"]
reason = "ring requests cross as a toggle, with the node's state levels beside it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_wdata"]
reason = "request fields are held by the ring side until the toggle has been seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_core.acknowledge_toggle", "u_ring_node.u_core.core_ready"]
reason = "core acknowledges cross as a toggle, with the core's ready level beside it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_core.completion_data", "u_ring_node.u_core.completion_refused"]
reason = "completion fields are held by the core until the acknowledge has been seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_map_tables.map_state_ingress", "u_map_tables.map_state_connection"]
reason = "bank state of each port and map, Gray-coded levels that change one bit at a time"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2"]
modes  = ["func"]
reason = "raw resets from outside pins, each sampled by its own synchronizers"
