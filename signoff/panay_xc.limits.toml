# Panay-XC specification limits: the block signs off in both modes at the
# slow and fast corners of the kit, with the kit's 5% OCV.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                     # static drop on each rail

[power]
corner = "SS"                       # the drop holds at SS, 0.63 V, 100 C like every target
macro_mw.fakeregfile_128x64 = 1.5   # each buffer macro in the drop analysis

[routing]
top_layer = "M7"                    # signals on M1-M7
top_supply_layer = "M9"             # power on M8-M9

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["tx_clk0", "tx_clk1", "tx_clk2"]
modes = ["func"]
period_ns = 2.56

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2"]
modes = ["func"]
period_ns = 2.56

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

# Receive ports: edge-aligned, +/-120 ps of the forwarded rising edge
[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*"]
modes = ["func"]
input_ns = [-0.12, 0.12]
against = "pin"

# Transmit ports: within +/-80 ps of the forwarded clock edge
[[timing.port]]
name = ["tx0_*", "tx1_*", "tx2_*"]
modes = ["func"]
output_ns = [0.08, -0.08]
against = "pin"

# Register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Throughput: four blocks per core cycle in each direction
[[goal]]
figure = "bench_ingress_blocks_per_cycle"
min = 4.0

[[goal]]
figure = "bench_egress_blocks_per_cycle"
min = 4.0

# Outline fixed at RTL freeze: die 238.788 x 120.960 um
[[goal]]
figure = "die_area_um2"
max = 28884
