========================
Panay-XC specification
========================

1 Design
========

Panay-XC is the 66b-block cross-connect of a 300G metro access-ring switch
chip. It is the chip's whole switch, built on ASAP7 with a core clock of
1.171875 GHz. It serves three 100G ports, each an MTN section calendar of
twenty 5G slots. Port 0 is the west ring port, port 1 the add/drop port and
port 2 the east ring port. A client is a flow of one or more slots that
enters on one port and leaves on one port.

Every receive port delivers one word of four 66b blocks per cycle of its
forwarded clock, together with valid and calendar-start. The word is captured
beside the port's pins and crosses into the core clock through a four-entry
asynchronous FIFO. The ingress writer takes one port word per core cycle, in
turn, and writes it as one row into four copies of the block buffer, one copy
per egress lane. The egress scheduler looks up each egress slot's client in
the connection map and reads that client's next block from its lane's copy.
Each client's fill is held between two marks by skipping stored idles and
inserting generated idles. The transmit ports assemble words and launch them
with a forwarded clock. Both maps are double-buffered, loaded over the
register ring and swapped at a calendar boundary.

The rates follow from the 100GBASE-R block rate, as the following table
derives.

=============================  ====================  ==================================
Quantity                       Value                 Derivation
=============================  ====================  ==================================
Port block rate                1.5625 Gblock/s       103.125 Gb/s / 66
Port word (4 blocks)           2.56 ns, 390.625 MHz  4 / 1.5625 Gblock/s
Calendar (20 slots, 5 words)   12.8 ns               5 x 2.56 ns
Slot                           1 block per 12.8 ns   5.156 Gb/s, one twentieth of the port
Core clock                     1.171875 GHz          3/4 of the port block rate
Core period                    853.33 ps             1 / 1.171875 GHz
Transmit clock                 390.625 MHz           core / 3
Blocks per core cycle          4 in, 4 out           3 x 1.5625 / 1.171875
=============================  ====================  ==================================

The block is implemented, timed and signed off as one flat level, panay_xc.
The receive capture islands are placement regions inside it. The number of
client contexts is the parameter NUM_CLIENTS, accepted from 32 to 64 and set
to 32 from the first placement. It is the only parameter that moves the size
much (section 9.2).

The block signs off against the targets in the following table, at SS (0.63 V,
100 C) for setup and at SS and FF for hold, with 5% on-chip variation.

==========================================  ==============================================
Target                                      Value
==========================================  ==============================================
core_clk                                    853.33 ps, uncertainty 25 ps setup, 10 ps hold
tx_clk                                      2560 ps (core / 3), the same uncertainty
Receive window at the pins                  data within +/-120 ps of the rising rx_clkN
                                            edge
Receive spread at the capture flops         80 ps (data arrival minus clock arrival, per
                                            port)
Transmit window at the pins                 data within +/-80 ps of the tx_clkN edge
ring_clk ports                              2.2 ns input delay, 2.0 ns output delay
Clock insertion, core and rx trees          350 ps at most
Clock insertion, tx tree                    420 ps at most, from core_clk
Clock skew, every tree                      80 ps
SLVT cells                                  25% of cells at most
Outline                                     2:1, long side north, 52% starting utilization
Signal layers, supply layers                M1 to M7, M8 and M9
Static IR drop                              2% of each rail, 1.5 mW per buffer macro
Throughput                                  4.0 blocks per core cycle in each direction
==========================================  ==============================================

The throughput figures are printed by the workload run of the testbench as
ingress_blocks_per_cycle and egress_blocks_per_cycle. They count the blocks of
valid receive words and the stored blocks sent, over 100 whole calendars once
the fill has settled.

The other figures in this specification are either requirements or derived
and estimated where they stand. Measured figures are kept in the run records
under runs/.

2 Units and pipeline
====================

2.1 Units
---------

The units are listed in the following table. The cell counts are the
estimates at 60 clients that sized the trial outline.

======================  ====================  ===============  ====================================================  ============
Unit                    Module                Clock            Function                                              Cells (est.)
======================  ====================  ===============  ====================================================  ============
Receive capture x3      rx_capture            rx_clkN          falling-edge capture of 266 bits, reset synchronizer  1,200
Receive FIFO x3         rx_fifo               rx_clkN, core    4 entries of 266 bits, Gray pointers, read rule       6,000
Ingress writer          ingress_writer        core             port turn, calendar tracking, parity, flags           3,500
Block buffer x4         block_buffer          core             five sram_2p_128x64 per copy, slice select            20 macros
Egress scheduler        egress_scheduler      core             sequence, lane prefix, pointer loop, marks, flags     11,500
Client contexts         client_context        core             head, packet state and counters of every client       8,000
Egress lane x4          egress_lane           core             lane register, parity check, substitution             2,000
Transmit port x3        tx_port               core, tx_clk     holding word, launch flops, forwarded clock           2,700
Maps                    map_tables,           core             two banks of both maps, derived tables, check, swap   6,500
                        map_derive
Ring node               ring_node,            ring_clk, core   ring pass-through, posted access, link state          1,500
                        ring_handshake_core
Registers               csr_block             core             control, marks, status, counters                      3,000
Infrastructure          clock_divider,        all              wrappers around kit cells                             300
                        clock_mux,
                        clock_gate,
                        clock_forward,
                        sync_2ff, reset_sync
======================  ====================  ===============  ====================================================  ============

2.2 Core sequence
-----------------

The core runs a fixed sequence of three cycles, counted from the end of the
core reset. In core cycle t the ingress writer reads the FIFO of port t mod 3,
and the egress scheduler looks up port t mod 3, word (t div 3) mod 5 of that
port's egress calendar. Port 0 has both turns in the first cycle after the
reset.

2.3 Ingress pipeline
--------------------

The ingress path is pipelined as in the following table. Cycle T is the core
cycle of the port's turn.

============  ==========================================================================
Cycle         Work
============  ==========================================================================
rx fall       capture flops take the word on the falling edge of rx_clkN
rx rise       the FIFO entry takes it on the next rising edge, and the Gray write
              pointer moves
T             read rule at the turn, and the FIFO output register takes the entry
T+1           calendar tracking and write decision, the write position advances,
              and parity and flags are registered with the row address
T+2           the row is written into all twenty macros, and the idle flags into
              their flops
T+3           the scheduler's fill limits use the new write position
============  ==========================================================================

2.4 Egress pipeline
-------------------

The egress path is pipelined as in the following table. Cycle L is the cycle
in which the scheduler presents the port and word to the connection map.

============  ===========  =============================================================
Cycle         Stage        Work
============  ===========  =============================================================
L             lookup       the active connection map is read for the four lanes
L+1           fetch        lane prefix and lane count, context read, derived tables
L+2           wrap         write-back bypass, candidate ranks (prefix - 1 to prefix + 2)
                           and their epochs, fill limits of the head's calendar
L+3           test         slot list lookup, rows and block positions, readable and
                           fill tests, idle flags
L+4           loop         skip, generated-idle and underrun decision, choice among the
                           prepared candidates, write-back, read address registered
L+5           address      the macros and the slice selects take the read address
L+6           read         macro read, slice select, lane register
L+7           check        parity check and substitution, the port's holding register
                           loads, and each client's last lane writes its packet
                           boundary into the context
============  ===========  =============================================================

The launch flops take the holding word at the next rising edge of tx_clk,
which comes 3, 2 and 1 core cycles after the holding load for ports 0, 1 and
2, a phase fixed by the reset (section 7.2). The latency from the lookup to
the transmit pins is therefore fixed for each port.

A client is served once in three core cycles, since all its egress slots are
on one port. The head written back at the end of its loop stage is taken by
the wrap stage of its next service, one cycle later, through a bypass, while
that service's context read in the fetch stage still sees the old value. The
packet boundary (section 4.4) is written three cycles after the head. A
service that reads the context in the cycle of that write takes it through a
bypass in its wrap stage, and the service that follows three cycles later
takes it straight from the check stage in its loop stage.

3 Buffer organization
=====================

3.1 Rows and copies
-------------------

The buffer has four copies, one per egress lane, and every copy holds the same
data. Each copy is five 128x64 two-port macros (fakeregfile_128x64 behind the
wrapper sram_2p_128x64), so the buffer has twenty macros. A stored block is 67
bits, the 66b block and one parity bit, with even parity over the 67 bits.

A valid word of port N, word w of its calendar, is written to row
{epoch[2:0], 5N + w} of all twenty macros, where epoch counts the port's
calendars modulo 8. Rows 15, 31 and so on are never written, so 120 of the 128
rows hold data. The depth per port is derived as 8 calendars x 12.8 ns = 102.4
ns.

The row is bit-sliced. Macro m of a copy holds bits [14m+13:14m] of each of
the four stored blocks, block j in macro bits [14j+13:14j], and macro 4 holds
the 11 bits [66:56]. Every unused macro bit is written as 0. The lane's
four-to-one block select therefore sits beside each macro, registered with the
read address, and only 67 bits leave each copy.

3.2 Ports of a macro
--------------------

Every write goes to the same row of all twenty macros, and each copy is read
only by its own lane. No macro sees more than one read and one write in a
cycle. A macro is read only in the cycles in which its lane sends a stored
block.

3.3 Readable blocks and collisions
----------------------------------

A block is readable once the write position has passed it (section 2.3). The
scheduler reads only readable blocks (section 4.4). It takes the write
position through a register that changes on the edge of the row write, so
the earliest read of a row comes four cycles after its write. A client is
re-centred before its head falls more than seven calendars behind the write
position (section 4.6), one calendar before its row is written again. A lane therefore never
reads the row that is written in the same cycle, neither the new word nor the
word that the write replaces. The scheduler asserts this for every lane. The
kit has no model of this one-read one-write view, and the project's model
returns X on a same-row read and write and fails an assertion as well.

3.4 Flags
---------

The idle flag of every stored block is kept in a flop beside the scheduler,
480 in all (120 rows, 4 blocks). It marks a stored idle block, as the Panay-XC
interface, section 3, defines. The flags are written with the row, and the
scheduler reads them in the test stage, a cycle ahead of its decision. The
end of a packet is not stored. It is decoded from each block as the block is
sent (section 4.4).

3.5 Depth and fill limits
-------------------------

Fill is counted in slot positions of the port's sequence (section 4.4). One
slot position is 12.8 ns / 20 = 0.64 ns of the port's stream. The depth and
the limits on the fill are derived in the following table.

===============================  ================  ===========  =============================================
Limit                            Slot positions    Time         Derivation
===============================  ================  ===========  =============================================
Buffer depth per port            160               102.4 ns     8 calendars of 20 positions
Overflow limit                   140               89.6 ns      7 calendars, so the oldest head is re-centred
                                                                a calendar (15 core cycles) before its row is
                                                                written again, against about 6 cycles from
                                                                the limit to the read
Receive drift before a slip      4                 2.56 ns      one word either way (section 6.8)
Low mark, default                8                 5.12 ns      two words, for the receive drift and the lag
                                                                of the write position through the pipeline
High mark, default               28                17.92 ns     the low mark and a band of 20 positions, one
                                                                calendar
Midpoint, default                18                11.52 ns     the fill from which a re-centred client
                                                                starts, and its latency through the buffer
===============================  ================  ===========  =============================================

The marks are registers (MARKS). The high mark must stay below the overflow
limit, so that a client drains by skipping idles before it overflows. The
midpoint, (low + high) / 2, must not exceed 100 positions. A re-centred
client waits until its farthest block, up to 19 positions past its head,
reaches the midpoint, and its fill grows by a calendar (20 positions) from
one service to the next. With a higher midpoint the client can pass the
overflow limit while it waits, and it is then re-centred at every service and
never sends. It must
also exceed the low mark by at least 20 positions, because a one-slot client's
fill moves in steps of a calendar (20 positions). With a narrower band such a
client can pass from above the high mark to below the low mark in one step at
some receive phases, and then skips and inserts idles in turn. The workload
run showed this with marks 8 and 24 (egress 3.998 blocks a cycle) and not with
8 and 28 (4.000).

4 Scheduler
===========

4.1 Egress sequence
-------------------

Core cycle t serves egress port t mod 3, word (t div 3) mod 5 of its
calendar. The four egress slots of that word, 4w to 4w + 3, are lanes 0 to 3,
and lane k of port N's word becomes block k of txN_data. A lane whose map
entry is disabled sends the generated idle.

4.2 Heads and lane prefix
-------------------------

Every client has a head {epoch[3:0], rank[4:0]}. The rank counts the client's
blocks within a calendar, 0 to n - 1 for a client of n slots, in the order of
its ingress slots, so rank r is the block in its r-th lowest slot. Derived
tables of the active ingress map give each client its port, its slot count n
and its start in a per-port list of that port's slots sorted by client
(section 5.2).

For each lane the scheduler takes the client from the active connection map
and forms the lane prefix, the number of earlier lanes of the word with the
same client, and the client's lane count in the word. The client's first lane
is the one with prefix 0 and its last lane the one with prefix lanes - 1.
Each lane of a client reads the block at rank + prefix, carried into the
epoch, and looks it up in the slot list to find the row and block.

4.3 Pointer update
------------------

A client can own several lanes of one word. The advance of a service is one
of four values, as in the following table.

=====================  ==========  ===========================================
Case                   Advance     Lanes send
=====================  ==========  ===========================================
Underrun               0           substitutes on every lane (section 4.5)
Generated idle         lanes - 1   an idle on the first lane, blocks head +
                                   prefix - 1 on the others
Normal                 lanes       blocks head + prefix
Skip                   lanes + 1   blocks head + prefix + 1
=====================  ==========  ===========================================

The candidates for prefix - 1, prefix, prefix + 1 and prefix + 2 are wrapped
into 0 to n - 1 in the wrap stage, with at most one wrap back and two forward,
because a consistent client owns at most n lanes of a word. The loop stage
only selects among them, and the client's last lane writes the new head back.

4.4 Fill and marks
------------------

Heads and write positions carry epoch[3:0], one bit more than the row
address, so fill is a signed number. A head is never more than one calendar
ahead of its port's write position, so an epoch distance of 14 or 15 reads as
ahead and every other distance as behind. A head eight to thirteen calendars
behind therefore still meets the overflow test. Fill is counted in slot
positions of the port's sequence (20 per calendar). The fill of a block is its
port's write position minus the block's position. The low and high marks
(register MARKS) are in the same unit.

The tests of a service use the blocks that the following table gives. The
farthest block is the one that the client's last lane needs, head + lanes - 1
in the normal case. A later lane can read up to 19 slot positions ahead of the
head, so the marks do not use the head alone.

=================  ==================================  =================================
Test               Block                               Condition
=================  ==================================  =================================
Readable           farthest needed block of the case   fill above 0
Below low          farthest block                      fill below the low mark
Above high         farthest block                      fill above the high mark
Due                farthest block                      fill at or above the midpoint
Overflow           head                                fill above 140
=================  ==================================  =================================

Above the high mark, a stored idle at the head is skipped and the advance is
lanes + 1, provided that head + lanes is readable. At most one block is
skipped per client and service.

Below the low mark, a generated idle is sent in place of the head, but only at
a packet boundary: the last block that the client sent ended a packet or was
generated. The advance is then lanes - 1. A skip takes precedence over a
generated idle.

Each client's context holds its packet boundary as one bit. The client's last
lane writes it in the check stage of every service: set after a generated idle
or an error block, and otherwise set when the block in the lane register is an
end-of-packet block (Panay-XC interface, section 3.2). A stored block that is
replaced for bad parity counts by its block type as read. The bit does not
depend on the slot lists, so a change of the client's ingress slots at a swap
does not change it.

4.5 Underrun
------------

If the client's farthest needed block is not yet written, every lane of the
client in that word sends a substitute: the error block inside a packet and
the generated idle at a packet boundary. The head holds (advance 0), the
client is marked as having sent a generated block, and each of its lanes
counts one underrun in the client's counter. The next service is therefore at
a boundary. A client starved inside a packet sends a word of error blocks and
then generated idles; a client of several lanes can send further words of
error blocks in the same packet until its fill recovers, since a generated
idle below the low mark sends written blocks on its other lanes (section 4.4).

4.6 Re-centring and overflow
----------------------------

A client whose head is more than 140 slot positions (seven calendars) behind
its port's write position counts an overflow and is re-centred. A client is
also re-centred after the core reset, when its port is realigned (section
4.7), when its ingress slot set changes at a swap, and when the map check
releases it (section 5.3). Other clients are not disturbed.

A re-centre takes effect at the client's next service. The client's head
becomes rank 0 of the port's next calendar, the first calendar that the
writer has not begun. The service that performs the re-centre follows the
underrun rule of section 4.5 inside a packet: each of the client's lanes in
that word sends the error block and counts an underrun. At a boundary they
send the generated idle and count no underrun. The client is then at a
boundary, so it sends the generated idle until the fill of its farthest block
reaches the midpoint of the marks, (low + high) / 2 rounded down, and then
sends its blocks from rank 0 on. The waiting services count no underrun.

The re-centring service counts an overflow whenever the head is then more
than 140 positions behind, after a realignment as well. After a hold, or when
a client gets slots after a time without any, as at its first enable, its head
can lie further behind, and whether that service counts an overflow is not
specified. A held client counts no overflow. A client held with egress lanes
sends generated idles, so its release is at a boundary; one held without lanes
is at a boundary only if its last block ended a packet.

4.7 Realignment
---------------

A port is realigned by its receive reset, by a FIFO slip, or by a
calendar-start mismatch. The cases are given in the following table.

===========================  ====================================================================
Event                        Writer
===========================  ====================================================================
Receive reset                the port loses alignment for the whole reset
FIFO slip                    the port loses alignment
rxN_cal on a word other      the word is written as word 0 of the next calendar, and the port stays
than word 0                  aligned
No rxN_cal on word 0         the word is dropped and the port loses alignment
===========================  ====================================================================

A port that loses alignment in the middle of a calendar moves its write
position to the start of the next calendar, so no row of the broken calendar
is counted as written. It then drops words until the next valid word with
rxN_cal, which is written as word 0. Every realignment is counted in REALIGNS
N, once per event, and re-centres every client of the port, so no stale row
is sent as current. The services of those clients already in the egress
pipeline are cut: inside a packet they follow the underrun rule of section
4.5 (error blocks, an underrun counted for each lane), and at a boundary they
send the generated idle and count no underrun. They leave the head unchanged
and mark the client as having sent a generated block. A packet cut by a
realignment therefore ends in one word of error blocks. A write position that
moves other than one word forward
is treated as a realignment too. While a port is not aligned, its write
position stands at word 0 of a calendar that the writer has not begun. A port
is down while it is in reset or after five of its turns (one calendar)
without a valid word. An ingress swap of a port that is down or not aligned
commits at once (section 5.2).

5 Maps and register access
==========================

5.1 Maps and banks
------------------

The ingress map gives a client and an enable for each of the 60 ingress slots
(three ports of 20), and the connection map does the same for the 60 egress
slots. Each map has two banks and an active-bank bit for each port. An enabled
entry whose client is NUM_CLIENTS or more counts as disabled. Software writes
the inactive bank over the register ring and then sets that port's swap
request in register SWAP.

5.2 Swap
--------

A swap request sets the pending bit of that map and port. Pending swaps are
derived and committed one at a time, and their order is free. For each one
map_derive builds the derived tables of the state that the swap will produce:
each client's port, slot count and start, the per-port slot lists, and the
map check. Two clients are handled a cycle, and each port's slot list is
ranked in parallel one slot a cycle, so the derivation takes 22 core cycles
(18.8 ns) at 32 clients. An ingress swap of a port that is down or not
aligned therefore lands within about 25 core cycles of its request reaching
the map state, inside the two calendars (25.6 ns) that the review of finding
R7 allows. A swap requested while another is armed waits for that swap's
commit first. The wait is at most one calendar (12.8 ns) for an armed
connection swap, and for an armed ingress swap whose port takes a valid word
at every turn. Valid-low words stretch the calendar of an aligned port, but
five turns without a valid word make the port down, so an armed ingress swap
commits within 25 of its port's turns (75 core cycles, 64 ns).

The swap then commits at the port's next boundary, as the following table
gives. The client tables change with the commit, and the slot lists two
cycles later, when the first word looked up with the new tables reaches the
slot lookup.

=================  ==========================================================================
Map                Commit
=================  ==========================================================================
Ingress            with the write of the port's next valid word with rxN_cal, or at once on
                   a port that is down or not aligned (section 4.7)
Connection         at the lookup of the port's next egress word 0, which already uses the
                   new bank
=================  ==========================================================================

A port that is not aligned writes nothing until its next valid word with
rxN_cal, which becomes word 0 of the calendar at its write position. A commit
at once therefore starts the new map at the same word as a commit with that
word would, also when the word is taken in the commit cycle. The ingress swap
of a port whose valid words never carry rxN_cal lands as soon as it is
derived, so it never holds back the swaps behind it. Clients of that port
whose ingress slot set changes are re-centred, with a word of error blocks if
they were inside a packet (section 4.6), and then send generated idles until
the port is aligned again and their new blocks are due.

The commit flips the active bank and clears the pending bit. While a swap is
pending, writes to either bank of that map and port are refused. A second
request of the same map and port that reaches the map state before the commit
cycle is merged with the pending one. One that reaches it in or after the
commit cycle starts a new swap.

5.3 Map check
-------------

map_derive checks every client. Its enabled ingress slots lie on one port,
its enabled egress slots lie on one port, and the two counts are equal. A
client that fails is held: its lanes send generated idles and its head does
not move. Its slots keep their place in client order in their port's slot
list, and every other client's start and range are derived from the same
list, so a held client never moves another client's range. It is re-centred at the commit at
which its maps agree again. A move whose two swaps land at different
boundaries therefore never sends another client's blocks. A client whose
ingress slot set on the swapped port changes is re-centred, with a word of
error blocks if it was inside a packet (section 4.6), and then sends
generated idles until its new blocks are due.

5.4 Register ring node
----------------------

The ring node passes every word on with two ring_clk cycles of latency. A
request for this node is posted: the node marks the passing header accepted
or busy, and performs an accepted core access through the handshake of
section 5.5. A read returns its data through a later read of the node's
RESULT register. One core access is outstanding at a time. The packet format
and the busy rules are given in the Panay-XC interface, section 4.

The node arms a request one ring cycle after the data word passes its input
stage and moves the request toggle in the next cycle. The core side presents
the access to the register block once it has seen the toggle move, and every
access takes four core cycles in the register block, from the cycle in which
it is presented to the acknowledge. A swap request sets the pending bit in the
second of those cycles, so the map state levels (section 5.6) move two edges
ahead of the acknowledge.

5.5 Handshake and link state
----------------------------

The node and the core side exchange a request toggle and an acknowledge
toggle, each through a two-flop synchronizer. The request fields are held in
ring-domain registers, stable from a ring cycle before the request toggle
moves until the access completes, and the completion fields in core
registers, stable until the next access. A toggle is acted on only while the
link is open. The node drives two levels, node ready and link up, and the
core side drives one, core ready. The node's pair steps 00, 10, 11, 01, 00,
one bit at a time, so the core never samples a state that was not held.

The link opens and closes by the following rules.

* In its reset, and when it sees core ready low while link up is high, the
  node drops node ready. One ring cycle later link up falls and the request
  toggle is cleared to 0.
* The node raises node ready again once it sees core ready low with link up
  low, ignoring the first synchronizer sample after its own fall, which may
  have been taken before the core could see it.
* The core side drops core ready in its reset and whenever it sees node ready
  low, and clears the acknowledge toggle one core cycle later. It raises core
  ready only while it sees node ready high, link up low and the request toggle
  at 0, with no access in its register pipeline, and not in the first cycle
  after its reset. That cycle puts two edges between the map state levels
  that the reset moves and the rise of core ready.
* The node raises link up once it sees core ready high and the acknowledge
  toggle at 0, outside its reset. The link is open while node ready and link
  up are both high.

Either reset therefore clears both toggles to 0, and no request is accepted
until both sides have seen both toggles at 0. Each side drops its ready level
one cycle before it clears its toggle, and both pass through synchronizers of
the same depth, so the other side sees the ready level fall no later than the
toggle move. The node takes an acknowledge only while it sees core ready
high. The core takes a request only while its own core ready is high, which
falls one core cycle after it sees node ready fall, a ring cycle before the
cleared request toggle can arrive. No reset therefore creates a request or an
acknowledge, and no access is performed twice. Each ready level is held until
the other side has answered, so a reset of any length closes the link.

From revision 04 the node also sees the core's reset-pending level through a
synchronizer of its own, and answers every core-register request busy while
it is high (section 12.4). The level rises 64 core cycles before the core
enters reset, so the node stops accepting before the core leaves the link.

5.6 Swap-pending copy
---------------------

The core returns, for each port and map, the 2-bit Gray-coded level {active
bank, active bank XOR pending}, driven straight from flops that change with
the bank state. It steps 00, 01, 11, 10, 00 one bit at a time, so the node
decodes an old or a new state. The core updates the level
two edges before it acknowledges the access that set it. The node sets its
copy of a pending bit when it forwards a swap request and keeps it while
any access is outstanding. Otherwise the copy follows the level. A new request
merged in the commit cycle moves both bits of the level at once, but this
happens only while the node holds its copy for that same request. While the
link is closed after either reset the node answers busy, and the link opens
only after the levels have passed the node's synchronizer. A write into a
pending or active bank is therefore answered busy by the node, never accepted
and dropped.

6 Clocks and modes
==================

6.1 Clocks
----------

The clocks are listed in the following table. Insertion is measured at the
slow corner from the clock's source port to every sink of the tree, the clock
pins of registers and macros, and skew is the spread of arrivals over those
sinks.

==================  =======================================  =========  ==================  ======  =======
Clock (SDC name)    Source                                   Period     Insertion           Skew    Mode
==================  =======================================  =========  ==================  ======  =======
core_clk            port core_clk, middle of the south edge  853.33 ps  350 ps at most      80 ps   func
tx_clk              divide-by-3 of core_clk, on the output   2560 ps    420 ps at most      80 ps   func
                    of the tx root clock mux                            from core_clk
tx_clk0 to tx_clk2  generated on the forwarded-clock ports   2560 ps                                func
rx_clk0 to rx_clk2  ports of the same name, north edge       2560 ps    350 ps at most      80 ps   func
ring_clk            port ring_clk, west edge                 5000 ps                                func
scan_clk            port scan_clk, south edge                10000 ps                               shift
==================  =======================================  =========  ==================  ======  =======

rx_clk0 to rx_clk2 and ring_clk are asynchronous to core_clk and to each
other. The receive clocks are frequency-locked to the core by SyncE but of
unknown phase. tx_clk is high for one core cycle in three, and its rising
edge follows the core edge after the divider's count 0. The divider is clocked
from an early tap of the core trunk, outside the balanced levels, and the tx
tree is balanced so that tx sinks arrive 0 to 40 ps after the mean core sink
and at most 420 ps after core_clk. Core-to-tx paths are then ordinary
single-cycle paths.

In the layout the divider's three registers are clocked from the net at the
output of the core root mux, ahead of the first tree buffer, and stand beside
that mux with the cells on their output, the tx root mux and the tx tree's
first buffer. Placed near the tx tree instead, 46 um away, their wire on the
root net slowed the root mux and the whole core tree by 21 ps (run r46). Its output
register, the inverter behind it and the tx root mux are fast cells
(SDFHx4, INVx4 and AO22x2 of the SLVT flavour), because that path sets how far
the tx tree lags the core tree. With them the mean tx sink lands -4 to 40 ps
after the mean core sink from one build to the next (run r33), against about
34 ps with the same cells in LVT. On placement estimates the flow then sets
the mean offset between 18 and 32 ps, aiming at 22 ps, since the tx tree
spreads about 12 ps either side of its mean and extraction moved the mean 3
to 6 ps earlier: delay cells ahead of the divider raise a smaller offset, and
delay cells ahead of the core tree's first buffer, behind the divider's tap,
lower a larger one. The delay cells are of the trees' own SLVT flavour
(BUFx2, HB2xp67, HB3xp67), and at each step the one that lands nearest the
aim is kept. The trees are built from SLVT buffers, which
keep the core insertion under 350 ps with room for routing. Once a tree is
built, its leaf buffers move to LVT, for their leakage and internal power,
except the transmit tree's and those of registers in the port islands. A
path between a core leaf and a transmit leaf of two flavors would not scale
alike from SS, where the trees are balanced, to FF, where hold is repaired. The tree
builder may not copy the root muxes, so that the divider's net is the root of
the whole core tree.

The macros are not sinks of the tree builder, which would give them a tree of
their own. After the tree is built each macro gets a buffer of its own
(BUFx12f) beside its clock pins, fed from the ungated core tree net within
60 um whose arrival lies nearest 30 ps ahead of the mean core sink. The
macro clock pins then lie within the spread of the core registers, and the
read path gives up 30 ps of the room that section 6.6 leaves it.

The divider's registers are sinks of the core tree as well, clocked 105 ps
after core_clk, 163 ps ahead of the earliest register, so the core tree's
skew over every sink, 225 ps, is far over the 80 ps of the requirements (run
r49). The transmit tree below the divider takes 203 to 218 ps from the
divider's clock pin to the tx sinks. A divider clocked within 80 ps of the
latest core sink, at 249 ps or later, would put the tx sinks at about 460 ps,
over the 420 ps of tx insertion and about 170 ps behind the core sinks that
they exchange single-cycle paths with. The registers and macro clock pins
alone spread 61.5 ps.

Each transmit port's holding registers sit behind the port's holding clock
gate, whose branch the tree builder lands about 20 ps ahead of the port's
launch flops on the transmit tree (run r33). The holding-to-launch paths are
short, and with that lead hundreds of them needed hold cells at FF (339 in
run r32). After the tree is built, delay cells of the same SLVT kinds go
ahead of each holding gate's clock pin until the mean holding sink lies
within 9 ps of the mean launch sink of its port, or no cell brings it
nearer. The check stage into the holding registers gains the same time.

In map_derive, 300 slot_list registers are fed over one NOR2 from the
slot_q registers behind 60 small clock gates, a path shorter than the hold
uncertainty and the repair's margin (25 ps together at FF), and they took 90
to 346 hold cells from build to build (run r33). The tree gathers those gates
on leaf nets of their own. Where such a leaf's registers land less than 6 ps
after the slot_list registers, a delay cell of the same kinds goes ahead of
its leaf buffer, aiming at 14 ps. The core tree's skew counts these
registers and the holding registers, which are clocked late on purpose.

Within each port, the receive capture flops hang on one local subtree with at
most 50 ps of skew. The transmit launch flops and the forwarded-clock cell
(clock_forward, a delay cell matched to the launch flops' clock-to-output
within about 15 ps at SS) hang on one local subtree with at most 40 ps of
skew, with the forwarded-clock cell on the same last level as the launch
flops.

6.2 Modes
---------

The block has two modes. In func, test_mode and scan_en are 0. In shift,
both are 1, and a clock mux at every root (core, tx after the divider,
each rx, ring) selects scan_clk, so every flop shifts on scan_clk at 100 MHz,
and test_mode holds every synchronized reset inactive. The paths that cross
between clock domains in func are then paths within one clock, so they are
timed in shift and repaired for hold there.

6.3 Constraint set
------------------

The constraints are arranged by mode, clock and interface, one file each. The
values that the requirements leave open are the constraint set's own, as in
the following table.

=========================  ===================  ==========================================================
Item                       Value                Reason
=========================  ===================  ==========================================================
Driver of every input      BUFx4 (LVT)          a neighbouring block's port buffer, clocks included
Load of every output       4 fF                 one BUFx4 input (0.53 fF) and about 20 um of wire at
                                                0.17 fF/um
rx_clk0 to rx_clk2         25 ps setup,         locked to the core by SyncE, so they carry the core's
uncertainty                10 ps hold           figures
ring_clk uncertainty       50 ps setup,         1% of the period for a free-running clock of unknown
                           10 ps hold           source
scan_clk uncertainty       100 ps setup,        shift hold keeps the core figure, and setup has ample room at
                           10 ps hold           100 MHz
tx_clk0 to tx_clk2         5 ps setup and       one tx_clk edge launches both the data and the forwarded
uncertainty                hold                 clock, so jitter is common to them. What is left is noise
                                                on the few buffers that they do not share, taken from the
                                                15 ps left in the transmit window (section 6.5)
Ports in shift             inputs 1.0 to 4.0    the tester drives inputs 1 to 4 ns after the scan_clk
                           ns after the edge,   edge and strobes outputs 3.5 to 4 ns before the next
                           outputs 3.5 to 4.0   one, so shift hold needs no buffers on the transmit
                           ns before the next   ports that would spoil their window
Macro derate               10% early and late   the register file has a typical view only
Other derates              5% early and late    on-chip variation
=========================  ===================  ==========================================================

The receive clocks are created with the late falling edge (two thirds of the
cycle), which is the case for port hold and for the capture-to-FIFO half
cycle. The maximum input delay carries another 853.33 ps, so that port setup
is checked as with the early falling edge (one third). The limit on clock-path
slew is chosen in section 6.10.

The timing exceptions of both modes are given in the following table. There is
no set_clock_groups and no path is cut for setup. Each crossing between
asynchronous clocks is bounded by a set_max_delay without clock latency, and
only its hold check is removed. The last column names the check that shows
each exception to be safe.

=======================  ====================  ========================================  ======================================
Paths                    Exception             Reason                                    Proof or assertion
=======================  ====================  ========================================  ======================================
tx_clk to txN_data,      multicycle 0 for      Data and tx_clkN leave on the same        Testbench assertion tx_launch_check,
txN_valid and txN_cal    setup and -1 for      tx_clk edge, so both are checked against  in every run on the RTL and the
(func)                   hold                  that edge and not the next one.           netlists, that each bit changes only
                                                                                         within 80 ps of a rising edge of its
                                                                                         tx_clkN (bad cases
                                                                                         bench_tx_falling_edge and
                                                                                         bench_tx_core_edge)
rx_clkN to core_clk      853.33 ps maximum,    The Gray write pointer enters the core    Crossings check, with write_gray
(func)                   hold removed          through a synchronizer, and a FIFO word   through sync_2ff and the FIFO entries
                                               is read only once the synchronized        qualified by the synchronized pointer
                                               pointer shows it. One core period keeps
                                               the pointer bits within one write cycle
                                               and lets a word settle before its read.
ring_clk to core_clk     800 ps maximum, hold  Toggles and levels cross through          Crossings check, with the request
and core_clk to          removed               synchronizers, and the fields beside      toggle, node ready and link up into
ring_clk (func)                                them are held until the toggle is seen.   the core and the acknowledge toggle,
                                               The bound keeps signals launched two      core ready and Gray map state levels
                                               core edges apart in order (section 6.9).  into the ring domain through sync_2ff,
                                                                                         and the request and completion fields
                                                                                         qualified by the toggles
core_rst_n, rx_rst_n0    853.33 ps maximum,    Raw resets are asynchronous and reach     Crossings check, with each raw reset
to rx_rst_n2 and         hold removed          only two-flop reset synchronizers. One    sampled by its own reset_sync
ring_rst_n (func)                              core period brings every synchronizer of
                                               one reset within a cycle of the others.
scan_in and scan_out     853.33 ps maximum,    The chains carry nothing while scan_en    scan_en held at 0 by case analysis,
(func)                   hold removed          is 0, so the scan ports have no clock in  the chains timed in shift, and the
                                               func. The bound keeps their paths timed   scan shift test through every chain
                                               rather than cut.
Raw resets (shift)       10 ns maximum, hold   test_mode holds every synchronized reset  Bench run test=shift, which accesses
                         removed               inactive, so the raw resets reach only    the registers on scan_clk with every
                                               the first synchronizer stages. One scan   reset pin asserted
                                               period bounds their wiring.
=======================  ====================  ========================================  ======================================

6.4 Receive capture margin
--------------------------

Receive data are edge-aligned: every bit changes within +/-120 ps of the
rising edge of rx_clkN at the pins, and the bits are captured on the falling
edge. With a duty cycle from one third to two thirds, the falling edge lies
853.33 ps or 1706.67 ps after the rising edge. The clock reaches the capture
flops 350 ps after the pin at most, while the data take only the input wiring.
That wiring is left out below, which is conservative for hold, and the setup
side has over 1 ns to cover it. The margins are derived in the following
table.

=================================  ================================  ================================
Step                               Duty one third (setup side)       Duty two thirds (hold side)
=================================  ================================  ================================
Short side at the pins             853.33 - 120 = 733.33 ps          2560 - 120 - 1706.67 = 733.33 ps
Tree insertion (350 ps)            733.33 + 350 = 1083.33 ps         733.33 - 350 = 383.33 ps
Uncertainty                        1083.33 - 25 = 1058.33 ps         383.33 - 10 = 373.33 ps
Capture flop (SDFLx1, SS,          setup under 20 ps: 1038 ps        hold under 32 ps: 341 ps
slews up to 80 ps)
=================================  ================================  ================================

The insertion moves the capture edge later, so it helps setup at one third
and costs hold at two thirds. The tight case is hold at two thirds, with about
0.37 ns after insertion and uncertainty, and about 0.34 ns after the flop's
hold time (derived). Across each port's bits, data arrival minus clock
arrival at the capture flops must spread 80 ps at most. The local subtree
takes up to 50 ps, which leaves 30 ps for the input wiring across the port's
pin span.

The capture-to-FIFO path is a half cycle inside the port island, from the
falling edge to the next rising edge: 2560 - 1706.67 = 853.33 ps at two thirds
and 1706.67 ps at one third, both on the same local subtree.

6.5 Transmit window
-------------------

Every data bit must lie within +/-80 ps of its forwarded clock edge at the
pins. Data and clock leave on the same tx_clk edge, and their paths part at
the port's local subtree. The window is budgeted as in the following table,
for a launch flop at the far end of the subtree's spread from the
forwarded-clock cell (estimated before placement).

========================================================  ========
Item                                                      Budget
========================================================  ========
Local subtree skew, forwarded-clock cell at mid-spread    20 ps
Variation, 5% of about 200 ps unshared on each side       20 ps
Launch flop against forwarded-clock cell delay            15 ps
Output wiring within the port's pin span                  10 ps
Total                                                     65 ps
========================================================  ========

This leaves 15 ps of the 80 ps window. With the forwarded-clock cell at one
end of a 40 ps spread the total would reach 85 ps, so the cell is placed in
the middle of its port's launch flops on the same last level.

6.6 Macro read path
-------------------

The macro read stage (L+6) is the second critical path. The view is typical
only, so the read is derated by 10%, and the lane's parity check is moved to
the next stage because it does not fit here. The stage is derived as follows
(estimated, the macro figures resting on the typical-only view).

========================================================  =========
Item                                                      Delay
========================================================  =========
Macro clock to read data, 218 ps typical + 10%            240 ps
Slice select, four to one, with registered select         82 ps
Route from the macro to the lane register                 47 ps
5% variation on select and route                          6 ps
Lane register setup and setup uncertainty                 50 ps
Total                                                     425 ps
========================================================  =========

Against 853.33 ps this leaves 428 ps, from which the skew between the macro
clock pins and the lane registers is taken (80 ps at most). With the parity
check in the same stage (287 ps for 67 bits, 110 ps to fan its flag out to
the substitution muxes, and their share of variation) the stage came to
842 ps before skew, which is why the check moved.

The check stage (L+7) then runs from the lane register through the parity
tree, the flag fan-out and the substitution mux to the holding registers in
the three port islands. It is estimated at about 680 ps, of which about 120
ps is the route of up to 230 um from a lane to the farthest island.

6.7 Pointer loop
----------------

Listed as one cycle, the pointer update (context read, 5-bit add, wrap of up
to two calendars, write-back) came to about 906 ps. The wrap stage therefore
prepares the four candidates and their wrapped epochs two stages ahead, and
the loop stage only routes the flags between the client's lanes, decides the
case of section 4.3 and selects among the prepared heads. The packet boundary
of the decision comes from a register, or from the lane register of the
client's previous service through the end-of-packet decode (three levels) and
a four-way select. The loop stage runs from the loop registers through the
decision (about four levels), a three-way head select and the write into the
context array, a four-port write into NUM_CLIENTS clock-gated entries. Each
entry's clock opens for any service of its client, so the late decision
reaches only the data inputs. On the routed layout of run r48 the stage takes
about 680 ps from the loop registers and about 730 ps from a lane register
through the decode, 35 ps inside the period at SS. The head written back
reaches the next service through one register and the bypass in the wrap
stage.

6.8 Receive FIFO occupancy
--------------------------

The FIFO has four entries and is written on every rx_clkN cycle, with valid
carried as a data bit, because a receive port cannot be stalled. Port N's read
side reads on its turn, once per three core cycles, which is also once per
2560 ps. Its Gray-coded write pointer reaches the read side through a
two-flop synchronizer, and the turn's decision is registered at the end of
the turn, so a write is seen at a read edge once it is at least two core
cycles (1707 ps) old.

After a reset or a slip the read side waits until the synchronized occupancy
at a turn is 2 or 3 and then reads one word on every turn. The lag L from the
write of an entry to its read is fixed by that first read, because the clocks
are frequency-locked. The bounds are derived as follows.

* At the first read the newest seen write is 1707 to 1707 + 2560 = 4267 ps
  old. The usual start, after a reset of the read side or a slip, sees the
  occupancy climb from 0 and reads at 2, which gives L from 1707 + 2560 =
  4267 ps to 4267 + 2560 = 6827 ps.
* At every later turn the synchronized occupancy is then 2 (1 or 3 only where
  a write meets the sampling edge), and the true occupancy before the read is
  2 or 3.
* A slip shows as a synchronized occupancy of 0 or 4 or more at a turn. That
  needs L below 1707 ps or at least 1707 + 3 x 2560 = 9387 ps, so the lag may
  drift by one whole word (2560 ps) either way before a slip is seen.
* An entry is overwritten 4 x 2560 = 10240 ps after it is written, so a slip
  at 4 is seen 853 ps before the entry being read is lost.
* After a core reset alone the write side keeps running, and the first turn
  can already see 3. L then lies from 6827 to 9387 ps, which leaves from 0 to
  2560 ps of drift before a slip.

A slip moves the read pointer to the synchronized write pointer, counts in
SLIPS N and realigns the port (section 4.7). An occupancy of 4 or more seen
while waiting is flushed in the same way without counting a slip, so the
start-up wait is never a slip.

The testbench's sweep run holds the phase of rx_clk0 for 10,000 words at each
of 17 phases from 0 to 2560 ps in steps of 160 ps, a drift of one whole word
from the phase at the start of reading. It must count no slip and no
realignment, and the model checks that every block of every word is sent once
and in order. The regular runs step the same sweep with twelve words a phase.

6.9 Other crossings
-------------------

Every other crossing goes through sync_2ff, whose first stage feeds only the
second, or through reset_sync. The crossings are the receive resets into the
core, the request toggle and node levels into the core, the acknowledge
toggle and core ready into the ring domain, and the map state levels into the
ring domain. Multi-bit crossings are either Gray-coded (FIFO write pointers,
map state levels, the node's level pair) or held stable by the handshake
(request and completion fields).

The ordering rules of sections 5.5 and 5.6 rest on two signals launched two
core edges apart being sampled in that order. The wiring of every handshake
and map state crossing must therefore stay below one core period less the
spread of the flops' clock-to-output delays, which a datapath-only maximum
delay of 0.8 ns secures. The held request and completion fields are stable for
at least one ring cycle before they are used and need only a bound of 4 ns.
The raw resets and the FIFO pointers are bounded at one core period.

6.10 Clock-path slew
--------------------

Every pin of every clock tree must switch within 80 ps, rising and falling,
at each corner and in both modes. A tree pin is any driver or load of a net
that carries a clock: the clock ports, root buffers and muxes, tree buffers,
clock gates, the divider's output to the tx root mux, the register and macro
clock pins, and the forwarded-clock cells with their ports. The SDC of each
mode sets the limit on every clock with set_max_transition -clock_path. It
binds at SS, where the trees must meet it.

The kit characterises the cells of the trees at the input slews of the
following table.

=========================================  ================================  ===============================
Cells                                      Use in the trees                  Characterised input slew
=========================================  ================================  ===============================
SDFHx1 to SDFHx4, SDFLx1                   registers, divider                5, 10, 20, 40, 80, 160, 320 ps
ICGx1                                      clock gates                       the same seven points
BUFx4, BUFx8, BUFx12f, BUFx16f             tree and macro clock buffers      the same seven points
AO22x1, AO22x2, INVx4                      root muxes, divider output        the same seven points
HB3xp67                                    forwarded-clock driver            the same seven points
fakeregfile_128x64 (rclk, wclk)            macro clock pins                  9 and 227 ps
=========================================  ================================  ===============================

80 ps is one of the characterised points, so the clock-to-output, setup and
hold of every register at the limit are read from the tables rather than
interpolated across the wide step to 160 ps. It is also the clock slew at
which the capture flop's setup and hold are taken in section 6.4.

The routed trees of run r11, measured on every tree pin with extracted
parasitics, give the worst slews of the following table.

======  =====  ==================  ================  ===============  ===============
Corner  Mode   Register and macro  Forwarded clocks  Other tree pins  Pins over 80 ps
               clock pins
======  =====  ==================  ================  ===============  ===============
SS      func   52.8 ps             104.4 ps          83.3 ps          8
SS      shift  52.8 ps             104.4 ps          143.2 ps         13
TT      func   45.9 ps             65.1 ps           66.8 ps          0
TT      shift  45.9 ps             65.1 ps           110.2 ps         4
FF      func   43.9 ps             44.8 ps           64.7 ps          0
FF      shift  43.9 ps             44.8 ps           95.3 ps          2
======  =====  ==================  ================  ===============  ===============

The sinks keep about 27 ps of the limit at SS, and the limit binds on weak
drivers and long upper-level nets. In run r11 two nets miss it at SS in
func. The forwarded-clock drivers reach 104.4 ps at their ports, and the
clock gate of entry 2 of the rx2 FIFO (an ICGx1) reaches 83.3 ps at the first
buffer of its subtree, 13 um away. In shift the scan_clk net that one BUFx5
drives into four root muxes, 116 um apart, reaches 143.2 ps at SS and stays
over the limit at TT and FF.

The flow builds the trees to the limit with the following measures. The tree
builder aims at 40 ps at the register clock pins, rather than at the limit,
which as an aim cost about 100 ps of core insertion. Releases 1.0 to 1.2
and run r32 aimed at 33 ps, the pace of the libraries; at 40 ps the leaves
drive more registers each, and the clock power fell by 0.39 mW at TT (trial
d of run r33), with the sinks' worst slew at SS 57.5 ps in run r34. Each
forwarded-clock driver becomes a BUFx2, and an HB1xp67 ahead
of it restores the HB3xp67's delay (within 2 ps on the layout of run r11),
so the transmit window keeps its balance. scan_clk reaches the six root
muxes through a BUFx12f hub and three BUFx8 leaves, one for each pair of
nearby muxes. A clock gate whose net passes 60 ps on placement estimates is
sized up one step, because extraction reads up to 20 ps more on long nets.
In run r16 the worst tree pin read 68.9 ps at SS, 51.8 ps at TT and 50.7 ps
at FF, the same in both modes.

6.11 Hold margin for integration
--------------------------------

The block leaves at least 10 ps of hold slack at FF, in both modes, on every
path that sign-off times. Flat timing of a chip reads hold inside a block a
few picoseconds worse than the block alone, because the chip's own wiring
and derates reach the block's clock ports (4 to 6 ps has been seen with this
kit), and a block at 0 ps would leave the chip to pad it.

Hold is repaired where its timer can be trusted, and the margins are derived
from the measured correlation with sign-off, given in the following table as
the stage's slack minus sign-off's FF slack on the endpoints that sign-off
reads under 25 ps.
In run r18 the placement and global-route timers at SS read 39 ps above
sign-off's FF figure on average, with a spread of 6 to 80 ps from one
endpoint to the next, so no margin at SS foretells FF hold. Those stages
repair only what misses at SS, which misses at FF too. On the routed
database, with the extracted wires read back into the timer and the fast
corner alone loaded, as sign-off loads it, the flow read at most 4.5 ps more
slack than sign-off on the endpoints under 25 ps (run r18, on the release 1.0
layout). The repair there aims at the 10 ps of this section plus that
difference, rounded up to 15 ps. On the layout that it built (run r19,
step h, which run r20 rebuilt with the same figures) the difference was at
most 4.8 ps, and sign-off's worst FF hold was 12.1 ps. Timing
FF alone also times the divided tx_clk as sign-off does, so the
holding-to-launch paths need no extra uncertainty.

=========================  ==========  ======  ===========  =======================
Stage                      Parasitics  Corner  Margin       Correlation (run r18)
=========================  ==========  ======  ===========  =======================
Clock tree, shift hold     placement   SS      0 ps         +6.1 to +80.3 ps
Global route               estimated   SS      0 ps         +6.9 to +76.1 ps
Routed database, both      extracted   FF      15 ps        -5.4 to +4.5 ps
modes
=========================  ==========  ======  ===========  =======================

The routed repair takes shift first, on scan_clk, and then func. The kit's
SDFH views carry an SI hold arc without a condition on SE, so in func, with
scan_en held at 0, sign-off still checks every scan hop against the
functional clock. These checks are kept, with no exception in the SDC. A hop
joins two registers of one domain below its root mux, with the same 10 ps of
hold uncertainty in both modes, so its func check equals its shift check
within the root mux's part of the path, which the common clock path removes.
Every chain keeps to one clock domain (section 8), so every hop is timed
in both modes, and once shift is repaired the func round finds the scan
hops met (in run r20 it added no cell on a scan input).

The hold cells are HB1xp67 and HB4xp67 (RVT). A hop that misses by more than
an HB1xp67's delay at FF (11 ps) gets one HB4xp67 rather than a chain of
small cells. The router's repair also pads endpoints that meet the margin
narrowly, by its own rule. That padding is switched off, so the margins above
are the only ones applied.

7 Resets
========

7.1 Resets and domains
----------------------

Each domain has its own active-low reset: core_rst_n (core and tx), rx_rst_n0
to rx_rst_n2, and ring_rst_n. Each is sampled by a two-flop reset_sync in the
clock it resets, so assertion and release both take two edges of that clock,
and the logic uses synchronous reset because the kit's scan flops have no
asynchronous reset. The synchronizers are given in the following table. In
shift, test_mode holds every synchronized reset inactive.

==============  ===========================  ==============================================
Reset           Synchronizers                Logic reset
==============  ===========================  ==============================================
core_rst_n      two in series on core_clk    the divider by the first, the rest of the core
                                             and the transmit launch flops by the second;
                                             from revision 04 with the delay of section 12.2
                                             between the two
rx_rst_nN       one on rx_clkN, one on       capture side and FIFO write side by the
                core_clk                     first, FIFO read side and writer by the second
ring_rst_n      one on ring_clk              the ring node
==============  ===========================  ==============================================

No port accepts a transfer while the logic behind it is in reset.

7.2 What each reset does alone
------------------------------

The effect of each reset, applied alone, is given in the following table.

=============  ============================================================================
Reset          Effect
=============  ============================================================================
core_rst_n     Every core register returns to its reset value: CONTROL 0 (transmit
               disabled), MARKS 8 and 28, counters 0, both maps all disabled with active
               banks 0 and nothing pending, every client re-centred with its counters at 0.
               The FIFO read sides wait for entries again while the write sides keep
               running, and the writer realigns every port at its next rxN_cal, which
               counts no realignment. Receive words arriving during the reset are dropped.
               tx_clk stops low while the divider is in reset. The divider leaves reset two
               core cycles before the rest of the core, so the launch flops take one tx_clk
               edge inside the reset, and txN_valid and txN_cal are 0 at its end. The core
               side of the handshake drops core ready, so the node closes the link, clears
               its outstanding access and answers busy until the link is open again. RESULT
               keeps its value. From revision 03 an access that the node had accepted and
               that was still outstanding sets NODE_STATUS[14] (section 11). In revision 04
               all of this starts 64 core cycles after the core's synchronizer has seen the
               pin fall. The node answers busy from about 7 to 14 ns after the fall, an
               access that it accepted before is performed first, and the node stays busy
               until core ready rises after the reset (section 12).
rx_rst_nN      The port's FIFO write side is reset, and the read side and the writer
               follow through the core's synchronizer. Words arriving during the reset
               are dropped. The port shows in reset in STATUS and is down, and it is
               not aligned until its next rxN_cal, so a pending ingress swap of the
               port commits as soon as it is derived. The
               port is realigned once (REALIGNS N counts 1, or 0 if the port was
               already in reset when the core left its own reset) and waits for its
               next rxN_cal after the reset, and every client of the port is
               re-centred. A client cut inside a packet sends one word of error
               blocks and counts its underruns (section 4.7). Other ports are not
               disturbed.
ring_rst_n     The node's pipeline, RESULT, its pending copies and its level pair are
               reset, and ring_out_valid is 0, so words that reach the node during
               the reset are dropped. The node drops node ready, so the core side
               closes the link and clears its acknowledge. An access outstanding at
               the reset is performed once or not at all. Core registers and maps are
               not changed.
=============  ============================================================================

7.3 Minimum lengths
-------------------

A raw reset held low for three periods of a clock gives that clock's
synchronizer at least two clean low samples, whatever its phase. Two samples
are needed in the core and the ring node. In the core, the divider leaves
reset two core cycles before the rest, and the transmit flops take their
reset on the divider's first edge. With a single clean sample that edge comes
in the cycle in which the rest of the core enters reset, so the transmit
flops would miss it. In the ring node, the request toggle and the link state
clear one edge after node ready falls, so they need a second edge in reset.
The receive reset needs more. The read side must still be in reset when the
write pointer that the reset clears has crossed into the core. That takes up
to three rx_clkN edges and three core edges, one of each for a metastable
first sample (7.68 + 2.56 = 10.24 ns), while the read side leaves reset at
least one core cycle after the raw release, so a reset of 10.24 ns keeps
0.85 ns of margin. The minimum lengths are given in the following table. The
reset's clock must run throughout.

==============  ====================================  ===========================
Reset           Limited by                            Minimum length
==============  ====================================  ===========================
core_rst_n      two clean samples on core_clk, for    3 core_clk cycles (2.56 ns)
                the transmit flops
rx_rst_nN       the write pointer reaching the core   4 rx_clkN cycles (10.24 ns)
ring_rst_n      two clean samples on ring_clk, for    3 ring_clk cycles (15 ns)
                the request toggle and link state
==============  ====================================  ===========================

In revision 04 the same minimum holds for core_rst_n. A pulse that the
synchronizer sees at all gives a core reset of at least four core cycles,
since the delay of section 12.2 sets its length, and a shorter pulse that it
never samples has no effect.

The resets may be applied together, in any order and from any state. A
request sent in the first ring cycle after a reset ends is answered busy
until the link is open, which takes six to eight ring cycles after the later
of the two releases, and is accepted after that. In revision 04 the core
reset ends only 64 core cycles after the pin has been seen low, so after a
pin pulse at its minimum length the link reopens about 100 ns after the pin
fell (section 12.6).

8 Test
======

Every flop is a scan flop: SDFHx1 for rising-edge flops and SDFLx1 for the
falling-edge receive capture flops. The clock gates are clock_gate wrappers
around the kit's ICG, with scan_en on the test enable, so every gated register
shifts. The scan ports stand in the RTL with the outputs tied low and are
connected when the chains are inserted.

Sixteen chains (scan_in[15:0] to scan_out[15:0]) are stitched after global
placement. The chains are shared out between the clock domains in proportion
to their flops, and each domain's flops are ordered by location. A domain too
small for a chain of its own is appended to the shortest chain through a
lockup latch (DLLx1), unless it has falling-edge flops. Those start a chain of
their own, and in every receive chain the falling-edge flops come first,
because a rising-edge flop feeding a falling-edge one would shift two places
in one cycle. No chain ends on a synchronizer's first stage. The divider's registers,
clocked ahead of the tree, come last in their chain, because each would miss
hold into any flop behind it. In shift every root mux selects scan_clk and every
synchronized reset is held inactive, so all flops shift together at 100 MHz.

Once the trees are built, each chain is ordered again along the tree. Within
each run of falling-edge and of rising-edge flops, with its first and last
flop left in place, the flops are grouped by clock branch, from the root
down, so that most hops join two flops on one leaf net. Such a hop shares
all but the last wire of its clock paths and loses almost nothing to the 5%
derates, while a hop between branches that part near the root loses up to a
tenth of the insertion delay. Branches follow in the order of their flops'
first places in the chain, so each chain keeps to its region. In run r19
this raised the hops within one leaf net from 5,684 to 12,484 of 14,408 and
took the scan hops under 14 ps at FF, on placement estimates, from 1,788 to
153.

In shift the receive and ring trees, which are shorter than the core tree
in func, would clock their registers well ahead of the core registers
across the receive FIFOs and the ring node. Delay cells (BUFx2) on each of
their root muxes' scan_clk inputs bring the mean of their sinks to within
one cell's delay of the core mean (2 cells on each receive mux and 9 on the
ring mux in run r19). They sit on the shift path alone and change no
functional clock.

9 Floorplan and power plan
==========================

9.1 Outline
-----------

The outline is a rectangle of 2:1, long side north, sized for 52% starting
utilization. The estimate at the target of 50,000 placed cells is derived as
follows.

===============================================  ==============
Item                                             Area
===============================================  ==============
15,000 scan flops at 0.3645 um2                  5,468 um2
35,000 other cells at about 0.10 um2             3,500 um2
20 macros of 8.36 x 33.6 um                      5,618 um2
Total                                            14,586 um2
Core at 52%                                      28,050 um2
2:1 core                                         237 x 118 um
===============================================  ==============

A trial core of 240 x 120 um was used until the first synthesis. After it,
the floorplan sized the core from the netlist's cell area, counting each flop
as its scan twin, and the macros at 52% and 2:1, with a 1.08 um margin to the
die.

The RTL is frozen, and the outline with it. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test. The frozen netlist
holds 8,953 um2 of cells (scan twins counted) and 5,618 um2 of macros, which
at 52% and 2:1 gives the outline of the following table.

=====================  =====================  ==================
Item                   Width x height         Note
=====================  =====================  ==================
Core                   236.628 x 118.800 um   long side north
Die                    238.788 x 120.960 um   1.08 um margin
Starting utilization   51.8%                  snapped to rows
=====================  =====================  ==================


9.2 Client count
----------------

NUM_CLIENTS is set from the first placement to come nearest 50,000 placed
cells within 32 to 64. The units of section 2.1 were estimated at about 45,000
synthesized cells at 60 clients, and buffering, cross-die repeaters, the clock
trees and hold repair (macro inputs and scan shift) at about 16,000 more. The
first placement held 60,876 cells at 60 clients and 52,720 at 32 clients,
about 291 cells a client, so the count nearest 50,000 lies below the range and
NUM_CLIENTS is 32. The faster swap derivation of section 5.2 later brought the
placed count at 32 clients to 54,591 (run r06).

9.3 Bands
---------

The units are placed in bands, south to north, as in the following table.

============  ============  ==================================================================
Band          Height        Contents
============  ============  ==================================================================
Macro row     0 to 36 um    Copy groups 0 to 3 from west to east, five macros each, flush with
                            the south core edge, with their pin edges facing channels of 3 to
                            6 um. A central gap of at least 8 um holds core_clk and the south
                            pins.
Core          36 um to the  Lanes above their copy groups, scheduler, contexts and maps in the
              islands       middle above the gap, and the writer above them. The ring node
                            lies in a strip from the west edge to the east edge at 55% of the
                            core height.
Port islands  north edge    One fenced island under each port's pin span, 4 um narrower than
                            the span and at least 16.2 um high at 60% density. It holds the
                            port's capture flops and FIFO, its launch flops and holding
                            register, and its own rx tree.
============  ============  ==================================================================

In each copy group, macro 0 stands alone with its pins facing west, and
macros 1 and 2 and macros 3 and 4 are mirrored pairs that share one channel,
so a group has three channels. At 240 um the row is derived as four groups of
5 x 8.36 um of macros and two back gaps of 0.54 um, twelve channels and a
central gap of at least 8 um, which gives channels of (240 - 8 - 4 x 42.88) /
12 = 5.0 um. Soft blockages keep logic out of the channels, so only the
buffers at the macro pins land there. The macros block M1 to M4 only, so M5 to
M7 stay free over the row.

The write bus (268 bits) runs east-west above the macro row with four taps a
bit, and each lane's 67-bit output runs north to the three port islands. The
macro clock pins sit at the top of their pin edges and are hung on the core
register tree after it is built, to keep hold repair down.

Each port's 534 north pins spread over a third of the core width, about 80 um
at the trial outline, so a pin comes every 0.15 um, alternately on M5 and M7
(0.30 um between pins of one layer, about six M5 or five M7 tracks). The pin
order is given in the Panay-XC interface, section 2.

9.4 Power plan
--------------

The rails are on M1 and M2. The supply mesh is on M9 (vertical), a VDD and
VSS pair of 3.0 um straps every 7.2 um, 0.6 um apart, so every macro is
crossed by both nets. The straps run to the die edge, so that the rail of the
top row, which lies on the core edge, gets its stacks. Each M9 strap reaches
the rails below it through via stacks two cuts wide, which leave M3 to M7
free for signals under the straps, and the macros' M4 supply stripes through
stacks four cuts wide. Over the macro band M8 (horizontal) carries two pairs
of 1.6 um straps at a 16.2 um pitch, which reach the M4 stripes below them
through stacks of their own. A strap of one net there takes the place of the
other net's M9 stacks beneath it, so without those stacks the M8 straps cut
part of every macro off from M9 (run r47).

Over the cell rows M8 carries 0.36 um straps, each centred on a rail of its
own net, on every third rail of that net, with the nets alternating (a strap
every 0.81 um, 1.62 um apart within one net). A strap rests on its own net's
rail stacks, whose V8 cuts join it to every M9 strap of that net that it
crosses, so it adds no stack through M3 to M7. The other net's stacks stand
0.27 um from the strap's centre with 0.04 um pads, so a strap may be 0.42 um
wide at most before it meets them at the 0.04 um M8 spacing. At 0.36 um it
clears them by 0.07 um.

Most M9 straps pass no bump (see below), and the row straps carry their
current east and west to the straps that do. The pitch is sized for the
strip west of the first VSS bump column (x below 45 um), which holds four
macros and a fifth of the logic, about 8.7 mW or 12.4 mA. That current runs
up to 45 um east through the row straps of 82 um of rows. With the sheet
resistance that the drop analysis uses for M8 (0.401 ohm a square) and the
current drawn evenly along the strip, the lateral drop is

   V = I x 0.401 x (45 / 82) x (p / w) / 2

for straps of width w at pitch p within one net. A share of 6 mV of a
14 mV budget (the rest for the M9 run from the macro row and the spreading
at the bumps) gave p / w at most 4.4 when the limit was read at the typical
corner. The straps are 0.36 um every 1.62 um
(p / w = 4.5, 6.1 mV by this estimate), the densest alternating pattern at
that width. Every fifth rail (p / w = 7.5) would spend 10 mV here. The drop
of both patterns as analysed (run r12, the routed layout of run r11 with the
straps added) is given in the following table, with the grid without them.

==============================  ==========  ==========
Grid                            VDD drop    VSS drop
==============================  ==========  ==========
No row straps (run r11)         1.60%       3.94%
Row straps, every fifth rail    1.16%       2.09%
Row straps, every third rail    1.08%       1.82%
==============================  ==========  ==========

The static IR drop is at most 2% of each rail at SS (12.6 mV at 0.63 V), the
corner of every target. The buffer macros are taken at 1.5 mW each (30 mW in
all, in the south band, 2.4 mA each at 0.63 V), and the logic at the power
of the workload run at SS. At SS the macro row draws 11% more current than
at the typical corner against a limit 10% lower, so the worst VSS point,
under the westmost macro, read 2.21% with the release 2.0 grid on a fresh
layout of revision 04 (run r45) and reads with the present grid the figures
of the following table.

==================================  ==========  ==========
Grid, drop at SS                    VDD drop    VSS drop
==================================  ==========  ==========
Release 2.0 grid (run r45)          1.34%       2.21%
Present grid (run r49)              1.20%       1.85%
==================================  ==========  ==========

The kit's view of fakeregfile_128x64 charges 1.345 pJ on every clock edge of
each clock pin, which is about 6.3 mW a macro at this clock, a generator
placeholder that the analysis would add to the 1.5 mW. The flow therefore gives the sign-off a
run-time copy of that view, made by a script with the timing unchanged and
the pins' internal power removed, so that the 1.5 mW is the macro's whole
load.

The block is fed from the chip's bumps above it. The specification takes one
VDD and one VSS bump every 50 um in each direction, the VSS grid offset by 25
um in both, and each bump feeds the block through the M9 straps of its net
that lie under its 16 um pad. Feeding every strap end would understate the
drop, because the current of the macro row and the port islands would then
cross only a few microns of M9. The block is one flat level, so the whole 2%
is its own.

9.5 Spare cells
---------------

The block carries clusters of spare cells, so that a later change can be
made in the metal layers alone. A cluster holds the kinds of cell that ECO 1
needed (section 10), as listed in the following table. The flow places the
spares itself, so the masters that are barred from repair (SDF* and *xp*,
for instance) may serve here.

========  =====================  =====  ==================================
Kind      Master                 Count  Note
========  =====================  =====  ==================================
flop      SDFHx1_ASAP7_75t_R     1      Scan flop, rising edge
inv       INVx1_ASAP7_75t_R      2
ao        AO21x1_ASAP7_75t_R     1
oa        OA21x2_ASAP7_75t_R     1      The kit has no OA21x1
nand      NAND2x1_ASAP7_75t_R    1
nor       NOR2x1_ASAP7_75t_R     1
buf       BUFx2_ASAP7_75t_R      2
delay     HB1xp67_ASAP7_75t_R    1
========  =====================  =====  ==================================

Each cell is named spare_<cluster>_<kind><n> at the top level (spare_12_inv1,
for example), so that a script finds every spare by the pattern spare_*.

The clusters are made after global placement, ahead of the scan stitch, and
are legalized with the other cells in the detailed placement. The cells of a
cluster fill three rows, about 1.4 x 0.8 um, around its centre. Every input
but the flop's scan pins is tied low through the shared tie cells of section
9.6, and every output but the flop's is left open. The cells other than the
flop carry dont_touch, so that no repair sizes or removes them.

Every point of the core band lies within 20 um of the centre of a core
cluster, and every point of a port island within 20 um of a cluster of that
island. The core band is the core width from the first row above the macro
band to the north core edge, outside the islands, and a cluster's centre is
the mean of its cells' centres. Clusters in an island are members of the
island's region and core clusters lie outside the islands, so that a change
to island logic stays in its island and a change to core logic stays out of
the islands' exclusive regions.

The core band is split into the band below the islands and the strips beside
and between them, and each of these and each island is covered by staggered
rows. Across an area of width W, rows of n centres at a pitch of p = W / n
alternate with rows of n + 1 centres whose end centres stand on the sides. Between two of its centres a
row reaches h = sqrt(r^2 - p^2 / 4) north and south, so the outer rows stand
within h of the edges and neighbouring rows within h + r of each other. The
flow takes the pattern with the fewest centres for r = 17.5 um, which leaves
2.5 um of the rule for the legalizer's moves, and checks it on a 0.5 um grid
before the cells are made. In the floorplan of section 9.3 this gives the
clusters of the following table.

==========================  ==============  ==============  ========
Area                        Size (um)       Centres a row   Clusters
==========================  ==============  ==============  ========
Core below the islands      236.6 x 65.1    8, 9 and 8      25
Strips beside the islands   2 or 4 x 17.6   1               4
Each island                 74.9 x 17.6     3               3
Total                                                       38
==========================  ==============  ==============  ========

The 380 spare cells are counted apart from the placed cells, whose target of
55,000 leaves them out. They may be at most 1% of the placed cells, counted
in the same way (tie cells included, fill, decap, taps and macros left out),
and 380 cells are 0.69% of 55,000.

The spare flop's clock pin is joined to the output of the core_clk root mux
before the trees are built, so the tree builder balances it as a sink of the
core tree, and its scan enable is on scan_en. The scan stitch then takes it
into a chain of the core domain by its location, like every other flop
(section 8), so it shifts and is tested, and the scan checks count it. Its
D input is tied low. A change that uses it rewires D and its functional
fan-out and leaves its chain as it is. An unclocked flop would have left a
register clock pin without a clock, and a flop outside the chains would have
broken the full-scan rule.

The build writes every spare cell to build/pnr/panay_xc.spares.tsv (make
spare-table, also run by make signoff), which a later change reads. The
table is taken from the final DEF and holds a header line and one line a
cell, with the tab-separated columns of the following table.

========  ==============================================
Column    Content
========  ==============================================
name      Instance name
master    Cell master
x, y      Lower-left corner (um)
cluster   Cluster index
========  ==============================================

The spare measurement (make measure-spares) reads the final DEF and checks
the 20 um rule on a 0.5 um grid, the 1% share, the contents of each cluster,
the tie on every input, the clock on every flop and the open outputs.

9.6 Tie cells
-------------

A constant input is taken from a tie cell that it shares with at most 31
other loads of one group, and the tie stands at the centre of its loads.
The groups are the macro pins that face one channel of the macro row (the
wmask_in pins tied high and the unused wdata_in pins tied low), the inputs
nearest each spare cluster within 20 um, and the other constant register
inputs in squares of 20 um. The flow makes the shared ties ahead of the
design repair and puts their nets under dont_touch, because the repair
otherwise gives every tie load a cell of its own. Neither the SDC nor the
kit's Liberty sets a fanout or capacitance limit on a tie cell, so the 32
loads are the project's own limit. The macro ties stand in the first row
above their channel, since the macro band has no rows. make measure-cells
counts the tie cells against the target of 100.

10 ECO 1
========

10.1 Change
-----------

Release 1.2 is release 1.1 with one functional change, made as an ECO on
the routed release 1.1 database so that everything it does not touch stays
as signed off. Two rules of the Panay-XC interface change, and the interface
gives both revisions.

* Transmit enable at a calendar boundary (interface, section 1.2). In
  release 1.1 txN_valid follows CONTROL.tx_enable[N] from the next tx_clk
  edge, so a port enabled or disabled part-way sends a calendar that starts
  or ends in its middle, which the section cluster counts as a calendar
  error. In release 1.2 txN_valid changes only at the launch of word 0, and
  every calendar is sent wholly valid or wholly invalid.
* ID revision. The ID register reads 32'h5058_4302 (release 1.1 reads
  32'h5058_4301), so that software can tell the revisions apart.

10.2 Transmit enable
--------------------

Each transmit port's holding register gains one bit, holding_enable, which
loads CONTROL.tx_enable[N] with every word that the holding register loads
and clears in the core reset. The launch flop of txN_valid takes it only
when the holding word is word 0 (holding_cal high), and keeps its value over
words 1 to 4. txN_valid and txN_cal therefore come from the same holding
load, and change together.

The enable is sampled at the holding load, a core_clk edge, rather than at
the launch edge. tx_clk is the output of the divider's register, so in every
zero-delay simulation (RTL and netlist) the launch flops see the core
registers after they have changed at a shared edge, while the layout, whose
core-to-transmit hold is signed off, sees them before. A launch-edge sample
of CONTROL would then take a write that meets word 0 a calendar earlier in
simulation than in silicon. Sampled with the holding word, CONTROL crosses
only core-to-core paths, and the calendar that a write first reaches is the
same in simulation and in the layout. The holding word itself has the same
property for port 0, whose holding load falls on a tx_clk edge: zero-delay
simulation launches port 0's word at the edge that loads it, one tx_clk
cycle earlier than the layout, for data, txN_cal and now txN_valid alike.

The three holding_enable registers are scan flops on the holding register's
clock leaf, each stitched into the chain of its port's holding_cal register
directly after it. Chains 8 and 9 grow by one and two flops. Every chain
keeps to its clock domain, no chain ends on a synchronizer, and the receive
chains are not touched (section 8).

10.3 Build
----------

This section describes the build of release 1.2, which commit eac665e
rebuilds. From release 2.0 on, the locked RTL, model and testbench of
revision 02 hold the change, and the block is built by the flow of section 9
like any other revision.

In release 1.2 the frozen RTL, constraints, model and testbench were not
edited. The
changes to the RTL, the model and the testbench are patches in the eco
folder, which make applies to a copy under build/eco1, with a design file
that names the copy. The ECO is built from the release 1.1 final database in
the following steps.

1. The patched RTL is synthesized with the base's script and settings. Its
   netlist is the ECO's synthesized netlist for sign-off.
2. The layout's netlist and the new netlist are simulated on shared random
   words at every register output, input port and macro output, with
   registers matched by name. Each register whose next state differs gets
   the smallest repair built from nets that the layout already has: a net of
   the new function, one gate on the old function, or a copy of the new
   netlist's cone down to nets that the layout has. Every reused net and
   every one-gate repair is proved equal to the new function by an SMT
   solver over the two cones, and among equal copies of a signal (a
   buffered reset, say) the one driven nearest to the register is taken.
   New registers are placed beside the register before them in their chain.
   Logic left without loads is removed.
3. The new cells go into fill next to their pins, inside the port island
   where their pins lie, and only that fill is taken out. Every start cell
   is locked, the wires of nets whose pins changed are taken off, and the
   router routes them incrementally.
4. Hold is repaired on extracted wires at the fast corner alone, first in
   shift and then in func, with the base's margin of 15 ps (section 6.11).
   The routed release 1.1 database already meets that margin, so only new
   paths can take cells here.
5. Fill, DEF, netlist and GDS are written. The chain report gives the new
   chain lengths.

The base flow is not changed by the ECO, and its final DEF is the same file
as release 1.1's. The ECO has its own sign-off configuration with the same
limits, whose frozen table starts from the release 1.1 final DEF and keeps
ports, pins, pin order, outline, placement and clock tree, except for the
three added registers, which are new sinks of the clock tree. No start cell
is removed. Its own targets are at most 40 cells
added, at most 20 removed, none moved and at most 500 nets rerouted, and
every release 1.1 target holds on the ECO layout.

The netlist of the ECO layout is proved equal to the patched RTL in two
steps, because the layout's netlist descends from the release 1.1 synthesis:
the patched synthesis against the patched RTL, and the ECO netlist against
the patched synthesis.

11 ECO 2
========

11.1 Change
-----------

Release 2.1 is release 2.0 with one functional change, revision 03, made as
a metal-only ECO on the routed release 2.0 database with the spare cells of
section 9.5. No cell is added, removed, moved, resized or given another
threshold flavor, and the wires and vias from V4 up stay as built, so the
change costs the masks of M1 to M4 and V1 to V3.

* Drop report (interface, sections 4.2, 5.1 and 6). A core access that the
  node answered accepted and that a core reset dropped while it was
  outstanding now sets NODE_STATUS[14], for reads and writes. The accepted
  answer in the first ring cycles of a core reset stays: ending it needs a
  ring-domain flag that the core reset sets asynchronously, a flop that no
  spare provides.
* ID revision. The ID register reads 32'h5058_4303 (release 2.0 reads
  32'h5058_4302). Only bit 0 changes.

11.2 Drop report
----------------

refused_register, which holds NODE_STATUS[14], gains a set term. A drop is a
ring cycle in which access_outstanding is high while the link is not open.
access_outstanding clears at the next edge, so the drop lasts exactly one
cycle, and bit 14 rises at the edge that clears bit 0. The set term comes
ahead of the load from a completed write. The two never meet, because a
completion needs core ready seen high while the link closes only a ring
cycle after the node has seen it low, and core ready cannot rise again while
the core still sees link up high. With the drop first, the next state of the
register is the old one ORed with ring_sync_rst_n, access_outstanding and
not link_open, which two spare gates build. The completion first would have
needed a fourth input that the spares cannot give in one cluster.

The link closes only when the node sees core ready low, which the core side
drives low only in its reset or after it saw node ready low, and node ready
falls only in the ring reset or after the node saw core ready low. With the
ring reset, the reset has priority and clears the bit. The set term
therefore fires only when a core reset catches an accepted access. The
header without its data word, which also drops an accepted access
(interface, section 4.1), is not reported, as in revision 02.

11.3 Build
----------

The locked revision 02 RTL, model and testbench are not edited. The changes
to them are patches in the eco folder, which make applies to a copy under
build/eco2 with a design file that names the copy and adds the bench run
core_drop. The ECO is built from the release 2.0 final DEF, as the base flow
builds it, in the following steps.

1. The patched RTL is synthesized with the base's script and settings. Its
   netlist is the ECO's synthesized netlist for sign-off.
2. The layout's netlist and the new netlist are simulated on shared random
   words at every register output, input port and macro output, with
   registers matched by name and the spare flops left out. A changed
   register is mended where its new next state sets or clears the old one
   under a condition, either at its D pin or at the input of an inverter or
   buffer that drives the D pin alone. The condition is an AND of one to
   three signals that the layout already has, each taken from a net or its
   complement within 25 um of the point, on a net with no wire on V4 or
   above and at most 16 pins, and no clock, tie or spare net. The gates are
   an AO21 (set) or OA21 (clear) with the old net on its B input, with a
   NOR2, NAND2, OA21 or AO21 for a third signal and an inverter for a
   polarity that no net carries. Every repair is proved equal to the new
   function by an SMT solver over both cones, and one that is not proved is
   not taken.
3. Clusters are given out so that the sum of the wire lengths from each
   cluster to the pins that its gates join is least, with no spare used
   twice. The result is a list of pin moves: spare inputs off their tie
   nets, spare outputs onto new nets, and the mended pins off their old
   nets.
4. In a session from the DEF, the pins are moved, the changed nets lose
   their wires, and every other net is made special with its wire shapes
   as special wires, so that the router can neither move nor rip it. The
   changed nets are routed on M2 to M4, reaching their pins on M1, and must
   route with no violation. Their wiring is then spliced into the start
   DEF, which is otherwise kept line for line, with the components and pins
   checked unchanged.
5. The netlist is written from the spliced DEF, with every moved pin checked
   on its new net, and the GDS is streamed from it. No hold repair runs,
   since no cell may be added. The ECO's spare table marks each used spare
   and the net that it drives.

The base flow is not changed by the ECO, and its final DEF is the same file
as release 2.0's. The ECO has its own sign-off configuration with the same
limits, whose frozen table starts from the release 2.0 final DEF and keeps
ports, pins, pin order, outline, placement, base layers and clock tree, and
every wire and via layer from V4 up. Its own targets are no cell added,
removed, moved or resized, at most 40 nets rerouted, and release 2.0's cell
area and power goals. Every release 2.0 target held on the ECO layout in
the record run r38, and the two changed registers' paths kept at least
117 ps of setup slack at SS and 54 ps of hold slack at FF.

12 ECO 3
========

12.1 Change
-----------

Release 2.2 is release 2.1 with one functional change, revision 04, made as
an all-layer ECO on the routed release 2.1 database. It ends the accepted
answer in the first ring cycles of a core reset (section 11.1). In revision
03 the node learns of a core reset only when core ready falls, which happens
after the core logic is already in reset and then crosses a synchronizer.
Revision 04 changes the order of events: the core announces the reset first
and enters it a fixed time later. The reset style stays, with synchronous
resets on scan flops and no asynchronous set or reset.

* Reset delay. The core logic, the divider included, enters reset N = 64
  core cycles after the core's synchronizer first sees core_rst_n low, and
  every pin pulse that the synchronizer sees gives a core reset of at least
  four core cycles.
* Reset pending. A core register is set when the synchronizer sees the pin
  low and is held through the delayed reset until core ready rises again. It
  crosses to the node through a two-flop synchronizer, and the node answers
  every core-register request busy while it reads it high. NODE_STATUS[1]
  reads 1 (link not open) for as long.
* The node does not sample core_rst_n, so a pulse that the core's
  synchronizer never sees holds nothing busy.
* ID revision. The ID register reads 32'h5058_4304.

An accepted core access is therefore performed before the reset, which then
clears what it wrote, and NODE_STATUS[14] stays 0. The one exception is an
access whose data word comes later than the ring cycle after its header
(interface, section 4.1): it can still meet the reset, and is then dropped
and reported in NODE_STATUS[14] as in revision 03.

12.2 Reset delay
----------------

The delay sits between the core's reset synchronizer and its two users, the
divider and the second synchronizer of section 7.1. It is built from a
6-bit counter and a reset flag, because a 64-flop line would take about
23 um2 and the cell-area goal leaves less than 9 um2. Its registers are
given in the following table, each with its next state. low_seen is the
synchronizer's output inverted (test_mode forces it to 0), and running is
reset_active or a non-zero count.

================  ============================================================
Register          Next state
================  ============================================================
low_seen_last     low_seen
count[5:0]        1 on a start; 0 on a finish; count + 1 (modulo 64) while
                  running; 0 otherwise
reset_active      0 on a finish; 1 when count is 63 without a start; unchanged
                  otherwise
reset_pending     1 while low_seen; 0 when core ready is high and the delay is
                  not running; unchanged otherwise
================  ============================================================

A start is a cycle in which low_seen is high and either low_seen_last is low
(the synchronizer has just seen the pin fall) or the delay is not running. A
finish is a cycle in which reset_active is high, low_seen is low and the count's two low bits are 11. The divider and the second synchronizer
take the inverse of reset_active, forced high by test_mode, in place of the
synchronizer's output. The node takes reset_pending, forced low by
test_mode. In the RTL the register reset_pending is the flop pending of
reset_delay, and reset_pending is its gated output.

The core logic therefore sees the following sequence. The synchronizer sees
the pin fall at edge F, one to three core cycles after the fall. At F+1
reset_pending rises and the count starts at 1. At F+64 the count wraps and
reset_active rises, so the divider takes its reset at F+65, when tx_clk
stops, and the other core registers at F+67, after the second
synchronizer. reset_active falls
at the first edge with the pin seen high and the count at 3, 7, 11 and so on
from the wrap, so it lasts at least four core cycles and ends at most four
cycles after the pin is seen high, so the core registers leave the reset at
most seven cycles after it. A fall of the pin while the delay runs starts the
count again at 1, so a pin that is sampled high at least once every 64
cycles holds the core out of reset, with the node busy. Before the wrap this delays the reset, which
keeps the node's margin, even where the fall meets count 63, and after the
wrap it only lengthens the reset, since reset_active is left as it was. reset_pending falls one core cycle
after core ready first rises with the delay idle, so never before the core
has left its reset, and core ready cannot then be high from before it.

The counter has no reset of its own. A start clears it, and the start that
follows a fall of the pin makes it known in a four-state simulation, which
must therefore see the pin high before the reset. With an unknown
reset_active, the carry out of count 63 makes it known, and a finish taken
before that carry would make the count unknown again, so the pin must also
stay low until the carry, 64 core cycles after its fall is seen. In silicon any start
state ends in the idle state within 68 core cycles of the pin being seen
high, and a pin held low from power-up starts the count from the idle state
or continues one that runs. A start state with the count running and
reset_pending low, after power-up or after a scan test, gives a core reset
that the node was not warned of, so the interface (section 1.4) requires a
core reset before the ring is used.

12.3 Delay length
-----------------

N is set by the last core access that the node can accept before it sees
reset_pending. The delay must let that access complete, and the node must
see its acknowledge at least a synchronizer depth (two ring cycles) before
it can see core ready fall, since the two cross in separate synchronizers.
The following table adds up the worst case, with the data word in the ring
cycle after its header and every crossing at its worst phase. The times
count from the edge at which reset_pending rises (F+1).

=====================================================  ================  ==========
Step                                                   Worst time        Running
=====================================================  ================  ==========
the node's first stage loses the sample taken just      10 ns             10.0 ns
after the rise, so the last header accepted is in the
stage register one ring cycle later and sets
core_data_pending at the edge after that
data word in the next ring cycle, request armed and     10 ns             20.0 ns
request toggle moved at the two edges after it
toggle seen by the core (two stages, one sample lost)   3 core cycles     22.6 ns
access presented, four cycles in the register block,    6 core cycles     27.7 ns
acknowledge toggle moves
acknowledge seen by the node (two stages, one sample    2 ring cycles     37.7 ns
lost at the edge)
margin of a synchronizer depth                          2 ring cycles     47.7 ns
=====================================================  ================  ==========

Core ready falls one edge after the second synchronizer has taken the delayed
reset, at F+67, which is N + 2 core cycles after reset_pending rises. The
condition N + 2 >= 47.7 ns / 853.33 ps = 55.9 gives N >= 54. With N = 64
core ready falls at 56.3 ns, so the margin over the table is 8.6 ns, ten
core cycles. The logic itself needs less: the node takes the acknowledge at
any edge at which it still sees core ready high, and it sees core ready fall
no earlier than a ring cycle after the fall, so the acknowledge must move
only about 5 ns before core ready falls. That condition gives N >= 37, and
N = 64 leaves it 23.6 ns.

A data word that comes later than the ring cycle after its header delays
the request toggle by the gap. A gap of more than about 20 ns, four ring
cycles, can let the reset come first: the access is then dropped when the
link closes and reported in NODE_STATUS[14].

12.4 Node
---------

The node samples reset_pending through a two-flop synchronizer on ring_clk,
whose output pending_seen gates only the acceptance of core requests and the
link bit of NODE_STATUS:

* a core-register header is accepted only with pending_seen low, in addition
  to the rules of section 5.5 and the interface, section 4.2;
* NODE_STATUS[1] reads 1 while the link is not open or pending_seen is high.

The link state machine, the outstanding access and the drop report of
section 11.2 are unchanged, so an access accepted before pending_seen rose
completes while the link stays open. Node-local registers are still served
while pending_seen is high.

12.5 Resets together
--------------------

A ring reset during the delay resets the node, whose falling node ready
drops core ready although the core is not yet in reset. The node then sees
core ready low, steps its link state and may reopen the link before the core
enters reset. The link being open, the node still answers busy, because
pending_seen follows reset_pending, which stays high until core ready rises
after the delayed reset. A ring reset that ends while the core reset or
reset_pending is still up therefore leaves the node busy until both have
ended.

12.6 Reopening
--------------

With a pin pulse at its minimum length, the core leaves reset about 62 ns
after the pin falls. The node sees core ready fall at about 63 to 70 ns,
closes the link and raises node ready again one to two ring cycles later,
and the core raises core ready once it sees node ready high and is out of
reset. The node then opens the link and sees reset_pending fall, about two
ring cycles after core ready rises. The link therefore reopens about 100 ns
after the pin falls at the earliest.

12.7 Build
----------

The locked revision 02 RTL, model and testbench are not edited. Revision
04's changes are patches in the eco folder that make applies to a copy under
build/eco3, after revision 03's. The ECO starts from the release 2.1 final
DEF as the ECO 2 stage builds it, and is built in the following steps.

1. The patched RTL is synthesized with the base's script and settings. Its
   netlist is the ECO's synthesized netlist for sign-off and the reference
   of the patch.
2. The new registers take the patched synthesis's register names. Their
   input cones are copied from the patched synthesis up to signals that the
   layout already has, each proved equal to its counterpart. The layout's
   netlist and the patched one are then simulated on shared random words at
   every register and output, and each register that differs is mended by
   moving the fewest pins onto new or existing nets, with every mend proved
   equal to the new function by an SMT solver over both cones. Spare gates
   take new gates of their kind within 25 um of what they join.
3. Each new flop is an RVT SDFHx1 whose clock pin joins the leaf net that
   clocks the flops it serves, with the scan enable of those flops and a
   place in their chain: the nine core registers in chain 6 and the two
   ring flops in chain 15, which is the ring domain's.
4. In a session from the DEF, each new cell goes into fill or decap sites as
   near as possible to the pins that it joins, with room left for its own
   M2 shapes. Only the fill under it is taken out, and gaps that it leaves
   are filled again. Setup and hold of every path through a new cell are read
   at SS and FF in both modes on placement estimates.
5. The new and changed nets are routed on M2 up to the lowest top layer
   that leaves no router violation, with every other net held as special
   wires. A changed net is routed whole, so a clock leaf that gains a sink
   loses its wires above that layer. The routing is spliced into the start
   DEF, whose other components and nets are kept line for line, and the
   netlist and GDS are written from the result.

The change is given in the following table, from run r41.

==========================================  ==========================================
Item                                        Figure
==========================================  ==========================================
Cells added                                 34 (11 SDFHx1 and 23 gates), 6.12 um2
Spares used                                 12 gates of clusters 12, 13 and 21
Fill cells taken out, refill cells          52, 13
Pin moves, nets changed                     185, 70
Routing                                     M2 to M4, 1,118 um and 1,213 vias, 0
                                            violations
Chains 6 and 15                             947 to 956 and 179 to 181 flops
New paths, routed (SS setup, FF hold)       +173.5 ps and +23.0 ps
==========================================  ==========================================

The divider and the second synchronizer follow the delayed reset through a
single pin move, onto the net of the inverted reset_active. In the node one
spare NAND2 forms the inverse of node_ready ORed with pending_seen and takes
the place of node_ready's inverse at the two pins that lead to the
acceptance of core requests and to NODE_STATUS[1], which mends all 22 node
registers that revision 04 changes. The ID's three low bits need one new AO21 and two of the spares
that revision 03 used for bit 0, which return to their ties. Three clock
leaf nets that gain sinks are routed whole on M2 to M4, so their wires on M5
to M7 are taken out.
