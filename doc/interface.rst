====================
Panay-XC interface
====================

1 Ports
=======

Panay-XC has 42 ports of 1,712 bits in all. They are listed by interface in
the tables below, with N = 0, 1 or 2, and their timing at the pins is given in
the budget column. The rules behind the budgets are derived in the Panay-XC
specification, section 6.

1.1 Receive ports
-----------------

Each receive port carries one word of four 66b blocks per cycle of its
forwarded clock. Block j of a word is rxN_data[66j+65:66j]. A word with
rxN_valid low carries no blocks and does not advance the calendar. rxN_cal
marks the valid word that carries slots 0 to 3, and word k of a calendar
carries slots 4k to 4k+3. The receive ports are listed in the following
table.

===============  ===  =====  ========  ==========  ==============================================
Port             Dir  Width  Clock     Edge        Budget at the pins
===============  ===  =====  ========  ==========  ==============================================
rx_clkN          in   1                            390.625 MHz, duty 1/3 to 2/3,
                                                   frequency-locked to core_clk, phase unknown
rxN_data[263:0]  in   264    rx_clkN   falling     every bit changes within +/-120 ps of the
                                       (capture)   rising edge of rx_clkN
rxN_valid        in   1      rx_clkN   falling     as rxN_data
rxN_cal          in   1      rx_clkN   falling     as rxN_data
rx_rst_nN        in   1      none                  asynchronous, active low, at least 10.24 ns
                                                   with rx_clkN running
===============  ===  =====  ========  ==========  ==============================================

A receive port cannot be stalled, and every valid word is taken. Words
arriving while the port or the core is in reset are dropped, and so are the
words before the first rxN_cal after a realignment.

1.2 Transmit ports
------------------

Each transmit port sends one word per cycle of its forwarded clock, with the
same word layout. txN_cal is high on word 0 of the calendar, and block j of
word w carries egress slot 4w + j. A slot without an enabled client carries
the generated idle. The transmit ports are listed in the following table.

===============  ===  =====  ========  ==========  ==============================================
Port             Dir  Width  Clock     Edge        Budget at the pins
===============  ===  =====  ========  ==========  ==============================================
tx_clkN          out  1      tx_clk                core_clk / 3, high for one core cycle in three
txN_data[263:0]  out  264    tx_clkN   rising      within +/-80 ps of the rising edge of tx_clkN
                                       (launch)
txN_valid        out  1      tx_clkN   rising      as txN_data
txN_cal          out  1      tx_clkN   rising      as txN_data
===============  ===  =====  ========  ==========  ==============================================

The three ports launch word 0 of their calendars at the same rising edge of
tx_clk. Port N's holding register loads each word 3, 2 and 1 core cycles
(ports 0, 1 and 2) before the tx_clk edge that launches it.

txN_valid depends on the revision, which the ID register gives (section 5.2).
The revisions are compared in the following table. Revision 03 changes only
the ring node's report of a dropped core access (section 5.1), and revision
04 the order of a core reset and the node's busy answer (sections 1.4 and
4.2).

========  ==============  ==========================================================
Revision  ID              txN_valid
========  ==============  ==========================================================
01        32'h5058_4301   follows CONTROL.tx_enable[N] from the next rising edge of
(1.1)                     tx_clk, whatever the word of the calendar
02        32'h5058_4302   changes only at the launch of word 0, so that every
(1.2)                     calendar is sent wholly valid or wholly invalid
03        32'h5058_4303   as revision 02
(2.1)
04        32'h5058_4304   as revision 02
(2.2)
========  ==============  ==========================================================

From revision 02 a calendar is valid when CONTROL.tx_enable[N] is 1 before the
core_clk edge at which port N's holding register loads the calendar's word 0.
A CONTROL write that changes the register at that same edge, so that it
meets word 0 in the same core cycle, is taken with the next calendar, 15
core cycles (12.8 ns) later. An enable or a disable written at any other
time takes effect at the first word 0 that the holding register loads after
the register changed.

tx_clkN stops low while the core is in reset and restarts at the divider's
first edge out of reset, two core cycles before the core registers leave it.
While it is stopped, txN_data, txN_valid and txN_cal keep the values of the
last word launched. At the first rising edge of tx_clkN after the reset,
txN_valid and txN_cal are 0, and txN_data is defined from the first word
launched after it. CONTROL resets to 0, so in revisions 02 to 04 txN_valid
then stays 0 until the first word 0 loaded after software enables the port
again. A core reset cuts the calendar that the port is sending at the word
that it has reached. That calendar is the only one that revisions 02 to 04
send partly valid. In revision 04 tx_clkN stops 64 core cycles after the core
has seen core_rst_n fall (section 1.4).

1.3 Register ring ports
-----------------------

The ring enters on the west edge and leaves on the east edge. The ring ports
are listed in the following table. Input and output delays count from the
mean arrival of ring_clk at the ring registers.

=================  ===  =====  ========  =============================================
Port               Dir  Width  Clock     Budget
=================  ===  =====  ========  =============================================
ring_clk           in   1                200 MHz, asynchronous to every other clock
ring_rst_n         in   1      none      asynchronous, active low, at least 15 ns with
                                         ring_clk running
ring_in_valid      in   1      ring_clk  input delay 0 to 2.2 ns
ring_in_sop        in   1      ring_clk  input delay 0 to 2.2 ns
ring_in_data       in   32     ring_clk  input delay 0 to 2.2 ns
ring_out_valid     out  1      ring_clk  output delay 0 to 2.0 ns
ring_out_sop       out  1      ring_clk  output delay 0 to 2.0 ns
ring_out_data      out  32     ring_clk  output delay 0 to 2.0 ns
=================  ===  =====  ========  =============================================

1.4 Core and test ports
-----------------------

The core and test ports are on the south edge and are listed in the following
table.

=============  ===  =====  =========  ==============================================================
Port           Dir  Width  Clock      Budget
=============  ===  =====  =========  ==============================================================
core_clk       in   1                 1.171875 GHz from the chip PLL
core_rst_n     in   1      none       asynchronous, active low, at least 2.56 ns with core_clk
                                      running; resets the core and the transmit ports,
                                      from revision 04 after a delay (see below)
scan_clk       in   1                 100 MHz in shift, unused in func
test_mode      in   1      none       0 in func, 1 in shift, static in each mode
scan_en        in   1      none       0 in func, 1 in shift, static in each mode
scan_in        in   16     scan_clk   in shift, input delay 1.0 to 4.0 ns
scan_out       out  16     scan_clk   in shift, output delay 3.5 to 4.0 ns; 0 in the RTL
=============  ===  =====  =========  ==============================================================

From revision 04 a core reset is delayed. The core's synchronizer sees
core_rst_n low one to three core cycles after the pin falls, at a core edge
F. The divider takes the reset at edge F+65, so tx_clkN stops from there,
and the other core registers at F+67. The reset lasts at least four core
cycles and until the synchronizer has seen the pin high again, and the core
registers leave it at most seven core cycles after that. A pulse that the
synchronizer never samples has no effect. Each fall that the synchronizer
sees before F+65 starts the delay again, so the core enters reset 66 core
cycles after the last such fall, and a pin that is sampled high at least
once every 64 core cycles keeps the core out of reset while the node answers
busy. In revisions 01 to 03 the core enters reset two to three core cycles
after the pin falls.

The delay is a counter without a reset of its own. A four-state simulation
of revision 04 must therefore drive core_rst_n high for at least three core
cycles, with core_clk running, before its first fall, and then hold it low
for at least 70 core cycles (60 ns). With the pin low from
time zero the core stays unknown and the node answers busy. After power-up
and after a scan test the counter holds whatever it started with or was
shifted into, so core_rst_n must be applied, and its reset must have ended,
before the ring is used. The first reset may then come earlier than 64 core
cycles after the fall, without the node's busy answer ahead of it.

Every input is taken as driven by a BUFx4 cell (LVT) and every output as
loaded with 4 fF. In shift the receive, transmit and ring ports take the same
delays against scan_clk as the scan ports.

2 Pin placement
===============

2.1 North edge
--------------

The north edge carries the 1,602 port pins, 534 per port, on M5 and M7, in
the section cluster's order. From west to east it holds port 0, port 1 and
port 2, each spread evenly over its own third of the core width. The pins of
port N run from west to east in the order of the following table, and pin i
of the port (from 0) is on M5 when i is even and on M7 when i is odd.

===========  ============================================================
Pins         Ports, west to east
===========  ============================================================
0 to 263     rxN_data[0], txN_data[0], rxN_data[1], txN_data[1], ...,
             rxN_data[131], txN_data[131]
264 to 269   rxN_valid, rxN_cal, rx_clkN, tx_clkN, txN_valid, txN_cal
270 to 533   rxN_data[132], txN_data[132], ..., rxN_data[263],
             txN_data[263]
===========  ============================================================

The two forwarded clocks therefore stand at the middle of the port's span.

2.2 West and east edges
-----------------------

The ring pins are centred at 55% of the core height, on the ring node's strip,
0.432 um apart and alternately on M4 and M6, starting with M4 at the south.
The order from south to north is given in the following table. The east pins
of a bit stand at the same height as its west pins, so the ring runs straight
through, and the two east positions level with ring_clk and ring_rst_n stay
empty.

=====  =============================================================================
Edge   Ports, south to north
=====  =============================================================================
West   ring_in_data[0] to ring_in_data[15], ring_in_valid, ring_in_sop, ring_clk,
       ring_rst_n, ring_in_data[16] to ring_in_data[31]
East   ring_out_data[0] to ring_out_data[15], ring_out_valid, ring_out_sop,
       ring_out_data[16] to ring_out_data[31]
=====  =============================================================================

2.3 South edge
--------------

core_clk stands at the middle of the south edge on M7, inside the macro row's
central gap. The other 39 south pins are placed from it outward, 0.192 um
apart, as in the following table. The k-th pin from core_clk on either side
is on M7 when k is odd and on M5 when k is even.

=====================  ======================================================================
Side of core_clk       Ports, from core_clk outward
=====================  ======================================================================
West                   core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, scan_clk, scan_en,
                       test_mode, scan_in[0] to scan_in[15]
East                   scan_out[0] to scan_out[15]
=====================  ======================================================================

3 Block format
==============

3.1 66b blocks
--------------

A 66b block has a 2-bit sync header in bits [65:64], 01 for a data block and
10 for a control block. A control block has its block type in bits [63:56] and
eight 7-bit characters in bits [55:0], character 0 in [55:49] and character 7
in [6:0]. The blocks that the cross-connect generates or recognizes are given
in the following table.

===================  ====================================  ===============================
Block                Value                                 Use
===================  ====================================  ===============================
Idle                 {2'b10, 8'h1E, 56'h0}                 stored idle; also the generated
                                                           idle
Error                {2'b10, 8'h1E, eight characters       sent in place of a missing or
                     7'h1E}                                corrupted block inside a packet
Start                control, type 8'h78                   start of a packet
Terminate            control, type 8'h87, 8'h99, 8'hAA,    end of a packet
                     8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF
Ordered set          control, type 8'h4B
===================  ====================================  ===============================

3.2 Stored blocks and flags
---------------------------

A stored block is 67 bits, {parity, block[65:0]}, with parity = ^block[65:0],
so the 67 bits have even parity. The idle flag of every stored block is kept
beside the scheduler, and every block that a lane sends is classed as an
end-of-packet block or not. The following table defines both. Every other
block counts as data.

=============  ======================================================================
Flag           Set for
=============  ======================================================================
Idle           a control block of type 8'h1E whose eight characters are all 7'h00
End of packet  a control block of type 8'h1E (idle or other control characters),
               8'h4B (ordered set) or a terminate type
=============  ======================================================================

A stored block read with bad parity is sent as the error block and counted in
PARITY k of its lane.

4 Register ring
===============

4.1 Packets
-----------

The register ring carries 32-bit words with valid and start-of-packet. A
request packet is two words, a header with sop high and a data word with sop
low. The node passes every word on exactly two ring_clk cycles after it
enters, changing only the fields below. The header is laid out as in the
following table.

=======  ===================================================================
Bits     Field
=======  ===================================================================
[31:24]  node address; this node answers to 8'h5A (parameter NODE_ADDRESS)
[23]     1 for a write, 0 for a read
[22:21]  status: 2'b00 request, 2'b01 accepted, 2'b10 busy
[20:16]  0
[15:0]   register address
=======  ===================================================================

The node changes only a header that carries its address and status 2'b00,
and sets the status to accepted or busy. The data word carries the write data.
For a read of a core register it passes unchanged, and the value is read
later from RESULT. For an accepted read of a node-local register it is
replaced by the register's value. The data word is the next valid word after
the header. If that word is another header, an accepted core access is
dropped, although its header was marked accepted. NODE_STATUS does not
report this drop in any revision, so a request must always carry its data
word. In revision 04 a data word that follows its header in the next ring
cycle guarantees that an accepted access is performed even when a core reset
starts just after the header (section 4.2). A data word that comes later
can meet the reset, and the access is then dropped and reported in
NODE_STATUS[14].

4.2 Accept and busy rules
-------------------------

A request for a core register is posted. The node marks it accepted and
performs it in the core through the handshake of the Panay-XC specification,
section 5.5. The node answers busy, and performs nothing, in the cases of the
following table.

======================================================  ==========================
Case                                                    Answer
======================================================  ==========================
Core register, link to the core not open (after either  busy until the link opens
reset, or while the core is in reset)
Core register, core reset pending as the node sees it   busy until the core has
(revision 04)                                           left its reset
Core register, a core access outstanding                busy
Map write into the active bank of that map and port,    busy
as the node sees it
Map write into the other bank of that map and port      busy
while its swap is pending, as the node sees it
RESULT, a core access outstanding                       busy
NODE_STATUS                                             always accepted
======================================================  ==========================

In revisions 01 to 03 the node learns of a core reset from the core's ready
level, which crosses a synchronizer. A request that reaches it in the first
three ring cycles of a core reset may therefore still be answered accepted,
and leaves no effect in the core (section 6). From revision 03 the node
reports such an access, and every other accepted access that a core reset
drops, in NODE_STATUS[14] (section 5.1).

In revision 04 the core announces a reset before it enters it. The core
raises a reset-pending level when its synchronizer sees core_rst_n low and
enters reset 64 core cycles later. The node sees the level through a
synchronizer and answers every
core-register request busy from about 7 to 14 ns after the pin falls until
the core has left its reset and raised core ready again. The last request that the node accepts before it
sees the level is performed before the core enters reset, provided that its
data word follows in the next ring cycle. The reset then clears what that
access wrote, as it clears every core register. The link reopens about
100 ns after the pin falls at the earliest.

Otherwise a write to RESULT or NODE_STATUS is accepted and changes nothing.
An accepted core access completes after its data word has passed, the request
has crossed into the core, the register block has taken its four cycles and
the acknowledge has crossed back. Its end shows as NODE_STATUS[0] falling.

5 Registers
===========

5.1 Node-local registers
------------------------

The node-local registers are served in the ring domain and are listed in the
following table. Both reset with ring_rst_n.

=======  ===========  ======  =======  ==========================================================
Address  Name         Access  Reset    Fields
=======  ===========  ======  =======  ==========================================================
0xFFFF   RESULT       RO      0        [31:0] data of the last completed core read
0xFFFE   NODE_STATUS  RO      see      [0] core access outstanding;
                              text     [1] link to the core not open
                                       (revision 04: or core reset pending);
                                       [4:2] ingress swap pending, ports 0 to 2;
                                       [7:5] connection swap pending, ports 0 to 2;
                                       [10:8] active ingress bank, ports 0 to 2;
                                       [13:11] active connection bank, ports 0 to 2;
                                       [14] access failed (see below);
                                       [31:15] 0
=======  ===========  ======  =======  ==========================================================

The ring reset clears NODE_STATUS bits [0] and [14] and sets bit [1]. Bits
[13:2] are the node's copies of the core's state, the pending bits as in the
Panay-XC specification, section 5.6, and the active banks as synchronized from
the core, and they follow the core from the first ring cycles after the
reset.

NODE_STATUS[14] depends on the revision, as the following table gives. A
dropped access is one that the node answered accepted and that was still
outstanding when a core reset closed the link.

========  ===============================================  =======================================
Revision  Set by                                           Cleared by
========  ===============================================  =======================================
01, 02    a core write that completes refused              a core write that completes unrefused,
                                                           the ring reset
03, 04    a core write that completes refused, or a        a core write that completes unrefused,
          dropped core access (read or write)              the ring reset
========  ===============================================  =======================================

A completed read leaves bit 14 as it was. A drop sets bit 14 at the ring
edge that clears bit 0, so NODE_STATUS never shows a dropped access as
finished without bit 14 set. In revision 04 a core reset drops only an
access whose data word came later than the ring cycle after its header
(section 4.1). In revisions 03 and 04 software learns the outcome of a core
access as follows.

1. Read the ID once: the drop report exists only where it reads
   32'h5058_4303 or 32'h5058_4304.
2. Before a read, if NODE_STATUS[14] is 1, clear it by writing any value to
   ID, and repeat until bit 14 reads 0, since the clearing write can itself
   be dropped.
3. After the request is answered accepted, wait until NODE_STATUS[0] is 0.
4. Bit 14 at 1 means that the write did not take effect (refused, or
   dropped) or that the read was dropped and RESULT is stale. Repeat the
   access once bit 1 reads 0, the link being open again.

A dropped write may have been performed in the core before the reset cleared
its register, and may have acted in the cycles before the reset (a CONTROL
enable that reached a holding load, for example, within the calendar that
the reset cuts, section 1.2). Bit 14 at 0 means only that the access
completed. A core reset still clears the register that the access wrote, as
any core reset clears every core register: in revision 03 one that starts up
to about three ring cycles before the node sees the completion, and in
revision 04 one whose pin fell up to about 40 ns before it. In revision 04
NODE_STATUS[1] reads 1 at such a completion, so bit 14 at 0 with bit 1 at 1
means that a core reset is pending and will clear what was written. A ring reset clears bit 14 and says
nothing about accesses accepted before it, which must be taken as unknown.

5.2 Core registers
------------------

The core registers use a 16-bit word address and 32-bit data. They are listed
in the following table. All reset with core_rst_n. An undecoded address reads
0 and ignores writes, and a write to a read-only register is accepted,
completes unrefused and changes nothing. Bits outside the listed fields read 0
and ignore writes. Counters saturate at their maximum, and a write of any
value clears them.

==============================  ==========  =======  ===============  ================================================
Address                         Name        Access   Reset            Fields
==============================  ==========  =======  ===============  ================================================
0x0000                          ID          RO       32'h5058_4304    [31:0] identification; 32'h5058_4303 in
                                                                      revision 03, 32'h5058_4302 in revision 02,
                                                                      32'h5058_4301 in revision 01 (section 1.2)
0x0001                          CONTROL     RW       0                [2:0] tx_enable of ports 0 to 2
0x0002                          MARKS       RW       0x1C08           [7:0] low mark (8), [15:8] high mark (28), in
                                                                      slot positions
0x0003                          SWAP        W1S, RO  0                [2:0] ingress swap request of ports 0 to 2, [6:4]
                                                                      connection swap request of ports 0 to 2; a read
                                                                      returns the pending bits
0x0004                          BANKS       RO       0                [2:0] active ingress bank, [6:4] active
                                                                      connection bank, ports 0 to 2
0x0005                          STATUS      RO       0, then as the   [2:0] receive port aligned, [6:4] receive port
                                                     ports            in reset, [8] some client held by the map check
0x0008 + N                      SLIPS N     RO, WC   0                [15:0] FIFO slips of port N
0x000C + N                      REALIGNS N  RO, WC   0                [15:0] realignments of port N
0x0010 + k                      PARITY k    RO, WC   0                [15:0] parity errors of lane k
0x0100 + c                      CLIENT c    RO, WC   0                [7:0] underruns, [15:8] overflows, [16] held by
                                                                      the map check (a write leaves it)
0x0400 + 0x100b + 0x20p + s     IMAP        RW       0                ingress map bank b, port p, slot s (0 to 19):
                                                                      [6] enable, [5:0] client
0x0800 + 0x100b + 0x20p + s     CMAP        RW       0                connection map, the same layout
==============================  ==========  =======  ===============  ================================================

A slip is counted in both SLIPS N and REALIGNS N. A client's underrun counter
counts one for each of its lanes in a word that underruns. CLIENT c exists for
c below NUM_CLIENTS and reads 0 above it. The marks must satisfy low < high,
high below 140 (the overflow limit) and (low + high) / 2 at most 100, the
limit of the Panay-XC specification, section 3.5. An enabled map entry whose client is
NUM_CLIENTS or more counts as disabled.

A map address decodes only with bits [9] and [7] at 0, a port of 0 to 2 and a
slot of 0 to 19. Other addresses from 0x0400 to 0x0BFF read 0. A write to an
undecoded map address is answered busy or accepted, a free choice, and writes
nothing. A map write into the
active bank of that port, or into its other bank while that port's swap of
that map is pending, is refused and changes nothing. The node answers such a
write busy, so the refusal is visible. The swap rules are given in the
Panay-XC specification, section 5.2.

6 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

======================================  ===============================================================
Requests                                Outcome
======================================  ===============================================================
Buffer read and write of the same row   Never occurs. A lane reads only blocks written at least four
in one cycle                            cycles earlier, and a client is re-centred before its head
                                        falls seven calendars behind, so the row being written (new or
                                        replaced) is never read. The project's macro model returns X
                                        and fails an assertion if it happens.
Map write into a pending bank           Busy from the node, nothing written. The node keeps its pending
                                        copy set from the forwarding of the swap request until the
                                        request is acknowledged, so no such write is accepted.
Map write into an active bank           Busy from the node, nothing written. While the node's view of
                                        the active bank lags a swap, it also shows the swap pending,
                                        so both banks of that map and port answer busy until the view
                                        settles.
Second request while an access is       Busy, nothing performed. The first access is not disturbed.
outstanding
Ingress and connection swaps of one     Both are pending at once. They are derived and committed one
port requested together                 at a time, each at its own boundary, and their order is free.
                                        A client whose maps disagree in between is held by the map
                                        check and sends generated idles.
Swaps of several ports in one write     The same: one at a time, each at its own port's boundary, in a
                                        free order.
Ingress swap of a port that is down or  Committed as soon as it is derived, so the swaps behind it are
not aligned                             not held back. A port that is not aligned, for example one whose
                                        valid words carry no rxN_cal, writes nothing until its next
                                        rxN_cal, and that word starts the first calendar under the new
                                        map. Clients whose ingress slots change are re-centred as in
                                        the row "Map change during traffic", and their new blocks are
                                        due only once the port is aligned again.
Swap request while one is pending       Merged with the pending swap if it reaches the map state
                                        before the commit cycle, so one swap takes place. In or after
                                        the commit cycle it starts a second swap.
Ring reset during an access             Words inside the node are dropped and RESULT returns to 0. The
                                        access is performed once or not at all. The node answers busy
                                        until the link opens again. NODE_STATUS[14] clears, so it says
                                        nothing about that access (section 5.1).
Core reset during an access             Every core register resets, so the access leaves no lasting
                                        effect. The node closes the link, clears its outstanding access,
                                        keeps RESULT, and answers busy until the link opens again. In
                                        revisions 01 to 03 a request that reaches the node before it has
                                        seen the core leave the link, up to three ring cycles after
                                        core_rst_n falls, may be answered accepted. It leaves no lasting
                                        effect either, and CONTROL reads 0 once the link is open again.
                                        From revision 03 NODE_STATUS[14] is set for every access that
                                        the reset drops while it is outstanding (section 5.1). In
                                        revision 04 the node answers busy from about 7 to 14 ns after
                                        core_rst_n falls, and an access that it accepted before is
                                        performed before the core enters reset, unless its data word
                                        came later than the next ring cycle (section 4.2).
Both resets during an access            As the two rows above. The link opens after both resets have
                                        ended, and in revision 04 the node answers busy until the core
                                        has left its reset, even where the ring reset ends first. The ring reset clears NODE_STATUS[14] and wins over a drop
                                        in the same ring cycle.
Map change during traffic               Clients whose ingress slots on the swapped port do not change
                                        are not disturbed. A client whose ingress slot set changes is
                                        re-centred, with a word of error blocks if it was inside a
                                        packet (Panay-XC specification, section 4.6), and then sends
                                        generated idles until its new blocks are due. A client whose
                                        two maps disagree is held.
Access to RESULT while an access is     Busy, and the data word passes unchanged.
outstanding
Counter event in the cycle of its       The clear wins over the old count and keeps the events of its
clear                                   own cycle: a port or lane counter reads 1, a client's underrun
                                        count the number of its lanes that underran.
Register write during traffic           CONTROL acts from port N's next word 0 loaded into its holding
                                        register (revision 01: from the next tx_clk edge), and MARKS from
                                        the next service of each client.
CONTROL write and word 0 of port N in   The write is taken with the next calendar (section 1.2).
one core cycle
======================================  ===============================================================
