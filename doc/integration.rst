==========================
Panay-XC integration notes
==========================

Panay-XC is handed to chip integration as one hard block, ``panay_xc``, with
the ports and pin order of the Panay-XC interface and the clocks and modes of
the Panay-XC specification, section 6. These notes describe release 2.3, the
block's third layout, built from revision 05 of the RTL. Revision 05 is
revision 04 with two mends: the packet boundary of a service comes from the
last block that the client sent, and an ingress swap of a port that is not
aligned commits at once (the Panay-XC specification, sections 4.4 to 4.7 and
5.2). The reset order of revision 04 and the ring node's report in
NODE_STATUS[14] stay as in release 2.2, and the ID reads 32'h5058_4304. The
outline and the signal pins are those of release 1.2, and the supply straps
are wider on the same centres. What release 2.3 changes for the chip team is
given in section 12.

Every figure in sections 1 to 7, 9 and 12 comes from the record run r49 of
release 2.3 unless another run or release is named. Run r49 is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 4446d6d with an empty
build folder. It builds the block from the revision 05 RTL to GDS and its
views, signs it off and runs the project's own checks. Sections 8, 10 and 11
record what releases 2.0 to 2.2 changed, with the figures of their own runs.
The notes of the earlier releases stand in their commits: release 2.2 in
dcb19cc, 2.1 in 3e88b97, 2.0 in 52db144 and 1.2 in eac665e. The limits that
the sign-off command does not judge, and what it leaves out, are listed in
section 7.

1 Views
=======

The views are built from the final layout by the targets in the following
table. ``make views-files`` writes the hand-off files under
build/views/handoff. ``make views`` writes them and runs the checks of this
section on them, which also need the sign-off run's timing reports
(build/signoff/panay_xc).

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
func   SS      setup  tx_clk0     18.8         18.8
func   SS      setup  core_clk    31.6         31.6
func   SS      hold   core_clk    39.4         39.4
func   FF      hold   tx_clk      13.8         13.8
func   FF      hold   core_clk    13.6         13.6
shift  SS      setup  scan_clk    653.2        653.2
shift  FF      hold   scan_clk    13.6         13.6
=====  ======  =====  ==========  ===========  ===========

A copy of the shift SDC at SS whose scan budgets count from the clock
divider's register failed the comparison as it must (scan_clk setup 668.0 ps
against 653.2 ps).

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
core_clk  output late        445.0     443.2       327.3     326.5       264.1     263.5
core_clk  output early       321.4     321.5       241.9     241.9       197.0     197.1
ring_clk  input setup       4726.3    4726.6      4807.4    4807.5      4852.2    4852.4
ring_clk  input hold          28.7      30.3        17.6      18.4         3.4       3.9
ring_clk  output late        333.1     331.9       237.7     237.0       185.3     185.1
ring_clk  output early       254.1     254.5       186.6     186.8       148.7     148.8
rx_clk0   input setup       1789.2    1789.3      1760.8    1760.9      1746.3    1746.3
rx_clk0   input hold         620.2     622.0       679.5     680.8       713.8     714.8
rx_clk1   input setup       1790.8    1790.9      1762.4    1762.5      1748.1    1748.2
rx_clk1   input hold         632.1     633.7       688.3     689.3       721.6     722.4
rx_clk2   input setup       1795.0    1795.1      1765.0    1765.0      1749.5    1749.5
rx_clk2   input hold         613.2     614.1       675.6     676.1       712.1     712.5
========  ============  ==========  ========  ==========  ========  ==========  ========

The model lies within 1.9 ps of the netlist everywhere, the largest
difference being core_clk output late at SS. The check fails on a missing
row or arc and reports the largest difference without a limit of its own. A
port map without the ring inputs' checks failed as it must, with the ring_clk
input setup and hold rows missing.

1.3 Abstract
------------

The check of the LEF follows the Panay-XC interface, section 2. It expects
the 1,602 north pins on M5 and M7 in the cluster's order, each port within
its third of the core width, and the ring pins on M4 and M6 on the west and
east edges, in order from the south, with each east pin at the height of its
west twin. The south pins must stand outward from core_clk on their layers,
VDD and VSS must be on M9, and obstructions must cover the whole outline on
every layer from M1 to M9.

In r49 the check passed, with 1,712 signal pins and the two supplies
checked on a die of 238.788 x 120.960 um. A second check compares the LEF
with a committed table of release 2.3's pins (flow/abstract/, written by
flow/views_pin_table.py): the size, every pin in order, its direction, use
and every shape. The table's 1,712 signal pins equal those of release 1.2's
table, which stays beside it, and its two supply pins are 0.4 um wider on the
same centres (section 12). In r49 all 1,714 pins and 1,910 shapes were equal,
and a copy with rx1_data[100] moved by one grid step failed. In run r13 the
comparison had failed because each east ring pin stood one pin pitch
(0.432 um) north of its west twin. The floorplan now places the east pins at
the heights of their west twins and leaves the two positions level with
ring_clk and ring_rst_n empty, so ring_in_data[0] and ring_out_data[0] both
stand at 58.848 um on M4. A copy of the LEF with tx1_data[9] out of its place
and without the M3 obstruction failed the check as it must, on both items.

1.4 Skew reports
----------------

The receive spread and the transmit window are measured on the routed
layout, with parasitics extracted afresh and the corner's functional SDC, at
SS and FF. One report a port and corner lists every bit. For a receive port
it gives the data delay from the pin to D less the falling edge's delay from
rx_clkN to the capture flop's CLK, and for a transmit port the data arrival
at the pin less that of the rising edge at tx_clkN, each taken late and then
early. The last line gives the port's minimum, maximum and spread against the
specification's limits, 80 ps of spread and +/-80 ps of window. The spread is
the larger of the late and the early side's. The ports' figures are given in
the following table, in ps.

====  ==========  ==========  =========  ==========  ==========  =========  ============
Port  SS minimum  SS maximum  SS spread  FF minimum  FF maximum  FF spread  Limit
====  ==========  ==========  =========  ==========  ==========  =========  ============
rx0   -201.1      -141.6      31.4       -120.0      -84.0       20.3       spread 80
rx1   -190.8      -146.5      16.2       -113.7      -86.5       11.2       spread 80
rx2   -209.8      -150.2      27.2       -124.1      -88.8       18.1       spread 80
tx0   -24.0       35.4        59.1       -17.8       15.5        33.3       window +/-80
tx1   -29.0       27.9        56.9       -22.7       13.4        36.1       window +/-80
tx2   -24.2       40.2        64.4       -16.5       19.1        35.6       window +/-80
====  ==========  ==========  =========  ==========  ==========  =========  ============

The receive offsets are negative because the capture clock reaches CLK later
than the data reach D. A copy of the SS receive report with one bit of rx1
made 100 ps late failed as it must, with a spread of 110.2 ps. The reports
rest on the measurement's own extraction, which can differ from the sign-off
run's parasitics by a few ps. They are generated into
build/views/handoff/skew/ and are not committed.

2 Clocks at the boundary
========================

The trees are built inside the block, so the chip sees each clock port as a
sink with the insertion of the following table. The mean arrival is the
sign-off run's mean clock arrival at the clock's registers, from the clock
port. The range and skew are the project's tree measurement at SS
(build/measure/clock_trees_SS.rpt), which counts every sink of a tree,
register and macro clock pins alike, and takes late arrivals with the 5%
derate, so it reads above the sign-off mean. Every figure is in ps.

==========  =====  ============  ============  ===============  ========
Clock       Mode   Mean arrival  Mean arrival  Sinks at SS      Skew at
                   at SS         at FF         (min to max)     SS
==========  =====  ============  ============  ===============  ========
core_clk    func   261.1         160.0         104.7 to 329.2   224.6
ring_clk    func   148.4         100.1         not measured     1.3
scan_clk    shift  334.9         204.7         not measured     161.7
rx_clk0     func   197.9         120.5         212.1 to 229.0   16.9
rx_clk1     func   184.3         111.0         192.9 to 214.5   21.6
rx_clk2     func   208.0         124.3         221.1 to 235.5   14.4
tx_clk      func   286.1         179.7         307.5 to 322.6   15.1
==========  =====  ============  ============  ===============  ========

core_clk, ring_clk and scan_clk are the clocks that the chip must balance
against its own registers, and the mean arrival is the figure to balance
against. The core_clk range and skew count every sink of the tree, the clock
divider's three registers included (the Panay-XC specification, section 6.1).
Those registers are clocked from the output of the core root mux, ahead of the
balanced levels, at 104.7 ps, 163.1 ps ahead of the earliest register, so the
skew over every sink is 224.6 ps against the specification's 80 ps. The
divider stays that early because the transmit tree below it takes 202.8 to
217.9 ps to the tx sinks, so a divider within 80 ps of the latest core sink
would put them beyond the 420 ps of tx insertion. The registers and the macro
clock pins alone range from 267.8 to 329.2 ps (61.5 ps), with the macro clock
pins at 269.1 to 301.5 ps. The registers counted include the holding registers
of the transmit ports and the slot_q registers of map_derive, which are
clocked late on purpose. The skew over every sink is an open item (section 7).

The skew of ring_clk and scan_clk is the sign-off run's largest offset of a
register behind the ports from their mean arrival. For scan_clk it is set by
the clock divider's registers, which are clocked ahead of the tree (173.1 ps
at SS against a mean of 334.9 ps), and the shift SDC counts the scan port
budgets from the mean (section 1.1). In shift, scan_clk reaches every
register through the root muxes, and the receive and ring registers also
through delay cells on their muxes' scan_clk inputs (section 6).

The receive and transmit clocks travel with their data and need no balancing
at the chip. They are given for reference. tx_clk is the divided core clock,
and its tree insertion counts from core_clk. The tx sinks arrive 19.6 to
34.7 ps after the mean core sink at SS, in the project's measurement with
late arrivals. The forwarded clocks leave at tx_clk0, tx_clk1 and tx_clk2
433.5, 438.8 and 430.2 ps after core_clk at SS and 261.8, 267.0 and 259.0 ps
at FF, taken late.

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
figures of its clock (setup 494.6 ps at SS and hold 14.7 ps at FF, both on
paths inside the port). The block's share of the skew, data arrival less
clock arrival at the capture flops, spreads 31.4 ps at most against the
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
tx0   -24.0 to +35.4   -17.8 to +15.5   +/-80
tx1   -29.0 to +27.9   -22.7 to +13.4   +/-80
tx2   -24.2 to +40.2   -16.5 to +19.1   +/-80
====  ===============  ===============  ============

The sign-off run checks the same window with the data late against the clock
early, 5 ps of uncertainty and the 5% derates. It leaves 14.0 ps on the late
side at SS (tx2_data[186]) and 18.5 ps on the early side at SS
(tx1_data[259]), and 43.9 ps and 41.6 ps at FF. tx_clkN stops low while the
core is in reset and restarts at the divider's first edge out of reset, two
core cycles before the core registers leave it.

3.3 Register ring
-----------------

The ring ports are timed against ring_clk (200 MHz), counted from the mean
arrival of ring_clk at the ring registers (148.4 ps at SS and 100.1 ps at FF).
The budgets in the following table are those of the Panay-XC interface,
section 1.3.

===================================  ======  ====================  ===================
Ports                                Dir     Budget                Worst slack
===================================  ======  ====================  ===================
ring_in_data, ring_in_valid,         in      input delay 0 to      setup 2342.2 ps at
ring_in_sop                                  2.2 ns                SS (ring_clk group)
ring_out_data, ring_out_valid,       out     output delay 0 to     above the worst five
ring_out_sop                                 2.0 ns                ring_clk paths
===================================  ======  ====================  ===================

ring_rst_n must be held low for at least 15 ns with ring_clk running.

4 Power
=======

The supplies are VDD and VSS, pins on M9 only. Each net has 33 straps of
3.0 um that run the whole die height, a VDD and VSS pair every 7.2 um with
0.6 um between the nets, and the abstract gives each strap as a pin from the
south edge to the north edge. The rails are on M1 and M2. M8 carries two
strap pairs over the macro row, joined to the macros' M4 supply stripes, and
0.36 um straps over the cell rows on every third rail of each net. The
stacks from M9 to the macros' stripes are four cuts wide. The Panay-XC
specification, section 9.4, lays the grid out.

The drop analysis assumed the bump plan of the Panay-XC specification,
section 9.4. One VDD bump and one VSS bump stand every 50 um, VDD centred at
(25 + 50i, 25 + 50j) um of the die and VSS at (50 + 50i, 50 + 50j) um. Each
bump feeds only the M9 straps of its net under its 16 um pad, and bumps whose
pads cross the die edge are left out. That gives 100 feed points on VDD and
80 on VSS. A chip bump plan with fewer bumps over the block, or one that
moves them west or north, must be analysed again.

The static drop of each rail is judged at SS (0.63 V, 100 C), the corner of
every target, against the specification's 2% (12.6 mV). The figures are given
in the following table, from the sign-off run's drop analysis
(build/signoff/panay_xc/ir, with VDD.voltage.csv and VSS.voltage.csv).

====  =========  ================  ===============================================
Rail  Drop       Limit             Worst point
====  =========  ================  ===============================================
VDD   1.20%      2% (12.6 mV)      7.55 mV at macro_clock_buffer_8, in the first
      (7.55 mV)                    row above the macros, at (101.47, 37.53) um
VSS   1.85%      2% (12.6 mV)      11.7 mV under register file g_copy[0] macro 0,
      (11.7 mV)                    at (10.07, 17.66) um
====  =========  ================  ===============================================

The block is one flat level and spends the whole 2% itself. The chip's drop
down to the bumps adds to these figures.

The workload run of the testbench draws 44.58 mW at SS. Of that, 32.68 mW is
in the twenty register files, which the analysis takes at the specification's
1.5 mW each plus 2.68 mW from their view (2.58 mW of it leakage). The standard
cells take 11.90 mW: 4.77 mW in the clock trees, 5.06 mW in the flops and 2.07
mW in the other logic, with 0.63 mW of leakage. The project's own leakage
measurement of the standard cells (make measure-leakage) gives 0.525 mW at SS
and 0.069 mW at TT. The power and the drop are estimates, because they rest on
the register file's typical view and the specification's 1.5 mW a macro.

5 Hold margin at the fast corner
================================

The Panay-XC specification, section 6.11, asks the block to leave at least
10 ps of hold slack at FF in both modes, so that flat timing of the chip does
not need to pad paths inside it. The worst hold slack of each mode and corner
is given in the following table, in ps.

=====  ======  ======  ======
Mode   SS      TT      FF
=====  ======  ======  ======
func   18.5    23.6    13.6
shift  36.6    22.4    13.6
=====  ======  ======  ======

Both modes keep the margin at FF. The worst path at FF in both modes runs
from u_ingress_writer.write_row[0] to the write address pin waddr_in[0] of
register file g_copy[1] macro 4, so it rests on the macro's typical view and
is an estimate. The functional figure at SS is the early side of the
transmit window (section 3.2).

Hold is repaired last on the routed database. The flow writes the extracted
wires to SPEF and reads them back into its timer, loads FF alone, as
sign-off does, and repairs shift first and then func to a margin of 15 ps.
That margin is the specification's 10 ps plus the largest excess of the
flow's slack over sign-off's on the endpoints that sign-off reads under
25 ps (4.5 ps in run r18), rounded up (the Panay-XC specification, section
6.11). A chip team that times the block flat must still pad paths inside it
if its own wiring and derates take more than the 13.6 ps left at FF.

6 Test
======

In shift, test_mode and scan_en are 1 and scan_clk runs at up to 100 MHz. The
tester drives scan_in 1.0 to 4.0 ns after the scan_clk edge and strobes
scan_out 3.5 to 4.0 ns before the next one (the Panay-XC interface, section
1.4). In func, test_mode and scan_en must be 0.

The block has sixteen scan chains from scan_in[15:0] to scan_out[15:0], of
181 to 1,338 flops and 14,092 in all, without lockup latches. They are listed
in the following table, from build/pnr/reports/scan_chains.rpt. Each flop
passes its QN to the next, so a chain of odd length returns the complement of
what was shifted in. The 38 spare flops (section 9) shift in the core chains
like every other flop. The chains are stitched anew by location and ordered
along the built tree, so their order differs from release 2.2's, and test
patterns must be generated from the hand-off netlist of this release.

==============  =========  ============  ==========
Chains          Flops      Domain        scan_out
==============  =========  ============  ==========
0, 2, 5, 7      909 each   core_clk      inverted
1, 3, 4, 6, 8   910 each   core_clk      true
9               913        core_clk      inverted
10              1,338      rx_clk1       true
11              1,338      rx_clk2       true
12, 13          669 each   rx_clk0       inverted
14              798        tx_clk        true
15              181        ring_clk      inverted
==============  =========  ============  ==========

Chain 9 ends on the three clock divider registers. In the receive chains the
falling-edge capture flops come first. The scan shift test on the final
netlist shifted all sixteen chains through and passed (1,538 cycles), and a
chain that skips a flop failed it as it must.

In shift, the scan_clk inputs of the three receive root muxes carry two,
three and two delay cells (BUFx2), and that of the ring root mux eight. They
bring the receive and ring registers to within 4.2 ps of the mean core
register at the flow's clock stage (build/pnr/reports/7_shift.delays.rpt),
so that the scan hops across the receive FIFOs and the ring node need little
hold repair. The cells sit on the shift path alone and change no functional
clock. The mean scan_clk arrival of section 2 includes them.

The register files are written and read at random while the chains shift.
After a test the core must be reset, and the block then reads only rows
written after that reset (the Panay-XC specification, section 3.3).

7 Known limitations
===================

In run r49 the sign-off command gave SIGNOFF PASS with 28 checks passed, and
the project's measurements missed one item alone, the core tree's skew over
every sink (section 2), which signoff/pending holds as the only open item.
In run r51, on the same layout, ``make signoff`` passed all ten of its steps
and gave that item as open on its last line. The limits and gaps that a
chip team should know are given in the following table, each with its
figure.

=============================================  ==============================================
Item                                           Figure
=============================================  ==============================================
core_clk skew over every sink, the divider's   224.6 ps against 80 ps; the registers and
registers included (signoff/pending)           macro clock pins alone spread 61.5 ps
Surviving mutant: the reset term of port 2's   19 of 20 control mutants caught, 30 of 30 in
holding-register clock-gate enable             all (run r50)
rtl check: compare points resting on random    53 of 45,943 (the swap derivation's
simulation rather than proof                   connection counts, in 64 random runs of
                                               20,000 cycles)
drc on a sample of the die                     63 of the die's 312 windows. 47,790 markers
                                               lie in 18 rules that stock blocks break too
                                               and are not judged
equiv and rtl with scan_en = 0 only            the scan path and scan_out[15:0] are left to
                                               the scan shift test
lvs without device extraction                  metal and vias traced to the cells' pins, the
                                               register files taken as black boxes at their
                                               LEF pins
Power and drop on the macro's typical view     44.58 mW, 1.20% and 1.85% at SS, estimates
Timing model                                   functional mode only, without the transmit
                                               multicycles, so no transmit check from it
Spare flops                                    core_clk only: a change to a port's capture
                                               or launch flops needs a flop on that port's
                                               clock
=============================================  ==============================================

The surviving control mutant drops the reset term from the enable of port
2's holding-register clock gate (rtl/tx_port.sv). Port 2's holding calendar
bit then keeps its old value over the first core edge of a reset and clears
at the next one, since the scheduler's holding count stands at port 2 from
that first edge on. No transmit edge samples the bit in that one cycle: the
divider's first edge after a reset falls inside the core reset, and the next
comes three core cycles later. The testbench answers it with core resets of a
single sample, shorter than the minimum of the specification (section 7.3),
in each of the 15 positions of the egress sequence (run reset_min), where a
bit left set would show first; the mutant survives that run too. In run
r49 a second mutant survived, bit 2 of the epoch with which the egress
scheduler selects the idle flags of a client's head for a skip; the run
idle_skip, added after it, catches it in run r50.

The block holds 54,870 placed cells, 380 of them spare cells, because the
placed count stays above 50,000 even at 32 clients (the Panay-XC
specification, section 9.2). The shared ties, the setup repair cells taken
back and the spares' clusters are described in runs/r29_recovery.rst, the
clock and hold changes that met the area and power goals in
runs/r33_goal_trials.rst.

Paths that touch the register files are timed on the macro's typical view
with a 10% derate, so their slacks are estimates as well.

8 Changes in release 2.0
========================

Sections 8, 10 and 11 keep what releases 2.0, 2.1 and 2.2 changed, each
against the release before it, with the figures and make targets of its own
commit. Release 2.0 is a new layout of the same function as release 1.2, so
every view was written afresh. The outcome is given in the following table.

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
                                (440.8 against 430.1 ps) and new clock latencies, because
                                the trees' leaves are LVT
Skew reports                    receive spread up to 36.0 ps at SS (20.8 in release 1.2),
                                transmit window -24.2 to +37.3 ps at SS (-36.4 to +28.8)
==============================  ============================================================

The clock insertion grew with the LVT leaves and the late holding and slot_q
registers (core_clk up to 336.8 ps at SS in the tree measurement, 308.9 in
release 1.2) and stays under 350 ps; the core tree's skew is 73.7 ps against
80. The worst setup slack at SS is +17.0 ps (release 1.2: +23.9) and the
worst hold slack at FF +13.5 ps (12.1). A chip that was balanced against
release 1.2's clock latencies had to take those of release 2.0.

9 Spare cells
=============

The layout holds 38 clusters of ten spare cells for metal-only changes: one
scan flop (SDFHx1), two inverters, an AO21, an OA21, a NAND2, a NOR2, two
buffers and a delay cell (HB1xp67), all RVT (the Panay-XC specification,
section 9.5). Every point of the core band and of each port island lies
within 20 um of a cluster (18.70 um at most). Each cell is named
spare_<cluster>_<kind><n>, and build/pnr/panay_xc.spares.tsv (make
spare-table) lists every one with its master, its place and its cluster.

The spare inputs are tied low through the shared tie cells and the outputs
are open, except the flop's: its clock pin hangs on the core_clk tree, its
scan enable on scan_en and its scan input and output in a core chain, and
only its D is tied. A change that uses spares keeps the cells and rewires
their pins in metal. The spares other than the flops carry dont_touch, so a
change script must lift it before it connects them.

In release 2.3 every spare is unused, with its inputs tied and its output
open. The functions that ECO 2 and ECO 3 built partly from spares in
releases 2.1 and 2.2 (sections 10 and 11) are part of the RTL from which
release 2.3 is laid out.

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
marked them used, with the net that each drives).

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

Timing, power and the measured figures were those of release 2.0 to the
precision given in the notes of that release. The two changed endpoints lost some setup
slack and gained hold slack, as the following table gives, from the
sign-off runs r35 and r38.

====================================  ============  ============  ============  ============
Endpoint                              Setup SS 2.0  Setup SS 2.1  Hold FF 2.0   Hold FF 2.1
====================================  ============  ============  ============  ============
u_csr_block.local_data[0]/D           +177.6 ps     +117.3 ps     +47.2 ps      +72.7 ps
u_ring_node.refused_register/D        +584.0 ps     +551.8 ps     +42.3 ps      +54.4 ps
====================================  ============  ============  ============  ============

In release 2.1 cluster 13 kept only its flop, NAND2, two buffers and delay
cell. The farthest point of the core band from an unused AO21, OA21, NOR2 or
inverter was 27.85 to 27.95 um, beside cluster 13, and from an unused spare
of any kind 17.3 um (make eco2-measure, run r38).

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
configuration panay_xc_eco3 keeps V7 to Pad, so every sign-off run of
release 2.2 repeats that. The base layers change where cells went into fill
and decap sites. The views compare with release 2.1's as the following table
gives.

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
passes. Release 2.3 lays out the revision 04 reset order anew with revision
05 and no longer carries the ECO 3 configuration (section 12).

12 Changes in release 2.3
=========================

Release 2.3 changes two rules at the ports (revision 05), as the following
table gives. They are stated in the Panay-XC specification, sections 4.4 to
4.7 and 5.2, and in the Panay-XC interface, sections 3.2 and 6. Every other
rule of release 2.2 holds, the reset order of revision 04 and the node's
report in NODE_STATUS[14] included, and the ID still reads 32'h5058_4304.

=====================  ==================================  ==================================
Case                   Release 2.2 (revision 04)           Release 2.3 (revision 05)
=====================  ==================================  ==================================
Generated idle below   at a packet boundary, judged by     at a packet boundary, judged by
the low mark           the end-of-packet flag stored with  the last block that the client
                       the block before the head, looked   itself sent (one bit of its
                       up through the slot list            context), so a change of its
                                                           ingress slots at a swap does not
                                                           change it
Ingress swap of a      waits for the port's next valid     committed as soon as it is
port that is not       word with rxN_cal, and holds back   derived, as on a port that is
aligned                the swaps behind it                 down; an armed ingress swap
                                                           commits within 25 of its port's
                                                           turns (64 ns)
=====================  ==================================  ==================================

A client whose ingress slots change at a swap is re-centred. Its first
service then sends the error block on each of its lanes inside a packet and
the generated idle at a boundary, both judged by the last block that it
sent.

Release 2.3 is a new layout of revision 05, so every mask changes. The
outline, the 1,712 signal pins and their order and shapes are those of
release 1.2. The M9 supply straps are 3.0 um wide in place of 2.6 um, on the
same centres, so the LEF's VDD and VSS pins are 0.4 um wider. Over the macro
row the M8 straps are joined to the macros' M4 supply stripes, and the stacks
to the macros are four cuts wide (section 4). The macro clock pins are led
30 ps ahead of the mean core sink in place of 100 ps, and the clock divider,
the cells on its output and the root of the transmit tree stand beside the
core root mux (the Panay-XC specification, section 6.1). Every view is
rebuilt, and they compare with release 2.2's as the following table gives.

==============================  ============================================================
View                            Change against release 2.2
==============================  ============================================================
LEF                             VDD and VSS straps 3.0 um wide in place of 2.6 um, on the
                                same centres; the size and the 1,712 signal pins unchanged
                                (checked against a table of release 2.3's pins, section 1.3)
GDS                             every layer: a new placement and routing, the wider M9
                                straps and the M8 stacks to the macros' stripes; every spare
                                unused (section 9)
Netlist                         the revision 05 function; new scan chain order, 14,092 flops
                                in 16 chains (14,476 in release 2.2); no ECO cells
SPEF                            new
SDC                             the same budgets; the ring and scan reference pins name the
                                registers nearest this layout's mean arrivals
Liberty                         the same arcs, with the clock latencies of section 2
Skew reports                    receive spread up to 31.4 ps at SS (36.0 in release 2.2),
                                transmit window -29.0 to +40.2 ps at SS (worst 37.3 in
                                release 2.2)
==============================  ============================================================

The mean clock arrivals that the chip balances against moved, as the
following table gives, in ps. The earlier figures are release 2.0's (run
r34). Releases 2.1 and 2.2 kept its clock trees but for a few leaf nets, so
their means lie close to these (the ring_clk mean at SS read 130.2 ps in
release 2.1). A chip that was balanced against release 2.2 must take the
figures of section 2.

==========  ======  ==============  ==============
Clock       Corner  Release 2.0     Release 2.3
==========  ======  ==============  ==============
core_clk    SS      266.0           261.1
core_clk    FF      161.6           160.0
ring_clk    SS      130.0           148.4
ring_clk    FF      81.1            100.1
scan_clk    SS      327.8           334.9
scan_clk    FF      196.9           204.7
==========  ======  ==============  ==============

The static drop is now judged at SS, the corner of every target, against
12.6 mV, where the notes of release 2.2 gave it at the typical corner
against 14 mV. A fresh layout of revision 04 with the release 2.0 grid
dropped 13.9 mV (2.21%) on VSS at SS (run r45). The release 2.3 grid brings
it to 11.7 mV (1.85%) and VDD to 7.55 mV (1.20%), and the workload run draws
44.58 mW at SS (section 4).

One item is open. The core tree's skew over every sink, the divider's
registers and the macro clock pins included, is 224.6 ps against the
specification's 80 ps, and signoff/pending holds it (section 2). The
registers and the macro clock pins alone spread 61.5 ps. Release 2.3 is
therefore not signed off, although the sign-off command passes (section 7).
