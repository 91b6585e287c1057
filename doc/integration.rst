==========================
Panay-XC integration notes
==========================

Panay-XC is handed to chip integration as one hard block, ``panay_xc``, with
the ports and pin order of the Panay-XC interface and the clocks and modes of
the Panay-XC specification, section 6. The views below are rebuilt from this
repository by ``make views`` and ``make gds``. The block is not signed off
while signoff/pending lists an item; the README gives the state.

1 Views
=======

The views are written by the targets in the following table, from the final
routed layout.

=================================  ==========================================  ===========
File                               Content                                     Target
=================================  ==========================================  ===========
build/pnr/panay_xc.gds             layout; the register files are black        gds
                                   boxes at their LEF pins
build/views/handoff/panay_xc.lef   abstract with pins on M4 to M7 and          views
                                   obstructions up to M9
panay_xc_SS.lib, _TT.lib, _FF.lib  timing model, one corner a file             views
panay_xc.v                         netlist with the sixteen scan chains        views
panay_xc_SS.spef, _TT, _FF         parasitics from the kit's one rule set      views
panay_xc_func.sdc, _shift.sdc      constraints of each mode                    views
=================================  ==========================================  ===========

Each timing model was written in a session with that corner alone, from the
functional SDC without the drivers of the ports, so that its arcs do not
count a driving cell that the chip will provide. The models leave out the
transmit ports' multicycle exceptions, which time each data bit against its
forwarded clock at the pins; the transmit window is measured on the block
(the specification, section 6.5) and should be checked at the chip with the
SDC rather than the model. The SDCs source /opt/signoff/sdc.tcl, the sign-off
command's helper that places the port budgets at the mean clock arrival of
the built trees.

2 Clocks at the boundary
========================

The trees are built inside the block. Insertion at SS from the source port to
the register clock pins is about 300 ps for core_clk, 235 to 257 ps for
rx_clk0 to rx_clk2, and 336 ps for tx_clk from core_clk (run r10). The
forwarded clocks tx_clk0 to tx_clk2 leave with their data, and the receive
clocks arrive with theirs, so only core_clk, ring_clk and scan_clk need
balancing at the chip. In shift, scan_clk reaches every register through the
root muxes.

3 Power
=======

The supplies are VDD and VSS on M9 straps, 2.6 um wide, a pair every 7.2 um,
which run to the die edge. The drop analysis of the block takes one VDD and
one VSS bump every 50 um, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 +
50i, 50 + 50j) um of the die, each feeding the straps of its net under a
16 um pad. With that plan VSS drops 3.93% at the westmost register file
against 2% (run r10, open). A bump plan with a VSS bump over the macro row or
within 25 um of the west edge shortens the worst path. The workload of the
testbench draws 46.7 mW at the typical corner, 32.7 mW of it in the twenty
register files at the specification's 1.5 mW each.

4 Test
======

The block has sixteen scan chains from scan_in[15:0] to scan_out[15:0], of
179 to 1,338 flops (the stitch report build/pnr/reports/scan_chains.rpt). In
shift, test_mode and scan_en are 1 and scan_clk runs at up to 100 MHz. The
chains invert at every flop, so a chain of odd length returns the complement
of its input. The register files are written and read at random while the
chains shift. After a test the core must be reset, and the block then reads
only rows written after that reset (the specification, section 3.3).
