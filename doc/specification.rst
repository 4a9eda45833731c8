Hobby-LL specification
======================

Hobby-LL is the link layer of one coherent socket-to-socket link. It sits
between the link PHY on its east side and the mesh stop on its west side. On
the PHY side it moves one 192-bit flit per link clock in each direction. On the
mesh side it moves 48-bit headers and 64-byte lines, as 256-bit beats, in each
direction. The processor has four links, and each link has its own copy of the
block beside its PHY. The block is one hardened module, ``hobby_ll``, built on
ASAP7 and signed off flat at two speed grades, which differ only in the period
of the fast link clock (section Speed grades).

The protocol basis is the Intel QuickPath Interconnect presentation at Hot
Chips 21 (sections Link Layer, Virtual Channels Mapping Function, Interleaving
of Messages and CRC Protection Properties). The flit format, the retry rules
and the credit rules below are this block's own.

Size
----

The block was first estimated at about 50,000 placed instances of the final
layout. Built from this specification with ``STAGE_DEPTH`` = 6, the largest
accepted depth and the nearest to the estimate, the final layout of the base
grade holds 42,119 standard cells and 13 macros, 42,132 placed instances in all,
counted without taps and fill (run 12 in runs/). Synthesis gives 35,195 cells,
as the sign-off command counts them. Grade G12 starts from the same netlist,
and its final layout holds 42,129 standard cells and the same 13 macros. The
layout of run 08, before the clock gates, held 48,103 standard cells. The
gates replaced the load-enable multiplexers of about 2,800 register bits, and
the memory clocks removed about 2,000 hold buffers. No logic was added to
reach the estimate.

Message classes and headers
---------------------------

A message is one header, or one header followed by one 64-byte line. There are
six message classes. DRS and NCB messages carry a line, and the others do not.

======  =====  ==========================================
Class   Code   Carries a line
======  =====  ==========================================
HOM     0      no
SNP     1      no
NDR     2      no
DRS     3      yes
NCS     4      no
NCB     5      yes
======  =====  ==========================================

A header is 48 bits. The block reads only its top three fields and passes the
rest through unchanged.

=========  ======  ==============================================================
Bits       Field   Meaning
=========  ======  ==============================================================
47:45      class   message class code. Codes 6 and 7 are never presented.
44         vn      virtual network requested by the mesh stop, VN0 or VN1
43         vna     set by the transmitting block when the header used a VNA
                   credit. The mesh stop's value on transmit is ignored. On
                   receive the block delivers the bit as received.
42:0       body    opaque to the link layer
=========  ======  ==============================================================

Credit pools
------------

There are 13 credit pools, numbered as follows.

=========  ================================
Pool       Meaning
=========  ================================
0 to 5     VN0, class 0 to 5
6 to 11    VN1, class 0 to 5
12         VNA, shared by every class
=========  ================================

A header that uses pool ``p`` is charged to that pool at the transmitter
and is held against the same pool at the receiver until the mesh stop takes
it. A DRS or NCB header's credit also covers its line, because every data
region is at least as large as the credits that can target it.

Flit format
-----------

A flit is 192 bits. Bits 191 to 176 hold the CRC, and bits 175 to 0 are the
payload. Bit 175 tells the two kinds of flit apart in every receive state.

Data flit (bit 175 = 0)
~~~~~~~~~~~~~~~~~~~~~~~

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
175        kind      0
174        poison    the line that this flit belongs to is not valid
173:171    zero      sent as 0, ignored on receive
170:0      chunk     line data
=========  ========  =========================================================

A line takes three data flits, in order. The first carries line bits 170 to
0, the second bits 341 to 171, and the third bits 511 to 342 in chunk bits
169 to 0, with chunk bit 170 sent as 0. The poison bit of every data flit of
a line is equal, except that a mesh reset sets it on the remaining flits of a
line already started on the link. A line is poisoned at the receiver if any of
its flits has the bit set.

Header flit (bit 175 = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
175        kind          1
174:172    type          see the table of types
171:169    slot_valid    bit 2 for slot 0, bit 1 for slot 1, bit 0 for
                         slot 2 (type HDR only)
168:165    data_count    data flits announced by this flit: 3 for each
                         DRS or NCB header in its slots
164        ack_valid     the ack field is valid
163:156    ack           cumulative acknowledge: the next sequence number
                         that the sender of this flit expects to receive
155:152    cr_pool       credit pool of the credit return (0 to 12)
151:148    cr_count      credits returned to ``cr_pool``; 0 for none
147:144    zero          sent as 0, ignored on receive
143:96     slot 0        header, or type-specific field
95:48      slot 1        header
47:0       slot 2        header, or type-specific field
=========  ============  ===================================================

======  ============  ==========  ============================================
Code    Type          Sequenced   Contents
======  ============  ==========  ============================================
0       HDR           yes         up to three headers and a credit return
1       NULL          no          an acknowledge only
2       RETRY_REQ     no          slot 2 bits 7:0: the first sequence number
                                  that the receiver wants again
3       REPLAY_START  no          slot 2 bits 7:0: first replayed sequence
                                  number ``S``; bits 15:8: the sequence
                                  number ``E`` after the last replayed flit
4       INIT          no          slot 2 bit 0: ``seen``, set once the sender
                                  has received an INIT flit from the peer
5 to 7  reserved      no          never sent. A flit with one is an error.
======  ============  ==========  ============================================

Every flit that the peer must act on once and only once is sequenced: data
flits and HDR flits. An HDR flit carries at least one header or a non-zero
credit return. Every type but INIT carries a valid acknowledge. The fields
slot_valid, data_count, cr_pool and cr_count are zero in unsequenced flits.

The headers of one HDR flit are of different classes, and fill the slots
from slot 0 in the order in which they were picked. For each DRS or NCB
header, in slot order, three data flits follow on the link. Further header
flits may be inserted between those data flits, and such an inserted flit
announces no data (its slots hold no DRS or NCB header).

Sequence numbers and CRC
~~~~~~~~~~~~~~~~~~~~~~~~

Each sequenced flit gets the next 8-bit sequence number, starting at 0 after
link initialization. The number is not carried in the flit. The receiver
counts sequenced flits, and the rolling CRC ties each one to the flits before
it.

The CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021), shifted
in from payload bit 175 down to bit 0, with no final inversion. Its register
starts at a seed:

- A sequenced flit is seeded with the CRC of the previous sequenced flit. The
  first sequenced flit after link initialization is seeded with 0x0000.
- An unsequenced flit is seeded with 0xFFFF, so it can be recognised in any
  receive state.

A replayed flit is sent exactly as it was stored, so it checks against the
same seed as the first time.

Transmitter rules
-----------------

Staging and the pick
~~~~~~~~~~~~~~~~~~~~

Headers from the mesh stop wait in the transmit header queue, one region for
each class, and are moved into flop-staged class queues of ``STAGE_DEPTH``
entries (6 as built) at one header per link clock. In every link clock the
packer may pick the head header of each class at most once, so an HDR flit
holds up to three headers of three different classes. A head is eligible when
all of the following hold:

- its own pool (VN0 or VN1 of its class) has a credit, or the VNA pool has one
  that the other picks of the same clock have not taken. The own pool is used
  first.
- for DRS and NCB, a whole line of that class is in the transmit data queue
  (the line-present flag), and the previous data message of the block has
  had all of its data flits sent or scheduled. A header flit inserted into a
  data message carries only headers of classes without a line.
- the receiver's staging FIFO has room for it (see staging tokens).

The pick rotates its starting class each clock, and takes up to three
eligible heads in rotating order. Debits apply in the same clock as the pick.
A credit return and a debit of one pool in the same clock both apply.

The line-present flag is registered, so a line that reaches the transmit data
queue in one clock can be used by the pick of the next clock. A DRS or NCB
head is eligible only in a clock in which no data flit is owed for an earlier
flit. Both data classes can still be picked into the same flit, and their
data flits then follow in slot order.

When data flits are still owed for an earlier data header, the next flit is a
data flit, except that an HDR flit is inserted ahead of it when the previous
flit was a data flit and either an eligible header without a line or an
urgent credit return is waiting. After a replay, new flits resume after five
NULL flits, even while data flits of a message are owed. A control flit that
falls due then is sent in addition, one link clock more. A credit return of a VN0 or VN1 pool is
urgent when the peer holds no granted credit of that pool and none of VNA, and
a VNA return is urgent when the peer holds no VNA credit and no credit of at
least one VN pool, because only then can the peer be stopped. Other credit
returns wait for the next HDR flit that carries a header, so that the link is
not spent on flits without payload. When no data flit is owed and nothing else
is due, a waiting credit return goes out in an HDR flit of its own in place of
a NULL flit.

Staging tokens
~~~~~~~~~~~~~~

The receiver's staging FIFO has ``RX_STAGE_DEPTH`` = 8 entries, takes up to
three headers per link clock and writes one per link clock to the receive
header queue. The transmitter keeps a token count ``T`` that models the FIFO's
fill. In each link clock, when a flit with ``h`` headers leaves the output
register, ``T`` becomes ``max(T - 1, 0) + h``. A flit with ``h`` headers may
leave only when ``max(T - 1, 0) + h`` is at most 8. This holds for new flits
and for replayed HDR flits alike. While a replayed HDR flit waits for room,
NULL flits are sent in its place, and it leaves at most one link clock after it
fits. The room test of the pick is this test applied to the flit being built,
so ``T`` must already count every flit that leaves before it. The FIFO writes
out one header before it takes those of an arriving flit, as the formula
assumes.

The receiver still guards the FIFO. A header flit whose headers do not fit is
dropped and treated as a flit in error, so it is replayed later.

Retry buffer and acknowledges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sequenced flit is written, with its CRC, to the retry buffer at the
address of its sequence number. At most 255 flits are unacknowledged at any
time. When 255 are outstanding, the transmitter sends only unsequenced flits.

An acknowledge ``A`` is taken when it lies in the window, that is when
``(A - oldest) mod 256`` is at most ``(next - oldest) mod 256``. It frees every
flit before ``A``. An acknowledge outside the window is ignored and counted as
a protocol error. Acknowledges in replayed flits, whose sequence numbers lie
in ``[S, E)`` of the last REPLAY_START received, are ignored, because they are
older than the peer's current state. The receiver forgets ``[S, E)`` once its
expected number reaches ``E``, so that new flits whose numbers wrap into the
same range give their acknowledges again.

Replay
~~~~~~

When a RETRY_REQ for sequence number ``S`` arrives and ``S`` lies in the
window, the transmitter frees every flit before ``S``, stops new flits, sends
REPLAY_START with ``S`` and ``E`` (its next sequence number), then sends the
flits ``S`` to ``E - 1`` from the retry buffer on consecutive clocks where the
staging tokens allow, and then resumes new flits. A RETRY_REQ that arrives
during a replay restarts it from its own ``S``. A RETRY_REQ outside the
window is ignored and counted as a protocol error. A RETRY_REQ that falls due
during a replay is sent between two replayed flits.

The transmitter also replays when its acknowledge stalls. While it is ACTIVE,
is not replaying and holds unacknowledged sequenced flits, it counts the link
clocks in which its acknowledge does not move. The count restarts at zero when
an acknowledge moves the window or a RETRY_REQ inside the window is taken, and
it stays at zero while a replay runs and while every sent flit is
acknowledged. When the count reaches ``RETRY_TIMEOUT``, the transmitter
replays from its oldest unacknowledged flit as if a RETRY_REQ carrying that
number had arrived. It sends REPLAY_START with ``S`` set to the oldest
unacknowledged number and ``E`` to its next new number, then the flits ``S``
to ``E - 1``. ERR_REPLAY counts these replays with the others.

This recovers a lost sequenced flit that no later sequenced flit follows,
because the receiver detects a lost flit only when the next sequenced flit
fails the rolling CRC. A replay started by the stall is always safe. A
receiver whose expected number differs from ``S`` treats the REPLAY_START as
an error, enters RETRY_WAIT and asks for its expected number.

The count must not reach ``RETRY_TIMEOUT`` while an acknowledge is still on
its way, or a link without errors replays and the peer counts the
REPLAY_START in ERR_CRC. ``RETRY_TIMEOUT`` must therefore be at least
``2L + A + D + 2`` link clocks, where:

- ``L`` is the one-way latency of PHY and channel, in link clocks from the
  rising edge at which one end sends a flit to the rising edge at which the
  other end takes it in (1 for two ends wired flop to flop),
- ``A`` is the peer's acknowledge latency, in link clocks from the rising edge
  at which it takes a flit in to the rising edge at which it sends the first
  flit whose acknowledge covers it, while it has nothing else to send,
- ``D`` is the longest run of flits without an acknowledge that the peer
  sends. Data flits carry none.

The 2 is the block's own: two link clocks from taking a flit in to using its
acknowledge. A Hobby-LL end has ``A`` = 5 and ``D`` = 6 (the data flits of an
HDR flit with a DRS and an NCB header), so between two Hobby-LL ends
``RETRY_TIMEOUT`` must be at least ``2L + 13``. That is larger than the bound
of section Receiver rules, ``2L + 11`` between two Hobby-LL ends, and both
must hold.

The bound covers a link without errors. While the peer replays, the
acknowledges of its replayed flits are ignored, so a replay longer than
``RETRY_TIMEOUT`` allows can let the count expire. The replay that follows is
safe like any other, and the peer may count its REPLAY_START as an error.

Receiver rules
--------------

The receiver keeps the next expected sequence number, the rolling seed and a
state, NORMAL or RETRY_WAIT. It checks every flit on which ``phy_rx_valid``
is high, against the rolling seed when it is a data or HDR flit and against
0xFFFF otherwise.

In NORMAL:

- a good sequenced flit is accepted. The expected number advances, the seed
  becomes its CRC, and its headers, data, credit return and acknowledge are
  used.
- a good NULL flit gives its acknowledge.
- a good RETRY_REQ starts a replay of the receiver's own transmit direction.
- a good REPLAY_START with ``S`` equal to the expected number records
  ``[S, E)`` for the acknowledge rule. With another ``S`` it counts as an
  error.
- a flit that fails its CRC, has a reserved type, brings a data flit that no
  header announced, or brings headers that do not fit the staging FIFO, is an
  error. The receiver counts it, drops it, enters RETRY_WAIT and raises a
  RETRY_REQ with the expected number.

In RETRY_WAIT, sequenced flits are dropped unchecked. Unsequenced flits are
used as in NORMAL. A flit that fails its CRC is counted and dropped, and no
request is raised for it. A REPLAY_START whose ``S`` equals the expected number
returns the receiver to NORMAL, and one with another ``S`` is ignored.

Entering RETRY_WAIT raises one request. Its RETRY_REQ leaves in the first free
header-flit slot of the output once the block is ACTIVE, and waits while the
block is in INIT. A repeat timer restarts when the packer takes the RETRY_REQ
into a slot, and holds while a raised request waits for its slot. If the
receiver is still in RETRY_WAIT when the timer reaches ``RETRY_TIMEOUT`` link
clocks (register RETRY_TIMEOUT, reset value 128), the request is raised again,
because a request can itself be lost to an error. Two RETRY_REQ flits of one
RETRY_WAIT therefore leave the transmit pins at least ``RETRY_TIMEOUT`` link
clocks apart, plus the few clocks from the timer's expiry to the slot.

A repeated request restarts the peer's replay, so ``RETRY_TIMEOUT`` must be
at least ``2L + R + 3`` link clocks. Here ``L`` is as in section Replay, and
``R`` is the peer's time from the rising edge at which it takes a RETRY_REQ in
to the rising edge at which it sends its REPLAY_START (8 for a Hobby-LL end).
The 3 is the block's own: the timer starts when the packer takes the request,
before the request reaches the pins, and a REPLAY_START ends RETRY_WAIT only
after the receive pipeline. With a shorter timeout the timer can expire before
the block has acted on a REPLAY_START that arrived in time, and the repeated
request leaves after the receiver has returned to NORMAL. The peer restarts its replay, the receiver, which has
passed ``S`` by then, takes the restarted REPLAY_START as an error and asks
again, and this can repeat for as long as the peer has traffic.

A RETRY_REQ and any acknowledge have priority over new flits, so a raised
request goes out ahead of new traffic.

Link initialization
-------------------

After ``rst_lnk_n`` is released, the block is in state INIT. In INIT it sends
INIT flits, with ``seen`` set once it has received a good INIT flit from the
peer. It leaves INIT for ACTIVE when ``seen`` is set and it receives a good
INIT flit with ``seen`` set, or any good flit that is not INIT. The INIT flit
that sets ``seen`` can itself carry ``seen`` and end INIT. A good flit that is
not INIT and ends INIT is then used as in ACTIVE, because the peer may
already be sending sequenced flits. While ``seen`` is clear, every flit but
INIT is dropped.

For the first ``RETRY_TIMEOUT`` link clocks after ``rst_lnk_n`` is released,
the block sends INIT flits with ``seen`` clear and ignores every flit that it
receives. Flits that the peer sent before it saw the reset are still on the
link during that time, and INIT flits with ``seen`` set among them would
otherwise end INIT at this end while the peer never learns of the reset.

While ``seen`` is set in INIT, a flit in error puts the receiver in
RETRY_WAIT as in ACTIVE, because the peer may already be ACTIVE and the lost
flit may be sequenced. The request waits in INIT with its repeat timer held,
and its RETRY_REQ leaves in the first free slot once the block is ACTIVE. No
other RETRY_REQ leaves at that moment, because a slot that carries no control
flit never holds a RETRY_REQ payload.

An ACTIVE block that receives a good INIT flit with ``seen`` clear takes it
as a reset of the peer. It then:

- counts its unacknowledged flits in ERR_LOST and frees them. Flits that
  were picked but have not yet left the output register are dropped with
  their headers and counted in ERR_LOST too, because their credits belong to
  the peer's previous initialization,
- sets its transmit sequence number, its receive expected number and both
  seeds to their initial values and its transmit credits to zero, and leaves
  RETRY_WAIT,
- sets every grant that it had made to the peer to zero, since the peer lost
  its credit counters,
- finishes a line that it was receiving as a poisoned line, and abandons a
  line that it was sending, discarding the rest of it,
- returns to INIT with ``seen`` set.

An ACTIVE block ignores a good INIT flit with ``seen`` set.

Credits start at zero after initialization. Each receiver then grants credits
through the credit-return fields of its HDR flits. For each pool it keeps the
count of headers held (accepted and not yet taken by its mesh stop) and the
count of credits granted and not yet used. It grants while their sum is below
the pool's credit limit, at most 15 credits of one pool per flit, rotating
over pools. An end that was not reset therefore keeps and delivers what its
queues hold, and grants only what is free.

Credit limits and queue regions
-------------------------------

====================  ==========  ==========================================
Queue                 Entries     Regions
====================  ==========  ==========================================
Receive headers       128         six class regions of 21 entries
Receive data          64 lines    DRS and NCB, 32 lines each
Transmit headers      64          six class regions of 10 entries
Transmit data         32 lines    DRS and NCB, 16 lines each
====================  ==========  ==========================================

The credit limits reset to 4 for every VN0 and VN1 pool and 12 for VNA. A
receive header region then holds the 4 + 4 + 12 = 20 credits that can target
it, and a receive data region the 20 lines that can target it. Software must
keep ``VN0 + VN1 + VNA`` at most 21 for every class. A header's credit is
released when the mesh stop takes the header, before its line, so the receive
mesh port delivers no DRS or NCB header while 8 lines are owed for data
headers already delivered. A receive data region then holds at most
20 + 8 = 28 of its 32 lines. Because both ends of a
link are this block, the transmitter also treats a grant that would raise a
pool above its own limit as a protocol error and clips it.

Reset of one domain
-------------------

There are three resets, ``rst_lnk_n``, ``rst_mesh_n`` and ``rst_cfg_n``, each
asserted asynchronously and released through a synchronizer in its own
domain. Logic of a domain that is not being reset sees the other domain's
reset through two flops of its own clock. After ``rst_mesh_n`` alone, the link
side of the two-clock queues, the link-side staging FIFO, the staged transmit
headers and the repacking buffer are flushed at the second link clock edge
after the assertion. After ``rst_lnk_n`` alone, the mesh side of the queues is
flushed at the second mesh clock edge. A reset of one domain removes whole
messages and never splits a header from its line.

Link reset (``rst_lnk_n`` alone)
  The link domain restarts with INIT flits, and every unacknowledged flit is
  lost. Both sides of every two-clock queue are flushed, with the link-side
  staging FIFO, the staged transmit headers and the repacking buffer. The mesh
  domain is not reset. It keeps a count of the lines that it still owes the
  mesh stop for receive headers already delivered, and delivers those lines
  as poisoned after the flush, ahead of any new line. It keeps a count of the
  lines still owed by the mesh stop for transmit headers already accepted, and
  accepts and discards those lines. The peer counts its own lost flits.

Mesh reset (``rst_mesh_n`` alone)
  Both sides of every two-clock queue are flushed, together with the
  link-side staging FIFO, the staged transmit headers and the repacking
  buffer. The headers held against each pool are released, so their credits
  are granted to the peer again. A data message whose header was flushed has
  its remaining data flits dropped on receive. A data message already started
  on the link is finished with its remaining data flits poisoned and zero.

Register reset (``rst_cfg_n`` alone)
  The error counters are cleared. CTRL, RETRY_TIMEOUT and every CREDIT_LIMIT
  keep their values, and so do the link domain's shadow copies of them, so the
  link keeps running with the limits and the timeout last written. A write
  that was acknowledged before the reset still reaches the link.

The rate-select flop, the CREDIT_LIMIT and RETRY_TIMEOUT registers, the
pending transfer of their values to the link and the link's shadows change
only through register writes, and are reset only while ``rst_lnk_n`` and
``rst_cfg_n`` are both asserted. The rate-select flop's
reset value selects ``clk_lnk_f``.

Revision 1 (grade G12 and the parts of release 1.2) resets the CREDIT_LIMIT
and RETRY_TIMEOUT registers and the pending transfer with ``rst_cfg_n``
alone, while the shadows keep their values. After a register reset alone
those registers read their reset values although the link still uses the
values written before. The first write to any of them then sends every
register to the link, which moves every limit not written and the timeout
to its reset value, and a write that was acknowledged but whose transfer had
not yet started is dropped. For example, with limits of 2 for every VN0 and
VN1 pool and 17 for VNA, a register reset alone followed by a write of 17 to
VNA gives live limits of 4, 4 and 17. Their sum of 25 exceeds the 21 entries
of a receive header region, and the live RETRY_TIMEOUT goes back to 128.
Hobby-LL integration, section Revisions, gives the rule for revision 1 parts.

Every port holds its valid and ready outputs low while the logic behind it is
in reset, and no port accepts a transfer then. A port whose own domain is being
reset drops these outputs as soon as its reset is asserted, without waiting for
a clock edge. A port whose own domain is not being reset (the mesh ports after
``rst_lnk_n`` alone) drops them at an edge of its own clock, within two of its
clocks of the assertion. A transfer takes place only at a clock edge where
valid and ready are both high. A two-clock queue's logic is in reset while
either of its domains is.

A line is never split at a mesh data port. A line whose first beat has
transferred is completed by its second beat before any other beat. On the
receive port that second beat is the line's own, and the line is poisoned only
if its data flits were. On the transmit port the second beat of a line whose
first beat was taken before a link reset is accepted and discarded with the
owed lines.

Clock switch
------------

``clk_lnk_f`` and ``clk_lnk_r`` meet at a glitch-free switch. The select comes
from the rate-select flop through a synchronizer in each link clock. The switch
stops the old clock on a low phase before it starts the new one on a low
phase, so no pulse at its output is shorter than the shorter of the two
clocks' high and low phases. Both ends of a link change rate together, under
the PHY's control, and the block has no notion of the peer's rate.

Flits lost while the clock changes are recovered by retry. A lost sequenced
flit that another sequenced flit follows makes that flit fail the rolling CRC,
and the receiver asks for it with a RETRY_REQ. A lost sequenced flit that no
other follows leaves the peer's acknowledge stalled, and the transmitter
replays it after ``RETRY_TIMEOUT`` link clocks (section Replay). Both ends lose
flits at a rate change, so both must replay on a stalled acknowledge, and so
must a model that stands in for the peer in a testbench.

Speed grades
------------

The block is signed off at two speed grades of the same RTL. The base grade,
``hobby_ll``, runs ``clk_lnk_f`` at 1.125 GHz. Grade G12, ``hobby_ll_g12``,
runs it at 1.25 GHz in mode F, for a PHY at 12.0 GT/s on 20 lanes over short
board channels. Every other clock, mode and target is the same in both grades,
and so are the protocol and every port budget outside the PHY port in mode F.

In mode F the PHY input delay is 45% of the fast period and the output delay
47%, and every crossing bound that uses the fast link clock follows that
period. No pulse at the switch output may be shorter than 40% of the fast
period. The items that follow from the period are these:

================================================  ===============  ===============
Item                                              Base             G12
================================================  ===============  ===============
``clk_lnk_f`` period                              888.9 ps         800.0 ps
PHY input delay in ``func_f``, max / min          400.0 / 40 ps    360.0 / 40 ps
PHY output delay in ``func_f``, max / min         417.8 / -30 ps   376.0 / -30 ps
PHY input pin to first register, less setup       458.9 ps         410.0 ps
register clock to PHY output pin                  441.1 ps         394.0 ps
bound on crossings to and from ``clk_lnk_f``      888.9 ps         800.0 ps
shortest pulse at the switch output               355.6 ps         320.0 ps
================================================  ===============  ===============

Both grades keep the outline, the pins and the abstract, so either can take
the place of the other at the chip. What G12 shares with the base and what it
may change is given in Hobby-LL floorplan, section Speed grade G12.

Each grade has three revisions. Revision 1 is the levels ``hobby_ll`` and
``hobby_ll_g12``, whose ID reads 0x484C4C01. Revision 2, made by a functional
ECO on each grade's routed layout, changes only what a register reset alone
does to the credit limits, RETRY_TIMEOUT and a pending write (section Reset of
one domain), and its ID reads 0x484C4C02. Revision 3 adds the replay on a
stalled acknowledge (section Replay), the RETRY_REQ timing of section Receiver
rules, the cross-domain reset timing of section Reset of one domain and the
``cfg_ack`` reset rule of section Registers, and its ID reads 0x484C4C03. It
is laid out afresh for each grade, as the levels ``hobby_ll_eco1`` and
``hobby_ll_g12_eco1``, which keep the names under which revision 2 was made.
This specification describes revision 3.

Registers
---------

The register port is a four-phase handshake on ``clk_cfg``. You raise
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable. The block
raises ``cfg_ack`` after the access, with ``cfg_rdata`` valid on a read, and
holds it until you drop ``cfg_req``. It then drops ``cfg_ack``, and you may
start the next access in the clock after that. ``cfg_ack`` is low in the same
time step in which ``rst_cfg_n`` asserts, because it is gated with the register
domain's synchronized reset, which asserts asynchronously. This also holds at
power-up, when the acknowledge flop starts unknown. Addresses are word addresses.
A read of an unmapped address returns 0, and a write to one is ignored.

=========  ===============  ======  =====================================================
Address    Name             Access  Contents
=========  ===============  ======  =====================================================
0x00       ID               RO      0x484C4C03 (0x484C4C02 on revision 2,
                                    0x484C4C01 on revision 1)
0x01       CTRL             RW      bit 0: rate select, 0 for ``clk_lnk_f``, 1 for ``clk_lnk_r``
0x02       STATUS           RO      bit 0: link ACTIVE; bit 1: receiver in RETRY_WAIT;
                                    bit 2: replay in progress; bit 3: rate in use
0x03       RETRY_TIMEOUT    RW      bits 9:0, link clocks, reset value 128
0x08       ERR_CRC          RC      flits received in error
0x09       ERR_RETRY        RC      RETRY_REQ flits sent
0x0A       ERR_REPLAY       RC      replays started, by a RETRY_REQ or by a stalled acknowledge
0x0B       ERR_LOST         RC      flits lost at a re-initialization    
0x0C       ERR_POISON       RC      poisoned lines delivered on the receive mesh port
0x0D       ERR_PROTO        RC      acknowledges, retry requests or grants out of range
0x10-0x1C  CREDIT_LIMIT     RW      bits 4:0, the limit of pool (address - 0x10)
=========  ===============  ======  =====================================================

Counters are 16 bits and saturate. RC means that a write of any value clears
the counter. A read returns a copy that follows the link domain within about
ten clocks of either domain.

A write to any CREDIT_LIMIT register or to RETRY_TIMEOUT sends all of them to
the link domain's shadows in one transfer, a few clocks later. The registers
not written hold the values already in use, so only the written value
changes. Every acknowledged write reaches the link, and a read returns the
value in use once the transfer of the last write has completed.
