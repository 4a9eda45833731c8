Run 19: release 1.4
===================

Release 1.4 signs off revision 2 of both grades: ``hobby_ll_eco1``, made by
ECO 1 on the base's routed layout, and ``hobby_ll_g12_eco1``, made by the
same ECO on G12's routed layout, beside the revision 1 levels ``hobby_ll``
and ``hobby_ll_g12``, which are rebuilt unchanged. Commit bb3b490 was cloned
into a clean checkout beside the sign-off command's lock folder, with an
empty build folder, and ``make signoff`` was run once. It started at 21:32
and exited 0 after 225 minutes (13,519 s).

The run
-------

``make signoff`` brought the base's netlist and the ECO netlist up to date
side by side, then ran the four levels side by side on their own cores: the
base on cores 0 to 2, G12 on 3 to 6, the base's ECO on 7 to 10 and G12's ECO
on 11 to 14. The thread counts of the steps that write a netlist or a
database stayed as in release 1.3. G12 read the base's netlist, and each ECO
level waited for its start's routed database: G12's ``10_fill.odb`` was
written at 21:49 and the base's at 21:59. The flow's partial sign-off runs of
all levels take one lock in turn: the base's run ahead of its repair stage
waited from 21:42 until G12's ended at 21:48, and the four view extractions
ran one after another from 21:50 to 22:35, about 9 minutes each, so that the
base's ECO level, the last in line, waited about 25 minutes for the lock. Each level then
built its GDS, views, switch results and picture, passed the memory gate, ran
the sign-off command with ``--release``, and ran the project's own checks,
their fault cases and the final netlist's proof. Last, G12's and the G12
ECO's clock arrivals were compared with the base's.

==========================  ===========  ===========  ===========  ===========
Step                        Base         G12          ECO 1        G12 ECO
==========================  ===========  ===========  ===========  ===========
Level starts (after fill)   21:59        21:49        22:00        21:49
Layout, views, switches     23:14        22:59        23:24        23:08
Memory gate passed          23:19        22:59        23:29        23:09
Wait at the gate            313 s        0 s          324 s        84 s
Sign-off run                5,532 s      3,831 s      5,526 s      5,635 s
Its ``clocks`` check        5,286 s      3,642 s      4,692 s      4,968 s
Own checks                  666 s        569 s        594 s        586 s
Their fault cases           207 s        201 s        205 s        295 s
Final proof and fault       174 s        120 s        197 s        274 s
Level ends                  01:09        00:18        01:18        01:02
==========================  ===========  ===========  ===========  ===========

Each sign-off run kept to its level's cores with as many jobs as cores. The
arrival comparisons and their fault cases ran at 01:18 in 3 s.

Memory
------

``build/signoff_memory.log`` sampled the memory in use every 30 s. It peaked
at 38.4 GB (38,443 MB) at 23:37, when all four sign-off runs were going,
against the machine's 47 GB and the aim of about 44. The highest sample
before the sign-off runs was 21.1 GB, at 21:38, while the layouts were built.

Sign-off
--------

.. code-block:: text

   hobby_ll (--release)
   PASS  rebuilt      16 of 16 items passed, 63 s
   PASS  clocks       27 of 27 items passed, 5286 s
   PASS  faults       2 of 2 items passed, 230 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll: 31 passed; not applicable: frozen, antenna, levels

   hobby_ll_g12 (--release)
   PASS  rebuilt      16 of 16 items passed, 16 s
   PASS  clocks       27 of 27 items passed, 3642 s
   PASS  faults       2 of 2 items passed, 173 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_g12: 31 passed; not applicable: frozen, antenna, levels

   hobby_ll_eco1 (--release)
   PASS  rebuilt      16 of 16 items passed, 16 s
   PASS  frozen       7 of 7 items passed, 536 s
   PASS  faults       3 of 3 items passed, 812 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_eco1: 32 passed; not applicable: antenna, levels

   hobby_ll_g12_eco1 (--release)
   PASS  rebuilt      16 of 16 items passed, 17 s
   PASS  frozen       7 of 7 items passed, 599 s
   PASS  faults       3 of 3 items passed, 651 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_g12_eco1: 32 passed; not applicable: antenna, levels

Every other check of the four runs passed too. The ``record`` check compared
each level's figures with its rows of ``signoff.csv``, the G12 ECO level's
included, which run 18 wrote, and every figure matched, so the file was not
renewed. The frozen check of each ECO level allowed its 67 listed removals
and found no other change of ports, pin order, pins, outline, placement or
clock tree. In each ECO level's ``faults`` check the three ECO faults, planted
in the level's own copy, each failed its bench.

Layouts, views and switch results
---------------------------------

Each level's ``rebuilt`` check compared the abstract, the two pin orders, the
twelve timing views and constraints and the switch results with
``handoff/``. Beside it, ``cmp`` compared each of the 55 files of
``handoff/`` with the built one of every level that writes it, 64
comparisons in all (the abstract and the two pin orders against all four
levels), and found every one byte for byte equal. The layout pictures of the
base, ECO 1 and the G12 ECO came out equal to ``doc/images``. The DEF and GDS
files are not committed, so the layouts are compared through the abstract and
the views, which are written from their extraction, and through the switch
results, which take the layouts' delays.

The two ECOs against their plan
-------------------------------

The figures of each ECO level's ``frozen`` check, against the bounds of
Hobby-LL ECO 1, sections Bounds and ECO 1 on G12:

=================  ============  ============  ============  ============
Figure             ECO 1 bound   ECO 1         G12 bound     G12 ECO
=================  ============  ============  ============  ============
Cells added        217           186           217           185
Cells removed      85            67            84            67
Cells resized      0             0             0             0
Cells moved        0             0             0             0
Nets rerouted      1,250         693           1,250         694
=================  ============  ============  ============  ============

These equal runs 17 and 18. Timing before (the revision 1 levels) and after
(the ECO levels), from the four sign-off runs:

=================================  ==========  ==========  ==========  ==========
Figure                             Base        ECO 1       G12         G12 ECO
=================================  ==========  ==========  ==========  ==========
Setup slack, SS, functional modes  +27.9 ps    +27.1 ps    +34.9 ps    +34.0 ps
Setup slack, SS, ``shift``         +241.6 ps   +241.6 ps   +198.4 ps   +198.3 ps
Hold slack, FF, functional modes   +13.8 ps    +13.3 ps    +13.8 ps    +13.6 ps
Hold slack, FF, ``shift``          +11.9 ps    +11.6 ps    +6.9 ps     +7.5 ps
Placed cells                       42,119      42,238      42,129      42,247
Power, workload                    113.2 mW    113.3 mW    119.6 mW    119.6 mW
Static IR drop                     2.75%       2.75%       2.87%       2.87%
=================================  ==========  ==========  ==========  ==========

Own checks and proofs
---------------------

Each level's own checks (``make checks``), their fault cases (``make
check-faults``) and the final netlist's proof with its fault case (``make
equiv-final-faults``) passed, with the same figures as runs 17 and 18:

=================================  ==========  ==========  ==========  ==========
Figure                             Base        ECO 1       G12         G12 ECO
=================================  ==========  ==========  ==========  ==========
Link-tree insertion delay, SS      280.0 ps    280.2 ps    272.8 ps    273.7 ps
Mesh-tree insertion delay, SS      255.9 ps    256.5 ps    261.3 ps    262.6 ps
Skew, worst domain (mesh)          69.6 ps     69.5 ps     68.0 ps     68.9 ps
SLVT share                         7.50%       7.48%       9.50%       9.49%
Scan chains                        16 of 575   16 of 575   16 of 575   16 of 575
                                   to 576      to 576      to 576      to 576
Final netlist proven               2,359 of    2,359 of    2,359 of    2,359 of
                                   2,359       2,359       2,359       2,359
=================================  ==========  ==========  ==========  ==========

At every level the shift simulation flushed a pattern through all 16 chains,
the four-state reset simulation of the RTL and of the final netlist saw none
of the 12 control outputs unknown, the clock switch of two RTL blocks
delivered every message, and the pins kept their orders. Each ECO level also
passed the floorplan and scan settings on its final layout and its hold
buffers by class against its start's: each ECO stage added no hold buffer and
removed 5, all in the functional class. In each final netlist's fault case
the planted gate in the cone of ``crc_target[3]`` made the proof fail
(unproven, the checker finding no trace), after it had passed on the intact
netlist, as the fault case requires. G12's mean link and mesh arrivals came
within +1.5 to +5.6 ps of the base's and the G12 ECO's within +2.0 to +6.7
ps, against 10 ps, and each comparison's fault case, a mesh tree 14 ps late,
failed as it should.

Design review
-------------

This run covers finding E6 of the review of ECO 1 on G12 in full: with the
four-level core sets, every level's ``rebuilt`` check passed and every
hand-off file came out equal, so the thread counts that write netlists and
databases left every layout as released. It closes E3: revision 2 of G12 is
signed off with ``--release`` in a release, and G12's hand-off level from
release 1.4 is ``hobby_ll_g12_eco1``.

After the run, at commit 5bdf140 in the development build folder, the four
surviving mutants' proofs ran in the G12 ECO's copy of the patched RTL, four
at a time on cores 0 to 7. Each ran out of its 900 s budget undecided, as in
ECO 1's copy, and the caught mutant was found different at ``cfg_rdata[2]``
(Hobby-LL ECO 1 patches, section Surviving mutants in the patched copy).

CI (``.ci/run``) ran from a clean clone of commit 5bdf140, which adds this
record, with an empty home folder and alone on the machine, and exited 0 in
1,032 s.

Not settled here: the four surviving mutants at every level, which are
neither proven nor killed.
