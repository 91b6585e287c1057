.. ----------------------------------------------------------------------------
.. r48_record_trial.rst : first sign-off run of the revision 05 layout
.. ----------------------------------------------------------------------------

r48 Record trial of release 2.3
===============================

Run r48 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 818f44d with an empty build folder: the revision 05 layout with the
clock changes of run r46 and the grid of run r47, and the revision 05 bench
of that commit, which did not yet run the new tests as second parts. Its
final DEF (MD5 b6eccaaf...) equals the development build's. The sign-off
command gave SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 137 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset_delay.pending (core_clk)
           to u_ring_node.u_pending_sync.stage1 (ring_clk).
   FAIL  drc          3 of 4 items passed, 1794 s
           fail rule/M7.W.2: 11 of 'Max. horizontal width of M7 : 640nm' at (18.97, 11.52) in panay_xc,
           (32.10, 11.52) in panay_xc, (18.97, 12.29) in panay_xc and 8 more; stock blocks have none
   PASS  ir           2 of 2 items passed, 2220 s
   figures: ... cell_area_um2=9503.1 ... power_mw=44.581 ... setup_slack_ns=0.012748 hold_slack_ns=0.013448

Causes and fixes:

- The revision 04 reset-pending synchronizer's [[crossing]] entry stood only
  in the ECO 3 configuration. panay_xc.toml now holds it.
- The new M8-to-M4 stacks over the macro band had no limit on their columns,
  so their M7 pads ran along the M8 straps wider than 640 nm. They are now
  four cuts wide at most, as the M9 stacks are; the project's drop estimate
  on run r45's layout rose from 11.4 to 11.7 mV.
- The project's abstract check failed on the two supply pins against release
  1.2's table, since the M9 straps are wider on the same centres. Release
  2.3's table replaces it; its 1,712 signal pins equal release 1.2's.

The run's own steps were read only for these causes; the record run r49
repeats every one of them.
