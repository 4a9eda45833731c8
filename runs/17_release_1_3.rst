Run 17: release 1.3
===================

Release 1.3 signs off revision 2 of the base grade, ``hobby_ll_eco1``, made by
ECO 1 on the routed layout of release 1.2, beside the base and G12, which are
rebuilt unchanged. Commit 4ab8008 was cloned into a clean checkout beside the
sign-off command's lock folder, with an empty build folder, and ``make
signoff`` was run once. It started at 11:39 and exited 0 after 188 (11,258 s)
minutes.

The run
-------

``make signoff`` synthesized the base, then ran the three levels side by side
on their own cores: the base on cores 0 to 4, G12 on cores 5 to 9 and the ECO
level on cores 10 to 14. G12 read the base's netlist, and the ECO level
waited for the base's routed database. That database (``10_fill.odb``) was
written at 11:52, 14 minutes into the run, and the ECO stage had edited it by
11:54. Each level then built its GDS, views, switch results and picture, ran
the sign-off command with ``--release``, and ran the project's own checks,
their fault cases and the final netlist's proof. Last, G12's clock arrival was
compared with the base's.

=====================  =============  =============  =============
Step                   Base           G12            ECO 1
=====================  =============  =============  =============
Sign-off run starts    12:54          12:57          12:54
Sign-off run           4,410 s        4,720 s        5,696 s
Own checks             741 s          774 s          606 s
Their fault cases      259 s          209 s          226 s
Final proof and fault  161 s          145 s          193 s
=====================  =============  =============  =============

Each sign-off run kept to its level's five cores with five jobs. Its
``clocks`` check ended last, after 4,178 to 4,778 s, and only ``faults`` ended
after it.

Two starts before
-----------------

A first start of commit 1465f7b was cut off by a restart of the machine while
the levels ran their switch results, and left nothing to judge.

A second start, of commit 42da97d, ran to the three sign-off runs. These were
not pinned and each spread its jobs over all 15 cores (load average 32). The
machine's 47 GB of memory ran out, and the kernel stopped the ECO level's run
after its ``placement`` check:

.. code-block:: text

   Out of memory: Killed process 20903 (python3) total-vm:10564732kB, anon-rss:5817776kB
   PASS  placement    4 of 4 items passed, 621 s
   make[2]: *** [Makefile:309: signoff-full] Killed

Every check that had ended in those three runs had passed. The run was stopped,
and commit 4ab8008 runs each level's sign-off with ``taskset`` on the level's
check cores and ``-j`` set to their count, which changes no result. In this run
the memory in use peaked at 40.9 GB, at 11:59, while the flow's own partial
sign-off runs (the timing read ahead of the repair stage and the extraction
for the views) ran at all three levels at once. Those are still not pinned.

Sign-off
--------

.. code-block:: text

   hobby_ll (--release)
   PASS  rebuilt      16 of 16 items passed, 13 s
   PASS  slack        78 of 78 items passed, 1151 s
   PASS  mutants      2 of 2 items passed, 2498 s
   PASS  clocks       27 of 27 items passed, 4178 s
   PASS  faults       2 of 2 items passed, 215 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll: 31 passed; not applicable: frozen, antenna, levels

   hobby_ll_g12 (--release)
   PASS  rebuilt      16 of 16 items passed, 17 s
   PASS  slack        78 of 78 items passed, 1163 s
   PASS  mutants      2 of 2 items passed, 2416 s
   PASS  clocks       27 of 27 items passed, 4525 s
   PASS  faults       2 of 2 items passed, 179 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_g12: 31 passed; not applicable: frozen, antenna, levels

   hobby_ll_eco1 (--release)
   PASS  rebuilt      16 of 16 items passed, 11 s
   PASS  frozen       7 of 7 items passed, 274 s
           note: placement: frozen.except allows 67 changes
   PASS  bench        19 of 19 items passed, 1174 s
   PASS  slack        78 of 78 items passed, 1806 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 897 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_eco1: 32 passed; not applicable: antenna, levels

Every other check of the three runs passed too. The ``record`` check compared
each level's figures with its rows of ``signoff.csv``, the ECO level's
included, which run 16 wrote, and every figure matched, so the file was not
renewed.

Layouts, views and switch results
---------------------------------

Each level's ``rebuilt`` check compared the abstract, the two pin orders, the
twelve timing views and constraints and the switch results with
``handoff/``. Beside it, ``cmp`` found all 42 files of ``handoff/`` byte for
byte equal to the built ones, and the abstract and pin orders of G12 and the
ECO level equal to the base's. The base's and the ECO's layout pictures came
out equal to ``doc/images``. The DEF and GDS files are not committed, so the
layouts are compared through the abstract and the views, which are written
from their extraction, and through the switch results, which take the
layouts' delays.

ECO 1 against its plan
----------------------

The figures of the ECO level's ``frozen`` check, against the bounds of
Hobby-LL ECO 1, section Bounds:

=================  =======  ========  ==========
Figure             Bound    Run 16    This run
=================  =======  ========  ==========
Cells added        217      186       186
Cells removed      85       67        67
Cells resized      0        0         0
Cells moved        0        0         0
Nets rerouted      1,250    693       693
=================  =======  ========  ==========

Timing of the base (before) and of the ECO level (after), from the two
sign-off runs of this run:

=================================  ============  ============
Figure                             Base          ECO 1
=================================  ============  ============
Setup slack, SS, functional modes  +27.9 ps      +27.1 ps
Setup slack, SS, ``shift``         +241.6 ps     +241.6 ps
Hold slack, FF, functional modes   +13.8 ps      +13.3 ps
Hold slack, FF, ``shift``          +11.9 ps      +11.6 ps
Placed cells                       42,119        42,238
Power, workload                    113.2 mW      113.3 mW
Static IR drop                     2.75%         2.75%
=================================  ============  ============

The cone counts, the failing run of the ECO's test on the release 1.2 RTL and
the layouts that led to this one are in the record of run 16, which the ECO
stage of this run repeated with the same figures.

Own checks and proofs
---------------------

Each level's own checks (``make checks``), their fault cases (``make
check-faults``) and the final netlist's proof with its fault case (``make
equiv-final-faults``) passed, with the same figures as runs 15 and 16:

=================================  ============  ============  ============
Figure                             Base          G12           ECO 1
=================================  ============  ============  ============
Link-tree insertion delay, SS      280.0 ps      272.8 ps      280.2 ps
Mesh-tree insertion delay, SS      255.9 ps      261.3 ps      256.5 ps
Skew, worst domain                 69.6 ps       68.0 ps       69.5 ps
SLVT share                         7.50%         9.50%         7.48%
Scan chains                        16 of 575     16 of 575     16 of 575
                                   to 576        to 576        to 576
Final netlist proven               2,359 of      2,359 of      2,359 of
                                   2,359         2,359         2,359
=================================  ============  ============  ============

At every level the shift simulation flushed a pattern through all 16 chains,
the four-state reset simulation of the RTL and of the final netlist saw none
of the 12 control outputs unknown, the clock switch of two RTL blocks
delivered every message, and the pins kept their orders. The ECO level's
checks also passed the floorplan and scan settings on its final layout, and
its hold buffers by class against the base's: the ECO stage added no hold
buffer and removed 5, all in the classes that it touches. In each final
netlist's fault case the planted gate in the cone of ``crc_target[3]`` was
caught. G12's mean link and mesh arrival came within +1.5 to +5.6 ps of the
base's, and the comparison's fault case, a mesh tree 14 ps late, failed as it
should.

Mutant proofs in the ECO's copy
-------------------------------

Beside the second start, from 09:48 to 10:37 on cores 12 to 14, which that
start's ECO level shared from about 10:00, ``make LEVEL=hobby_ll_eco1 mutant-proofs`` and ``mutant-proofs-faults``
ran at commit 42da97d in a development build folder, against the patched
RTL. Commit 4ab8008 differs from it only in the sign-off run's cores and
in the record of these proofs. Each of the
four surviving mutants' proofs ran out of its 900 s budget (969 to 983 s with
synthesis), undecided, while its second proof found the mutant's netlist equal
to the mutated copy at 2,375 of 2,375 points. The caught mutant was found
different at ``cfg_rdata[2]`` in 216 s. Hobby-LL ECO 1 patches, section
Surviving mutants in the patched copy, gives the table.

CI
--

``.ci/run`` ran from a clean clone of commit 4ab8008 with an empty home folder
while this run's own checks ran beside it, and exited 0 in 1,106 s. It ran
again from a clean clone of commit 1a31014, which adds this record, alone on
the machine, and exited 0 in 1,135 s.

Not settled here: the four surviving mutants at every level, which are
neither proven nor killed, the flow's partial sign-off runs, which are not
pinned to a level's cores, and G12, which stays at revision 1.
