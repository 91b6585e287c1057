include = "signoff/panay_xc.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/syn/panay_xc.synth.v"
def   = "build/pnr/panay_xc.final.def"
gds   = "build/pnr/panay_xc.gds"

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

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/sram_fault_pkg.sv", "model/fakeregfile_128x64.sv"]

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
