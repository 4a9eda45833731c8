Run 20: revision 3 and release 1.5
==================================

Revision 3 mends four faults that revisions 1 and 2 share: a lost tail flit
at a rate change is never recovered, a reset of one domain alone reaches the
other domain's flops asynchronously through the queue flush, RETRY_REQ
repeats too early, and ``cfg_ack`` stays high after ``rst_cfg_n`` asserts.
The mends are ``eco/revision3_rtl.patch`` on top of ECO 1's patch, and both
hand-off levels, ``hobby_ll_eco1`` and ``hobby_ll_g12_eco1``, are laid out
afresh from the patched copy. This run covers the bench and model work, three
layouts of each level, and the release's ``make signoff``.

The bench
---------

The revision 3 bench (``eco/revision3_tb.patch``) adds the peer's replay on a
stalled acknowledge, its check of the RETRY_REQ interval, the cases
``lost_header`` and ``lossy_traffic`` of ``rate``, ``request_after_init`` of
``peer_init``, ``request_slot_wait`` of ``crc``, and the check that
``cfg_ack`` falls in the time step in which ``rst_cfg_n`` asserts. All twelve
runs passed on revision 3 at seeds 1 and 2 at both periods in Verilator, and
six of them at seed 1 in the four-state simulator. ``make LEVEL=hobby_ll_eco1
bench-revision2`` ran the five runs that hold the new cases on revision 2 at
888.9 ps, and each failed as expected:

.. code-block:: text

   [4521.833 ns] ERROR crc: case request_slot_wait: peer: far end repeated a retry request 97 link clocks after the last, RETRY_TIMEOUT is 98
   [42.960 ns] ERROR cfg_ack is 1 when rst_cfg_n asserts at power-up and not low in the same time step
   [867.960 ns] ERROR cfg_ack is 1 when rst_cfg_n asserts in a read with cfg_req held and not low in the same time step
   [4335.791 ns] ERROR rate: case lost_header: block never replayed its stalled acknowledge
   [7512.617 ns] ERROR rate: case lossy_traffic: 2 messages of the block and 0 of the peer not delivered 392 link clocks after the change to rate 0 at the end of a burst
   [3185.393 ns] ERROR peer_init: case request_after_init: peer: far end repeated a retry request 1 link clocks after the last, RETRY_TIMEOUT is 57
   [2365.769 ns] ERROR block did not replay its stalled window within 1605 link clocks
   run_bench: 0 of 5 runs passed (verilator, 0.8889 ns)

Revision 2 also fails the ID check of ``reset_cfg``, since it reads
0x484C4C02.

The first run of the target wrote its results under the wrong folder,
because its folder variable was expanded before the checks' folder was set.
With the variable made recursive, a second run wrote them under
``build/checks/hobby_ll_eco1/bench_revision2`` and gave the same failures.

Before the bench followed the new rules, the first run of the old bench on
revision 3 failed in ``window`` (the stall replay of the withheld window) and
in ``reset_link`` and ``reset_cfg`` (the mesh ports now fall at a mesh clock
edge after ``rst_lnk_n`` alone), as the new rules expect.

The message model
-----------------

``make -C model no-stall-replay`` runs the message model with the vanished
flit and without the replay on a stalled acknowledge, and found the deadlock
(liveness violated, 932,787 states, 23 s). With the rule the model first
stopped on a replay that read a ring entry that an acknowledge had freed.
The block keeps every sent copy until a new flit overwrites it, so the model
now does the same, and it passes at a fault budget of one (7,993,589 states,
215 s). With two faults it did not finish within 300 s, and ``early-timeout``
no longer finds its fault within 300 s (30.7 million states or more).

Crossings
---------

The reset entry of scheme ``other`` was narrowed to one entry per reset. On
revision 3's placed layout the ``crossings`` check passed with them. On
revision 1's placed layout, with the same entries, it failed:

.. code-block:: text

   fail unlisted/func_r: 1819 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous)
     to u_regs.u_timeout_icg.u_cell.ENA (clk_cfg), rst_lnk_n (asynchronous) to
     u_mesh_tx.u_stage_icg.u_cell.ENA (clk_mesh)
   SIGNOFF FAIL xing_base (not signed off): 0 passed; failed: crossings

Of the unlisted crossings, 1,728 per mode run from ``rst_lnk_n`` into
``u_mesh_rx`` and ``u_mesh_tx``, the fault that revision 3 removes, and 91
from ``rst_cfg_n`` into registers that only revision 2 moved to the reset of
both domains.

Layouts
-------

==================================  ===========  ===========  ===============================
Layout                              Base grade   G12          Result
==================================  ===========  ===========  ===============================
1: patched RTL, old constraints     -103.6 ps    -107.5 ps    only ``rst_cfg_n`` to ``cfg_ack``
                                                              failed, required at 0 ps
2: bound of 4000 ps on that path    +11.5 ps     +25.7 ps     die 0.27 um wider, north pins
                                                              moved, abstract changed
3: core frozen at 3631 x 364        +18.0 ps     +29.9 ps     abstract and pin tables equal
==================================  ===========  ===========  ===============================

The slacks are the router's own worst setup figures after the repair stage.
The first layouts showed that ``cfg_ack``, now gated with the synchronized
register reset, makes a path from ``rst_cfg_n`` that the port's 2000 ps
output delay left with nothing: the reset bound of 2000 ps minus that delay.
The bound for that path became 4000 ps. The second layouts sized the core
from revision 3's cell area (5,352 um2 against 5,341) and came out five sites
wider, which moved every pin of the north edge. The core of the first RTL
was then written into the settings, and the third layouts rebuilt the
abstract and both pin tables byte for byte, at 52.07% starting utilization.

The third layouts were built twice, once in the development folder and once
from a clean clone of commit bce17d9. Their final DEFs were byte for byte
equal. Their sign-off figures, written with ``--record`` from the checks
size, placement, routing, slack, sdc, constrained, exceptions, bench and
power, are the rows of ``signoff.csv``:

==========================  ===============  ===============
Figure                      Base grade       G12
==========================  ===============  ===============
Setup slack, SS, func       +19.9 ps         +36.3 ps
Setup slack, SS, shift      +242.2 ps        +201.5 ps
Hold slack, FF, func        +13.0 ps         +12.6 ps
Hold slack, FF, shift       +7.0 ps          +14.3 ps
Placed cells                42,033           42,730
Wire length                 367,377 um       357,309 um
Power, workload             112.95 mW        119.86 mW
==========================  ===============  ===============

Release 1.5
-----------

``make signoff`` ran in a clean clone of the project beside the sign-off
command's lock folder. The clone was made at commit bce17d9, where make
built both levels' layouts, views and switch results into its empty build
folder; it was then moved to commit 97590ac, which adds the hand-off files
that those views gave, the bench patch, the message model, one make target
and documents, and ``make signoff`` started there at 23:25. The record rows
of commit bcc5ed0 were pulled in at 23:34, before the sign-off runs began.
make found every layout stage up to date, built the switch results again,
and ran both levels side by side, the base grade on cores 0 to 6 and G12 on
7 to 14. It exited 2 after 5,149 s.

==========================  ===========  ===========
Step                        Base grade   G12
==========================  ===========  ===========
Switch results done         23:57        00:01
Sign-off run                2,323 s      2,461 s
Its ``clocks`` check        1,655 s      1,805 s
Own checks                  283 s        291 s
Their fault cases           103 s        118 s
Final proof and fault       97 s         94 s
Level ends                  00:44        00:51
==========================  ===========  ===========

.. code-block:: text

   hobby_ll_eco1 (--release)
   PASS  rebuilt      16 of 16 items passed, 11 s
   PASS  crossings    14 of 14 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 1921 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_eco1: 31 passed; not applicable: frozen, antenna, levels

   hobby_ll_g12_eco1 (--release)
   PASS  rebuilt      16 of 16 items passed, 11 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_g12_eco1: 31 passed; not applicable: frozen, antenna, levels

   check-arrivals at hobby_ll_g12_eco1
   FAIL arrivals mesh/func_f/slow: 250.3 ps against 230.6 ps, +19.7 ps, within 10 ps
   FAIL arrivals mesh/func_r/fast: 155.6 ps against 142.7 ps, +12.9 ps, within 10 ps
   arrivals: 5 failed, table in build/checks/hobby_ll_g12_eco1/arrivals.txt

Every other check of both sign-off runs passed. The arrival table:

=====  ======  ======  ==========  ==========  =========
Tree   Mode    Corner  Base grade  G12         Diff (ps)
=====  ======  ======  ==========  ==========  =========
link   func_f  FF      169.9       172.7       +2.8
link   func_f  SS      271.0       278.4       +7.4
link   func_r  FF      170.5       175.5       +5.0
link   func_r  SS      270.2       281.7       +11.5
mesh   func_f  FF      142.7       155.6       +12.9
mesh   func_f  SS      230.6       250.3       +19.7
mesh   func_r  FF      142.7       155.6       +12.9
mesh   func_r  SS      230.6       250.3       +19.7
=====  ======  ======  ==========  ==========  =========

G12 adds one ``BUFx4_ASAP7_75t_SL`` after each root gate of the link and mesh
trees. It was chosen when revision 1 of G12 arrived about 10 ps ahead of
revision 1 of the base grade, and it was not chosen again for revision 3.
Without it the mesh tree would arrive about one buffer's delay earlier, which
this run did not measure. The miss stands in ``tb/pending`` and
release 1.5 is not signed off. The next layout of G12's revision 3 level
must choose its root delay against the base grade's revision 3 trees.

The row first went into ``signoff/pending``, and CI's runs then stopped with
SIGNOFF ERROR, since the sign-off command keeps one list of open items; it
now stands in ``tb/pending``, which the lock check accepts.

Memory in use peaked at 26.8 GB at 00:09, with both sign-off runs going.

Mutants
-------

Both levels' mutant checks caught 28 of 30 and 17 of 20. Four survivors are
those of earlier releases (24, 95, 108 and 110 in this draw). The fifth,
number 17, holds ``rst_in_n`` of ``u_both_cfg_rst_sync`` at 1 in the
test-mode bypass of the reset synchronizer, which only scan mode uses and the
bench never drives. No test catches it yet, and no proof was run.

CI
--

``.ci/run`` from a clean clone of commit eb5be7c with an empty home folder
exited 0 after 569 s, with all six steps passed. The first attempt, at commit
bcc5ed0, failed its flow step on the two synchronizer D pins that only the
reset's max-delay path reaches, which the layout check now keeps.

Not run
-------

The surviving mutants' proofs and ``make bench-seeds`` were not run on
revision 3. The four-state simulator ran six runs of the revision 3 bench at
one seed, not all twelve.

