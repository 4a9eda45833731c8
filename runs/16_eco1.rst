Run 16: ECO 1 on the base's routed layout
=========================================

ECO 1 makes revision 2 of the base grade on the routed layout of release 1.2
(Hobby-LL ECO 1). This record covers the test written first and run on the
release 1.2 RTL, two layouts of the ECO stage on the development build, and
the sign-off run, own checks and proofs of the second layout. Release 1.3,
``make signoff`` of the three levels from a clean checkout, has not been run
yet.

The test on release 1.2
-----------------------

The ECO's test patch was applied to a copy of the testbench and run on the
release 1.2 RTL, in Verilator at 888.9 ps. The ``reset_cfg`` run failed in
both of its register-reset cases, with these first error lines of each:

.. code-block:: text

   [5675.345 ns] ERROR reset_cfg: case limits_cfg: peer: far end raised pool 5 (NCB VN0) to 4 credits, above its limit 2
   [5704.649 ns] ERROR reset_cfg: case limits_cfg: peer: far end granted past the SNP receive header region,
                 0 headers not yet taken at its mesh port and 4, 2 and 16 credits of pools 1, 7 and VNA held here make 22, above its 21 entries
   [5806.709 ns] ERROR reset_cfg: case limits_cfg: read-back after the register reset and the VNA write,
                 CREDIT_LIMIT 0 reads 4, written 2, ... CREDIT_LIMIT 11 reads 4, written 2, RETRY_TIMEOUT reads 128, written 200
   [6066.953 ns] ERROR reset_cfg: case limits_cfg: retry request repeated after 128 link clocks, RETRY_TIMEOUT is 200
   reset_cfg: case limits_cfg failed with 17 errors
   [9034.649 ns] ERROR reset_cfg: case limits_cfg_pending: peer: far end granted 2 credits of pool 12 (VNA),
                 so 13 held here and 2 headers not yet taken at its mesh port make 15, above its limit 13
   [9241.709 ns] ERROR reset_cfg: case limits_cfg_pending: read-back after a register reset with the VNA write in flight,
                 CREDIT_LIMIT 0 reads 4, written 2, ... CREDIT_LIMIT 12 reads 12, written 13, RETRY_TIMEOUT reads 128, written 180
   [9322.361 ns] ERROR reset_cfg: case limits_cfg_pending: peer: far end granted past the DRS receive header region,
                 0 headers not yet taken at its mesh port and 6, 4 and 12 credits of pools 3, 9 and VNA held here make 22, above its 21 entries
   reset_cfg: case limits_cfg_pending failed with 18 errors

The run's own checks also failed there on the ID and on the values kept
through the register reset, which revision 2 changes. ``reset_link`` passed
its cases ``limits_link`` and ``limits_both``, since revision 1 behaves the
same at those resets, and failed only on the ID. On revision 2 all twelve runs
passed at seeds 1 to 8 in Verilator and at seeds 1 to 4 in the four-state
simulator. A copy of revision 2 with only the pending transfer returned to the
register reset failed ``limits_cfg_pending`` at every seed from 1 to 8, so the
case reaches a write in flight.

The four cases first ran as four runs of their own. The sign-off design check
allows twelve runs, so they were folded into ``reset_cfg`` and ``reset_link``.
Folded, ``reset_cfg`` failed on revision 2 at two seeds of forty on the peer's
urgent-return check, which kept a VN pool urgent after a VNA credit came back.
The specification makes a VN pool's return urgent only while the peer holds
no VNA credit, so the check was corrected in the ECO's bench.

Cones and bounds
----------------

The cone script found 92 endpoints in the changed cones and 104 cells in
their new cones, traced back to 80 nets of the base, and foretold a sweep of
85 cells of the old cones. Synthesis of the patched RTL restructured logic
elsewhere, and 7,758 further endpoints differ in structure only. The plan
(Hobby-LL ECO 1, section Bounds) was written after the first layout below, and
its bounds are derived from these counts and from the base's hold-buffer rate.

Layouts
-------

The first layout connected the new cones straight to the base's nets. Its
sign-off run passed ``frozen``, ``equiv`` and ``slack``, and failed
``electrical``:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 302 s
           fail slew/func_f/SS: 8 pins over; worst _38355_/B1 0.3317 ns (at most 0.32), _39855_/B 0.3269 ns (at most 0.32)

The eight pins are loads of the buffered ``test_mode`` net, which the reset
bypass of the new read-data cone joined, and whose driver repair may not
resize. A trial with a buffer on each boundary net, placed beside the
endpoints, raised that slew to 0.342 ns, since the base net then carried a
long new wire. The second layout places each of the 80 tap buffers at its
boundary net's driver, and repairs the new nets 10% inside the slew and load
limits. The stage ran in under 2 minutes with 8 threads, and a second build
from the same commit gave the same DEF and netlist byte for byte.

=====================  =======  ============  =============
Figure                 Bound    First layout  Second layout
=====================  =======  ============  =============
Cells added            217      111           186
Cells removed          85       67            67
Cells resized          0        0             0
Cells moved            0        0             0
Nets rerouted          1,250    656           693
Detailed-route calls   \-       1             1
Slew pins over         \-       8             0
=====================  =======  ============  =============

The figures are the sign-off ``frozen`` check's. The 67 removed cells hold 5
hold buffers of the old cones, and the stage added none.

Timing and own checks
---------------------

=================================  ===================  ===================
Figure                             Base (run 15)        ECO, second layout
=================================  ===================  ===================
Setup slack, SS                    +27.9 ps             +27.1 ps
Hold slack, FF                     +11.9 ps             +11.6 ps
Link-tree insertion delay, SS      280.0 ps             280.2 ps
Mesh-tree insertion delay, SS      255.9 ps             256.5 ps
Skew, worst domain                 69.6 ps (mesh)       69.5 ps (mesh)
SLVT share                         7.50%                7.48%
Hold buffers                       2,288                2,283
=================================  ===================  ===================

Every own check passed on the second layout with the sign-off extraction of
its views: clock insertion and skew in every domain, mode and corner, the 16
chains of 575 to 576 flops flushed by the shift simulation, the SLVT share,
the four-state reset simulation of the patched RTL and of the ECO netlist, the
clock switch of two RTL blocks, the pin orders, and the floorplan and scan
settings on the final layout against the base's floorplan. That last check
first lost chains 12 to 15 on the final layout, of the base as well as of the
ECO, because it matched the lockup latch by its exact master and repair had
resized some latches. It now matches the latch by its function and passes on
both final layouts and on the base's placed layout. Hold buffers by class
equal the base's but in the functional class, which lost the 5 of the old
cones. Each check's fault case failed as it should, the hold-class comparison
on a copy with three scan hold buffers more among them.

The final netlist proved 2,359 of 2,359 points against the patched RTL, with
the planted gate fault in the cone of ``crc_target[3]`` caught. The switch
results, 200 switches a corner, lost no message: 214,114 of 214,114 at SS and
214,670 of 214,670 at FF, with the shortest phase 440.1 ps against 355.6 ps.
The abstract and pin orders came out equal to the base's.

Sign-off
--------

The first whole run, with ``--record``, ended in SIGNOFF PASS and wrote the
ECO level's rows of ``signoff.csv``. The second, with ``--release``, compared
every figure with them:

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 32 s
   PASS  frozen       7 of 7 items passed, 484 s
   PASS  bench        19 of 19 items passed, 863 s
   PASS  equiv        6 of 6 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 417 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_eco1: 32 passed; not applicable: antenna, levels

Coverage reached 99.2% of lines and 98.7% of branches, and the mutant check
caught 29 of 30 and 17 of 20. The four survivors are the same changes as the
base's, numbered 24, 95, 107 and 109 in the patched copy. The three project
faults planted in the ECO's copy (the limit registers back on the register
reset, a RETRY_TIMEOUT reset value of 129, and urgent returns held for a
header flit) each failed the bench.

Last, ``make LEVEL=hobby_ll_eco1`` ran from an empty build folder of its own,
beside the base's built layout, at commit 9207a9e. In 11 minutes it patched
the copy, synthesized it, ran the ECO stage, fill, GDS, views and picture,
and gave the same final DEF and the same abstract and twelve timing views as
``handoff/``, byte for byte.

Not settled here: the clean rebuild of the three levels from one checkout
(release 1.3), the surviving mutants' proofs on the patched copy, which were
not tried, and G12, which stays at revision 1.

