==========================
Panay-XC integration notes
==========================

Panay-XC is handed to chip integration as one hard block, ``panay_xc``, with
the ports and pin order of the Panay-XC interface and the clocks and modes of
the Panay-XC specification, section 6. These notes describe release 2.1,
which is release 2.0's layout with ECO 2, a metal-only change to revision 03
of the RTL: the ring node reports a core access that a core reset dropped in
NODE_STATUS[14], and the ID reads 32'h5058_4303 (the Panay-XC
specification, section 11). Release 2.0 is the block's second layout, built
from the revision 02 RTL, in which txN_valid changes only at word 0
(specification, section 10). The outline, the pins and the abstract are
those of release 1.2. What release 2.0 changed for the chip team is given in
section 8, the spare cells in section 9, and what release 2.1 changed in
section 10.

Every figure in sections 1 to 9 comes from the record run r34 of release
2.0 unless another run is named. Run r34 is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout with an empty build folder,
which builds the block from the RTL to GDS and its views and signs it off
(runs/r34_record.rst). ECO 2 changes five spare cells and 13 nets on M1 to M4
and leaves every figure of these sections as it was, except those that
section 10 gives, which come from the release 2.1 record run r38
(runs/r38_record.rst). Release 1.2's notes stand in its own commit
(eac665e). The limits that the sign-off command does not judge, and what it
leaves out, are listed in section 7.

1 Views
=======

The views are built from the final layout by the targets in the following
table. ``make views-files`` writes the release 2.0 files under build/views,
and ``make eco2-views-files`` the hand-off files of release 2.1 from the ECO
layout under build/eco2/views, with the same names. ``make views`` writes
the release 2.1 files with the ECO's GDS and runs the checks of this section
on them, which also need the ECO sign-off run's timing reports
(build/signoff/panay_xc_eco2). The table gives the release 2.0 paths.

==========================================  ==========================================  ===========
File                                        Content                                     Target
==========================================  ==========================================  ===========
build/pnr/panay_xc.gds                      layout, with the register files as black    gds
                                            boxes at their LEF pins
build/views/handoff/panay_xc.lef            abstract with signal pins on M4 to M7,      views-files
                                            supply pins on M9 and obstructions over
                                            M1 to M9
panay_xc_SS.lib, _TT.lib, _FF.lib           timing model of the functional mode, one    views-files
                                            corner a file
panay_xc.v                                  netlist with the sixteen scan chains        views-files
panay_xc_SS.spef, _TT, _FF                  parasitics from the kit's one rule set      views-files
panay_xc_func_SS.sdc to panay_xc_shift_FF   constraints of each mode at each corner     views-files
skew/panay_xc_rx0_SS.rpt to _tx2_FF.rpt     receive spread and transmit window of       views
                                            each port at SS and FF
build/pnr/panay_xc.spares.tsv               every spare cell with its master and place  spare-table
                                            (section 9)
==========================================  ==========================================  ===========

1.1 Constraints
---------------

Each SDC holds one mode at one corner and reads on its own. It names only the
block's ports and leaf pins, with plain SDC commands, and ends by propagating
every clock. The ring budgets of the functional mode and every port budget of
shift count from the mean clock arrival at the registers of the built tree.
The SDC gives them as ``set_input_delay`` and ``set_output_delay`` with
``-reference_pin`` on the rising-edge register clock pin nearest that mean at
its corner. One SDC a corner is needed because the register nearest the
mean changes with the corner.

The SDCs were checked alone. OpenSTA, given only the hand-off netlist, the
corner's SPEF, the kit's Liberty and the register file's view, reads each SDC
without an unmatched name and gives the worst setup and hold slack of every
path group. Each of the 66 figures (19 path groups of func and 3 of shift at
each of the three corners) lies within 0.05 ps of the sign-off run, against a
limit of 1 ps. Some of them are given in the following table, and
build/views/logs/standalone_timing.log holds all.

=====  ======  =====  ==========  ===========  ===========
Mode   Corner  Check  Group       Hand-off     Sign-off
                                  (ps)         (ps)
=====  ======  =====  ==========  ===========  ===========
func   SS      setup  tx_clk0     20.8         20.8
func   SS      setup  core_clk    36.3         36.3
func   SS      hold   core_clk    39.7         39.7
func   FF      hold   tx_clk      11.9         11.9
func   FF      hold   core_clk    13.6         13.6
shift  SS      setup  scan_clk    680.6        680.6
shift  FF      hold   scan_clk    13.6         13.6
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
from build/views/logs/model_check.rst.

========  ============  ==========  ========  ==========  ========  ==========  ========
Clock     Figure        SS netlist  SS model  TT netlist  TT model  FF netlist  FF model
========  ============  ==========  ========  ==========  ========  ==========  ========
core_clk  output late        440.8     439.4       324.4     324.2       261.5     261.4
core_clk  output early       320.3     320.2       238.7     238.7       192.8     192.7
ring_clk  input setup       4739.5    4739.7      4821.4    4821.5      4857.4    4857.5
ring_clk  input hold          35.3      35.7        22.3      22.5        10.5      10.6
ring_clk  output late        329.0     327.9       231.6     231.0       177.8     177.5
ring_clk  output early       239.3     238.9       173.7     173.4       136.2     136.1
rx_clk0   input setup       1796.3    1796.4      1765.6    1765.6      1750.7    1750.7
rx_clk0   input hold         610.1     611.1       672.7     673.2       708.7     709.0
rx_clk1   input setup       1798.3    1798.3      1767.8    1767.8      1752.2    1752.2
rx_clk1   input hold         626.6     626.6       684.2     684.2       717.8     717.8
rx_clk2   input setup       1802.4    1802.5      1769.7    1769.7      1752.8    1752.9
rx_clk2   input hold         605.0     605.6       670.5     670.9       709.1     709.4
========  ============  ==========  ========  ==========  ========  ==========  ========

The model lies within 1.4 ps of the netlist everywhere (core_clk output late
at SS; 1.2 ps in release 1.2). The check fails on a missing row or arc and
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

In r34 the check passed, with 1,712 signal pins and the two supplies
checked on a die of 238.788 x 120.960 um. A second check compares the LEF
with a committed table of release 1.2's pins (flow/abstract/, written from
release 1.2's LEF by flow/views_pin_table.py): the size, every pin in
order, its direction, use and every shape. In r34 all 1,714 pins and 1,910
shapes were equal, and a copy with one pin moved by a grid step failed. In run r13 it had failed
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
rx0   -212.8      -148.2      36.0       -127.5      -89.0       23.2       spread 80
rx1   -202.7      -155.3      16.7       -120.6      -91.8       11.9       spread 80
rx2   -219.1      -155.0      29.2       -127.3      -91.2       18.3       spread 80
tx0   -19.5       37.3        55.1       -8.9        20.8        29.7       window +/-80
tx1   -24.2       34.6        58.0       -19.6       19.0        38.6       window +/-80
tx2   -22.0       35.2        54.8       -15.3       20.0        35.3       window +/-80
====  ==========  ==========  =========  ==========  ==========  =========  ============

The receive offsets are negative because the capture clock reaches CLK later
than the data reach D. A copy of the SS receive report with one bit of rx1
made 100 ps late failed as it must, with a spread of 111.4 ps. The reports
rest on the measurement's own extraction, which can differ from the sign-off
run's parasitics by a few ps. They are generated into
build/views/handoff/skew/ and are not committed.

2 Clocks at the boundary
========================

The trees are built inside the block, so the chip sees each clock port as a
sink with the insertion of the following table. The mean arrival is the
sign-off run's mean clock arrival at the clock's registers, from the clock
port. The range and skew are the project's tree measurement at SS
(build/measure/clock_trees_SS.rpt), which takes late arrivals with the 5%
derate, so it reads above the sign-off mean. Every figure is in ps.

==========  =====  ============  ============  ===============  ========
Clock       Mode   Mean arrival  Mean arrival  Sinks at SS      Skew at
                   at SS         at FF         (min to max)     SS
==========  =====  ============  ============  ===============  ========
core_clk    func   266.0         161.6         263.1 to 336.8   73.7
ring_clk    func   130.0         81.1          not measured     1.1
scan_clk    shift  327.8         196.9         not measured     180.8
rx_clk0     func   212.7         129.6         221.3 to 245.6   24.3
rx_clk1     func   185.1         111.0         195.2 to 223.4   28.2
rx_clk2     func   215.4         127.9         233.0 to 246.6   13.6
tx_clk      func   282.4         174.7         298.4 to 318.2   19.8
==========  =====  ============  ============  ===============  ========

core_clk, ring_clk and scan_clk are the clocks that the chip must balance
against its own registers. The core_clk skew counts the holding registers of
the transmit ports and the slot_q registers of map_derive, which are clocked
late on purpose (the Panay-XC specification, section 6.1); the mean arrival
is the figure to balance against. The skew of ring_clk and scan_clk is the sign-off
run's spread at the registers behind the ports. For scan_clk it is set by
the clock divider's registers, which are clocked ahead of the tree
(147.0 ps at SS against a mean of 327.8 ps), and the shift SDC counts the scan
port budgets from the mean (section 1.1). In shift, scan_clk reaches every
register through the root muxes, and the receive and ring registers also
through delay cells on their muxes' scan_clk inputs (section 6).

The receive and transmit clocks travel with their data and need no balancing
at the chip. They are given for reference. tx_clk is the divided core clock,
and its tree insertion counts from core_clk. The tx sinks arrive 3.3 to
23.0 ps after the mean core sink at SS, in the project's measurement with
late arrivals. The forwarded clocks leave at tx_clk0, tx_clk1 and tx_clk2
420.9, 430.8 and 423.2 ps after core_clk at SS (late) and 249.1, 258.3 and
251.6 ps at FF.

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
figures of its clock (setup 504.4 ps at SS and hold 14.5 ps at FF, both on
paths inside the port). The block's share of the skew, data arrival less
clock arrival at the capture flops, spreads 36.0 ps at most against the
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
tx0   -19.5 to +37.3   -8.9 to +20.8    +/-80
tx1   -24.2 to +34.6   -19.6 to +19.0   +/-80
tx2   -22.0 to +35.2   -15.3 to +20.0   +/-80
====  ===============  ===============  ============

The sign-off run checks the same window with the data late against the clock
early, 5 ps of uncertainty and the 5% derates. It leaves 17.0 ps on the late
side at SS (tx0_data[176]) and 22.3 ps on the early side at SS (port 1),
and 40.8 ps and 44.6 ps at FF. tx_clkN stops low while the
core is in reset and restarts one core cycle before the core leaves it.

3.3 Register ring
-----------------

The ring ports are timed against ring_clk (200 MHz), counted from the mean
arrival of ring_clk at the ring registers (130.0 ps at SS and 81.1 ps at FF).
The budgets in the following table are those of the Panay-XC interface,
section 1.3.

===================================  ======  ====================  ===================
Ports                                Dir     Budget                Worst slack
===================================  ======  ====================  ===================
ring_in_data, ring_in_valid,         in      input delay 0 to      setup 2395.3 ps at
ring_in_sop                                  2.2 ns                SS (ring_clk group)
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
table, from the sign-off run's drop analysis (build/signoff/panay_xc/ir).

====  =========  ================  ===============================================
Rail  Drop       Limit             Worst point
====  =========  ================  ===============================================
VDD   1.17%      2% (14 mV)        8.17 mV at the macro clock buffer of the second
      (8.17 mV)                    copy group, at (101.47, 37.53) um
VSS   1.81%      2% (14 mV)        12.7 mV under register file g_copy[0] macro 0,
      (12.7 mV)                    at (10.07, 17.66) um
====  =========  ================  ===============================================

The block is one flat level and spends the whole 2% itself. The chip's drop
down to the bumps adds to these figures.

The workload run of the testbench draws 46.33 mW at the typical corner. Of
that, 32.68 mW is in the twenty register files, which the analysis takes at
the specification's 1.5 mW each, 5.40 mW in the clock trees, 6.11 mW in the
flops and 2.66 mW in leakage, of which 2.58 mW is the register files' and
0.068 mW the standard cells' (make measure-leakage, 0.519 mW at SS). The
power and the drop are estimates, because they rest on the register file's
typical view and the specification's 1.5 mW a macro.

5 Hold margin at the fast corner
================================

The Panay-XC specification, section 6.11, asks the block to leave at least
10 ps of hold slack at FF in both modes, so that flat timing of the chip does
not need to pad paths inside it. The worst hold slack of each mode and corner
is given in the following table, in ps, from run r34.

=====  ======  ======  ======
Mode   SS      TT      FF
=====  ======  ======  ======
func   22.3    21.6    13.5
shift  27.7    21.6    13.5
=====  ======  ======  ======

Both modes keep the margin at FF. The worst path at FF in both modes is the
scan hop from u_egress_scheduler.test_epoch[36] to the scan input of
loop_row[32]; the functional mode times the scan inputs too. The functional
figure at SS is the early side of the transmit window (section 3.2).

Hold is repaired last on the routed database. The flow writes the extracted
wires to SPEF and reads them back into its timer, loads FF alone, as
sign-off does, and repairs shift first and then func to a margin of 15 ps.
That margin is the specification's 10 ps plus the largest excess of the
flow's slack over sign-off's on the endpoints that sign-off reads under
25 ps (4.5 ps in run r18), rounded up (the Panay-XC specification, section
6.11). A chip team that times the block flat must still pad paths inside it
if its own wiring and derates take more than the 13.5 ps left at FF.

6 Test
======

In shift, test_mode and scan_en are 1 and scan_clk runs at up to 100 MHz. The
tester drives scan_in 1.0 to 4.0 ns after the scan_clk edge and strobes
scan_out 3.5 to 4.0 ns before the next one (the Panay-XC interface, section
1.4). In func, test_mode and scan_en must be 0.

The block has sixteen scan chains from scan_in[15:0] to scan_out[15:0], of
179 to 1,338 flops and 14,465 in all, without lockup latches. They are listed
in the following table, from build/pnr/reports/scan_chains.rpt. Each flop
passes its QN to the next, so a chain of odd length returns the complement of
what was shifted in. The 38 spare flops (section 9) shift in the core chains
like every other flop. The chains are stitched anew by location and ordered
along the built tree, so their order differs from release 1.2's, and test
patterns must be generated from the hand-off netlist of this release.

=========  =========  ============  ==========
Chains     Flops      Domain        scan_out
=========  =========  ============  ==========
0 to 8     947 each   core_clk      inverted
9          951        core_clk      inverted
10, 11     669 each   rx_clk1       inverted
12         1,338      rx_clk2       true
13         1,338      rx_clk0       true
14         798        tx_clk        true
15         179        ring_clk      inverted
=========  =========  ============  ==========

Chain 9 ends on the three clock divider registers. In the receive chains the
falling-edge capture flops come first. The scan shift test on the final
netlist shifted all sixteen chains through and passed (run r34, 1,538
cycles), and a chain that skips a flop failed it as it must.

In shift, the scan_clk inputs of the three receive root muxes carry three,
four and three delay cells (BUFx2), and that of the ring root mux nine. They
bring the receive and ring registers to within 9 ps of the mean core register
at the flow's clock stage, so that the scan hops across the receive FIFOs and the
ring node need little hold repair. The cells sit on the shift path alone and
change no functional clock. The mean scan_clk arrival of section 2 includes
them.

The register files are written and read at random while the chains shift.
After a test the core must be reset, and the block then reads only rows
written after that reset (the Panay-XC specification, section 3.3).

7 Known limitations
===================

signoff/pending is empty. The limits and gaps that a chip team should know
are given in the following table, each with its figure.

=============================================  ==============================================
Item                                           Figure
=============================================  ==============================================
Surviving mutant: the reset term of port 2's   19 of 20 control mutants caught (30 of 30 in
holding-register clock-gate enable             all)
rtl check: compare points resting on random    54 of 47,065 (the swap derivation's
simulation rather than proof                   connection counts, in 64 random runs of
                                               20,000 cycles)
drc on a sample of the die                     63 of the die's 312 windows. 46,355 markers
                                               lie in 17 rules that stock blocks break too
                                               and are not judged
equiv and rtl with scan_en = 0 only            the scan path and scan_out[15:0] are left to
                                               the scan shift test
lvs without device extraction                  metal and vias traced to the cells' pins, the
                                               register files taken as black boxes at their
                                               LEF pins
Power and drop on the macro's typical view     46.33 mW, 1.17% and 1.81%, estimates
Timing model                                   functional mode only, without the transmit
                                               multicycles, so no transmit check from it
Spare flops                                    core_clk only: a change to a port's capture
                                               or launch flops needs a flop on that port's
                                               clock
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

The block holds 54,701 placed cells (r34) because the placed count stays above
50,000 even at 32 clients (the Panay-XC specification, section 9.2). The
shared ties, the setup repair cells taken back and the spares' clusters are
described in runs/r29_recovery.rst, the clock and hold changes that met the
release's area and power goals in runs/r33_goal_trials.rst.

Paths that touch the register files are timed on the macro's typical view
with a 10% derate, so their slacks are estimates as well.

8 Changes in release 2.0
========================

Release 2.0 is a new layout of the same function as release 1.2, so every
view was written afresh. The outcome is given in the following table.

==============================  ============================================================
View                            Change against release 1.2
==============================  ============================================================
LEF                             none: the same size, pins, pin shapes and order (checked
                                against a table of release 1.2's pins, section 1.3)
GDS                             a new placement and routing; 38 spare clusters, 94 shared
                                tie cells instead of 1,564, LVT leaves on most of the trees,
                                delay cells ahead of the holding gates and some gated leaves
Netlist                         the same function; spare cells (spare_*), new scan chain
                                order with the spare flops in the core chains (section 6)
SPEF                            new
SDC                             the same budgets; the ring and scan reference pins name the
                                registers nearest this layout's mean arrivals
Liberty                         the same arcs; clock-to-output 11 ps later at SS on core_clk
                                (440.8 against 430.1 ps) and the clock latencies of
                                section 2, because the trees' leaves are LVT
Skew reports                    receive spread up to 36.0 ps at SS (20.8 in release 1.2),
                                transmit window -24.2 to +37.3 ps at SS (-36.4 to +28.8)
==============================  ============================================================

The clock insertion grew with the LVT leaves and the late holding and slot_q
registers (core_clk up to 336.8 ps at SS in the tree measurement, 308.9 in
release 1.2) and stays under 350 ps; the core tree's skew is 73.7 ps against
80. The worst setup slack at SS is +17.0 ps (release 1.2: +23.9) and the
worst hold slack at FF +13.5 ps (12.1). A chip that was balanced against release 1.2's
clock latencies must take the figures of section 2.

9 Spare cells
=============

The layout holds 38 clusters of ten spare cells for metal-only changes: one
scan flop (SDFHx1), two inverters, an AO21, an OA21, a NAND2, a NOR2, two
buffers and a delay cell (HB1xp67), all RVT (the Panay-XC specification,
section 9.5). Every point of the core band and of each port island lies
within 20 um of a cluster (18.67 um at most in run r34). Each cell is named
spare_<cluster>_<kind><n>, and build/pnr/panay_xc.spares.tsv (make
spare-table) lists every one with its master, its place and its cluster.

The spare inputs are tied low through the shared tie cells and the outputs
are open, except the flop's: its clock pin hangs on the core_clk tree, its
scan enable on scan_en and its scan input and output in a core chain, and
only its D is tied. A change that uses spares keeps the cells and rewires
their pins in metal. The spares other than the flops carry dont_touch, so a
change script must lift it before it connects them.

10 Changes in release 2.1
=========================

Release 2.1 changes the function in the ring node alone (revision 03). A
core access that the node answered accepted and that a core reset dropped
while it was outstanding sets NODE_STATUS[14], for reads and writes, and the
ID reads 32'h5058_4303; software that uses the report reads the ID first
(the Panay-XC interface, section 5.1). Nothing at the ports changes: the
ring packets, the accept and busy rules and every port's timing are as in
release 2.0.

Release 2.1 keeps every cell of release 2.0 in its place, with its size and
threshold flavor, and changes connections only. Five spare cells of cluster
13, beside the ring node, now serve the two registers that revision 03
changes, as the following table gives (build/eco2/pnr/panay_xc.spares.tsv
marks them used, with the net that each drives).

==============  ============  ====================================================
Spare           Register      Function
==============  ============  ====================================================
spare_13_nor0   NODE_STATUS   ring reset released and the link not open
spare_13_ao0    bit 14        sets refused_register when access_outstanding is
                              high as well (a dropped access)
spare_13_inv0   ID bit 0      the next state of local_data[19], 1 in an ID read,
spare_13_inv1                 and access_valid, each inverted
spare_13_oa0                  clears the input of the inverter that drives
                              local_data[0], so that bit 0 of an ID read is 1
==============  ============  ====================================================

The frozen check of the sign-off command compares the ECO layout with the
release 2.0 final DEF. In run r38 it found no change in the ports, the pin
shapes and order, the outline, the placement, the cells and fill of the base
layers, the clock tree, and the wires, vias and fill of V4 and every layer
above it, with no cell added, removed, moved or resized and 13 nets
rerouted. The masks that change are therefore M1 to M4 and V1 to V3. The
views compare with release 2.0's as the following table gives.

==============================  ============================================================
View                            Change against release 2.0
==============================  ============================================================
LEF                             none: the same file (make eco2-lef-check)
GDS                             M1 to M4 and V1 to V3: the wires of 13 nets, 121 um and
                                192 vias of new routing
Netlist                         five spare cells connected and one inverter input moved,
                                17 pin moves in all; five new nets eco2_net1 to eco2_net5
SPEF                            rebuilt; the 13 nets and the coupling of their neighbours
SDC                             rebuilt with the same budgets; at SS the ring budgets count
                                from another ring_out_data register, whose arrival is
                                0.01 ps from the new mean (130.2 ps)
Liberty                         rebuilt; the port arcs move by fractions of a picosecond
Skew reports                    the same figures (receive spread 36.0 ps at SS, transmit
                                window 37.3 ps at SS)
==============================  ============================================================

Timing, power and the measured figures are those of release 2.0 to the
precision given in these notes. The two changed endpoints lost some setup
slack and gained hold slack, as the following table gives, from the
sign-off runs r35 and r38.

====================================  ============  ============  ============  ============
Endpoint                              Setup SS 2.0  Setup SS 2.1  Hold FF 2.0   Hold FF 2.1
====================================  ============  ============  ============  ============
u_csr_block.local_data[0]/D           +177.6 ps     +117.3 ps     +47.2 ps      +72.7 ps
u_ring_node.refused_register/D        +584.0 ps     +551.8 ps     +42.3 ps      +54.4 ps
====================================  ============  ============  ============  ============

Cluster 13 now holds only its flop, NAND2, two buffers and delay cell. The
farthest point of the core band from an unused AO21, OA21, NOR2 or inverter
is 27.85 to 27.95 um, beside cluster 13; from an unused spare of any kind it
stays 17.3 um (make eco2-measure).

11 Changes in release 2.2
=========================

Release 2.2 changes the order of a core reset (revision 04). The core enters
reset 64 core cycles after its synchronizer first sees core_rst_n low, and
the ring node answers every core-register request busy from about 7 to
14 ns after the pin falls until the core has left its reset. A request that
the node accepted is therefore performed before the reset, unless its data
word came later than the next ring cycle, and NODE_STATUS[14] reports only
that case. The ID reads 32'h5058_4304. The reset latency from the pin is given
in the following table (the Panay-XC interface, section 1.4).

===================================================  ==========================
Event after the fall of core_rst_n                   Time
===================================================  ==========================
core synchronizer sees the pin low (edge F)          1 to 3 core cycles
node answers busy                                    about 7 to 14 ns
divider in reset, tx_clkN stops (F+65)               56 to 58 ns
core registers in reset (F+67)                       58 to 60 ns
core registers leave reset, after the pin is seen    at most 7 core cycles
high and at least four core cycles of reset
link open again, for a pulse at the minimum length   about 100 ns
===================================================  ==========================

A chip-level four-state simulation must drive core_rst_n high for at least
three core cycles before its first fall and then hold it low for at least
70 core cycles, because the delay is a counter without a reset of its own.
After power-up and after a scan test, core_rst_n must be applied before the
ring is used.

Release 2.2 is built from the release 2.1 layout by an all-layer ECO. No
cell of release 2.1 moves or changes size. Thirty-four cells are added in
sites that fill and decap cells held, twelve spare gates are connected, and
70 nets are routed on M2 to M4. The frozen check of the sign-off command
compares the ECO layout with the release 2.1 final DEF. Run with every
layer listed (run r42), it reported changes on M1 to M4 and V1 to V3 (57 to
70 nets each), on V4 to V6 and M5 to M7 (two or three clock leaf nets, whose
upper wires the ECO took off) and none on V7, M8, V8, M9, V9 and Pad; the
configuration panay_xc_eco3 keeps V7 to Pad, so every sign-off run repeats
that. The base layers change where cells went into fill and decap sites. The
views compare with release 2.1's as the following table gives.

==============================  ============================================================
View                            Change against release 2.1
==============================  ============================================================
LEF                             none: the same file (make eco3-lef-check)
GDS                             the base layers where cells are added and fill taken out,
                                M1 to M4 and V1 to V3 for the routed nets, and M5 to M7
                                and V4 to V6 where three clock leaf nets lost their wires
Netlist                         34 new cells (u_reset_delay.*, u_ring_node.u_pending_sync.*
                                and eco3_*), 12 spare gates connected, chains 6 and 15
                                longer by nine and two flops
SPEF                            rebuilt
SDC                             rebuilt with the same budgets
Liberty                         rebuilt
Skew reports                    rebuilt, with the same worst figures (receive spread 36.0 ps,
                                transmit window 37.3 ps at SS)
==============================  ============================================================

In the release run r44, which rebuilt run r41's ECO 3 layout byte for
byte, the ECO layout held every release 2.0 figure that the sign-off
command and the project's measurements judge, and its cell area grew to
9,697.4 um2. The new flops load three clock leaves, which the ECO routes on
M2 to M4, so the worst clock-path slew moved from 66.7 to 71.8 ps at SS
(80 ps limit). Release 2.2 is not signed off: the sign-off equivalence check
leaves 12 registers of map_derive's counts undecided against the synthesis
of revision 04, a limit of that check's solver (runs r42 and r44), and the
release bars count it as a failure. The project's two-step proof shows the
ECO netlist equal to the revision 04 RTL, and the sign-off rtl check
passes.
