Hobby-LL performance
====================

The link, not the mesh ports, sets the sustained rate of Hobby-LL. Each
direction of the link carries one 192-bit flit per link clock, of which 176 bits
are payload. The mesh ports move one header and one 256-bit beat per mesh clock
in each direction, which is one 64-byte line per two mesh clocks. That rate
holds for a burst while the queues have room or lines, and this document
derives how long such a burst lasts.

Link rate
---------

A data flit carries 171 bits of a line, so a 512-bit line takes three data
flits. Each header flit holds at most one header of each class, so a stream of
one data class needs one header flit and three data flits per line, which is
four link clocks. A stream that mixes DRS and NCB can put one header of each in
a header flit, followed by six data flits, which is 3.5 link clocks per line.

============================  ==============  ==============  ==============
Figure                        ``func_f``      ``func_f``,     ``func_r``
                                              G12
============================  ==============  ==============  ==============
link clock                    1.125 GHz       1.25 GHz        750 MHz
payload rate                  198 Gb/s        220 Gb/s        132 Gb/s
one class, per line           4 link clocks,  4 link clocks,  4 link clocks,
                              3.56 mesh       3.2 mesh        5.33 mesh
                              clocks          clocks          clocks
one class, line data          144 Gb/s        160 Gb/s        96 Gb/s
DRS and NCB mixed, per line   3.5 link        3.5 link        3.5 link
                              clocks, 3.11    clocks, 2.8     clocks, 4.67
                              mesh clocks     mesh clocks     mesh clocks
DRS and NCB mixed, line data  165 Gb/s        183 Gb/s        110 Gb/s
mesh port, per line           2 mesh clocks   2 mesh clocks   2 mesh clocks
mesh port, line data          256 Gb/s        256 Gb/s        256 Gb/s
============================  ==============  ==============  ==============

One line per two mesh clocks is therefore the rate of the mesh ports, not of
the link. A sustained line stream runs at the link's rate, and the ports reach
their own rate only in bursts.

Transmit burst
--------------

A burst into empty transmit queues runs at one line per two mesh clocks until
the queues of its class are full. For one class, the transmit header queue
region holds 10 headers and the staged class queue holds ``STAGE_DEPTH`` (6 as
built) more, so the header side holds 16 headers before the link takes any. The
data region holds 16 lines, so a burst of one class holds ``C`` = 16 lines, and
a burst that mixes DRS and NCB holds 32.

While the burst runs, the link drains one line per ``p`` mesh clocks (3.56 in
``func_f`` and 5.33 in ``func_r`` for one class, 3.11 and 4.67 for DRS and NCB
mixed) after a start delay ``d``, which
is the time for the first line to cross to the link side, be picked, and for the
freed entry to cross back. The mesh stop adds one line per two mesh clocks, so a
burst of ``N`` lines fits while

    ``N = C + (2N - d) / p``,

that is ``N = (C - d / p) / (1 - 2 / p)``.

The start delay is estimated from the synchronizers and pipeline stages at about
11 mesh clocks in ``func_f`` and 14 in ``func_r``. It has not been measured.

=====================================  ==========  =================  =================
Burst                                  ``C``       ``func_f``         ``func_r``
=====================================  ==========  =================  =================
one class, link stalled                16          16 lines           16 lines
one class, link draining               16          about 29 lines     about 21 lines
DRS and NCB mixed, link stalled        32          32 lines           32 lines
DRS and NCB mixed, link draining       32          about 80 lines     about 51 lines
=====================================  ==========  =================  =================

With the link stalled, one class alone takes a burst of 16 lines at the full
port rate. At the reset credit limits one class has 16 credits (its own VN pool
of 4 and VNA's 12), so such a burst needs no credit return from the peer.

Receive burst
-------------

The receive data queue has 32 lines per region, but a line waits there only
while its header holds a credit, so at most the credits that can target a class
are waiting when the mesh stop holds its ready signals low. That is 20 lines at
the reset limits (VN0 4, VN1 4 and VNA 12) and at most 21 under the limit rule.
The mesh stop then takes one line per two mesh clocks. Headers are taken at up
to one per mesh clock, so their credits return to the peer ahead of the lines,
and the peer refills at the link's rate after one credit round trip. A burst
from full receive queues therefore lasts at least ``C`` = 20 lines of one class
at the reset limits (16 when the peer uses one VN only), and longer by the same
formula as on the transmit side once the refill arrives.

Staging tokens
--------------

The receiver's staging FIFO has 8 entries. It takes up to three headers from one
flit and writes one header per link clock to the receive header queue. The
transmitter keeps a token count ``T`` that models its fill. Each link clock, as
a flit with ``h`` headers leaves, ``T`` becomes ``max(T - 1, 0) + h``, and such a
flit may leave only while that sum is at most 8. Replayed HDR flits are held to
the same rule, and NULL flits are sent while one waits.

Both ends run at the same link rate and the FIFO drains exactly one header in
every clock in which it holds one, so ``T`` follows the FIFO's fill, shifted by
the fixed delay of the link. A flit that the receiver drops leaves ``T`` higher
than the fill, which errs on the safe side. Over any ``n`` link clocks the
transmitter can send at most ``n + 8`` headers, so the long-run header rate is
one per link clock, which is the rate at which the receive header queue is
written. Starting from an empty FIFO, three-header flits raise ``T`` to 3, 5 and
7, a two-header flit then brings it to 8, and from there one header per clock
leaves. The rule costs nothing under line traffic, where a data flit carries no
header and lowers ``T``. In ``func_f`` the transmit mesh port supplies at most
one header per mesh clock, 0.89 per link clock, so the token rule never limits
it. In ``func_r`` one header per link clock is below the port's 1.33, so a
header-only stream is limited by the link.

Acknowledge latency
-------------------

The specification requires at most eight link clocks from a flit on the receive
pins to the first transmitted flit that acknowledges it, with no other transmit
traffic. The pipeline is budgeted at three link clocks in the receive path up to
the new expected sequence number, and three in the transmit path from there to
the pins. Counted in link clock edges, as ``ack_latency_clk`` is (section
Measured figures), the path from the capture in stage 1 to the load of the
output register in stage 6 takes five.

===========================================================  ===========
Stage                                                        Link clock
===========================================================  ===========
flit captured in the input register                          1
CRC data term                                                2
CRC seed term, compare, accept, new ``rx_expected``          3
acknowledge field taken into the next flit                   4
flit assembly and CRC                                        5
output register, flit on the transmit pins                   6
one clock held for a flit already committed to the output    7
requirement                                                  8
===========================================================  ===========

Only header flits carry an acknowledge, so under traffic an acknowledge also
waits behind the data flits of a message in progress. The bound applies without
contention.

Measured figures
----------------

The testbench prints these figures, and the specification's bounds apply.
The measured values are those of the sign-off command's bench check on the
RTL of commit 670e85a.

=====================  ===========  ==================================================  ============  ==========
Figure                 Run          What is counted                                     Bound         Measured
=====================  ===========  ==================================================  ============  ==========
``tx_flit_pct``        workload     link clocks with a payload flit sent, over at       at least      100.00
                                    least 2,000 steady-state link clocks                99.5
``rx_flit_pct``        workload     link clocks on which the peer model sent a          at least      100.00
                                    payload flit, as the block's credits and            99.5
                                    acknowledges allowed, over the same window
``mesh_tx_line_clk``   burst        mesh clocks per line accepted on the transmit       at most 2.0   2.00
                                    mesh port, over a burst of at least 16 lines
                                    into empty queues
``mesh_rx_line_clk``   burst        mesh clocks per line delivered on the receive       at most 2.0   2.00
                                    mesh port, over a burst of at least 16 lines
                                    from full queues
``ack_latency_clk``    ack          largest number of link clock edges from the edge    at most 8     5
                                    that captures a flit from the receive pins to the
                                    edge that loads the first flit that acknowledges
                                    it onto the transmit pins, with no other transmit
                                    traffic
=====================  ===========  ==================================================  ============  ==========

A payload flit is an HDR flit that carries at least one header, or a data
flit. A flit that carries only a credit return or an acknowledge is not
payload.

The line figures measure the rate of a burst, not its start. Each counts the
mesh clocks from the edge where the burst's first beat transfers to the edge
where its last beat transfers, plus one, and divides by the number of lines.
At one beat per mesh clock the figure is exactly 2.0. The clocks from the
readies rising to the first beat (about seven on the receive port, from full
queues) are a start latency, which the testbench prints separately.
