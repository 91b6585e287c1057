.. ----------------------------------------------------------------------------
.. r51_signoff.rst : sign-off run with the open items judged
.. ----------------------------------------------------------------------------

r51 Sign-off run with the open items judged
===========================================

Run r51 was ``make signoff`` on a clean checkout of commit ac8c66f with an
empty build folder and an empty HOME, on 15 cores, in 105.6 minutes, of
which about 37 shared the machine with a CI run. It rebuilt the block from
the revision 05 RTL to GDS and its views. The final DEF (MD5
1c9bc93f54891548d89fa81a553e8429) is byte for byte that of r49 and r50.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4262 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panay_xc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   MISS core_clk skew 224.6 ps, limit 80 ps
   FAIL clock_trees SS: insertion/skew in ps: core_clk 329/225, tx_clk 323/15, rx_clk0 229/17, rx_clk1 215/22, rx_clk2 235/14, 1 misses
   OPEN clock_trees_SS: core_clk skew 224.6 ps, limit 80 ps (listed in signoff/pending)
   ...
   PASS rows of signoff/pending: every project row (1) names a miss of its report
   === measure passed
   ...
   open_items: 12 of 12 cases judged as they must be
   ...
     caught: ERROR: 3457636 slot_move: error block sent at a boundary (client 3, tx0 slot 10)
     caught: ERROR: 3892666 slot_move: error block sent at a boundary (client 3, tx0 slot 10)
   rev05-bench-checks: slot_move failed as it must
     caught: ERROR: 1300000 swap_unaligned: SWAP[6] still pending after 59 cycles (bound 55)
   rev05-bench-checks: swap_unaligned failed as it must
   === rev05-bench-checks passed
   === open items
   OPEN clock_trees_SS: core_clk skew 224.6 ps, limit 80 ps (listed in signoff/pending)
   signoff: 10 passed, 0 failed, 1 open

All ten steps passed, and the command exited 0. The one open item is the
core tree's skew over every sink, 224.6 ps against 80 ps, which the row
clock_trees_SS of signoff/pending lists with that figure; the measurement
still reports it as a miss. The sign-off command's record check passed on
21 of 21 items against runs/signoff.csv, which r49 wrote, and its figures
give a cell area of 9,514.5 um2, 44.58 mW at SS, setup +14.0 ps and hold
+13.6 ps. The mutant check caught 30 of 30 and 19 of 20, the survivor on
port 2's holding gate enable being the one of every earlier release. The
lock check was not applicable, because the checkout lay outside the folder
that holds the locked files; ``signoff lock`` in the repository gave LOCK
PASS. The run was made without the release bars, which r50 applied.
