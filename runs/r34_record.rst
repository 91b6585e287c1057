.. ----------------------------------------------------------------------------
.. r34_record.rst : record run of release 2.0
.. ----------------------------------------------------------------------------

r34 record run of release 2.0
=============================

Run r34 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``349ef36`` with an empty build folder and an empty HOME. It built
the block from the RTL to GDS and its views, wrote the record
runs/signoff.csv and ran every own step, in 59.8 minutes. Its final DEF is
byte-identical to that of trial x of run r33 (MD5
``c4575e758fac1f1e28827cf599cd5a58``), so the trial's measurements stand for
it. signoff/pending was empty.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS panay_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 7 passed, 0 failed

Against r31, the record of the layout that the release bars failed, the
figures that changed are given in the following table.

==============================  ================  ================
Figure                          r31               r34
==============================  ================  ================
cell_area_um2 (goal 9,700)      9,727.57          9,691.30
power_mw (goal 46.5)            46.741            46.329
setup_slack_ns                  0.020842          0.017016
hold_slack_ns                   0.011869          0.013481
wire_length_um                  706,944           704,918
==============================  ================  ================

Of the power, the clock network took 5.395 mW (5.779 in r31), the registers
6.113 mW, the other logic 2.141 mW and the register files 32.679 mW. The
worst setup path at SS is now a transmit output (tx0_data[176], +17.0 ps),
and the worst hold at FF a scan hop in the egress scheduler (+13.5 ps in
both modes; r31: +11.9 ps in func on a holding-to-launch path).

The own steps all passed. make measure: placed cells 54,701 (limit 55,000),
hold cells 424, tie cells 94, 380 spare cells apart (38 clusters, farthest
point 18.67 um), standard-cell leakage 0.0676 mW at TT, trees core_clk
337/74, tx_clk 318/20, rx_clk0 to rx_clk2 223 to 247/14 to 28 ps,
clock-path slew 66.7 ps at SS, receive spread 36.0 ps (SS) and 23.2 ps
(FF), transmit window 37.3 ps (SS) and 20.8 ps (FF), SLVT 6.6%. The views
checks passed (abstract equal to release 1.2's, standalone timing of 66
figures within 1 ps, model within 1.4 ps), the scan shift test passed on 16
chains of 14,465 flops, and each measurement's bad case failed as it must.
