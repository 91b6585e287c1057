.. ----------------------------------------------------------------------------
.. r07_clock_trial.rst : first clock tree on the placed design
.. ----------------------------------------------------------------------------

r07 Clock tree trial at 32 clients
==================================

The clock stage (make clock) was run once on the placed database of r06 to
see where the trees stand against the specification before the clock work.
It is a trial: the stock tree builder was used without the early divider tap,
the local subtrees of the ports, or the macro clock pins moved onto the
register tree.

The tree builder reported the following trees (slow corner, estimated wires).

==============  =======  ==================  =========
Tree            Sinks    Latency ps          Skew ps
==============  =======  ==================  =========
core_clk        9,433    332.1 to 352.7      20.7
rx_clk0         1,338    191.5 to 211.3      19.8
rx_clk1         1,338    201.7 to 217.8      16.1
rx_clk2         1,338    241.6 to 258.5      17.0
ring_clk        179      109.2 to 110.7      1.4
tx_clk (below   801      194.9 to 208.0      13.1
the divider)
==============  =======  ==================  =========

Timing after the tree, from the stage's own reports:

==================================  =============================
Figure                              Value
==================================  =============================
Setup WNS after repair              +12.8 ps
Hold WNS after repair               +10.2 ps
Hold buffers inserted               8,232 (and 115 before)
tx_clk latency from core_clk        606.5 to 727.8 ps
Macro clock pins (rclk)             250.8 to 529.8 ps
==================================  =============================

The transmit tree arrives 607 to 728 ps after core_clk against the
specification's 420 ps, because the divider hangs at the end of the core tree
rather than on an early tap. The holding-to-launch paths then need hold
buffers, which is most of the 8,232 (finding R9). The macro clock pins sit on
a tree of their own that spreads over 280 ps. Both are the next work: the
divider on an early tap of the core trunk with the tx tree balanced to 0 to
40 ps after the core mean, and the macro clock pins hung on the register tree
after it is built. Receive spread, transmit window and the trees' insertion
at the specification's limits were not measured in this run.
