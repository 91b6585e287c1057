.. ----------------------------------------------------------------------------
.. r18_diagnosis.rst : origin of the cells added by the layout flow
.. ----------------------------------------------------------------------------

r18 diagnosis of the added cells
================================

Run r18 changes no layout. It reads the stage databases, the final layout
and the sign-off tables of the release run r17 (commit ``e02c893``) to find
where the 13,004 cells come from that lie between the synthesized netlist
(49,244 cells) and the final layout (62,248 placed cells). Release 1.1 aims
at 59,000 placed cells and 2,500 hold cells at most.

The following commands were run, with <r17> for the build folder of r17
and each timer on 4 threads::

    make measure-cells MEASURE_DEF=<r17>/pnr/panay_xc.final.def
    make cell-diagnosis DIAGNOSIS_PNR=<r17>/pnr \
        DIAGNOSIS_TIMING=<r17>/signoff/panay_xc/timing \
        SYNTH_NETLIST=<r17>/syn/panay_xc.synth.v

1. Cell count
-------------

measure-cells counts every standard cell of the final DEF with a placement,
tie cells and the trees' buffers included. Fill and decap cells (28,821 and
40,796), the 1,998 taps and the 20 macros are left out, which gives exactly
the 62,248 of r16 and r17. The step reports FAIL on r17, which is the
baseline for release 1.1::

    placed          62248    59000
    hold             5517     2500
    FAIL added_cells: 62248 placed cells (limit 59000), 5517 hold cells (limit 2500), 2 misses

It was also shown to fail on bad inputs: a DEF that does not exist, a DEF
without components ("holds no placed standard cell"), and targets of one
cell each. Each exits non-zero without a PASS line. With targets of 70,000
and 6,000 cells it passes.

2. Cells by kind and stage
--------------------------

Every instance name of the final layout that is not in the synthesized
netlist is assigned to the first stage database that holds it. The next
table gives these cells by kind and creating stage. Stages that created no
surviving cell are omitted.

=========================  =====  =====  =====  ====  ====  =====  ======  ======
Kind                       4 gpl  6 dpl  7 clk  7 sh  8 rt  9 eco  10 eco  Total
=========================  =====  =====  =====  ====  ====  =====  ======  ======
Hold buffers (hold*)       0      0      55     139   369   4,139  815     5,517
Setup rebuffers            2,986  0      517    0     212   0      0       3,715
Tie cells                  0      1,564  0      0     0     0      0       1,564
Clock tree cells           0      0      1,441  0     0     0      0       1,441
Input port buffers         838    0      0      0     0     0      0       838
Design repair buffers      0      134    1      0     5     0      0       140
Rebuilt logic (remap*)     0      0      0      0     133   0      0       133
Scan port buffers          0      32     0      0     0     0      0       32
Synthesized cells removed  -209   0      -25    0     -126  0      0       -376
Net                        3,615  1,730  1,989  139   593   4,139  815     13,004
=========================  =====  =====  =====  ====  ====  =====  ======  ======

The clock tree cells are 1,414 tree buffers, 20 macro clock buffers, four
scan clock buffers and three forward delays. No lockup latch was needed. Of
the tie cells, 1,486 tie unused pins of the block buffer's macros. Global
placement added 4,018 setup rebuffers, of which 2,986 remain.

The hold cells are given below by stage, mode, master and the pin that the
buffer chain ends on. The chain is followed through later hold cells to the
first other pin.

============  =====  =====  =====  =====  =====  =====  =====
Stage         Mode   Cells  BUFx2  BUFx4  SI     D      Other
============  =====  =====  =====  =====  =====  =====  =====
7_clock       func   55     54     1      53     2      0
7_shift       shift  139    58     81     0      113    26
8_route       func   369    242    127    44     150    175
9_eco_func    func   4,139  4,035  104    3,485  559    95
10_eco_shift  shift  815    737    78     10     799    6
Total                5,517  5,126  391    3,592  1,623  302
============  =====  =====  =====  =====  =====  =====  =====

The same cells are given by the unit of the endpoint. The last row sums the
CSR block, the map tables' own flops, the block buffer and the reset and
ring synchronizers (69 cells).

==================================  =====  ====  ====  =====  ======  =====  =====
Unit                                7 clk  7 sh  8 rt  9 eco  10 eco  Total  On SI
==================================  =====  ====  ====  =====  ======  =====  =====
g_rx[*].u_rx_fifo                   0      16    5     1,496  702     2,219  1,506
g_tx[*].u_tx_port                   19     0     74    813    0       906    326
u_map_tables.u_derive               10     0     24    582    0       616    574
g_rx[*].u_rx_capture                0      0     0     366    3       369    369
u_egress_scheduler                  5      0     6     246    0       257    249
u_ring_node.u_core                  0      97    0     14     102     213    14
Top-level logic                     0      26    85    95     6       212    0
u_map_tables.g_bank[*]              5      0     0     164    1       170    170
u_egress_scheduler.u_context        12     0     8     147    0       167    167
Output ports                        0      0     90    0      0       90     0
u_ring_node                         0      0     75    10     0       85     4
u_egress_scheduler.g_flag_epoch[*]  0      0     0     65     0       65     65
u_ingress_writer                    0      0     0     48     0       48     48
u_egress_scheduler.g_lane[*]        2      0     1     27     1       31     31
Others                              2      0     1     66     0       69     69
==================================  =====  ====  ====  =====  ======  =====  =====

3. Stage timers against sign-off
--------------------------------

The sample holds every hold endpoint with a sign-off slack under 25 ps at
FF (6,545 in func, 6,483 in shift) and 200 others drawn with seed 18. Each
stage timer was rebuilt from the stage's own setup script and settings:
(a) placement estimates at SS on 7_shift.odb, with the SDC read again
behind the tree in func as the clock stage does, (b) global-route estimates
at SS on 8_route.odb, (c) the ECO timer as it ran in r17 on 8_route.odb,
with SS and FF loaded, the extra core_clk to tx_clk hold uncertainty and an
extraction that never reaches the timer, and (d) the same extraction
written to SPEF and read back, FF alone. Timers (c) and (d) were also run on
the final database (10_eco_shift.odb), so that the netlist is the one that
sign-off timed. The table gives the stage slack minus the sign-off slack in
ps, for the endpoints under 25 ps. No sampled endpoint was missing in any
timer.

=====================  ============  =====  =====  ====  =====  =====
Timer                  Database      Mode   Mean   RMS   Min    Max
=====================  ============  =====  =====  ====  =====  =====
(a) placement, SS      7_shift       func   +39.0  39.8  +6.1   +80.3
(a) placement, SS      7_shift       shift  +38.8  39.6  +6.1   +80.3
(b) global route, SS   8_route       func   +39.3  40.2  +7.3   +76.1
(b) global route, SS   8_route       shift  +39.3  40.2  +6.9   +76.1
(c) ECO as run         8_route       func   -5.1   7.4   -31.2  +16.5
(c) ECO as run         8_route       shift  -4.7   6.8   -29.5  +16.5
(d) ECO with SPEF, FF  8_route       func   -0.8   4.4   -24.5  +4.1
(d) ECO with SPEF, FF  8_route       shift  -1.0   5.1   -42.7  +4.1
(c) ECO as run         10_eco_shift  func   -3.8   6.1   -31.0  +24.2
(c) ECO as run         10_eco_shift  shift  -3.3   6.1   -21.5  +40.3
(d) ECO with SPEF, FF  10_eco_shift  func   +0.7   0.9   -1.2   +4.1
(d) ECO with SPEF, FF  10_eco_shift  shift  +0.7   0.9   -5.4   +4.5
=====================  ============  =====  =====  ====  =====  =====

The next table gives the same difference over the whole sample, split by
the endpoint's pin.

=====================  ============  =====  ===  =====  =====  ====  ======  ======
Timer                  Database      Mode   Pin  Count  Mean   RMS   Min     Max
=====================  ============  =====  ===  =====  =====  ====  ======  ======
(a) placement, SS      7_shift       func   SI   5,902  +38.9  39.8  -3.6    +80.3
(a) placement, SS      7_shift       func   D    835    +44.5  52.3  -100.2  +199.7
(a) placement, SS      7_shift       shift  SI   5,890  +38.9  39.8  -4.5    +80.3
(a) placement, SS      7_shift       shift  D    781    +39.0  61.2  -328.6  +206.6
(b) global route, SS   8_route       func   SI   5,902  +39.7  40.6  -3.0    +76.1
(b) global route, SS   8_route       func   D    835    +40.9  49.8  -114.0  +190.3
(b) global route, SS   8_route       shift  SI   5,890  +39.7  40.6  -1.2    +119.7
(b) global route, SS   8_route       shift  D    781    +37.0  59.4  -324.4  +218.4
(c) ECO as run         8_route       func   SI   5,902  -5.5   7.2   -31.2   +12.2
(c) ECO as run         8_route       func   D    835    -6.3   17.3  -96.8   +16.5
(c) ECO as run         8_route       shift  SI   5,890  -5.5   7.2   -50.6   +12.2
(c) ECO as run         8_route       shift  D    781    -5.8   28.5  -232.9  +16.5
(d) ECO with SPEF, FF  8_route       func   SI   5,902  -0.9   4.6   -30.3   +4.1
(d) ECO with SPEF, FF  8_route       func   D    835    -0.8   5.3   -72.3   +4.4
(d) ECO with SPEF, FF  8_route       shift  SI   5,890  -0.9   4.6   -37.7   +5.1
(d) ECO with SPEF, FF  8_route       shift  D    781    -4.3   21.8  -177.9  +7.8
(c) ECO as run         10_eco_shift  func   SI   5,902  -4.0   5.7   -21.5   +24.2
(c) ECO as run         10_eco_shift  func   D    835    -5.5   16.4  -96.8   +18.1
(c) ECO as run         10_eco_shift  shift  SI   5,890  -4.1   5.8   -50.6   +24.2
(c) ECO as run         10_eco_shift  shift  D    781    -3.9   29.3  -232.9  +40.3
(d) ECO with SPEF, FF  10_eco_shift  func   SI   5,902  +0.7   0.9   -0.9    +2.9
(d) ECO with SPEF, FF  10_eco_shift  func   D    835    +0.3   3.8   -72.3   +4.5
(d) ECO with SPEF, FF  10_eco_shift  shift  SI   5,890  +0.7   0.9   -0.9    +6.7
(d) ECO with SPEF, FF  10_eco_shift  shift  D    781    -2.0   20.1  -178.0  +8.1
=====================  ============  =====  ===  =====  =====  ====  ======  ======

4. Diagnosis
------------

Hold buffers are the largest share of the added cells (5,517 of 13,004),
and 4,954 of them come from the two ECO stages on the routed database. The
ECO script calls extract_parasitics but writes and reads no SPEF. In this
router an extraction reaches the timer only through write_spef and
read_spef, as the ECO logs state, so both ECO stages repaired hold on a
routed database timed with no wire parasitics at all. With no wire delay or
load, timer (c) reads 4 to 6 ps less hold slack than sign-off on average
and up to 31 ps less at single endpoints. Against the ECO's hold margin of
18 ps, 9_eco_func found 4,050 endpoints to repair (RSZ-0046), although its
worst slack at the start was only -4.6 ps, and it inserted 4,121 hold
buffers (RSZ-0032). With the SPEF read back, the
same database times within 1 ps rms of sign-off (timer (d) on the final
database).

Most of these buffers sit on short scan paths. In func, 3,485 of the 4,139
ECO buffers end on a scan input (SI). A scan path joins two flops with no
logic between them, so the wire that the timer did not see is a large part
of its hold slack. The receive FIFOs take 2,219 hold cells, 702 of them
from the shift ECO on D pins. The placement and route stages, which
repair at SS with a 30 ps margin, added only 563 hold cells. Their timers
read 39 ps above the sign-off FF slack on average, with a spread of 6 to
80 ps at the endpoints under 25 ps, so an SS margin does not stand for the
fast corner endpoint by endpoint.

The remaining added cells come from setup rebuffering in timing-driven
global placement (2,986 of 4,018 remain), one tie cell per load at the macros'
unused pins (1,486 of 1,564), the clock trees (1,441) and one buffer per
input port (838).

5. Not checked
--------------

The hold repair was not rerun with the SPEF read back, so the number of
hold cells that such an ECO would add, and the sign-off hold slack after
it, are not known. The stage timers were compared with sign-off at FF
alone, not at SS or TT. Timer (a) used 7_shift.odb for both
modes, although the func repair ran on the clock stage's database before
its own hold buffers. Timer (d) on the final database differs from sign-off
by more than 5 ps at 32 sampled endpoints. All have 24 ps or more of
sign-off slack, and twelve of them are input-port paths (two ring inputs in
func, ten receive capture flops in shift at about 6 ns) that differ by 72
and 178 ps. These differences were not followed further. Whether fewer setup
rebuffers or tie cells would still close timing was not tried.

