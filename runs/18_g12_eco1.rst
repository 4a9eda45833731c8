Run 18: ECO 1 on G12's routed layout
====================================

ECO 1 makes revision 2 of speed grade G12 as a fourth level,
``hobby_ll_g12_eco1``, on G12's routed layout (Hobby-LL ECO 1, section ECO 1
on G12). This record covers the cone counts taken before the first layout,
the bench at 800 ps on both revisions, the one layout of the ECO stage on the
development build, its own checks, and its sign-off runs. Release 1.4, ``make
signoff`` of the four levels from a clean checkout, has not been run yet.

The development build was a copy of release 1.3's build folder (run 17,
commit 4ab8008), so G12's routed database, ``build/hobby_ll_g12/10_fill.odb``,
and the ECO netlist, ``build/hobby_ll_eco1/synth.v``, are those of release
1.3. A make of the three released levels there with this run's Makefile found
every content key unchanged and rebuilt nothing.

Cones and bounds
----------------

The cone script ran on G12's routed netlist against the ECO netlist before
the first layout, and the plan's G12 section was written from its counts and
committed first (commit 64e77bc): 92 endpoints, 105 cells in their new cones
(104 on the base), 80 boundary nets, a sweep of 84 cells foretold (85), 113
kept nets losing loads (115), and 7,785 endpoints that differ in structure
only (7,758). The shared cone has one cell more than on the base, an inverter
whose output the base's netlist has and G12's has not. G12's functional class
holds 1,637 hold buffers on 9,587 registers, and the bounds are 217 cells
added, 84 removed, 0 resized, 0 moved and 1,250 nets rerouted.

The bench at 800 ps
-------------------

The ECO's bench, patched into the level's own copy, ran at 0.8 ns:

- On revision 2 (the patched RTL), ``make LEVEL=hobby_ll_g12_eco1
  bench-seeds`` passed 160 of 160 runs in Verilator (every run at seeds 1 to
  8, ``reset_cfg`` and ``reset_link`` also at 9 to 40) in 61 s of run time,
  and ``bench-seeds-4state`` passed 48 of 48 in the four-state simulator
  (every run at seeds 1 to 4) in 33 s.
- On revision 1 (the released RTL), ``make LEVEL=hobby_ll_g12_eco1
  bench-revision1`` ran ``reset_cfg`` at seed 1. It failed with 38 error
  lines, ``limits_cfg`` with 16 errors and ``limits_cfg_pending`` with 18,
  and the target passed because both cases failed. The first lines of each
  case:

.. code-block:: text

   [5453.737 ns] ERROR reset_cfg: case limits_cfg: peer: far end raised pool 9 (DRS VN1) to 4 credits, above its limit 2
   [5493.737 ns] ERROR reset_cfg: case limits_cfg: peer: far end granted past the HOM receive header region,
                 0 headers not yet taken at its mesh port and 4, 4 and 14 credits of pools 0, 6 and VNA held here make 22, above its 21 entries
   [5586.709 ns] ERROR reset_cfg: case limits_cfg: read-back after the register reset and the VNA write,
                 CREDIT_LIMIT 0 reads 4, written 2, ... CREDIT_LIMIT 11 reads 4, written 2, RETRY_TIMEOUT reads 128, written 200
   [5820.137 ns] ERROR reset_cfg: case limits_cfg: retry request repeated after 128 link clocks, RETRY_TIMEOUT is 200
   reset_cfg: case limits_cfg failed with 16 errors
   [8551.337 ns] ERROR reset_cfg: case limits_cfg_pending: peer: far end raised pool 12 (VNA) to 15 credits, above its limit 13
   [8604.937 ns] ERROR reset_cfg: case limits_cfg_pending: peer: far end granted past the DRS receive header region,
                 2 headers not yet taken at its mesh port and 5, 0 and 15 credits of pools 3, 9 and VNA held here make 22, above its 21 entries
   [8736.709 ns] ERROR reset_cfg: case limits_cfg_pending: read-back after a register reset with the VNA write in flight,
                 CREDIT_LIMIT 0 reads 4, written 2, ... CREDIT_LIMIT 12 reads 12, written 13, RETRY_TIMEOUT reads 128, written 180
   [8970.537 ns] ERROR reset_cfg: case limits_cfg_pending: retry request repeated after 128 link clocks, RETRY_TIMEOUT is 180
   reset_cfg: case limits_cfg_pending failed with 18 errors

The run's own checks failed there too, on the ID (0x484C4C01 where the
patched bench expects 0x484C4C02) and on the values kept through the register
reset.

The layout
----------

``make LEVEL=hobby_ll_g12_eco1`` at commit 64e77bc patched the level's copy,
copied the ECO netlist, ran the unchanged ECO stage on G12's routed database
in 68 s with 8 threads, then fill, GDS, the views and the picture, in 15
minutes in all. The abstract and both pin orders came out equal to the base's
``handoff/`` files.

=====================  =======  ==========  ====================
Figure                 Bound    G12 ECO     ECO 1 on the base
=====================  =======  ==========  ====================
Cells added            217      185         186
Cells removed          84       67          67
Cells resized          0        0           0
Cells moved            0        0           0
Nets rerouted          1,250    694         693
Detailed-route calls   \-       1           1
=====================  =======  ==========  ====================

The figures are the sign-off ``frozen`` check's; the stage's own log counted
316 nets whose pins changed, before the router's rip-up of neighbours. The
185 cells are the 105 cone cells and the 80 tap buffers. Repair sized 2 of
the new cells and added no buffer, and the 67 removed cells hold 5 hold
buffers of the old cones. The sweep removed 67 of the 84 foretold, as on the
base. The stage's timing on its own extraction was the same before and after
(+31.4 ps setup, +15.0 ps hold).

Timing and own checks
---------------------

=================================  ===================  ===================
Figure                             G12 (run 17)         G12 ECO
=================================  ===================  ===================
Setup slack, SS, ``func_f``        +34.9 ps             +34.0 ps
Setup slack, SS, ``shift``         +198.4 ps            +198.3 ps
Hold slack, FF, ``func_f``         +13.8 ps             +13.6 ps
Hold slack, FF, ``shift``          +6.9 ps              +7.5 ps
Link-tree insertion delay, SS      272.8 ps             273.7 ps
Mesh-tree insertion delay, SS      261.3 ps             262.6 ps
Skew, worst domain                 68.0 ps (mesh)       68.9 ps (mesh)
Mean arrival against the base's    +1.5 to +5.6 ps      +2.0 to +6.7 ps
Clock-pin slew at TT               27.9 ps              28.0 ps
SLVT share                         9.50%                9.49%
Hold buffers                       2,081                2,076
Static IR drop                     2.87% (20.1 mV)      2.87% (20.1 mV)
Power, workload                    119.6 mW             119.6 mW
=================================  ===================  ===================

The worst setup path is G12's own, from ``mesh_tx_hdr[47]`` to
``u_mesh_tx.owed_count[5]``, 0.8 ps slower than in G12 with no cell of it
changed, and the worst shift hold is G12's own at ``scan_in[0]``. Why the
path and the trees moved by about a picosecond without any change to their
cells or clock nets was not traced; the new routes beside them are the
likely cause. The register tree's mean arrival moved the most, 2.0 ps later
at SS, and no rule binds it.

Every own check of G12 passed on the ECO layout, with the parasitics of the
first sign-off run below, which extracts as the whole run does: insertion and skew in every domain, mode and corner, the
16 chains of 575 to 576 flops flushed by the shift simulation, the SLVT
share, the four-state reset simulation of the patched RTL and of the ECO
netlist, the clock switch of two RTL blocks, the pin orders, the floorplan
and scan settings on the final layout against G12's floorplan, and the mean
link and mesh arrival within 10 ps of the base's. Hold buffers by class equal
G12's but in the functional class, which lost the 5 of the old cones. Each
check's fault case failed as it should. A first run of the fault cases was
given the sign-off run's parasitics on the command line, which also reached
the clock check's fault case; that case then stopped on parasitics older than
its faulty layout, as the check requires, and passed when run again without
them.

The final netlist proved 2,359 of 2,359 points against the patched RTL, and
the planted gate fault in the cone of ``crc_target[3]`` was caught. The
switch results at G12's periods, 200 switches a corner, lost no message:
230,010 of 230,010 at SS and 227,593 of 227,593 at FF, with the shortest
phase 397.5 ps against 320.0 ps.

The base's ECO level rebuilt
----------------------------

To see that the four-level make leaves ``hobby_ll_eco1`` as released, its
folder was moved aside and ``make LEVEL=hobby_ll_eco1`` ran from an empty
folder beside the release 1.3 base, with the flow's partial sign-off run
pinned to 7 cores. It gave the same synthesized netlist, edit list, ECO DEF,
final DEF, final netlist and picture as release 1.3, and its abstract, pin
orders and twelve timing views equal ``handoff/`` byte for byte.

Sign-off
--------

A sign-off run of every check but ``rebuilt`` and ``record`` ran first,
beside the switch results, and ended in SIGNOFF PARTIAL with 29 checks passed,
``frozen``, ``bench``, ``equiv``, ``goals`` and ``faults`` among them. The
three ECO faults planted in the level's own copy each failed its bench.

The whole run with ``--record`` followed, at commit cc2802e with the level's
twelve views and switch results copied into ``handoff/``, on 8 cores with 8
jobs, and took 52 minutes. It ended in SIGNOFF PASS and wrote the level's 24
rows of ``signoff.csv``; every figure equalled the first run's:

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 32 s
   PASS  frozen       7 of 7 items passed, 356 s
   PASS  slack        78 of 78 items passed, 781 s
   PASS  bench        19 of 19 items passed, 1573 s
   PASS  equiv        6 of 6 items passed, 1799 s
   PASS  mutants      2 of 2 items passed, 1901 s
   PASS  clocks       27 of 27 items passed, 2640 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 400 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hobby_ll_g12_eco1: 31 passed; not applicable: antenna, levels, record

Coverage reached 99.5% of lines and 98.9% of branches, and the mutant check
caught 29 of 30 and 17 of 20, as at G12. The three ECO faults
(``eco1_limit_register_reset``, ``eco1_retry_timeout_reset`` and
``eco1_urgent_return_held``), each planted in this level's own copy, failed
its bench. The frozen check allowed the 67 listed removals and found no other
change of ports, pin order, pins, outline, placement or clock tree.

Last, a whole run with ``--release`` at commit 8bb9596, on the four cores
and with the four jobs that ``make signoff`` gives this level (11-14), ended
in SIGNOFF PASS with 32 checks passed, ``record`` among them (26 of 26
figures within 2% of the rows just written). It took 97 minutes (5,842 s),
against 52 on 8 cores; its ``clocks`` check alone ended at 5,130 s. Memory in
use on the machine peaked at 12.5 GB during it, against 15.3 GB during the
8-job run, which is what the memory gate of the four-level ``make signoff``
allows for.

.. code-block:: text

   PASS  faults       3 of 3 items passed, 695 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_g12_eco1: 32 passed; not applicable: antenna, levels

CI (``.ci/run``) passed from a clean clone of commit 4422464 with an empty
home folder in 1,122 s, its last step, the two ECO levels' function checks
and early runs side by side, in 338 s.

Not settled here: release 1.4, the four levels from a clean checkout with
the four-level ``make signoff``, its memory gate and its core sets, which
covers design review finding E6 in full and closes E3.
