.. ----------------------------------------------------------------------------
.. r50_release.rst : release run of release 2.3
.. ----------------------------------------------------------------------------

r50 Release run of release 2.3
==============================

Run r50 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 1f98799 with an empty build folder and an empty HOME, on 15 cores, in
82.0 minutes. Against the record run r49 it adds the testbench run
idle_skip (after errors) and runs/signoff.csv as r49 wrote it. The final DEF
(MD5 1c9bc93f54891548d89fa81a553e8429) is byte for byte r49's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2285 s
           note: survivor 99 (control): build/rev05/src/rtl/tx_port.sv:36: ... in the logic of g_tx[2].u_tx_port.u_hold_gate.enable
   PASS  ir           2 of 2 items passed, 3119 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS panay_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   MISS core_clk skew 224.6 ps, limit 80 ps
   signoff: 9 passed, 1 failed

The mutant check caught 30 of 30 (mutant 31 of r49, the idle flag read four
calendars away, is now caught) and 19 of 20, the survivor on port 2's
holding gate enable being the one of every earlier release. Every figure
equals r49's: cell area 9,514.5 um2, power 44.58 mW at SS, setup +14.0 ps at
SS, hold +13.6 ps at FF, drop 1.20% (VDD) and 1.85% (VSS) at SS, coverage
100% of lines and branches. The one failed step is the measurements, on the
core tree's skew over every sink (224.6 ps against 80 ps), the open row of
signoff/pending. runs/signoff_r50.txt holds the sign-off lines.

The CI command on a clean clone of b4181e9 with an empty HOME gave
``ci: 7 passed, 0 failed`` in 27.7 minutes, while this run shared the
machine.
