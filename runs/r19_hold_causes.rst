.. ----------------------------------------------------------------------------
.. r19_hold_causes.rst : hold repaired at its causes, steps and trials
.. ----------------------------------------------------------------------------

r19 hold repair at its causes
=============================

Run r18 found that 5,517 of the 13,004 cells that the back end adds to the
synthesized netlist are hold cells, and that 4,954 of them came from the
repair on the routed database, which timed the layout without its wires.
Run r19 is the series of layout builds that fixed each class at its cause.
Each step was judged on the flow's own reports and a count of the final
layout, and the kept steps by ``signoff run --only timing`` in a folder of
its own. The RTL, the outline, the pins and the testbench are unchanged.

Steps
-----

The steps are given in the following table, in the order they were built.
Placed cells leave out fill, decap, taps and the 20 macros, and cell area
also leaves out the macros (5,617.9 um2), as sign-off counts it. The areas
of the steps are read from the flow's database, not from sign-off.

===  ==========================================  =====  ======  ========  ===============  ====
No.  Change                                      Hold   Placed  Area um2  Hold FF, func /  Kept
                                                 cells  cells             shift, sign-off
===  ==========================================  =====  ======  ========  ===============  ====
r17  release 1.0                                 5,517  62,248  10,123.2  +11.2 / +11.2    --
a    extraction read back into the routed        2,037  58,977  9,851.8   +12.5 / +12.5    yes
     repair, FF alone, 14 ps there and 0 ps
     at SS before it, chains ordered along the
     tree, shift delay cells, HB cells freed
b    tree skew bound 25 ps instead of 40         2,672  n/a     n/a       not run          no
c    falling-edge runs ordered too, dead         1,985  59,061  9,862.0   not run          yes
     inverters removed
d    one large delay cell before the small one   2,037  59,113  9,865.2   not run          yes
e    one tie cell a macro for its unused pins    n/a    n/a     n/a       not run          no
f    the router's padding of narrowly met        281    57,357  9,760.4   +11.1 / +11.7    yes
     endpoints off
g    routed margin 15 ps (correlation of r18)    349    57,425  n/a       +10.8 / +12.5    yes
h    buffers barred during hold repair           340    57,416  9,764.2   +12.1 / +12.5    yes
===  ==========================================  =====  ======  ========  ===============  ====

Step a. The routed repair now writes the extraction to SPEF and reads it
back, because the router's timer sees extracted wires only that way. It times
FF alone, as sign-off does, so the divided tx_clk needs no extra
uncertainty, and it runs shift first. The stages ahead of routing repair
only SS misses, because their timers read 6 to 80 ps above sign-off's FF
figure (r18). Ordering the chains by clock branch (specification section 8)
raised the hops within one leaf net from 5,684 to 12,484. On r17's clock-stage
database, timed at FF on placement estimates, it took the scan hops under
14 ps from 1,788 to 153. The delay cells on the scan clock inputs of the
receive and ring muxes (2, 2, 2 and 9) brought those trees within 7 ps of the
core mean in shift, where the receive FIFO words had needed about 700 cells
in r17.

Step b was a trial. With the tree's skew bounded at 25 ps the core insertion
rose from 301.7 to 324.3 ps (SS mean), the transmit sinks landed 39.8 ps after
the core mean, at the edge of their 0 to 40 ps window, and the hold cells rose
to 2,672. The bound stays at 40 ps.

Step d did not use the large cell: with the buffers free, the repair took
BUFx2 and BUFx4 over HB4xp67. Step h bars the buffers during hold repair, and
17 HB4xp67 then replace chains of small cells.

Step e was a trial. The placement stage's design repair gives every tied
macro pin a tie cell of its own (1,564 in all). With one tie cell a macro
made ahead of it, the repair split them again into 1,524. The ties stay as
they were.

Step f. The router's hold repair also pads endpoints that meet the margin
narrowly, by its own rule and beyond the margin asked for. In step a that
padding made up most of the 1,262 cells of the shift round, which found 167
endpoints under the margin. With the padding off (tools/), the flow applies
only the margins of specification section 6.11.

Step g set the routed margin from the correlation of r18 on the endpoints
under 25 ps (at most 4.5 ps kinder than sign-off) plus the specification's
10 ps. Sign-off's worst FF hold then lay 4.2 ps under the flow's.

Result
------

Commit ``d4a455f`` holds steps a, c, d, f, g and h. Its layout (step h), with
``signoff run --only timing``::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed

The worst slacks of that run are given in the following table.

=====  ======  ===========  ==========
Mode   Corner  Setup ps     Hold ps
=====  ======  ===========  ==========
func   SS      +23.8        +12.4
func   TT      +37.6        +23.6
func   FF      +45.5        +12.1
shift  SS      +680.0       +26.6
shift  TT      +745.0       +17.8
shift  FF      +778.1       +12.5
=====  ======  ===========  ==========

Of the 340 hold cells, 102 (BUFx2 and BUFx4) come from the global-route
stage, where the setup repair also mends hold misses of up to 97 ps at SS on
the ring node's input stage; 140 from the shift round and 98 from the func
round of the routed repair. The func round added none on a scan input, so the
func SI checks that the kit's unconditioned arc leaves were met once shift
was repaired (specification section 6.11).

The scan shift test through all sixteen chains passed on step f's netlist
(1,538 cycles). The other sign-off checks, the receive sweep and the hand-off
views of this layout were run in r20.

Not done
--------

The holding-to-launch paths (67 cells on tx_data D pins) still need delay,
because the transmit tree lands 13.8 ps after the core mean by design
(specification section 6.5) and the two trees share only the root. The
setup rebuffers (3,715 in r17) and the tie cells were not reduced. The
router's padding rule was not measured apart from the margin change.
