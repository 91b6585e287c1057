.. ----------------------------------------------------------------------------
.. r40_eco3_review.rst : review of the revision 04 detailed design
.. ----------------------------------------------------------------------------

r40 ECO 3 review
================

Run r40 is the review of the revision 04 detailed design (the Panay-XC
specification, section 12, and the interface changes) before its patch was
written, by a reviewer who had no part in it, with the requirements, the
specification, the interface and the draft RTL to hand. The reviewer ran
short simulations of the draft on the simulator with the kit's cell models
and the project's macro model.

=====================================================  ==========================================
Run                                                    Result
=====================================================  ==========================================
Four-state reset run of the base on revision 04        fail, 900 unknown samples (finding G1)
Bench run ring as revision 03 left it                  fail, 69 errors (G2)
The same with core_rst_n high for 10 ns first: runs    fail, 16, 40 and 10 errors (G2)
ring, reset_min and reset_alone
CONTROL write, data word 0 to 7 ring cycles after its  gaps 0 to 5 performed, gaps 6 and 7
header, a 2.56 ns pin pulse swept from 22 ns before    dropped and reported in NODE_STATUS[14]
to 20 ns after the header in 0.25 to 0.3 ns steps
The same with a 0.3 ns pulse at 30 phases              link reopened every time, nothing lost
Both resets at their minimum lengths, ring fall minus  no drop, no header accepted between the
core fall from -60 to +56 ns in 5 ns steps, an ID      core's entry into reset and core ready
read in every second ring cycle                        rising again
=====================================================  ==========================================

The reviewer's count of the delay agreed with section 12.3 (N of at least
54 by the plan's rule, 8.6 ns of margin at N = 64) and added the logic's own
condition, N of at least 37 with 23.6 ns of margin, which the zero-delay
runs bore out. An area estimate by the open synthesis tool gave about 44
cells and 7.2 um2.

The ten findings, G1 to G10, are in the Panay-XC design review, section 6,
with F1 to F3 of the plan's review, each with its fix and the test or run
that covers it. Two were serious: the counter cannot become known in a
four-state run that holds core_rst_n low from time zero (G1), and the
revision 03 bench and model fail on revision 04 (G2). The RTL was kept as
drafted; G1 and G7 became rules of the interface, and the bench and model
were patched for revision 04 (run r41).

Not checked by the review: metastable orderings (every run was zero-delay),
gate-level and scan simulation, and the layout.
