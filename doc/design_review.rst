=======================
Panay-XC design review
=======================

1 Plan review
=============

The plan was reviewed before design work, with only the requirements and the
plan to hand. Each finding below is a case that failed on the plan as
written, with the fix that the plan adopted and the run or report that shows
it closed. Findings R9, R10 and R12 could only be closed on the
layout. R9, R10 and R12 are closed on the routed block (run r16).

The findings are listed in the following table. Severity is serious (S) or
minor (M), and sections refer to the Panay-XC specification.

=====  ========================================  ===  ==========================================  ====================================
ID     Failing case                              Sev  Fix                                         Covered by
=====  ========================================  ===  ==========================================  ====================================
R1     With the clocks frequency-locked,         S    The read side waits after a reset or a      bench run test=sweep (make sweep:
       reading whenever the synchronized              slip until two entries are shown, then      rx0 phase from 0 to 2560 ps in 160
       pointer shows an entry keeps the               reads one word per turn. Only 0, or 4 and   ps steps, 10,000 words each, no slip,
       synchronized occupancy at 1, which was         more, at a turn is a slip, and the          no realignment, every block checked
       counted as a slip every 2.56 ns.               start-up wait is none (section 6.8).        by the model); test=errors (the same
                                                                                                  sweep, 12 words a step);
                                                                                                  test=workload (three phases, 4.0
                                                                                                  blocks per cycle)
R2     A client with one ingress slot and four   S    map_derive checks that each client's        bench run test=maps (four egress
       egress lanes reads other clients' slots        ingress and egress slots each lie on one    lanes before the ingress map
       from lane 1 on, and its head drifts. A         port with equal counts. A failing client    follows: client held, no stored
       move whose two swaps land at different         is held and is re-centred when its maps     block sent, released after the
       boundaries passes through that state.          agree (section 5.3).                        second swap)
R3     Fill taken modulo 160 reads a starved     S    Heads and write positions carry a fourth    bench run test=marks (rx_rst_n0 held
       one-slot client as overflowed, which is        epoch bit, fill is signed, and an underrun  for ten calendars with clients
       then re-centred behind its head and            means that the farthest needed block is     inside packets: no repeated block,
       replays old blocks as data.                    not yet written (sections 4.4 and 4.5).     no overflow counted)
R4     A later lane of a word reads a slot up    S    The marks and the readable test apply to    bench run test=marks (slots 0 and 19
       to 19 positions ahead of the head, so a        the client's farthest block of the word     on lanes 0 and 1, rx0 phase stepped
       block eight calendars old is sent with         (section 4.4).                              across one word, valid-low words,
       good parity.                                                                               model comparison)
R5     The block sent at one service is known    S    From revision 05 each client's context      bench run test=marks (five-slot
       only after the next decision is formed,        holds the packet boundary of the last       client served every word with
       so a generated idle lands inside a new         block it sent, written from the lane        valid-low words; the scoreboard
       packet.                                        register in the check stage, with bypasses  finds no idle inside a packet) and
                                                      into the wrap and loop stages of the next   its second part boundary_bypass
                                                      services (sections 2.4 and 4.4).            (release 2.3 review, H6)
R6     A reset of one side of the toggle         S    Replaced by the link state of section 5.5.  bench runs test=reset_min (ring,
       handshake makes the other side see a new       Either reset clears both toggles, and a     core and both resets in each ring
       request or acknowledge and repeat the          toggle is acted on only while both sides    cycle of a write's handshake,
       last access.                                   are ready.                                  registers and banks checked) and
                                                                                                  test=reset_alone
R7     An ingress swap on a port that is down    S    An ingress swap on a port in reset or       bench runs test=ring (the swap of a
       never completes, and writes to its bank        without a valid word for a calendar         down port lands; writes to the
       are refused while marked accepted.             commits as soon as it is derived (section   pending bank are busy) and
                                                      5.2). The node answers busy to writes into  test=errors (rx_clk2 stopped)
                                                      a pending bank (section 5.6).
R8     After a realignment the writer restarts   S    Every realignment re-centres every client   bench run test=errors (rx_rst_n1
       at word 0 of a new epoch, and clients          of the port, which sends generated idles    after word 2 at minimum length; no
       with later slots read rows written over        until its first new block is due (sections  port-1 client sends a block received
       102 ns earlier.                                4.6 and 4.7).                               before the reset)
R9     One divider delay after the core tree     S    The divider is clocked from the net at the  make measure on the routed block
       puts tx sinks at 505 ps, over the 420 ps       core root mux, ahead of the tree, with      (runs r08, r09: tx sinks 10 to 37 ps
       limit, and fails hold on every                 fast cells on its output, and tx sinks are  after the core mean, tx insertion
       holding-to-launch path.                        balanced to 0 to 40 ps after the core mean  331 and 334 ps); sign-off hold at SS
                                                      (section 6.1). Closed.                      and FF with no holding-to-launch
                                                                                                  miss; 215 hold buffers at the clock
                                                                                                  stage, against 8,232 in r07
R10    An 80 ps tree skew uses up the receive    S    Each port's capture group, and its launch   make measure on the routed block
       spread and the transmit window.                group with the forwarded-clock cell, hang   (run r09: receive spread at most 29.7
                                                      on one local subtree of 50 ps and 40 ps     ps, transmit window at most 32.2 ps
                                                      (sections 6.1 and 6.5). Closed.             at SS and 19.4 ps at FF); sign-off
                                                                                                  output items at SS and FF
R11    The macro read, slice select, parity and  S    The selected block is registered raw, and   make path-reports on the placed design
       its fan-out came to 842 ps of 853 ps           parity is checked on the lane-to-holding    (run r06: macro read +464.2 ps, lane
       before skew.                                   path (section 6.6).                         check +291.0 ps at SS)
R12    The drop analysis would load each macro   S    A run-time copy of the macro view, with     sign-off power and IR checks (run
       with the view's 6.3 mW of clock-pin            the pins' internal power removed, makes     r16: macro power 32.7 mW for 20
       energy on top of the specified 1.5 mW.         1.5 mW the whole load (section 9.4).        macros and leakage, total 46.9 mW;
                                                      Closed.                                     drop VDD 1.08%, VSS 1.82%)
R13    A rising-edge flop feeding a              M    Falling-edge flops come first in every      make scan-shift on the routed
       falling-edge one in a chain shifts two         receive chain (section 8).                  netlist (run r09: 16 chains, 14,424
       places in one cycle.                                                                       flops, receive chains of 1,338 pass)
R14    The receive margin was stated as 1.1 ns   M    The margins are derived with the insertion  sign-off receive setup and hold at
       each way, while the short side is 733 ps       at both duty extremes (section 6.4).        SS and FF (late falling edge,
       at the pins and about 0.37 ns after                                                        maximum delay extended for the early
       insertion at two thirds.                                                                   one)
R15    tx_clk stops while the divider is in      M    The divider leaves reset two core cycles    make reset-known (four-state run, no
       reset, so the tx domain cannot reset and       before the rest of the core, so the launch  unknown control output once the core
       txN_valid is unknown at power-up.              flops take one tx_clk edge inside the       leaves reset; fails with the divider
                                                      reset (section 7.2).                        released late); bench runs
                                                                                                  test=reset_alone and test=reset_min
R16    The kit has no model of the one-read      M    The project's own macro model returns X on  make sram-collision (a same-row read
       one-write view, and nothing defines a          a same-row read and write and fails an      and write fails on the assertion, a
       same-row read during a write.                  assertion. The readable rule prevents the   read of another row passes); the
                                                      collision (section 3.3).                    assertion in every bench run
R17    The cell estimate left out about 16,000   M    The buffering is budgeted, the macro clock  placed cells at the first placements
       buffering and hold cells.                      pins hang on the register tree, and         (runs r02 to r06)
                                                      NUM_CLIENTS is set from the first placed
                                                      count (section 9.2).
R18    The pointer update as listed (lookup,     M    The candidates are prepared two stages      make path-reports (run r06: head
       add, wrap compare, write-back) takes           ahead, and the loop only selects among      register to head register +606.3 ps
       about 906 ps.                                  them (section 6.7).                         at SS)
=====  ========================================  ===  ==========================================  ====================================

2 Second review
===============

A second review worked three more cases through the control plane and the
underrun rules. They are listed in the following table, each with the rule
that settles it and its test.

=====  ========================================  ===  ==========================================  ====================================
ID     Failing case                              Sev  Fix                                         Covered by
=====  ========================================  ===  ==========================================  ====================================
S1     A ring reset in the middle of an access   S    Each reset clears both toggles, and each    bench run test=reset_min (ring, core
       left the core's acknowledge at 1 while         side drops its ready level a cycle before   and both resets in each ring cycle
       the request toggle returned to 0, so the       it clears its toggle. A toggle is acted on  of a write's handshake, registers
       core saw a new request, and the accesses       only while both sides are ready, and the    checked after each)
       repeated around the loop.                      link opens only when both toggles are 0
                                                      (section 5.5).
S2     A client owning all four lanes of a word  S    If the farthest needed block is not         bench run test=marks (a three-lane
       with only two of its blocks written met        written, every lane of the client sends a   client starved inside a packet: one
       two conflicting underrun rules.                substitute, the head holds and each lane    word of three substitutes, three
                                                      counts an underrun. The loop offers the     underruns)
                                                      advances 0, lanes - 1, lanes and lanes + 1
                                                      (sections 4.3 and 4.5).
S3     The node's copy of a swap-pending bit     S    The core returns its pending bits and       bench runs test=ring (writes into
       was cleared before the core's state            active banks as Gray-coded levels, updated  the pending bank busy until the swap
       showed the swap, or stayed set after a         before the acknowledge. The node holds its  lands, a core reset while a swap is
       reset.                                         copy until the acknowledge and then         pending) and test=reset_min
                                                      follows the level, and answers busy after
                                                      either reset until the link opens (section
                                                      5.6).
=====  ========================================  ===  ==========================================  ====================================

3 ECO 1 review
==============

ECO 1 (specification, section 10) was reviewed before its patch was written,
with the requirements, the specification and the planned change to hand.
The plan then sampled CONTROL.tx_enable[N] at the launch edge of word 0. The
findings are listed in the following table, each with the test or run that
covers it.

=====  ========================================  ===  ==========================================  ====================================
ID     Failing case                              Sev  Fix                                         Covered by
=====  ========================================  ===  ==========================================  ====================================
E1     tx_clk leaves the divider's register, so  S    The enable is loaded into a holding_enable  make enable-cycle (CONTROL  
       zero-delay simulation samples CONTROL          register with the holding word and          changed in each of the 15 core
       after a shared edge and the layout             launched with word 0, so CONTROL crosses    cycles of the calendar on every
       before it. A write at the launch edge of       only core-to-core paths (section 10.2).     port, word 0 checked against CONTROL
       word 0 reached that word 0 in                                                              before its holding load), with a
       simulation, and one two cycles earlier                                                     copy that samples at the launch edge
       reached port 0 a calendar late.                                                            caught; bench run test=enable
E2     The interface's rules for a register      M    Interface sections 1.2, 5.2 and 6 give      bench runs test=enable and the
       write during traffic and the ID still          both revisions.                             others (ID 32'h5058_4302 read)
       described release 1.1.
E3     txN_valid stayed 1 at the pins through a  M    Interface section 1.2 states that the pins  bench run test=enable_reset (a core
       core reset and cleared at the first            hold while tx_clkN is stopped, clear at     reset in each core cycle of the
       tx_clk edge after it, and the calendar         its first edge after the reset, and that    calendar, txN_valid 0 until a word 0
       that the reset cut was partly valid.           the cut calendar is the only partly valid   after the next enable)
                                                      one.
E4     A request reaching the node in the first  M    Interface sections 4.2 and 6: such a        bench run test=enable_reset (writes
       ring cycles of a core reset was answered       request may be answered accepted and        during long core resets answered
       accepted and not performed.                    leaves no lasting effect. ECO 1 left the    busy, CONTROL and the map read 0
                                                      ring node as it was. From revision 03       afterwards); from revision 03 bench
                                                      (ECO 2, section 5) NODE_STATUS[14]          run test=core_drop (requests in each
                                                      reports the drop. Revision 04 (ECO 3,       of the first ring cycles of a core
                                                      section 6) ends the accepted answer.        reset, reported and never performed);
                                                                                                  from revision 04 section 6
=====  ========================================  ===  ==========================================  ====================================

4 Release 2.0 review
====================

The plan of release 2.0 (shared tie cells, setup repair cells taken back at
their cause, threshold recovery on the routed database and spare cells for
metal-only changes) was reviewed before the layout work, with the
requirements and this specification to hand. The findings are listed in the
following table, each with the test or run that covers it. Run r29 holds the
layout trials that followed.

=====  ========================================  ===  ==========================================  ====================================
ID     Failing case                              Sev  Fix                                         Covered by
=====  ========================================  ===  ==========================================  ====================================
V1     The plan took 2.7 mW as the standard      S    Leakage is measured on the standard cells   make measure-leakage (TT and SS, by
       cells' leakage at TT, but 2.58 mW of it        alone (make measure-leakage), release       flavor, with a netlist swapped back
       is the twenty register files (128.9 uW         1.2's netlist giving 0.1192 mW at TT; the   to SLVT caught); sign-off power run
       each). The standard cells leak about           trees' leaf buffers move to LVT, which      for the 46.5 mW goal
       0.12 mW, 45% of it in SLVT tree                also lowers the trees' internal power
       buffers that the plan kept out.                (run r29)
V2     The plan's starting counts were release   S    The trials are judged against the           runs/r29_recovery.rst, table of
       1.2's (57,431 placed cells), while the         revision 02 baseline, stage by stage, with  trials; make measure-cells
       revision 02 layout built with the              a count of the added cells by kind and
       release 1.2 flow held 57,910, and the          creating stage.
       rebuffer step had no count to reach.
V3     A spare flop outside the chains fails     S    Each spare flop is made ahead of the scan   make netlist-checks (scan shift of
       the project's scan check (the chains           stitch, with its scan enable on scan_en,    all sixteen chains), make
       held 14,427 flops, the netlist 14,428)         and joins a chain of the core domain        check-layout (every scan flop on a
       and leaves a flop untested.                    (section 9.5).                              chain)
V4     The threshold swaps' exemption of clock   S    The stage exempts every cell on a clock     Stage 11 log (hold at FF in both
       cells was taken in func alone. The             path in either mode and every dont_touch    modes before and after, swaps on a
       shift-only clock cells (scan clock hub,        cell, and re-times hold at FF in func and   worsened path taken back); sign-off
       leaves and shift delay cells) would be         shift in sessions of their own.             slack
       swapped first; with the shift delays in
       RVT the worst shift hold fell from +15.0
       to -16.6 ps.
V5     Swapping launch flops and port buffers    M    Cells on port paths are never swapped.      make measure (receive spread and
       moves data against an unswapped                                                            transmit window at SS and FF);
       forwarded clock, so the transmit window                                                    make views (skew reports)
       and receive spread are not held as the
       plan claimed.
V6     The tie budget was tight (94 with one     M    One TIELO a channel; spare clusters share   make measure-cells (tie count,
       TIELO a channel, 102 with one a macro),        the ties of the core pins within 20 um;     limit 100, with every tie split
       and a macro tie cannot stand at its            macro ties in the first row above their     caught)
       pins' centre, since the macro band has         channel (section 9.6).
       no rows.
V7     Removing one cluster might leave every    M    The check reads the spares from the final   make measure-spares; bad cases with
       point covered, so the planned bad case         DEF and prints the worst point; its bad     a cluster removed, spares over 1%,
       could pass, and a table of the build           cases remove the cluster of a named         a misused pin and a missing cell
       need not match the layout.                     point.
V8     The kit has no OA21x1, HB1xp67 is under   M    OA21x2 and HB1xp67 are named and placed     make measure-spares (contents of
       the flow's dont_use, and a core_clk            by hand. A change to the capture or         each cluster). The clock of island
       spare flop cannot serve the capture or         launch flops of a port needs a flop on      changes is not covered.
       launch flops of a port island.                 that port's clock, which the clusters do
                                                      not hold.
=====  ========================================  ===  ==========================================  ====================================

5 ECO 2 review
==============

ECO 2 (specification, section 11) was reviewed before its patch was written,
with the requirements, the specification and the planned change to hand. The
plan then gave the completion priority over the drop in refused_register and
took every repair source from nets without wires on V4 or above. The
findings are listed in the following table, each with the test or run that
covers it.

=====  ========================================  ===  ==========================================  ====================================
ID     Failing case                              Sev  Fix                                         Covered by
=====  ========================================  ===  ==========================================  ====================================
D1     The planned RTL gave a completion         S    The drop comes first in the RTL             Sign-off equiv and rtl on the ECO
       priority over a drop, but the two-gate         (specification, section 11.2). The two      layout; the patch script's SMT proof
       repair gives the drop priority. They           terms never meet on a reachable state,      of each repair (patch report); make
       differ only in a state that cannot be          which a checker bound into the ring node    eco2-drop-check (run test=core_drop,
       reached (a completion and a drop in one        checks.                                     46 drops, 142 completions, none
                                                                                                  together; a copy that completes in
                                                                                                  the closing cycle caught)
       cycle), but every equivalence check
       compares next states over all states, so
       the patch could not be proved.
D2     Both changed flops are nearest cluster    S    The patch script may go in at the input of  Patch report (used spares, nets of
       13, which holds one AO21. The ID term          an inverter that drives the D pin alone.    each pin); make eco2-measure (used
       exists as one net, but it has wires on         local_data[0] is mended ahead of its        spares drive their nets, farthest
       M5, so from nets on M1 to M4 alone the         inverter by one OA21 and two inverters,     point from an unused spare); sign-off
       ID repair needed a second AO21.                and both repairs fit in cluster 13.         slack on the ECO layout
D3     A header without its data word is         M    Not reported, as in revision 02: interface  Interface, section 4.1; not tested
       answered accepted, dropped and leaves          section 4.1 says that a request must
       NODE_STATUS[14] at 0, which the plan's         always carry its data word.
       procedure reads as a completed write.
D4     A ring reset after a drop clears bit 14,  M    Interface sections 5.1 and 6: a ring reset  Bench run test=core_drop (a drop
       and the plan's procedure had no rule for       clears bit 14, and accesses accepted        followed by a ring reset)
       it.                                            before it are unknown.
D5     A dropped write can have been performed:  M    Interface section 5.1 words the drop as     Bench run test=core_drop (core reset
       a core reset 14.25 to 21 ns after the          leaving no lasting effect, and says that    swept across the access, CONTROL read
       header let CONTROL act for 1 to 8 core         the write may have acted before the reset.  back 0 after every case)
       cycles before the reset cleared it.
D6     A write that completes as the core reset  M    Interface section 5.1: bit 14 at 0 means    Bench run test=core_drop (the
       starts is reported completed, and the          only that the access completed; a core      completed cases are listed)
       reset then clears it.                          reset clears every register it wrote.
D7     Whole ring-cycle steps miss the core      M    The bench sweeps the reset in steps finer   Bench run test=core_drop; mutants on
       phase, and a mutant that removes the           than a ring cycle, with reads and writes.   the patched copy (none fell in the
                                                                                                  new logic in run r38)
       ring reset from the set term cannot be         The ring-reset gating of the set term is
       seen, since the ring reset clears the          needed for the equivalence, not for the
       bit a cycle later.                             function.
D8     The plan misstated the distances to the   M    The documents give no such distance; the    Patch report (run r37)
       spares and the next cluster.                   patch report gives the chosen spares and
                                                      the estimated wire of each repair.
D9     The read procedure cleared bit 14 by a    M    Interface section 5.2: a write to a         Bench run test=core_drop (clearing
       write to ID, which no rule allowed.            read-only register is accepted, completes   writes to ID)
                                                      unrefused and changes nothing.
D10    The plan listed no document changes.      M    Interface sections 1.2, 4.1, 4.2, 5.1, 5.2  This review
                                                      and 6, specification sections 7.2 and 11,
                                                      this section, integration notes section
                                                      10 and the README.
=====  ========================================  ===  ==========================================  ====================================

6 ECO 3 review
==============

The plan of revision 04 (specification, section 12) was reviewed twice. The
first review, of the plan alone, found F1 to F3. The plan then had the node
sample core_rst_n through a synchronizer of its own and wait for core ready
to fall, with a longer minimum length of the pin. The detailed design was
reviewed before its patch was written, with the requirements, the
specification, the interface and the draft RTL to hand, and with short
simulations of the draft, which found G1 to G10. The findings are listed in
the following table, each with the test or run that covers it.

=====  ========================================  ===  ==========================================  ====================================
ID     Failing case                              Sev  Fix                                         Covered by
=====  ========================================  ===  ==========================================  ====================================
F1     core_rst_n and ring_rst_n low together    S    The node's busy answer follows              Bench run test=core_drop (both
       for 15 ns: the ring reset drops node           reset_pending, a core level that stays      resets at their minimum lengths in
       ready, the core drops core ready, the          high from the first low sample until core   either order and overlapping, with
       node reopens the link at 46 ns and             ready rises after the delayed reset, so a   requests in every ring cycle); make
       accepts a header, and the core enters          core-ready fall that the reset did not      eco3-reset-check
       reset at 56 ns without taking it.              cause ends nothing (section 12.5).
F2     No fixed delay covers a data word that    S    N is derived for the data word in the       Bench run test=core_drop (gaps
       comes after idle ring cycles: a header         ring cycle after its header; a later word   between header and data word across
       accepted at 6 ns with nine idle ring           that meets the reset drops the access,      a core reset, reported in
       cycles before its data word moves the          which NODE_STATUS[14] reports (interface,   NODE_STATUS[14])
       toggle at 61 ns, after the core entered        sections 4.1 and 5.1).
       reset at 56 ns.
F3     A pin glitch from 0.10 to 0.60 ns that    S    The node does not sample the pin. The core  Bench run test=core_drop (a pulse
       only the node samples held it busy             raises reset_pending only on a low sample   shorter than a core cycle, then an
       forever, waiting for a core-ready fall.        of its own synchronizer, and core_rst_n     accepted and performed request)
                                                      keeps its minimum of three core cycles.
G1     With core_rst_n low from time zero, a     S    The counter cannot resolve an unknown       make eco3-reset-known on the RTL and
       four-state simulation leaves the count,        start without a load term, so every         the ECO netlist, with the pin low
       reset_active and the core reset unknown,       four-state run drives the pin high for      from time zero as the case that must
       and the node busy for good: the                three core cycles before its first fall,    fail
       project's reset run reported 900               and the interface (section 1.4) states
       unknown samples.                               the rule for integrators.
G2     The revision 03 bench and model fail on   S    Revision 04 bench and model patches: the    Every bench run on the patched copy
       revision 04 (16, 40 and 10 errors in           ID, the model's delayed reset and reset     (sign-off bench group); make
       runs ring, reset_min and reset_alone):         checks timed from the delayed reset.        eco3-bench-frozen (the patched bench
       ID 32'h5058_4303 expected, the model                                                       fails on revision 03)
       resets at the pin, and the reset checks
       run before the delayed reset.
G3     The node's busy answer was stated as      M    Interface sections 4.2 and 6 and            Bench run test=core_drop (answers
       starting 2 ns after the pin falls; it          specification 7.2: about 7 to 14 ns.        checked against the pin's fall)
       starts one to two ring cycles after
       reset_pending rises, 7 to 14 ns.
G4     Interface 5.2 still gave the ID as        M    Reset value 32'h5058_4304, with the         Bench ID check (all runs)
       32'h5058_4303.                                 earlier revisions' values in the fields.
G5     The window in which a completed access    M    Interface 5.1 gives 40 ns before the        Bench run test=core_drop (a CONTROL
       is still cleared by a reset was stated         completion, and bit 1 at 1 at a             write accepted just after the fall,
       as 20 ns after it; a pin that fell             completion as the sign of a pending reset.  completed with bit 14 at 0 and then
       4.9 ns before a header lets the write                                                      cleared)
       complete and be cleared about 20 ns
       later, about 40 ns after the fall.
G6     The reset-entry edges were not exact      M    Interface 1.4 and specification 12.2 give   Bench run test=core_drop (tx_clk
       enough to verify from: tx_clk stops at         the edges once: F+65 for the divider, F+67  stopped and CONTROL cleared at the
       F+65 and the core resets at F+67.              for the other registers.                    stated edges)
G7     A pin sampled high once every 50 ns       M    The restart stays, since it is what makes   Interface section 1.4; bench run
       restarts the delay each time, so the           the counter known in a four-state run,      test=core_drop (a pin sampled high
       core never enters reset while the node         and interface 1.4 states it: the reset      every 50 ns, node busy, core not in
       answers busy.                                  takes effect 66 cycles after the last       reset)
                                                      fall seen.
G8     Wording: step 1 of the delay table, the   M    Specification 12.2, 12.3 and 12.6           This review
       real margin (23.6 ns by the logic's own        rewritten; the margin by the logic's own
       condition), the gap limit, the times           condition and the gap of about 20 ns are
       from the pin in 12.6.                          stated beside the plan's rule.
G9     Section 12 gave no build: area, cells,    M    Specification 12.7 (build), with the        Sign-off goals cells_added and
       scan positions, placement, hold.               figures of the ECO run.                     cell_area_um2; scan shift on the ECO
                                                                                                  netlist
G10    A random start state (after power-up or   M    Interface 1.4: core_rst_n must be applied   Interface section 1.4; not tested
       a scan test) with the count running and        and its reset ended before the ring is      beyond the bench's random start
       reset_pending low resets the core              used.
       without the node's warning.
=====  ========================================  ===  ==========================================  ====================================

Row E4 of section 3 is closed by revision 04: no request is answered
accepted while the core logic is in reset, and every accepted access is
performed before a core reset, except one whose data word comes later than
the next ring cycle, which NODE_STATUS[14] reports.

7 Release 2.3 review
====================

Release 2.3 mends two faults of the revision 04 RTL and reads two targets
as the requirements state them, in one new layout (specification, sections
4.4, 4.7, 5.2, 6.1 and 9.4). The revision 05 change was reviewed with the
requirements, the specification, the interface and the RTL change to hand,
with short simulations of the RTL and timing of a routed trial layout. H1
to H4 are the faults and targets that the release answers, and the review
found H5 to H7. The findings are listed in the following table.

=====  ========================================  ===  ==========================================  ====================================
ID     Failing case                              Sev  Fix                                         Covered by
=====  ========================================  ===  ==========================================  ====================================
H1     Client 3 moves from ingress slots {10,    S    The packet boundary of a service comes      Bench runs test=maps +then=slot_move
       11, 13, 14} to {10, 11, 12, 13}; the           from the last block the client sent, a      (the move of H1, with the
       service that re-centres it reads the           context bit written in the check stage,     re-centre at head rank 3 forced, and
       end-of-packet flag of slot 12 under the        in place of stored flags looked up          random moves with and without
       new slot list, a data block, and sends         through a slot list (sections 3.4 and       packets); make rev05-bench-checks
       error blocks at a boundary.                    4.4).                                       (fails on revision 04)
H2     Port 0 takes valid words without rx0_cal  S    An armed ingress swap also commits at once  Bench runs test=enable_swap
       and its ingress swap is armed; port 2's        on a port that is not aligned, whose next   +then=swap_unaligned (the input of
       connection swap behind it never commits.       written word starts a calendar anyway       H2, every swap timed against the
                                                      (sections 4.7 and 5.2).                     bound of section 5.2); make
                                                                                                  rev05-bench-checks
H3     At SS the worst VSS point, under the      S    M9 straps 3.0 um, macro stacks four cuts    Sign-off ir at SS (run r49); grid
       westmost macro, drops 13.9 mV (2.21%)          wide, and the macro band's M8 straps        trials of run r47
       with the release 2.0 grid (run r45).           joined to the macros' M4 stripes (section
                                                      9.4).
H4     Counting the macro clock pins and the     S    Macro clock pins 30 ps ahead of the core    make measure-trees (registers and
       divider, the core tree spreads over            mean in place of 100, within the            macros); the divider is an open item
       260 ps and reaches 352 ps (run r45).           registers' spread. The divider's early      in signoff/pending
                                                      tap stays: tx insertion would pass 420 ps
                                                      otherwise (section 6.1).
H5     The loop stage was stated as 400 ps; it   M    Section 6.7 gives the routed figures, and   Sign-off slack at SS (run r49)
       takes about 730 ps from a lane register        that the entry clocks open for any
       through the end-of-packet decode, 35 ps        service of their client.
       inside the period.
H6     No run reaches the wrap stage's bypass:   M    Bench run boundary_bypass: a client served  Bench run test=marks
       with it disabled every run passed.             on egress words 1 and 4 with short          +then=boundary_bypass; make
                                                      packets below the low mark.                 rev05-bench-checks (fails without
                                                                                                  the bypass)
H7     A held client with no egress lane that    M    Section 4.6: such a client is at a          Bench run test=enable_swap
       is released inside a packet sends an           boundary at release only if its last        +then=swap_unaligned (one error
       error block, where section 4.6 said            block ended a packet. The RTL keeps the     block and one underrun)
       every release is at a boundary.                rule of the mend.
=====  ========================================  ===  ==========================================  ====================================
