Run 21: the RETRY_TIMEOUT bound, G12's trees and release 1.6
============================================================

The replay on a stalled acknowledge fired on a link without errors when
RETRY_TIMEOUT stood just above the RETRY_REQ round trip, the only lower bound
that the specification gave. The acknowledge of a lone flit can wait behind
six data flits of the peer, so it comes back later than a REPLAY_START does.
The specification now bounds RETRY_TIMEOUT by the acknowledge round trip,
``2L + A + D + 2``, which is ``2L + 13`` between two Hobby-LL ends, and the RTL
is unchanged. The same run lays out G12's revision 3 again without the delay
buffer after its root gates, adds a reset in test mode to the bench, and
makes release 1.6.

The bound in the bench
----------------------

Case ``ack_round_trip`` of the ``window`` run sends no error over a channel
latency of 7 and then 2 link clocks, and times the peer's DRS and NCB lines so
that each lone flit of the block waits behind six data flits. The bench's
peer has A = 0 and D = 6, and L is the channel plus half a clock, so the case
writes ``2c + 9``. Swept at seeds 1 to 5 at both periods, the block replayed
at ``2c + 8`` and never at ``2c + 9``. ``make LEVEL=hobby_ll_eco1
bench-old-bound`` writes one above the RETRY_REQ round trip instead, and the
case failed there as it must:

.. code-block:: text

   ERROR window: case ack_round_trip: channel latency 7: block sent REPLAY_START from 0 on a link without errors with RETRY_TIMEOUT 16, 22 link clocks after flit 0 left its pins.
   ERROR window: case ack_round_trip: channel latency 7: ERR_REPLAY reads 26
   bench-old-bound: the block replays on a link without errors at the old bound

Between two blocks
------------------

``tests/pair/hobby_ll_ack_bound_tb.sv`` joins two revision 3 blocks through a
channel of ``c`` flops each way (L = c + 1). End B sends DRS and NCB lines
back to back, and end A sends a single header now and then, with its header
ready opening in bursts so that its flits are often alone on the link. Without
the bursts A sends a credit return every few clocks, its stall count restarts
at each acknowledge, and the worst case hardly ever comes up. Over 16 seeds of
30,000 link clocks:

===  ===  ===============  ====================  ==========================
c    L    RETRY_TIMEOUT    Runs with a replay    Lone waits of ``2L + 11``
===  ===  ===============  ====================  ==========================
7    8    29 (2L + 13)     0 of 16               288
7    8    28               16 of 16              27
7    8    26 and below     16 of 16              0
2    3    19 (2L + 13)     0 of 16               420
2    3    18               16 of 16              16
===  ===  ===============  ====================  ==========================

The longest wait of a lone flit for its acknowledge was ``2L + 11`` in every
run, which is ``2L + A + D`` with a Hobby-LL end's A of 5 and D of 6. At the
bound, 16 seeds of 300,000 link clocks each also ran without a replay, and
at c = 0 and c = 15 (8 seeds each) no run replayed at ``2L + 13``, while 8 of
8 and 4 of 8 did at ``2L + 12``. From ``2L + 10`` down the replays become
storms of about a thousand per end, yet every message was still delivered.
``make LEVEL=hobby_ll_eco1 pair-ack-bound`` repeats the first five rows at
four seeds each and passed:

.. code-block:: text

   ack_bound: PASS channel 7, RETRY_TIMEOUT 29 (2L + 13+0): 4 of 4 runs without a replay, expected all, 3 s
   ack_bound: PASS channel 7, RETRY_TIMEOUT 28 (2L + 13-1): 0 of 4 runs without a replay, expected none, 3 s
   ack_bound: PASS channel 2, RETRY_TIMEOUT 19 (2L + 13+0): 4 of 4 runs without a replay, expected all, 3 s
   ack_bound: PASS channel 2, RETRY_TIMEOUT 18 (2L + 13-1): 0 of 4 runs without a replay, expected none, 3 s

Only Verilator at 888.9 ps ran the two-block bench.

Reset in test mode
------------------

Mutant 17 of the sign-off draw holds ``u_both_cfg_rst_sync`` released in test
mode and survived release 1.5, since no run drove ``test_mode``. The
``registers`` run now writes CTRL, RETRY_TIMEOUT and every CREDIT_LIMIT,
resets the link and register domains together on ``clk_scan`` in test mode,
and reads the reset values back. On a copy of the RTL with that bypass held
released it failed with ``RETRY_TIMEOUT reads 682, expected 128``, and on one
with the link and register synchronizers held released with ``phy_tx_valid
still high 1 ps after rst_lnk_n asserts in test mode``. Once ``clk_scan``
toggled in every run, the sign-off ``bench`` check failed on the design
file's null period for it, and the design files of both levels now give
10 ns.

With both cases, all twelve runs passed at seeds 1 and 2 at both periods,
``make bench-seeds`` passed 160 of 160 runs at each level, and ``make
bench-seeds-4state`` with seed 1 passed all twelve runs in the four-state
simulator at each level's period. ``make LEVEL=hobby_ll_eco1 mutant-proofs`` ran the
four older survivors on revision 3, and each ended undecided after about
880 s of its 900 s budget.

G12's trees
-----------

Revision 3 of G12 took the delay buffer after its link and mesh root gates
from revision 1, where it brought the trees 10 ps later to meet the base.
On revision 3 it made them late instead. ``flow/levels/hobby_ll_g12_eco1.tcl``
drops it, and the trial layout, timed on the sign-off command's parasitics,
gave:

==============================  ==============  ==============
Mean arrival against the base   With buffer,    Without
                                run 20
==============================  ==============  ==============
link, ``func_f``, SS / FF       +7.4 / +2.8     -4.4 / -4.9
link, ``func_r``, SS / FF       +11.5 / +5.0    -3.3 / -4.9
mesh, SS / FF                   +19.7 / +12.9   +6.9 / +4.0
==============================  ==============  ==============

Setup slack at SS fell from +36.3 ps to +21.3 ps and the hold buffers rose
from 2,462 to 2,864, both within their targets. The release built the same
final DEF byte for byte, and the arrivals above are the release's.

Release 1.6
-----------

``make signoff`` of commit 1b79428 from a clean clone with an empty build
folder ran from 04:28 to 06:09 (6,052 s) and exited 0. Both final DEFs equal
those of the development build.

.. code-block:: text

   SIGNOFF PASS hobby_ll_eco1: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hobby_ll_g12_eco1: 31 passed; not applicable: frozen, antenna, levels
   step check-arrivals-g12-eco1: passed in 0 s
   release: make signoff exited 0 at 06:09:15

==========================  ===============  ===============
Figure                      Base grade       G12
==========================  ===============  ===============
Setup slack, SS, func       +19.9 ps         +21.3 ps
Setup slack, SS, shift      +242.2 ps        +198.4 ps
Hold slack, FF, func        +13.0 ps         +13.8 ps
Hold slack, FF, shift       +7.0 ps          +13.8 ps
IR drop                     2.75%            2.88%
Power, workload             112.95 mW        120.04 mW
Mutants, first draw         29 of 30, 1      29 of 30
                            set aside
Mutants, control draw       17 of 20         17 of 20
Lines, branches             99.25%, 98.73%   99.50%, 98.89%
==========================  ===============  ===============

The record check passed its 26 items at each level against ``signoff.csv``,
so no row was renewed. The base grade's run set mutant 24 aside by
its rule for idle RAM pins, unused reads, word order or scan mode, without a
proof, and G12's run kept it as a survivor.

Not run: the two-block bench at 800 ps and in the four-state simulator,
``make bench-seeds-4state`` beyond seed 1, and a test that makes a replay
from the peer outlast RETRY_TIMEOUT.

CI
--

``.ci/run`` from a clean clone of commit 3f64ea9 with an empty home folder
exited 0 in 548 s, with all six steps passed.
