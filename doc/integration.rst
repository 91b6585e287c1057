==========================
Panay-XC integration notes
==========================

Panay-XC is handed to chip integration as one hard block, ``panay_xc``, with
the ports and pin order of the Panay-XC interface and the clocks and modes of
the Panay-XC specification, section 6. The hand-off is release 1.2: ECO 1,
built on the routed release 1.1 layout (the Panay-XC specification, section
10). ECO 1 makes txN_valid change only at word 0 and sets the ID to
32'h5058_4302. It adds a holding_enable scan flop to each transmit port and
12 gates, and moves no other cell. The outline, the pins and the abstract
are those of release 1.1. What changed in each view is given in section 8.

Every figure below comes from the release run r28 unless another run is
named. Run r28 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout with an empty build folder, which rebuilds release 1.1 and signs it
off, then builds ECO 1 on its final database and signs that off with
signoff/panay_xc_eco1.toml. The views and their figures are those of the ECO
layout. The limits that the sign-off command does not judge, and what it
leaves out, are listed in section 7.

1 Views
=======

The views are built from the ECO layout by the targets in the following
table. ``make eco1-views-files`` writes the hand-off files, and ``make views``
writes them with the GDS and runs the checks of this section, which also
need the ECO sign-off run's timing reports (build/signoff/panay_xc_eco1).
The release 1.1 views still build in build/views with ``make views-base``.

==========================================  ==========================================  ===========
File                                        Content                                     Target
==========================================  ==========================================  ===========
build/eco1/pnr/panay_xc.gds                 layout, with the register files as black    eco1-gds
                                            boxes at their LEF pins
build/eco1/views/handoff/panay_xc.lef       abstract with signal pins on M4 to M7,      eco1-views-files
                                            supply pins on M9 and obstructions over
                                            M1 to M9
panay_xc_SS.lib, _TT.lib, _FF.lib           timing model of the functional mode, one    eco1-views-files
                                            corner a file
panay_xc.v                                  netlist with the sixteen scan chains        eco1-views-files
panay_xc_SS.spef, _TT, _FF                  parasitics from the kit's one rule set      eco1-views-files
panay_xc_func_SS.sdc to panay_xc_shift_FF   constraints of each mode at each corner     eco1-views-files
skew/panay_xc_rx0_SS.rpt to _tx2_FF.rpt     receive spread and transmit window of       views
                                            each port at SS and FF
==========================================  ==========================================  ===========

1.1 Constraints
---------------

Each SDC holds one mode at one corner and reads on its own. It names only the
block's ports and leaf pins, with plain SDC commands, and ends by propagating
every clock. The ring budgets of the functional mode and every port budget of
shift count from the mean clock arrival at the registers of the built tree.
The SDC gives them as ``set_input_delay`` and ``set_output_delay`` with
``-reference_pin`` on the rising-edge register clock pin nearest that mean at
its corner. In r28 the chosen ring_clk and scan_clk pins lie within 0.01 ps
of the mean. One SDC a corner is needed because the register nearest the
mean changes with the corner (three different ring registers at SS, TT and
FF in r28).

The SDCs were checked alone. OpenSTA, given only the hand-off netlist, the
corner's SPEF, the kit's Liberty and the register file's view, reads each SDC
without an unmatched name and gives the worst setup and hold slack of every
path group. Each of the 66 figures (19 path groups of func and 3 of shift at
each of the three corners) lies within 0.05 ps of the sign-off run, against a
limit of 1 ps. Some of them are given in the following table, and
build/eco1/views/logs/standalone_timing.log holds all.

=====  ======  =====  ==========  ===========  ===========
Mode   Corner  Check  Group       Hand-off     Sign-off
                                  (ps)         (ps)
=====  ======  =====  ==========  ===========  ===========
func   SS      setup  tx_clk0     24.5         24.5
func   SS      setup  core_clk    23.9         23.9
func   SS      hold   core_clk    40.3         40.3
func   FF      hold   tx_clk      12.1         12.1
func   FF      hold   core_clk    13.8         13.8
shift  SS      setup  scan_clk    682.4        682.4
shift  FF      hold   scan_clk    12.5         12.5
=====  ======  =====  ==========  ===========  ===========

A copy of the shift SDC at SS whose scan budgets count from the clock
divider's register failed the comparison as it must (run r21: scan_clk setup
624.4 ps against 680.0 ps).

Two points matter to a chip team that times the block with OpenSTA. The SPEF
files come from OpenROAD's extraction, as the sign-off run's do, because the
router's own extraction of the same layout and rules gave slacks up to 9 ps
away (run r13). OpenSTA also passes no rising edge through a kit clock gate
whose SE is held at 1, so in shift the gated registers go untimed with the
kit's SEQ Liberty as it is (in run r13, scan_clk setup read 713.4 ps at SS
against 700.8 ps). The check therefore reads run-time copies of the SEQ files
in which the falling CLK to GCLK arc of each ICG cell has no ``when``
condition, and nothing else changes.

1.2 Timing model
----------------

Each Liberty view models the functional mode at one corner. It is written in
a session with that corner alone, from the corner's functional SDC without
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
``set_max_delay`` bounds of the functional SDC. tx_clk0 to tx_clk2 are clock
pins without an arc, and the transmit data arcs count from core_clk, so the
model cannot hold the transmit multicycle exceptions that time each data bit
against its forwarded clock. The transmit window is therefore checked on the
block with the SDC (section 1.4), and not with the model. The shift mode has
no model.

The model was compared with the netlist by timing both from the same SDC,
each in a fresh OpenSTA session. The netlist is read with its SPEF, and the
model stands as one instance under a top with the block's ports, where the
commands that name inner pins are left out. Inputs are timed from the edge of
their clock at the port, so that their slack shows the setup or hold arc
alone, and outputs give their arrival from the launching edge at the clock
port. The worst figure of each clock is given in the following table, in ps,
from build/eco1/views/logs/model_check.rst.

========  ============  ==========  ========  ==========  ========  ==========  ========
Clock     Figure        SS netlist  SS model  TT netlist  TT model  FF netlist  FF model
========  ============  ==========  ========  ==========  ========  ==========  ========
core_clk  output late        430.1     429.0       313.2     312.9       249.3     249.1
core_clk  output early       310.6     310.8       231.5     231.6       186.4     186.4
ring_clk  input setup       4741.7    4741.9      4815.7    4815.8      4857.2    4857.3
ring_clk  input hold          33.9      34.6        19.9      20.3         9.3       9.5
ring_clk  output late        409.0     408.7       280.8     280.8       210.5     210.1
ring_clk  output early       278.1     278.4       197.2     197.3       151.3     151.3
rx_clk0   input setup       1819.5    1819.6      1784.8    1784.8      1766.6    1766.6
rx_clk0   input hold         596.5     597.4       662.5     662.9       700.8     701.1
rx_clk1   input setup       1810.5    1810.6      1776.8    1776.9      1759.8    1759.8
rx_clk1   input hold         613.5     614.2       674.3     674.8       709.8     710.1
rx_clk2   input setup       1813.7    1813.8      1781.6    1781.7      1765.1    1765.1
rx_clk2   input hold         603.1     604.3       664.6     665.2       701.0     701.5
========  ============  ==========  ========  ==========  ========  ==========  ========

The model lies within 1.2 ps of the netlist everywhere (rx_clk2 input hold at
SS), and within 0.9 ps in run r13. The check fails on a missing row or arc and
reports the largest difference without a limit of its own. A port map without
the ring inputs' checks failed as it must on all 34 of them.

1.3 Abstract
------------

The check of the LEF follows the Panay-XC interface, section 2. It expects
the 1,602 north pins on M5 and M7 in the cluster's order, each port within
its third of the core width, and the ring pins on M4 and M6 on the west and
east edges, in order from the south, with each east pin at the height of its
west twin. The south pins must stand outward from core_clk on their layers,
VDD and VSS must be on M9, and obstructions must cover the whole outline on
every layer from M1 to M9.

In r28 the check passed on the ECO's LEF, with 1,712 signal pins and the two
supplies checked on a die of 238.788 x 120.960 um. In run r13 it had failed
because each east ring pin stood one pin pitch (0.432 um) north of its west
twin. The floorplan now places the east pins at the heights of their west
twins and leaves the two positions level with ring_clk and ring_rst_n empty,
so ring_in_data[0] and ring_out_data[0] both stand at 58.848 um on M4.
A copy of the LEF with tx1_data[9] out of its place and without the M3
obstruction failed the check as it must, on both items.

1.4 Skew reports
----------------

The receive spread and the transmit window are measured on the routed
layout, with parasitics extracted afresh and the corner's functional SDC, at
SS and FF. One report a port and corner lists every bit. For a receive port
it gives the data delay from the pin to D less the falling edge's delay from
rx_clkN to the capture flop's CLK, and for a transmit port the data arrival
at the pin less that of the rising edge at tx_clkN, each taken late and then
early. The last line gives the port's minimum, maximum and spread against the
specification's limits, 80 ps of spread and +/-80 ps of window. The ports'
figures are given in the following table, in ps.

====  ==========  ==========  =========  ==========  ==========  =========  ============
Port  SS minimum  SS maximum  SS spread  FF minimum  FF maximum  FF spread  Limit
====  ==========  ==========  =========  ==========  ==========  =========  ============
rx0   -229.7      -174.1      20.8       -137.2      -104.8      13.1       spread 80
rx1   -212.5      -162.5      17.6       -127.4      -97.9       11.5       spread 80
rx2   -225.2      -171.6      20.6       -137.9      -105.5      13.1       spread 80
tx0   -35.1       28.8        63.9       -14.5       17.4        31.9       window +/-80
tx1   -36.4       28.3        64.7       -18.6       15.3        33.9       window +/-80
tx2   -30.9       25.1        56.0       -14.6       14.2        28.8       window +/-80
====  ==========  ==========  =========  ==========  ==========  =========  ============

The receive offsets are negative because the capture clock reaches CLK later
than the data reach D. A copy of the SS receive report with one bit of rx1
made 100 ps late failed as it must, with a spread of 109.0 ps. The reports
rest on the measurement's own extraction, which can differ from the sign-off
run's parasitics by a few ps. They are generated into
build/eco1/views/handoff/skew/ and are not committed.

2 Clocks at the boundary
========================

The trees are built inside the block, so the chip sees each clock port as a
sink with the insertion of the following table. The mean arrival is the
sign-off run's mean clock arrival at the clock's registers, from the clock
port. The range and skew are the project's tree measurement at SS
(build/eco1/measure/clock_trees_SS.rpt), which takes late arrivals with the 5%
derate, so it reads above the sign-off mean. Every figure is in ps.

==========  =====  ============  ============  ===============  ========
Clock       Mode   Mean arrival  Mean arrival  Sinks at SS      Skew at
                   at SS         at FF         (min to max)     SS
==========  =====  ============  ============  ===============  ========
core_clk    func   267.6         165.9         278.3 to 308.9   30.6
ring_clk    func   127.9         81.5          not measured     1.3
scan_clk    shift  323.6         197.3         not measured     200.4
rx_clk0     func   216.2         129.7         228.0 to 251.6   23.6
rx_clk1     func   212.5         128.1         226.3 to 244.5   18.2
rx_clk2     func   220.1         133.7         237.8 to 253.2   15.4
tx_clk      func   284.7         172.2         307.0 to 318.4   11.4
==========  =====  ============  ============  ===============  ========

core_clk, ring_clk and scan_clk are the clocks that the chip must balance
against its own registers. The skew of ring_clk and scan_clk is the sign-off
run's spread at the registers behind the ports. For scan_clk it is set by
the clock divider's registers, which are clocked ahead of the tree
(123.3 ps at SS against a mean of 323.6 ps), and the shift SDC counts the scan
port budgets from the mean (section 1.1). In shift, scan_clk reaches every
register through the root muxes, and the receive and ring registers also
through delay cells on their muxes' scan_clk inputs (section 6).

The receive and transmit clocks travel with their data and need no balancing
at the chip. They are given for reference. tx_clk is the divided core clock,
and its tree insertion counts from core_clk. The tx sinks arrive 13.0 to
24.4 ps after the mean core sink at SS. The forwarded clocks leave at tx_clk0,
tx_clk1 and tx_clk2 424.4, 428.1 and 420.5 ps after core_clk at SS (late) and
248.5, 250.2 and 244.8 ps at FF.

3 Timing at the ports
=====================

The neighbouring blocks must meet the rules of the Panay-XC interface,
sections 1.1 to 1.3, at the pins. The margins inside the block that rest on
them are derived in the Panay-XC specification, sections 6.3 to 6.5. Every
input is taken as driven by a BUFx4 cell (LVT) and every output as loaded
with 4 fF.

3.1 Receive
-----------

A receive port is edge-aligned. Every bit of rxN_data, rxN_valid and rxN_cal
must change within +/-120 ps of the rising edge of rx_clkN at the pins, and
rx_clkN must run at 390.625 MHz with a duty cycle from one third to two
thirds. The block captures on the falling edge, so the short side at the
pins is 733 ps at either duty extreme. rx_clkN must keep running while
rx_rst_nN is held low, for at least 10.24 ns.

The sign-off run timed the receive inputs against those budgets at both duty
extremes and passed at SS, TT and FF. No receive input is among the five
worst paths of its clock at any corner, so each keeps more than the worst
figures of its clock (setup 498.7 ps at SS and hold 14.9 ps at FF, both on
paths inside the port). The block's share of the skew, data arrival less
clock arrival at the capture flops, spreads 20.8 ps at most against the
80 ps limit (section 1.4).

3.2 Transmit
------------

Every bit of txN_data, txN_valid and txN_cal is launched on the same rising
tx_clk edge as its forwarded clock, and lies within +/-80 ps of the rising
edge of tx_clkN at the pins. The receiving block must capture with the
forwarded clock and allow that window. The measured window of each port is
given in the following table, in ps, with the data arrival less that of the
clock edge taken on the same derate side.

====  ===============  ===============  ============
Port  SS               FF               Limit
====  ===============  ===============  ============
tx0   -35.1 to +28.8   -14.5 to +17.4   +/-80
tx1   -36.4 to +28.3   -18.6 to +15.3   +/-80
tx2   -30.9 to +25.1   -14.6 to +14.2   +/-80
====  ===============  ===============  ============

The sign-off run checks the same window with the data late against the clock
early, 5 ps of uncertainty and the 5% derates. It leaves 24.5 ps on the late
side at SS (tx0_data[200]) and 12.3 ps on the early side at SS
(tx1_data[254]), and 45.5 ps and 42.8 ps at FF. tx_clkN stops low while the
core is in reset and restarts one core cycle before the core leaves it.

3.3 Register ring
-----------------

The ring ports are timed against ring_clk (200 MHz), counted from the mean
arrival of ring_clk at the ring registers (127.9 ps at SS and 81.5 ps at FF).
The budgets in the following table are those of the Panay-XC interface,
section 1.3.

===================================  ======  ====================  ===================
Ports                                Dir     Budget                Worst slack
===================================  ======  ====================  ===================
ring_in_data, ring_in_valid,         in      input delay 0 to      setup 2385.6 ps at
ring_in_sop                                  2.2 ns                SS (ring_in_data[26])
ring_out_data, ring_out_valid,       out     output delay 0 to     above the worst five
ring_out_sop                                 2.0 ns                ring_clk paths
===================================  ======  ====================  ===================

ring_rst_n must be held low for at least 15 ns with ring_clk running.

4 Power
=======

The supplies are VDD and VSS, pins on M9 only. Each net has 33 straps of
2.6 um that run the whole die height, a VDD and VSS pair every 7.2 um, and the
abstract gives each strap as a pin from the south edge to the north edge. The
rails are on M1 and M2. M8 carries two strap pairs over the macro row and
0.36 um straps over the cell rows on every third rail of each net, as the
Panay-XC specification, section 9.4, lays them out.

The drop analysis assumed the bump plan of the Panay-XC specification,
section 9.4. One VDD bump and one VSS bump stand every 50 um, VDD centred at
(25 + 50i, 25 + 50j) um of the die and VSS at (50 + 50i, 50 + 50j) um. Each
bump feeds only the M9 straps of its net under its 16 um pad, and bumps whose
pads cross the die edge are left out. That gives 100 feed points on VDD and
80 on VSS. A chip bump plan with fewer bumps over the block, or one that
moves them west or north, must be analysed again.

The static drop of each rail at the typical corner is given in the following
table, from build/signoff/panay_xc_eco1/ir/VDD.log and VSS.log.

====  =========  ================  ===============================================
Rail  Drop       Limit             Worst point
====  =========  ================  ===============================================
VDD   1.08%      2% (14 mV)        7.54 mV under register file g_copy[1] macro 3,
      (7.54 mV)                    at (98.31, 18.05) um
VSS   1.82%      2% (14 mV)        12.7 mV under register file g_copy[0] macro 0,
      (12.7 mV)                    at (10.07, 17.66) um
====  =========  ================  ===============================================

The block is one flat level and spends the whole 2% itself. The chip's drop
down to the bumps adds to these figures.

The workload run of the testbench draws 46.9 mW at the typical corner. Of
that, 32.7 mW is in the twenty register files, which the analysis takes at
the specification's 1.5 mW each, 6.0 mW in the clock trees and 2.7 mW in
leakage. The power and the drop are estimates, because they rest
on the register file's typical view and the specification's 1.5 mW a macro.

5 Hold margin at the fast corner
================================

The Panay-XC specification, section 6.11, asks the block to leave at least
10 ps of hold slack at FF in both modes, so that flat timing of the chip does
not need to pad paths inside it. The worst hold slack of each mode and corner
is given in the following table, in ps, from run r28.

=====  ======  ======  ======
Mode   SS      TT      FF
=====  ======  ======  ======
func   12.3    23.6    12.1
shift  26.5    17.7    12.5
=====  ======  ======  ======

Both modes keep the margin at FF. The worst functional path at FF runs from
a holding register (core_clk) to its launch flop (tx_clk), and the worst
shift path from a receive FIFO's write pointer to its synchronizer. The
functional figure at SS is the early side of the transmit window
(section 3.2).

Hold is repaired last on the routed database. The flow writes the extracted
wires to SPEF and reads them back into its timer, loads FF alone, as
sign-off does, and repairs shift first and then func to a margin of 15 ps.
That margin is the specification's 10 ps plus the largest excess of the
flow's slack over sign-off's on the endpoints that sign-off reads under
25 ps (4.5 ps in run r18, 4.8 ps on this layout), rounded up (the Panay-XC specification,
section 6.11). A chip team that times the block flat must still pad paths
inside it if its own wiring and derates take more than the 12.1 ps left at
FF.

6 Test
======

In shift, test_mode and scan_en are 1 and scan_clk runs at up to 100 MHz. The
tester drives scan_in 1.0 to 4.0 ns after the scan_clk edge and strobes
scan_out 3.5 to 4.0 ns before the next one (the Panay-XC interface, section
1.4). In func, test_mode and scan_en must be 0.

The block has sixteen scan chains from scan_in[15:0] to scan_out[15:0], of
179 to 1,338 flops and 14,427 in all, without lockup latches. They are listed
in the following table, from build/eco1/pnr/reports/scan_chains.rpt. Each
flop passes its QN to the next, so a chain of odd length returns the
complement of what was shifted in. Each chain starts and ends on the same
flops as in release 1.0, but the order between them is new, because the
chains are ordered again along the clock tree once it is built. ECO 1 puts
each port's holding_enable register directly after that port's holding_cal
register, so chain 8 gains one flop and chain 9 two, and chain 8 now
returns what was shifted in. Test patterns must therefore be generated from
the hand-off netlist of this release.

=========  =========  ============  ==========
Chains     Flops      Domain        scan_out
=========  =========  ============  ==========
0 to 7     943 each   core_clk      inverted
8          944        core_clk      true
9          948        core_clk      true
10, 11     669 each   rx_clk1       inverted
12         1,338      rx_clk2       true
13         1,338      rx_clk0       true
14         798        tx_clk        true
15         179        ring_clk      inverted
=========  =========  ============  ==========

Chain 9 ends on the three clock divider registers. In the receive chains the
falling-edge capture flops come first. The scan shift test on the final
netlist of the ECO layout shifted all sixteen chains through and passed
(run r28), and a chain that skips a flop failed it as it must.

In shift, the scan_clk inputs of the three receive root muxes carry two delay
cells (BUFx2) each, and that of the ring root mux nine. They bring the
receive and ring registers to within 7 ps of the mean core register at the
flow's clock stage, so that the scan hops across the receive FIFOs and the
ring node need little hold repair. The cells sit on the shift path alone and
change no functional clock. The mean scan_clk arrival of section 2 includes
them.

The register files are written and read at random while the chains shift.
After a test the core must be reset, and the block then reads only rows
written after that reset (the Panay-XC specification, section 3.3).

7 Known limitations
===================

signoff/pending lists no open item. The limits and gaps that a chip team
should know are given in the following table, each with its figure.

=============================================  ==============================================
Item                                           Figure
=============================================  ==============================================
Surviving mutant: the reset term of port 2's   19 of 20 control mutants caught (30 of 30 in
holding-register clock-gate enable             all)
Placed cells above the planned 50,000          57,431 at 32 clients (r28), the lowest count that
                                               the specification accepts
rtl check: compare points resting on random    54 of 47,036 (54 registers of the swap
simulation rather than proof                   derivation's client counts and place index,
                                               in 64 random runs of 20,000 cycles)
drc on a sample of the die                     63 of the die's 312 windows. 45,525 markers
                                               lie in 15 rules that stock blocks break too
                                               and are not judged
equiv and rtl with scan_en = 0 only            the scan path and scan_out[15:0] are left to
                                               the scan shift test
lvs without device extraction                  metal and vias traced to the cells' pins, the
                                               register files taken as black boxes at their
                                               LEF pins
Power and drop on the macro's typical view     46.9 mW, 1.08% and 1.82%, estimates
Timing model                                   functional mode only, without the transmit
                                               multicycles, so no transmit check from it
=============================================  ==============================================

The surviving mutant drops the reset term from the enable of port 2's
holding-register clock gate (rtl/tx_port.sv). Port 2's holding calendar bit
then keeps its old value over the first core edge of a reset and clears at
the next one, since the scheduler's holding count stands at port 2 from that
first edge on. No transmit edge samples the bit in that one cycle: the
divider's first edge after a reset falls inside the core reset, and the next
comes three core cycles later. The testbench answers it with core resets of a
single sample, shorter than the minimum of the specification (section 7.3),
in each of the 15 positions of the egress sequence (run reset_min), where a
bit left set would show first; the mutant survives that run too.

The block holds 57,431 placed cells (r28) because the placed count stays above
50,000 even at 32 clients (the Panay-XC specification, section 9.2). Nothing
was cut or added to reach the figure.

Paths that touch the register files are timed on the macro's typical view
with a 10% derate, so their slacks are estimates as well.

8 Changes in release 1.2
========================

ECO 1 changes the transmit logic and the ID register only, and no start cell
of the release 1.1 layout moved. The views of release 1.2 were compared
file by file with those of release 1.1, both built in run r28 (the base in
build/views, the ECO in build/eco1/views). The outcome is given in the
following table.

==============================  ============================================================
View                            Change against release 1.1
==============================  ============================================================
LEF                             none: the same file (``make eco1-lef-check``)
GDS                             15 added cells and the metal of the 114 nets routed again
                                (sign-off's frozen check, run record r28)
Netlist                         three holding_enable scan flops, 12 gates, the rewired
                                txN_valid and ID logic, chains 8 and 9 longer (section 6)
SPEF                            the 114 rerouted nets and their neighbours' coupling
SDC                             the ring and scan reference pins at each corner may name
                                another register whose arrival is as near the mean (at SS
                                u_ring_node.stage_data[30] instead of result_register[21],
                                0.01 ps from the mean); budgets unchanged
Liberty                         the same arcs, with table values moved slightly (the model
                                check's figures lie within 0.4 ps of release 1.1's, and
                                within 1.2 ps of the netlist, as before)
Skew reports                    receive spread and transmit window within 0.1 ps of
                                release 1.1 (rx0 at SS 20.8 ps, tx1 at SS -36.4 ps)
==============================  ============================================================

The standalone timing of the hand-off files moved by at most 2.4 ps in every
path group but one. The transmit group (tx_clk) lost setup slack, from 416.7
to 171.3 ps at SS, because txN_valid's new gate takes the core reset, whose
buffer tree is long, on a core-to-transmit path of one core cycle. The
block's worst setup and hold figures are unchanged to 0.1 ps: +23.9 ps at SS
in core_clk and +12.1 ps of hold at FF (section 5).

The behaviour at the pins changed as the Panay-XC interface, section 1.2,
gives for revision 02. The chip's software tells the revisions apart by the
ID register (32'h5058_4302).

