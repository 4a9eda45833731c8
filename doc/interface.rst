Hobby-LL interface
==================

Hobby-LL connects the link PHY on its east side to the mesh stop on its west
side. It has one PHY port on the link clock, a transmit and a receive port
toward the mesh stop on ``clk_mesh``, and a register port on ``clk_cfg``. This
document describes what you see at these ports and in the registers. The flit
format, the message classes and the link protocol are defined in the Hobby-LL
specification, and the outcomes given here follow from it.

Clocks
------

Every input and output is timed to one clock, given in the Clock column of the
port tables. The link clock is the output of the clock switch, which passes
``clk_lnk_f`` while CTRL bit 0 is 0 and ``clk_lnk_r`` while it is 1. The three
functional clocks are asynchronous to each other.

==============  =========  =====  ================================================
Name            Direction  Width  Meaning
==============  =========  =====  ================================================
``clk_lnk_f``   in         1      link clock of mode F, 1.125 GHz (1.25 GHz in
                                  G12), from the PHY PLL
``clk_lnk_r``   in         1      link clock of mode R, 750 MHz, from the PHY PLL
``clk_mesh``    in         1      mesh stop clock, 1.0 GHz
``clk_cfg``     in         1      register port clock, 200 MHz
``clk_scan``    in         1      scan shift clock, 100 MHz
``rst_lnk_n``   in         1      link reset, active low, asynchronous assertion
``rst_mesh_n``  in         1      mesh reset, active low, asynchronous assertion
``rst_cfg_n``   in         1      register reset, active low, asynchronous assertion
==============  =========  =====  ================================================

PHY port
--------

=================  =========  =====  ======  ===============================================
Name               Direction  Width  Clock   Meaning
=================  =========  =====  ======  ===============================================
``phy_rx_valid``   in         1      link    a flit is on ``phy_rx_flit``
``phy_rx_flit``    in         192    link    received flit
``phy_tx_valid``   out        1      link    a flit is on ``phy_tx_flit``
``phy_tx_flit``    out        192    link    transmitted flit
=================  =========  =====  ======  ===============================================

The port moves one flit per link clock in each direction. It has no ready
signal, so the PHY must take every flit that the block sends, and the block
takes every flit on which ``phy_rx_valid`` is high. Each such flit is checked as
the specification describes (section Receiver rules). Clocks with
``phy_rx_valid`` low are ignored.

Once the link domain is out of reset, ``phy_tx_valid`` is high in every link
clock and a flit leaves in every clock. The block sends INIT flits until the
link is ACTIVE, and NULL flits whenever nothing else is due, so the transmit
side never idles. ``phy_tx_valid`` and ``phy_tx_flit`` come straight from flops.

Both directions are timed to the link clock that the switch selects. While the
rate changes, the switch holds its output low for a few clocks, and flits lost
in that gap are recovered by retry (Hobby-LL specification, section Clock
switch).

Mesh transmit port
------------------

=========================  =========  =====  ============  ====================================================
Name                       Direction  Width  Clock         Meaning
=========================  =========  =====  ============  ====================================================
``mesh_tx_hdr_valid``      in         1      ``clk_mesh``  a header is on ``mesh_tx_hdr``
``mesh_tx_hdr``            in         48     ``clk_mesh``  header, class code in bits 47:45
``mesh_tx_hdr_ready``      out        6      ``clk_mesh``  bit ``c``: a header of class ``c`` can be taken
``mesh_tx_data_valid``     in         1      ``clk_mesh``  a beat is on ``mesh_tx_data``
``mesh_tx_data``           in         256    ``clk_mesh``  one half of a line
``mesh_tx_data_ready``     out        1      ``clk_mesh``  a line is owed and a beat can be taken
=========================  =========  =====  ============  ====================================================

A header transfers on a rising edge of ``clk_mesh`` at which
``mesh_tx_hdr_valid`` is high and ``mesh_tx_hdr_ready[c]`` is high, where ``c``
is the class code in bits 47:45 of ``mesh_tx_hdr``. The ready bits come from
flops and never depend on the header presented in the same clock, so you can
use them to choose which header to present. You must never present class codes
6 or 7. The block ignores bit 43 of the header, and sets it when the header uses
a VNA credit and clears it otherwise. Bit 44 selects VN0 or VN1.

``mesh_tx_hdr_ready[c]`` is high while region ``c`` of the transmit header
queue (10 entries) has room. For DRS (3) and NCB (5) it also needs a line entry
of that class's region of the transmit data queue (16 lines) that is free and
not yet reserved. Taking a DRS or NCB header reserves one line entry. Entries
freed by the link domain reach the ready bits through synchronizers, a few mesh
clocks after they are freed.

Lines follow their headers. The beats taken on ``mesh_tx_data`` are the lines of
the DRS and NCB headers taken, in the order in which the headers were taken,
with both classes sharing the one data port. Each line is two beats, the low
half (line bits 255:0) first and then bits 511:256. A beat transfers on an edge
at which ``mesh_tx_data_valid`` and ``mesh_tx_data_ready`` are both high.
``mesh_tx_data_ready`` is high while at least one line is owed, so the first
beat of a line can transfer at the earliest on the edge after its header. The
block does not tell you which line it expects, so you must present the lines in
header order.

The port takes one header per mesh clock and one beat per mesh clock. Under
line traffic that is one line per two mesh clocks while the queues have room.
How long such a burst lasts is derived in Hobby-LL performance.

Mesh receive port
-----------------

=========================  =========  =====  ============  ======================================================
Name                       Direction  Width  Clock         Meaning
=========================  =========  =====  ============  ======================================================
``mesh_rx_hdr_valid``      out        1      ``clk_mesh``  a header is on ``mesh_rx_hdr``
``mesh_rx_hdr``            out        48     ``clk_mesh``  header as received, bit 43 as set by the peer
``mesh_rx_hdr_ready``      in         6      ``clk_mesh``  bit ``c``: you can take a header of class ``c``
``mesh_rx_data_valid``     out        1      ``clk_mesh``  a beat is on ``mesh_rx_data``
``mesh_rx_data``           out        256    ``clk_mesh``  one half of a line
``mesh_rx_data_poison``    out        1      ``clk_mesh``  the line of this beat is poisoned
``mesh_rx_data_ready``     in         1      ``clk_mesh``  you can take a beat
=========================  =========  =====  ============  ======================================================

In each mesh clock the block presents at most one header, rotating over the
classes. It chooses the header in the clock before it presents it, among the
classes that have a header in the receive header queue and whose ready bit was
high at the rising edge that starts that clock. That is the edge before the one
at which the header is first presented, so a header can be presented for one
clock after its class's ready bit falls, and is not taken then. A header
transfers on an edge at which ``mesh_rx_hdr_valid`` is high and
``mesh_rx_hdr_ready`` is high for the class of the presented header.

If the ready bit of the presented class is low, the header is not taken, and in
the next clock the block may present a header of another class, or none. Note
that this differs from the usual valid and ready rule, under which a presented
transfer stays on the port until it is taken. Here ``mesh_rx_hdr`` can change
and ``mesh_rx_hdr_valid`` can fall without a transfer. This is what keeps a
stalled class from blocking the others. Because a class is presented only after
its ready bit was high, you must drive each ready bit from your own room for
that class and never from ``mesh_rx_hdr_valid`` or ``mesh_rx_hdr``. Headers of
one class come in the order in which they were received. The order between
classes is free.

Lines appear on ``mesh_rx_data`` in the order of the DRS and NCB headers
transferred on the header port, with both classes sharing the one data port.
Each line is two beats, the low half (line bits 255:0) first. The beats of a
line are presented only after its header has transferred, and a presented beat
stays on the port until it is taken. A beat transfers on an edge at which
``mesh_rx_data_valid`` and ``mesh_rx_data_ready`` are both high.

The block presents a DRS or NCB header only while fewer than eight lines are
owed on the data port, counting every line whose header has transferred and
whose second beat has not. This keeps each receive data region within its
credits plus the lines in flight. If you stop taking lines, the data headers
stop after eight, and headers of the other classes keep flowing.

``mesh_rx_data_poison`` is high on both beats of a poisoned line. A line is
poisoned when any of its data flits had the poison bit set, or when it was owed
for a header already delivered at the time of a link reset or a peer reset. Such
an owed line is delivered as zeros. Each poisoned line is counted once in
ERR_POISON.

The port delivers at most one header and one beat per mesh clock, so one line
per two mesh clocks while the receive queues hold lines.

Register port
-------------

==============  =========  =====  ===========  =================================================
Name            Direction  Width  Clock        Meaning
==============  =========  =====  ===========  =================================================
``cfg_req``     in         1      ``clk_cfg``  an access is requested
``cfg_write``   in         1      ``clk_cfg``  1 for a write, 0 for a read
``cfg_addr``    in         8      ``clk_cfg``  word address
``cfg_wdata``   in         32     ``clk_cfg``  write data
``cfg_ack``     out        1      ``clk_cfg``  the access is done
``cfg_rdata``   out        32     ``clk_cfg``  read data, valid while ``cfg_ack`` is high after a read
==============  =========  =====  ===========  =================================================

The port is a four-phase handshake. The number of clocks from ``cfg_req`` to
``cfg_ack`` is not fixed, so wait for ``cfg_ack``.

=====  ================================  ===========  ==============================================
Step   ``cfg_req``                       ``cfg_ack``  What happens
=====  ================================  ===========  ==============================================
1      rises, with ``cfg_write``,        low          you start an access
       ``cfg_addr`` and ``cfg_wdata``
       stable
2      high                              low          the block makes the access
3      high                              rises        the access is done, and ``cfg_rdata`` is valid
                                                      on a read
4      falls once you have seen          high         you end the access
       ``cfg_ack``
5      low                               falls        the block ends the access
6      may rise in the next clock        low          you may start the next access
=====  ================================  ===========  ==============================================

Registers
---------

The register map is the one in the Hobby-LL specification, section Registers.
Addresses are word addresses. A read of an unmapped address returns 0, and a
write to one is ignored. Bits outside the listed fields read as 0 and are
ignored on write.

=========  ===============  ======  ============  =====================================================
Address    Name             Access  Reset value   Contents
=========  ===============  ======  ============  =====================================================
0x00       ID               RO      0x484C4C03    block identifier, revision 3 (0x484C4C02 on
                                                  revision 2, 0x484C4C01 on revision 1)
0x01       CTRL             RW      0             bit 0: rate select, 0 for ``clk_lnk_f``, 1 for
                                                  ``clk_lnk_r``
0x02       STATUS           RO      0             bit 0: link ACTIVE; bit 1: receiver in RETRY_WAIT;
                                                  bit 2: replay in progress; bit 3: rate in use
0x03       RETRY_TIMEOUT    RW      128           bits 9:0, link clocks, at least ``2L + A + D + 2``
                                                  and ``2L + R + 3`` (Hobby-LL specification,
                                                  sections Replay and Receiver rules)
0x08       ERR_CRC          RC      0             flits received in error
0x09       ERR_RETRY        RC      0             RETRY_REQ flits sent
0x0A       ERR_REPLAY       RC      0             replays started, by a RETRY_REQ or by a stalled
                                                  acknowledge
0x0B       ERR_LOST         RC      0             unacknowledged flits lost at initialization
0x0C       ERR_POISON       RC      0             poisoned lines delivered on the receive mesh port
0x0D       ERR_PROTO        RC      0             acknowledges, retry requests or grants out of range
0x10-0x1B  CREDIT_LIMIT     RW      4             bits 4:0, the limit of pool (address - 0x10),
                                                  VN0 and VN1 pools
0x1C       CREDIT_LIMIT     RW      12            bits 4:0, the limit of the VNA pool (pool 12)
=========  ===============  ======  ============  =====================================================

RO registers ignore writes. The error counters (RC) are 16 bits wide and
saturate, and a write of any value clears them. A read of a counter or of
STATUS returns a copy kept in the register domain, which follows the link
domain (the mesh domain for ERR_POISON) within about ten clocks of either
domain. A register reset clears every counter. ERR_POISON counts in the mesh
domain, so a mesh reset also clears it, while a link reset alone leaves the
counters of the link domain as they are.

CTRL bit 0 is the rate-select flop itself. It is written only by a register
write and is reset only while ``rst_lnk_n`` and ``rst_cfg_n`` are both
asserted. STATUS bit 3 shows the rate that the switch has in use, which follows
CTRL bit 0 a few link clocks after a write.

The link domain works from its own shadow copies of CREDIT_LIMIT and
RETRY_TIMEOUT. A write to any of these registers sends all of them to the
shadows in one transfer, a few clocks later, and the registers not written
carry the values already in use, so only the written value changes. Every
acknowledged write reaches the link, and a read returns the value in use once
the transfer of the last write has completed. These registers, a pending
transfer and the shadows are reset only while ``rst_lnk_n`` and ``rst_cfg_n``
are both asserted, so a reset of one domain alone leaves the limits and the
timeout as you wrote them.

Revision 1 is every part whose ID reads 0x484C4C01: the levels ``hobby_ll``
and ``hobby_ll_g12``, whatever release built them. It resets the
CREDIT_LIMIT and RETRY_TIMEOUT registers and a pending transfer with the
register reset alone, while the shadows keep their values.
After a register reset alone those registers read their reset values while
the link keeps using the values written before. The first write to any of
them then sends every register, so every limit not written and the timeout
return to their reset values in the link, and a write that was acknowledged
but not yet sent is dropped. The Hobby-LL specification, section Reset of
one domain, gives a case that overruns a receive header region, and Hobby-LL
integration, section Revisions, gives the rule for these parts.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Logic of a domain that is not being reset sees the other
domain's reset through two flops of its own clock, so the side of a two-clock
queue in that domain enters reset at the second edge of its clock after the
assertion. The logic behind a port leaves reset two or three clocks of its
domain after the reset input rises. A two-clock queue is in reset while either
of its domains is.

=================================  =====================================================  ==============================================
Reset asserted                     Logic in reset                                         What is kept
=================================  =====================================================  ==============================================
``rst_lnk_n`` alone                link domain, both sides of every two-clock queue,      mesh domain state, registers, shadows,
                                   the link-side staging FIFO, staged transmit            rate-select flop
                                   headers and repacking buffer. The mesh side of
                                   the queues enters reset at the second mesh clock
                                   edge after the assertion.
``rst_mesh_n`` alone               mesh domain, both sides of every two-clock queue,      link state, sequence numbers, retry buffer,
                                   the link-side staging FIFO, staged transmit            transmit credits, registers
                                   headers and repacking buffer. The link side of the
                                   queues, the staging FIFO, the staged headers and
                                   the repacking buffer enter reset at the second
                                   link clock edge after the assertion.
``rst_cfg_n`` alone                register domain but for the registers kept, and        CTRL, RETRY_TIMEOUT, CREDIT_LIMIT, a pending
                                   every error counter is cleared                         transfer, shadows, the link and its traffic
``rst_lnk_n`` and ``rst_cfg_n``    as for each alone, and also the rate-select flop       mesh domain state
                                   (to ``clk_lnk_f``), RETRY_TIMEOUT, CREDIT_LIMIT, a
                                   pending transfer and the shadows
=================================  =====================================================  ==============================================

A reset of one domain removes whole messages and never splits a header from its
line. The table gives what happens to a message in each stage when a reset of
one domain is asserted in mid-traffic. A register reset alone loses no message.
On revision 1 it also resets RETRY_TIMEOUT, CREDIT_LIMIT and a pending
transfer, but not the shadows (section Registers).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage of the message
     - ``rst_lnk_n`` alone
     - ``rst_mesh_n`` alone
   * - header or line in the transmit queues
     - removed
     - removed
   * - transmit data header taken, line still owed by the mesh stop
     - the owed line is accepted after the reset and discarded, ahead of any new line
     - forgotten, with the mesh stop's own state
   * - header staged on the link side
     - removed
     - removed
   * - sent on the link and not acknowledged
     - lost, unless the peer has already accepted it
     - kept, and replayed if needed
   * - data message started on the link
     - abandoned, and the peer finishes the line as poisoned
     - finished, with its remaining data flits poisoned and zero
   * - flit arriving at the PHY receive port
     - ignored while the link domain is in reset
     - used for its acknowledge, credit return and sequence number, while its headers are dropped and their credits granted again
   * - headers and lines in the staging FIFO, the repacking buffer and the receive queues
     - removed
     - removed, and their credits granted to the peer again
   * - data flits of a removed header still on the link
     - not accepted, because the link restarts
     - dropped
   * - receive data header delivered, line not yet delivered
     - the line is delivered poisoned and zero, ahead of any new line
     - forgotten, with the mesh stop's own state

After a link reset the block restarts with INIT flits. The peer, on receiving
an INIT flit with ``seen`` clear, counts its own unacknowledged flits in its
ERR_LOST and frees them, sets its credits and grants to zero, and finishes a line
that it was receiving as a poisoned line. Credits start at zero at both ends and
are granted again from the free entries. The same happens in this block when
its peer resets. It then keeps and delivers every header and line that its
queues hold, and grants only what is free.

Every port holds its valid and ready outputs low and accepts no transfer while
the logic behind it is in reset, and accepts a transfer in the first clock after.
A port whose own domain is being reset drops these outputs as soon as its reset
is asserted, without waiting for a clock edge. A port whose own domain is not
being reset (the mesh ports after ``rst_lnk_n`` alone) drops them at an edge of
its own clock, within two of its clocks of the assertion.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Held low while
     - First access after the reset
   * - ``phy_tx_valid``
     - the link domain is in reset, from the assertion of ``rst_lnk_n``
     - an INIT flit leaves in the first link clock after
   * - ``phy_rx_valid`` (input)
     - the link domain is in reset, and flits are ignored
     - flits are ignored for ``RETRY_TIMEOUT`` link clocks after the link domain leaves reset (Hobby-LL specification, section Link initialization)
   * - ``mesh_tx_hdr_ready``, ``mesh_tx_data_ready``
     - the mesh domain or the queues are in reset, from the assertion of ``rst_mesh_n``, or from an edge of ``clk_mesh`` within two mesh clocks of the assertion of ``rst_lnk_n`` alone
     - a header or beat presented in the first clock in which its ready is high transfers
   * - ``mesh_rx_hdr_valid``, ``mesh_rx_data_valid``
     - the mesh domain or the queues are in reset, from the assertion of ``rst_mesh_n``, or from an edge of ``clk_mesh`` within two mesh clocks of the assertion of ``rst_lnk_n`` alone
     - a header or beat can transfer in the first clock in which it is presented
   * - ``cfg_ack``
     - the register domain is in reset, from the time step in which ``rst_cfg_n`` asserts, also at power-up when the acknowledge flop starts unknown
     - a ``cfg_req`` raised in the first clock after is served

Because the queues are in reset while either domain is, the mesh ports stay
quiet during a link reset alone, from the second mesh clock edge after the
assertion until the queue reset has been released in the mesh domain.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - lines of DRS and NCB for the one data port of a direction
     - Header order decides, that is the order in which the headers were taken (transmit) or delivered (receive).
   * - headers of several classes ready on the receive port
     - One is presented per mesh clock, rotating over the eligible classes. The order between classes is free, and within a class it is kept.
   * - a credit return and a debit of the same pool in one link clock
     - Both apply, so the count becomes count + returned - debited. The pick of that clock tests the count held before the return.
   * - a grant that would raise a pool above the transmitter's own limit
     - The grant is clipped to the limit and counted in ERR_PROTO.
   * - a RETRY_REQ and the acknowledge of the same flit
     - Both are tested against the window held before the flit. A RETRY_REQ in the window sets the oldest unacknowledged number to its ``S``, and the acknowledge then moves nothing. A RETRY_REQ outside the window starts no replay, and an acknowledge in the window is then taken. The flit counts one protocol error if either lies outside the window.
   * - a RETRY_REQ or an acknowledge due while new flits wait
     - Both come ahead of new flits. The RETRY_REQ is sent in the next free header-flit slot of the output once the block is ACTIVE.
   * - a CREDIT_LIMIT or RETRY_TIMEOUT write acknowledged just before a register reset alone
     - The write reaches the link, and the register keeps the written value. On revision 1 the write is dropped unless its transfer had started.
   * - a register write during a rate change
     - The last write wins. The switch follows the rate-select flop and ends at the rate of the last write. Flits lost while the clock changes are replayed.
   * - a counter write and an event of that counter in the same clock of the counter's domain
     - The clear wins and the event is not counted.
   * - a counter read near a write or an event
     - The read returns the copy, which can still show the value from before the clear or the event for about ten clocks.
   * - a reset of one domain in mid-traffic
     - As in the tables of section Resets.
   * - a header whose class region is full
     - ``mesh_tx_hdr_ready`` for its class is low and the header waits. Headers of other classes still transfer.
   * - a header taken on the edge at which its region's last entry is freed
     - The header takes the entry that the ready bit announced and is never written into a full region. The freed entry raises the ready bit a few mesh clocks later.
   * - a transmit beat presented together with its header
     - The beat transfers only on a later edge, once its line is owed.

Test ports
----------

=================  =========  =====  ============  ==================================================
Name               Direction  Width  Clock         Meaning
=================  =========  =====  ============  ==================================================
``test_mode``      in         1      static        1 selects ``clk_scan`` on every clock tree
``scan_en``        in         1      ``clk_scan``  1 shifts the scan chains
``scan_in``        in         16     ``clk_scan``  chain inputs, bit ``i`` for chain ``i``
``scan_out``       out        16     ``clk_scan``  chain outputs, bit ``i`` for chain ``i``
=================  =========  =====  ============  ==================================================

In functional use you must hold ``test_mode`` and ``scan_en`` low. The scan
chains are stitched after placement, so the RTL drives ``scan_out`` with zeros.
