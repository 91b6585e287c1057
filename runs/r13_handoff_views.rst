.. ----------------------------------------------------------------------------
.. r13_handoff_views.rst : hand-off views of the r11 layout and their checks
.. ----------------------------------------------------------------------------

r13 hand-off views, checks open on the abstract
===============================================

Run r13 is ``make views`` on the routed layout of r11 (the same final DEF),
with ``SIGNOFF_TIMING`` set to the timing folder of the r11 sign-off run. It
rebuilt no layout stage. It wrote the views, the SDCs of both modes at SS, TT
and FF, and the twelve skew reports, and ran the four checks with their bad
inputs, two sessions side by side on 4 threads each. From the SPEF on, the
run took six minutes.

Constraints that stand alone
----------------------------

The SDCs handed over so far were the committed files joined together, and
they sourced the sign-off command's helper for the ring and scan budgets. The
new SDCs give those budgets as ``-reference_pin`` on the register clock pin
nearest the mean clock arrival at the registers. A first attempt with one
pin for all corners could not work. The register nearest the scan_clk mean
moves from corner to corner, and the best single register missed the three
corners' means by up to 4.8 ps, so each corner has its own SDC. The means
found here equal the sign-off run's clock arrival figures to 0.001 ps
(304.021 ps for scan_clk and 124.891 ps for ring_clk at SS), and the pins
chosen are the sign-off run's own.

Two other faults showed only in the fresh timer. The hand-off SPEF came from
the router's own extraction, whose slacks differed from sign-off's by up to
9 ps. It is now written by OpenROAD's extraction, as sign-off's is, and the
files are equal past their headers. In shift, OpenSTA passed no rising edge
through the kit's clock gates with SE held at 1, and left the gated registers
untimed. The check reads SEQ copies whose gate arc has no condition. The
worst slacks at SS before and after are given in the following table, in ps.

====================  ========  ================  ==================  ========
Path group            Sign-off  Router SPEF,      OpenROAD SPEF,      r13
                      r11       kit SEQ           kit SEQ
====================  ========  ================  ==================  ========
func setup core_clk   30.5      25.2              30.5                30.5
func setup rx_clk0    505.9     497.1             505.9               505.9
func setup ring_clk   2392.2    2385.2            2392.2              2392.2
func hold core_clk    28.4      29.8              28.4                28.4
shift setup scan_clk  700.8     not run           713.4               700.8
shift hold scan_clk   28.4      not run           29.7                28.4
====================  ========  ================  ==================  ========

The log's verdict in r13::

    shift  FF      setup  scan_clk       796.3     796.3  +0.00  ok
    PASS standalone timing: 66 figures, 0 missing or over 1 ps

The bad case, an SDC whose scan budgets count from the clock divider's flop,
failed as it must::

    shift  SS      setup  scan_clk       558.7     700.8  -142.10  OVER

Skew reports
------------

The receive spread and transmit window scripts ran on the routed layout with
the corner's hand-off SDC, and their bits were split into one report a port.
The summary lines::

    PASS rx0 SS: 266 bits, ... min -223.7, max -163.3, spread 24.5 ps; spread 24.5 ps, limit 80 ps
    PASS rx1 SS: 266 bits, ... min -230.9, max -175.4, spread 18.3 ps; spread 18.3 ps, limit 80 ps
    PASS rx2 SS: 266 bits, ... min -214.4, max -161.2, spread 21.9 ps; spread 21.9 ps, limit 80 ps
    PASS tx0 SS: 266 bits, ... min -24.8, max 24.5, spread 48.0 ps; window -24.8 to 24.5 ps, limit +/-80 ps
    PASS tx1 SS: 266 bits, ... min -20.2, max 33.2, spread 48.6 ps; window -20.2 to 33.2 ps, limit +/-80 ps
    PASS tx2 SS: 266 bits, ... min -17.8, max 32.1, spread 46.8 ps; window -17.8 to 32.1 ps, limit +/-80 ps
    PASS rx0 FF: 266 bits, ... min -128.4, max -96.0, spread 13.0 ps; spread 13.0 ps, limit 80 ps
    PASS rx1 FF: 266 bits, ... min -135.0, max -104.3, spread 10.7 ps; spread 10.7 ps, limit 80 ps
    PASS rx2 FF: 266 bits, ... min -133.1, max -100.4, spread 14.3 ps; spread 14.3 ps, limit 80 ps
    PASS tx0 FF: 266 bits, ... min -6.5, max 11.4, spread 17.8 ps; window -6.5 to 11.4 ps, limit +/-80 ps
    PASS tx1 FF: 266 bits, ... min -7.8, max 19.8, spread 27.5 ps; window -7.8 to 19.8 ps, limit +/-80 ps
    PASS tx2 FF: 266 bits, ... min -1.6, max 20.7, spread 21.0 ps; window -1.6 to 20.7 ps, limit +/-80 ps

A copy of the SS receive bits with rx1_data[100] 100 ps late failed as it
must, with a spread of 111.5 ps.

Timing model and abstract
-------------------------

The models were written again from the new SPEF and the corner's SDC without
drivers. Timed from the same SDC as the netlist, they lie within 0.9 ps of
it at every corner (the table in the integration notes, section 1.2), and a
port map without the ring inputs' checks failed as it must on the 34 ports.

The LEF check failed on the real abstract::

    CHECK FAIL: 34 east pins are not level with their west twins, first ring_out_data[0] +0.432 um

The floorplan centres the west list (36 pins) and the east list (34 pins) on
the same height, so every east pin stands one pitch north of its west twin.
The interface asks for the same height. The floorplan is a layout stage and
was not changed in this run, so the item is open. A copy with one north pin
on M6 and no M3 obstruction failed as it must on both.

Not checked
-----------

The skew reports rest on the measurement scripts' own extraction, which is
the router's, so their figures can differ from sign-off's parasitics by a few
ps. The views carry no shift-mode model, and the standalone check covers the
SDCs with the netlist, not the model.
