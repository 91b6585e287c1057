.. ----------------------------------------------------------------------------
.. r49_record.rst : record run of release 2.3
.. ----------------------------------------------------------------------------

r49 Record run of release 2.3
=============================

Run r49 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 4446d6d with an empty build folder and an empty HOME, on 15 cores,
in 83.4 minutes. It rebuilt the block from the revision 05 RTL to GDS and
its views (final DEF MD5 1c9bc93f54891548d89fa81a553e8429, equal to the
development build's) and wrote runs/signoff.csv.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 142 s
   PASS  slack        36 of 36 items passed, 324 s
   PASS  coverage     4 of 4 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 2423 s
   PASS  power        7 of 7 items passed, 3078 s
   PASS  ir           2 of 2 items passed, 3194 s
           drop/VDD: 1.1978 % (at most 2), 7.55 mV at load_slew20723 (101.466, 37.53)
           drop/VSS: 1.8522 % (at most 2), 11.7 mV at g_copy[0].u_block_buffer.g_macro[0].u_sram.u_macro (10.066, 17.664)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS panay_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   FAIL clock_trees SS: insertion/skew in ps: core_clk 329/225, tx_clk 323/15, rx_clk0 229/17, rx_clk1 215/22, rx_clk2 235/14, 1 misses
   signoff: 9 passed, 1 failed

The failed step is the measurements, on the core tree's skew over every
sink alone (the divider at 104.7 ps; registers and macro clock pins 267.8
to 329.2 ps), which signoff/pending lists. Every other measurement, the
views' checks with the abstract against release 2.3's table, the scan and
reset runs on the final netlist, the measurements' bad inputs, the sweep,
the enable-cycle check and the bad cases of the revision 03 to 05 benches
passed.

The mutant check caught 29 of 30 and 19 of 20. Beside the known survivor on
port 2's holding gate enable, mutant 31 survived: bit 2 of the epoch that
selects the head's idle flags in the test stage, inverted for lane 2 on
port 2's ingress word 0, so the skip rule reads the flag of the calendar
four epochs away. No run had a stream whose stored idles differ between
calendars four apart. The run idle_skip, after errors, has twelve clients on
every lane, port and word with idles alternating every four calendars and
marks swinging across the skip threshold; it fails on that inversion on each
lane in the simulator. The release run r50 repeats the mutant check with it.

====================================  ============  ============
Figure                                r35 (2.0)     r49 (2.3)
====================================  ============  ============
Synthesized cells                     49,137        48,307
Placed cells                          54,701        54,490
Cell area, um2                        9,691.3       9,514.5
Power, mW                             46.33 (TT)    44.58 (SS)
Setup at SS, ps                       +17.0         +14.0
Hold at FF, ps                        +13.5         +13.6
core_clk insertion, ps                337           329.2
core_clk skew, ps                     74 (regs)     224.6 (every sink), 61.5 (regs, macros)
VSS drop                              1.81% (TT)    1.85% (SS)
====================================  ============  ============
