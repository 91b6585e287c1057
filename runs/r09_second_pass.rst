.. ----------------------------------------------------------------------------
.. r09_second_pass.rst : sign-off after the first fixes, RTL frozen
.. ----------------------------------------------------------------------------

r09 Second pass, RTL frozen
===========================

Run r09 rebuilt the block from synthesis at commit ``9986d0f`` with the fixes
that r08 called for, the overflow fix in the scheduler and the frozen
outline, and ran the whole sign-off again (27 minutes).

Changes
-------

- The scheduler read an epoch distance of 8 to 13 calendars as a head ahead
  of the write position, so a head that fell from 140 to more than 140
  positions behind between two services was never flagged as overflowed (the
  marks run with MARKS 150/200: clients 7 and 30 counted no overflow in 89
  calendars). Only 14 and 15 now read as ahead. The same run showed that a
  midpoint of the marks above about 100 positions makes a re-centred client
  overflow while it waits; the specification now bounds it.
- Inputs buffered at the pins, design repair with the scan enable free, hold
  repaired at SS with 30 ps in hand, a stage that repairs hold with the shift
  SDC before routing (-120.1 ps to +30.1 ps at placement).
- M9 straps 2.0 um wide and run to the die edge.
- The bench's test-mode run holds scan_en low.

Result
------

The verdict was ``SIGNOFF FAIL`` with 25 checks passing. gatesim, the
inputs' buffers, VDD and the scan enable's slew now pass::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[11], ...
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.004819 ns ... 9 of 30621 endpoints miss, by 0.02115 ns in all
          fail hold/shift/FF: -0.016777 ns, u_ring_node.request_address[9]$_DFFE_PP_/QN to
               u_ring_node.u_core.access_address[9]$_DFFE_PP_/D; 45 of 30652 endpoints miss
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 4.244 % (at most 2), 29.7 mV at g_copy[0]...u_macro (10.066, 17.664)
    ERROR record       runs/signoff.csv has no row for panay_xc

The scan inputs are joined to their chains after the inputs are buffered, so
five of them reached a flop directly. The hold misses at FF are paths that
were repaired at SS only: in shift they are the ring-to-core paths, which
cross between trees 170 ps apart once every root takes scan_clk. The worst
VSS point is now the westmost macro, 36 um west and 32 um south of the
nearest VSS bump, whose current reaches it through two M8 pairs of 1.6 um.

The following table compares the main figures with r08.

==================================  ==============  ==============
Figure                              r08             r09
==================================  ==============  ==============
Placed cells                        56,432          57,333
Setup slack, func SS                +25.9 ps        +27.4 ps
Hold slack, func FF                 -3.3 ps         -4.8 ps
Hold slack, shift FF                -3.9 ps         -16.8 ps
Static IR drop VDD / VSS            2.08% / 6.93%   pass / 4.24%
Receive spread (measure)            13.9 ps         29.7 ps
Transmit window (measure)           32.9 ps         32.2 ps
Core insertion, skew (measure)      315, 44 ps      327, 33 ps
SLVT share                          10.0%           9.3%
Power (workload)                    46.4 mW         46.4 mW
==================================  ==============  ==============

The receive spread grew with the input buffers, which do not all lie at the
same distance from their pins, and stays well inside 80 ps.
