Run 22: the RETRY_REQ bound of RETRY_TIMEOUT between two blocks
===============================================================

Hobby-LL specification, section Receiver rules, now bounds RETRY_TIMEOUT
from below by ``2L + R + 3`` link clocks, where ``R`` is the peer's time from
taking a RETRY_REQ in to sending its REPLAY_START (8 for a Hobby-LL end) and
the 3 is the block's own. Between two Hobby-LL ends that is ``2L + 11``, which
the acknowledge bound of section Replay, ``2L + 13``, covers. The RTL is
unchanged, and this run has no layout: the layouts and sign-off figures are
those of run 21.

The two-block bench at each level's period
-------------------------------------------

``tests/pair/hobby_ll_ack_bound_tb.sv`` takes the half period of
``clk_lnk_f`` from ``+link_f_half_ps``, and ``make pair-ack-bound`` passes the
level's period, so the base grade runs at 888 ps and G12 at 800 ps. Both passed
on revision 3:

.. code-block:: text

   ack_bound: clk_lnk_f period 800 ps
   ack_bound: PASS channel 7, RETRY_TIMEOUT 29 (2L + 13+0): 4 of 4 runs without a replay, expected all, 2 s
   ack_bound: PASS channel 7, RETRY_TIMEOUT 28 (2L + 13-1): 0 of 4 runs without a replay, expected none, 2 s
   ack_bound: PASS channel 2, RETRY_TIMEOUT 19 (2L + 13+0): 4 of 4 runs without a replay, expected all, 2 s
   ack_bound: PASS channel 2, RETRY_TIMEOUT 18 (2L + 13-1): 0 of 4 runs without a replay, expected none, 2 s

At 800 ps the longest lone acknowledge wait of end A was again ``2L + 11``
(27 and 17 link clocks) in every run at the bound. The base grade's runs at
888 ps passed as well.

The RETRY_REQ bound
-------------------

``make pair-request-bound`` runs the same bench with end B at the RETRY_TIMEOUT
under test, end A at ``2L + 13``, and the first sequenced flit to end B at or
after link clock 2,000 + 1,000 x seed corrupted. It passed at both levels'
periods:

.. code-block:: text

   ack_bound: PASS channel 7, RETRY_TIMEOUT at end B 27 (2L + 11+0): 4 of 4 runs with one RETRY_REQ for the corrupted flit, expected all, 1 s
   ack_bound: PASS channel 7, RETRY_TIMEOUT at end B 26 (2L + 11-1): 0 of 4 runs with one RETRY_REQ for the corrupted flit, expected none, 1 s
   ack_bound: PASS channel 2, RETRY_TIMEOUT at end B 17 (2L + 11+0): 4 of 4 runs with one RETRY_REQ for the corrupted flit, expected all, 1 s
   ack_bound: PASS channel 2, RETRY_TIMEOUT at end B 16 (2L + 11-1): 0 of 4 runs with one RETRY_REQ for the corrupted flit, expected none, 1 s

At ``2L + 11`` each of the 16 runs ended with ERR_CRC 1 and ERR_RETRY 1 at
end B and ERR_REPLAY 1 at end A, and end A sent its REPLAY_START 8 link clocks
after taking the RETRY_REQ in. At ``2L + 10`` every run failed on repeated
requests: the two ends sent 4 to 74 RETRY_REQ flits in the 10,000 link clocks
after the one corrupted flit, and every message was still delivered. A first
run of the base grade at ``2L + 10``, channel 7, seed 2, reads:

.. code-block:: text

   ERROR: end B counted 10 flits in error, expected 1
   ERROR: end B sent 20 RETRY_REQ flits (ERR_RETRY 20) for one corrupted flit, expected 1
   ERROR: end A replayed 20 times, expected 1

Before the bench took the mode, a copy of it with end B at ``2L + 9`` also
repeated its requests at both channels. A peer with another ``R`` was not
run.

Other runs
----------

- ``make bench-old-bound`` at both levels failed case ``ack_round_trip`` as it
  must, and the ``window`` run at seed 1 passed at each level's period, after
  the case's note was renamed.
- ``scripts/run_ack_bound.py --period 0.1`` failed on the period, and
  ``make pair-ack-bound LINK_F_PERIOD_PS=abc`` failed on the empty period.

Only Verilator ran the two-block bench.
