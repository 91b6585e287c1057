.. ----------------------------------------------------------------------------
.. runs.rst : table of the decisive runs
.. ----------------------------------------------------------------------------

Runs
====

Every run that decided something is listed below, failed ones too. Timing
figures are setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates
early and late and the specification's uncertainty, with ideal clocks before
the clock tree. Hold is not judged before the clock tree is built. From r08
on, the figures are the sign-off command's, on the routed block, with hold
the worst over both modes and all corners. Overflow is the global-route
estimate made during placement, and DRC counts the router's markers and the
sign-off deck's.

The following table gives one row a run. Each row's record is the file of the
same name in this folder.

====  ========================  =======  ===============  ==============  ==========  ========  ====  =========  ===========
Run   Stage reached             Clients  WNS core_clk ps  WNS all ps      TNS all ns  Hold      DRC   Overflow   Area um2
====  ========================  =======  ===============  ==============  ==========  ========  ====  =========  ===========
r01   synthesis                 60       -291 (estimate)  n/a             n/a         n/a       n/a   n/a        14,928
r02   detailed placement        60       +16.5            -18.9           -8.7        n/a       n/a   0          not kept
r03   detailed placement        60       -1.1             -42.0           -22.4       n/a       n/a   0          16,165
r04   detailed placement        32       +24.6            -57.5           -31.2       n/a       n/a   0          14,836
r05   detailed placement        32       +24.6            -57.5           -31.2       n/a       n/a   0          14,836
r06   detailed placement        32       +37.9            -44.6           -21.7       n/a       n/a   0          14,999
r07   clock tree (trial)        32       +12.8            +12.8           0           +10.2     n/a   n/a        not kept
r08   sign-off                  32       +25.9            +25.9           0           -3.9      0     0          9,661
r09   sign-off                  32       +27.4            +27.4           0           -16.8     0     0          9,742
r10   sign-off                  32       +19.9            +19.9           0           +7.0      0     0          9,878
r11   sign-off                  32       +24.7            +24.7           0           +6.1      0     0          9,821
r12   drop trials on r11        32       +24.7            +24.7           0           +6.1      0     0          9,821
r13   hand-off views of r11     32       +24.7            +24.7           0           +6.1      0     0          9,821
r14   sign-off                  32       +31.7            +2.8            0           +10.8     0     0          10,109
r15   sign-off (PASS)           32       +27.3            +13.3           0           +5.9      0     0          9,982
r16   sign-off (PASS)           32       +27.3            +12.5           0           +11.2     0     0          10,123
r17   release 1.0 (PASS)        32       +27.3            +12.5           0           +11.2     0     0          10,123
r18   diagnosis only            32       +27.3            +12.5           0           +11.2     0     0          10,123
r19   timing sign-off (h)       32       +23.8            +23.8           0           +12.1     n/a   n/a        9,764 (flow)
r20   sign-off (PASS)           32       +23.8            +23.8           0           +12.1     0     0          9,764
r21   release 1.1 (PASS)        32       +23.8            +23.8           0           +12.1     0     0          9,764
r22   ECO 1 review              32       n/a              n/a             n/a         n/a       n/a   n/a        n/a
r23   ECO 1 trial (placement)   32       n/a              n/a             n/a         n/a       n/a   n/a        n/a
r24   ECO 1 trial (sign-off)    32       -19.6            -19.6           -0.086      n/a       n/a   n/a        n/a
r25   ECO 1 trial (sign-off)    32       +23.9            +23.9           0           n/a       n/a   n/a        n/a
r26   ECO 1 sign-off            32       +23.9            +23.9           0           +12.1     0     0          9,766
r27   record 1.2 (PASS)         32       +23.9            +23.9           0           +12.1     0     0          9,766
r28   release 1.2 (PASS)        32       +23.9            +23.9           0           +12.1     0     0          9,766
r29   release 2.0 trials        32       n/a              n/a             n/a         n/a       n/a   n/a        9,728 (q)
r30   record 2.0 (FAIL)         32       n/a              +14.5           0           +10.1     0     0          9,781
r31   record 2.0 (OPEN)         32       +36.3            +20.8           0           +11.9     0     0          9,728
r32   release 2.0 (FAIL)        32       +36.3            +20.8           0           +11.9     0     0          9,728
r33   release 2.0 goal trials   32       n/a              +16.3 (flow)    n/a         n/a       n/a   n/a        9,691 (x)
r34   record 2.0 (PASS)         32       +33.1            +17.0           0           +13.5     0     0          9,691
r35   release 2.0 (PASS)        32       +33.1            +17.0           0           +13.5     0     0          9,691
r36   ECO 2 review              32       n/a              n/a             n/a         n/a       n/a   n/a        n/a
r37   ECO 2 trial (sign-off)    32       +33.1            +17.0           0           +13.5     0     0          9,691
r38   record 2.1 (PASS)         32       +33.1            +17.0           0           +13.5     0     0          9,691
r39   release 2.1 (PASS)        32       +33.1            +17.0           0           +13.5     0     0          9,691
r40   ECO 3 review              32       n/a              n/a             n/a         n/a       n/a   n/a        n/a
r41   ECO 3 trial (FAIL)        32       +33.0            +17.0           0           +13.5     0     0          9,697
r42   ECO 3 equiv, masks        32       n/a              n/a             n/a         n/a       n/a   n/a        n/a
r43   record 2.2 (OPEN)         32       +33.0            +17.0           0           +13.5     0     0          9,697
r44   release 2.2 (FAIL)        32       +33.0            +17.0           0           +13.5     0     0          9,697
r45   revision 04 relayout      32       n/a              n/a             n/a         n/a       n/a   0          not kept
r46   clock trials              32       n/a              n/a             n/a         n/a       n/a   0          n/a
r47   grid trials               32       n/a              n/a             n/a         n/a       n/a   n/a        n/a
r48   record trial 2.3 (FAIL)   32       +31.4            +12.7           0           +13.4     11    0          9,503
r49   record 2.3 (PASS)         32       +31.6            +14.0           0           +13.6     0     0          9,515
r50   release 2.3 (PASS)        32       +31.6            +14.0           0           +13.6     0     0          9,515
r51   sign-off (PASS, 1 open)   32       +31.6            +14.0           0           +13.6     0     0          9,515
====  ========================  =======  ===============  ==============  ==========  ========  ====  =========  ===========

Cell counts by run (standard cells without taps, macros aside):

====  ==================  ============  ======  =========
Run   Synthesized cells   Placed cells  Taps    Registers
====  ==================  ============  ======  =========
r01   62,773              n/a           n/a     16,438
r02   55,363              61,594        2,102   16,069
r03   54,561              60,876        2,102   16,081
r04   47,236              52,720        1,972   14,541
r05   47,236              52,720        1,972   14,541
r06   48,961              54,591        1,998   14,424
r08   48,941              56,432        1,998   14,424
r09   49,244              57,333        1,998   14,424
r10   49,244              58,847        1,998   14,424
r11   49,244              58,139        1,998   14,424
r14   49,244              62,022        1,998   14,424
r15   49,244              60,347        1,998   14,424
r16   49,244              62,248        1,998   14,424
r17   49,244              62,248        1,998   14,424
r18   49,244              62,248        1,998   14,424
r19   49,244              57,416        1,998   14,424
r20   49,244              57,416        1,998   14,424
r21   49,244              57,416        1,998   14,424
r26   49,137 (patched)    57,431        1,998   14,427
r27   49,137 (patched)    57,431        1,998   14,427
r28   49,137 (patched)    57,431        1,998   14,427
r29   49,137              55,051 (q)    1,998   14,465
r30   49,137              55,334        1,998   14,465
r31   49,137              55,051        1,998   14,465
r32   49,137              55,051        1,998   14,465
====  ==================  ============  ======  =========

Area is the standard-cell area that the placer reports, macros excluded,
up to r07. From r08 on it is the sign-off command's cell area, which also
leaves out taps, fill and decap, so the two columns do not compare.
The worst paths outside core_clk in r03 to r06 are the transmit outputs
against their forwarded clocks. With ideal clocks the forwarded clock's own
path through its driver cell is not counted, so these figures are not
meaningful before the clock tree (see r05).
Runs r12 and r13 worked on the r11 layout (r12 added M8 straps to copies of
it for the drop analysis alone, r13 built its hand-off views), so their
figures are those of r11.
Run r18 changed no layout. It traced the cells that the flow adds to the
r17 layout and compared each stage's hold timer with sign-off, so its
figures are those of r17.
Run r19 is the series of layout builds that led to release 1.1; its row
gives the kept build, step h, with the flow's own cell area.
CI builds the flow through detailed placement of the current commit; r21,
the release run, is the last whole build with ``make signoff``. Its layout is
byte-identical to r20's. The sign-off runs' main figures are also kept in
signoff.csv, written by r20 with ``--record``; the sign-off command compares
each run with it, and the release run r21 matched it on all 21 items (the
command records no figures in a release run). r16 wrote the record that
the release 1.0 run r17 matched.

Runs r22 to r28 belong to ECO 1 on the release 1.1 layout. r22 is the review
of the planned change, r23 stopped at the ECO's placement check, and r24 and
r25 ran the ECO's sign-off without decks (``--only logic,timing,layout``), so
their DRC is not given. Their hold is not given either, because 15 nets
lacked parasitics in both. Their figures are the ECO's sign-off run's, and the
cell counts of r26 to r28 count the patched RTL's synthesis and the ECO
layout. r27 wrote the record of panay_xc_eco1, and the release run r28
matched both records.


Runs r29 to r32 belong to release 2.0, the second layout of the revision 02
RTL. r29 is the series of layout trials (its row gives trial q), r30 the
first record run, which failed on one slew that the threshold recovery had
caused, r31 the record run (SIGNOFF OPEN with the cell area and power goals
on signoff/pending) and r32 the release run, which the release bars failed
on those two goals (SIGNOFF FAIL, 28 passed, record matched on 21 items). From r29 on the placed
cells leave out the spare cells (380 from trial p on) and the registers
count the 38 spare flops. The cell area counts the spares.

Runs r36 to r39 belong to ECO 2 on the release 2.0 layout. r36 is the review
of the planned change and r37 the patch, routing and sign-off trials on a
copy of the r35 build, with the ECO's sign-off run without its function
checks (so its goals failed on the bench's figures alone). r38 wrote the
record of panay_xc_eco2, and the release run r39 matched both records on
21 items each. Their figures are the ECO's sign-off run's; the
placed cells and registers are release 2.0's, since the ECO adds no cell.

Runs r40 and r41 belong to ECO 3 on the release 2.1 layout. r40 is the
review of the revision 04 detailed design, and r41 the patch, layout and
two whole sign-off runs of panay_xc_eco3 on a copy of the r39 build. The
second failed on the equivalence check (12 registers undecided) and on the
record, which no record run has written yet. r42 gave that check three other
syntheses of revision 04 on the r41 layout; the best left 8 registers
undecided, and the item became a 'tool:' row with the project's two-step
proof standing in. r43 wrote the record of panay_xc_eco3 on a clean
checkout (SIGNOFF OPEN on that row alone; panay_xc and panay_xc_eco2 PASS),
with every final DEF byte-identical to the earlier runs'. r44, the release run,
gave SIGNOFF PASS for panay_xc and panay_xc_eco2 and SIGNOFF FAIL for
panay_xc_eco3 on that equivalence item alone, with all three records
matched.

Runs r45 to r50 belong to release 2.3, the third layout, of revision 05.
r45 laid out revision 04 again and read the drop at SS (2.21% on VSS) and
the core tree's skew over every sink (260 ps); r46 brought the macro clock
pins into the registers' spread and moved the divider and the transmit
tree's root beside the core root mux; r47 tried grids against the drop
with the project's own estimate. r48 was a first record run, which failed
on a crossing entry, an M7 width rule of the new macro stacks and the
abstract's supply pins. r49 wrote the record (SIGNOFF PASS, one own
measurement missed: the core skew with the divider), and r50 is the
release run. r51 ran ``make signoff`` on the same layout (the final DEF
byte for byte r49's) with each measurement miss judged against
signoff/pending: ten of ten steps passed, with the core skew open as listed.
