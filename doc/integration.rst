==========================
Panay-XC integration notes
==========================

Panay-XC is handed to chip integration as one hard block, ``panay_xc``, with
the ports and pin order of the Panay-XC interface and the clocks and modes of
the Panay-XC specification, section 6. The views below are rebuilt from this
repository by ``make views`` and ``make gds``. The block is not signed off
while signoff/pending lists an item; the README gives the state.

1 Views
=======

The views are written by the targets in the following table, from the final
routed layout. ``make views-files`` writes them, and ``make views`` also runs
the checks of this section, which need the sign-off run's timing reports
(``SIGNOFF_TIMING``, by default those of the last ``make signoff``).

==========================================  ==========================================  ===========
File                                        Content                                     Target
==========================================  ==========================================  ===========
build/pnr/panay_xc.gds                      layout; the register files are black        gds
                                            boxes at their LEF pins
build/views/handoff/panay_xc.lef            abstract with pins on M4 to M7 and          views
                                            obstructions over M1 to M9
panay_xc_SS.lib, _TT.lib, _FF.lib           timing model of the functional mode, one    views
                                            corner a file
panay_xc.v                                  netlist with the sixteen scan chains        views
panay_xc_SS.spef, _TT, _FF                  parasitics from the kit's one rule set      views
panay_xc_func_SS.sdc to panay_xc_shift_FF   constraints of each mode at each corner     views
skew/panay_xc_rx0_SS.rpt to _tx2_FF.rpt     receive spread and transmit window of       views
                                            each port at SS and FF
==========================================  ==========================================  ===========

All figures in this section are from run r13, the views of the r11 layout.

1.1 Constraints
---------------

Each SDC holds one mode at one corner and reads on its own. It names only the
block's ports and leaf pins, with plain SDC commands, and ends by propagating
every clock. The ring budgets of the functional mode and every port budget of
shift count from the mean clock arrival at the registers of the built tree.
The SDC gives them as ``set_input_delay`` and ``set_output_delay`` with
``-reference_pin`` on the rising-edge register clock pin nearest that mean
at its corner, which is within 0.8 ps of it. One SDC a corner is needed
because the mean moves against every single register from corner to corner.
No register of scan_clk lies within 4 ps of the mean at SS, TT and FF at once.

The SDCs were checked alone. OpenSTA, given only the hand-off netlist, the
corner's SPEF, the kit's Liberty and the register file's view, reads each SDC
without an unmatched name and gives the worst setup and hold slack of every
path group. Each of the 66 figures (19 path groups of func and 3 of shift at
each of the three corners) lies within 0.1 ps of the sign-off run r11 on the
same layout, against a limit of 1 ps. A few of them are given in the
following table, and build/views/logs/standalone_timing.log holds all.

=====  ======  =========  ===============  ===============  ===============
Mode   Corner  Group      Setup hand-off   Setup sign-off   Hold hand-off
                          (ps)             (ps)             (ps)
=====  ======  =========  ===============  ===============  ===============
func   SS      core_clk   30.5             30.5             28.4
func   SS      tx_clk1    24.7             24.7             31.3
func   FF      core_clk   387.3            387.3            7.1
func   FF      rx_clk2    681.7            681.7            6.1
shift  SS      scan_clk   700.8            700.8            28.4
shift  FF      scan_clk   796.3            796.3            6.1
=====  ======  =========  ===============  ===============  ===============

Two points matter to a chip team that times the block with OpenSTA. The
SPEF files come from OpenROAD's extraction, as the sign-off run's do. The
router's own extraction of the same layout and rules gave slacks up to 9 ps
away. OpenSTA also passes no rising edge through a kit clock gate whose SE is
held at 1, so in shift the gated registers go untimed with the kit's SEQ
Liberty as it is (scan_clk setup read 713.4 ps at SS, against 700.8 ps). The
check therefore reads run-time copies of the SEQ files in which the falling
CLK to GCLK arc of each ICG cell has no ``when`` condition, and nothing else
changes.

1.2 Timing model
----------------

Each Liberty view models the functional mode at one corner. It was written
in a session with that corner alone, from the corner's functional SDC without
the drivers of the ports, so that its arcs do not count a driving cell that
the chip will provide. The clock pins core_clk, ring_clk and rx_clk0 to
rx_clk2 each carry their clock tree latency, minimum period and minimum pulse
width. The other arcs and checks of each view are listed in the following
table.

=========  ==========================================  ==========================================
Clock pin  Checks at inputs                            Clock-to-output arcs
=========  ==========================================  ==========================================
rx_clkN    setup and hold on the falling edge at       the scan outputs of chains that end in the
           rxN_data, rxN_valid and rxN_cal, and        port's domain
           setup only at rx_rst_nN and the scan
           inputs of its chains
ring_clk   setup and hold at ring_in_data,             ring_out_data, ring_out_valid,
           ring_in_valid and ring_in_sop, and setup    ring_out_sop and scan_out[15]
           only at ring_rst_n and scan_in[15]
core_clk   setup at core_rst_n, rx_rst_n0 to           txN_data, txN_valid and txN_cal of every
           rx_rst_n2 and the core's scan inputs        port, and the core's scan outputs
=========  ==========================================  ==========================================

The resets and scan ports carry setup arcs only, from the one-period
``set_max_delay`` bounds of the functional SDC. The views leave out the
transmit ports' multicycle exceptions, which time each data bit against its
forwarded clock at the pins, and tx_clk0 to tx_clk2 are clock pins without an
arc. The transmit window is therefore checked on the block, with the SDC
(section 1.4), and not with the model. The shift mode has no model.

The model was compared with the netlist by timing both from the same SDC,
each in a fresh OpenSTA session. The netlist is read with its SPEF, and the
model stands as one instance under a top with the block's ports, where the
commands that name inner pins are left out. Inputs are timed from the edge of their
clock at the port, so that their slack shows the setup or hold arc alone, and
outputs give their arrival from the launching edge at the clock port. The
worst figure of each clock is given in the following table, in ps, from
build/views/logs/model_check.rst. The model lies within 0.9 ps of the
netlist everywhere.

========  ============  ==========  ========  ==========  ========  ==========  ========
Clock     Figure        SS netlist  SS model  TT netlist  TT model  FF netlist  FF model
========  ============  ==========  ========  ==========  ========  ==========  ========
core_clk  output late        429.8     429.3       311.7     311.3       245.5     245.5
core_clk  output early       317.0     316.9       235.8     235.7       189.9     189.8
ring_clk  input setup       4735.7    4735.7      4806.7    4806.7      4845.5    4845.5
ring_clk  input hold          50.8      51.6        30.1      30.5        11.8      12.1
ring_clk  output late        405.3     404.6       279.2     278.7       210.0     209.6
ring_clk  output early       314.7     314.5       219.4     219.1       166.2     166.0
rx_clk0   input setup       1807.7    1807.7      1774.7    1774.7      1758.4    1758.4
rx_clk0   input hold         598.2     598.8       666.1     666.4       704.5     704.7
rx_clk1   input setup       1820.7    1820.7      1783.4    1783.3      1764.7    1764.7
rx_clk1   input hold         594.4     595.0       662.6     663.0       701.2     701.5
rx_clk2   input setup       1802.5    1802.5      1773.8    1773.7      1759.4    1759.3
rx_clk2   input hold         614.7     615.6       672.1     672.5       705.9     706.3
========  ============  ==========  ========  ==========  ========  ==========  ========

1.3 Abstract
------------

The check of the LEF follows the Panay-XC interface, section 2. It expects
the 1,602 north pins on M5 and M7 in the cluster's order, each port within
its third of the core width, and the ring pins on M4 and M6 on the west and
east edges, in order from the south. The south pins must stand outward from
core_clk on their layers and VDD and VSS on M9, and obstructions must cover
the whole outline on every layer from M1 to M9. The check was seen to fail on
a copy of the LEF with one north pin moved to M6 and the M3 obstruction
removed. In r13 it failed on one item of the real LEF. Each east ring pin stands
0.432 um (one pin pitch) north of its west twin, because the floorplan
centres each edge's list on the ring node's strip and the west edge carries
two more pins (ring_clk and ring_rst_n). The interface asks for the two pins
of a bit at the same height. Either the floorplan or the interface must
change, and the item stays open until then.

1.4 Skew reports
----------------

The receive spread and the transmit window are measured on the routed layout,
with parasitics extracted afresh and the corner's functional SDC, at SS and
FF. One report a port and corner lists every bit. For a receive port it gives
the data delay from the pin to D less the falling edge's delay from rx_clkN
to the capture flop's CLK, and for a transmit port the data arrival at the
pin less that of the rising edge at tx_clkN, each taken late and then early.
The last line gives the port's minimum, maximum and spread against the
specification's limits, 80 ps of spread and +/-80 ps of window. The ports'
figures are given in the following table.

====  ==========  ==========  =========  ==========  ==========  =========  ============
Port  SS minimum  SS maximum  SS spread  FF minimum  FF maximum  FF spread  Limit
====  ==========  ==========  =========  ==========  ==========  =========  ============
rx0   -223.7      -163.3      24.5       -128.4      -96.0       13.0       spread 80
rx1   -230.9      -175.4      18.3       -135.0      -104.3      10.7       spread 80
rx2   -214.4      -161.2      21.9       -133.1      -100.4      14.3       spread 80
tx0   -24.8       24.5        48.0       -6.5        11.4        17.8       window +/-80
tx1   -20.2       33.2        48.6       -7.8        19.8        27.5       window +/-80
tx2   -17.8       32.1        46.8       -1.6        20.7        21.0       window +/-80
====  ==========  ==========  =========  ==========  ==========  =========  ============

Every figure is in ps. The receive offsets are negative because the capture
clock reaches CLK later than the data reaches D. The reports are generated
into build/views/handoff/skew/ and are not committed.

2 Clocks at the boundary
========================

The trees are built inside the block. Insertion at SS from the source port to
the register clock pins is about 300 ps for core_clk, 235 to 257 ps for
rx_clk0 to rx_clk2, and 336 ps for tx_clk from core_clk (run r10). The
forwarded clocks tx_clk0 to tx_clk2 leave with their data, and the receive
clocks arrive with theirs, so only core_clk, ring_clk and scan_clk need
balancing at the chip. In shift, scan_clk reaches every register through the
root muxes.

3 Power
=======

The supplies are VDD and VSS on M9 straps, 2.6 um wide, a pair every 7.2 um,
which run to the die edge. The drop analysis of the block takes one VDD and
one VSS bump every 50 um, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 +
50i, 50 + 50j) um of the die, each feeding the straps of its net under a
16 um pad. With that plan VSS drops 3.93% at the westmost register file
against 2% (run r10, open). A bump plan with a VSS bump over the macro row or
within 25 um of the west edge shortens the worst path. The workload of the
testbench draws 46.7 mW at the typical corner, 32.7 mW of it in the twenty
register files at the specification's 1.5 mW each.

4 Test
======

The block has sixteen scan chains from scan_in[15:0] to scan_out[15:0], of
179 to 1,338 flops (the stitch report build/pnr/reports/scan_chains.rpt). In
shift, test_mode and scan_en are 1 and scan_clk runs at up to 100 MHz. The
chains invert at every flop, so a chain of odd length returns the complement
of its input. The register files are written and read at random while the
chains shift. After a test the core must be reset, and the block then reads
only rows written after that reset (the specification, section 3.3).
