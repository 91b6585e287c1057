.. ----------------------------------------------------------------------------
.. r06_placement.rst : placement after the realignment and derive fixes
.. ----------------------------------------------------------------------------

r06 Placement after the realignment and swap-derivation fixes
=============================================================

Two RTL changes followed from the testbench. A service cut by a realignment
now sends error blocks inside a packet (finding R3), and the map derivation
handles two clients a cycle and ranks the slot lists in parallel, so that an
ingress swap of a port that is down lands within two calendars (finding R7).
Before the change the ring run failed with the swap seen landed after
131.6 ns against its 105.6 ns limit, and after it every run passed. This is
the database that the CI flow rebuilds (make place).

The following table compares r05 with r06.

================================  ==================  ====================
Figure                            r05 (before)        r06 (after)
================================  ==================  ====================
Synthesized cells                 47,236              48,961
Placed cells                      52,720              54,591
Taps                              1,972               1,998
Core                              235.332 x 117.720   236.628 x 118.800 um
Utilization at floorplan          52.0%               51.8%
SLVT share of placed cells        8.5%                9.0%
core_clk WNS                      +24.6 ps            +37.9 ps
core_clk TNS                      0                   0
Global-route estimate             0 overflow          0 overflow
================================  ==================  ====================

The review's paths on the placed design (make path-reports, slow corner,
ideal clocks, the macro's typical-only view derated by 10% as the
constraints set):

==============================================  =========  =======
Path                                            Arrival    Slack
==============================================  =========  =======
Pointer loop, head register to head register    179.9 ps   +606.3 ps
Macro read, macro clock to lane register        332.3 ps   +464.2 ps
Lane check, lane register to holding register   498.5 ps   +291.0 ps
Receive capture setup (falling edge at 1/3)     974.1 ps   +668.6 ps
Receive capture hold (falling edge at 2/3)      n/a        +708.4 ps
==============================================  =========  =======

The receive figures use the constraint set's single waveform (falling edge at
two thirds, maximum input delay raised by a third of the period for the early
edge) with ideal clocks. The receive tree's insertion moves the capture edge
later, which adds to the setup margin and takes from the hold margin, so
finding R14 is closed only by the same reports after the clock tree.

The worst core_clk path now runs from the egress sequence counter to the
connection-map lookup register::

    Startpoint: u_egress_scheduler.sequence_word[0]$_DFFE_PP_
    Endpoint: u_map_tables.lookup_entry[16]$_DFF_P_
                                  37.9   slack (MET)

The transmit outputs still show -44.6 ps (TNS -21.7 ns) against their
forwarded clocks, for the reason given in r05. Hold, clock insertion and skew
were not measured.

.. image:: place_r06.png

The picture is made by make picture and reduced to 32 colours by ImageMagick.
