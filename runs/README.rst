Hobby-LL runs
=============

``runs.csv`` holds one row for each run that decided something, and each run
has a short record beside it. Slacks are in ps. Up to run 04 they are those of
``func_f`` at the slow corner after detailed placement, with ideal clocks, so
the hold figure is only a first look. From run 05 on they are the worst over
the three modes, setup at SS and hold at FF, of the last stage reached, or of
the sign-off command where the note says so. The area is the standard-cell
area of the netlist as it leaves synthesis, and the overflow is that of global
placement or, where stated, of the global route. The DRC column counts the
violations that the router leaves.

Runs 10 and 11 compare variants of the clock-tree stage on one placed
database, with the stage's own figures on placement estimates. Run 12 is the
released layout. ``signoff.csv`` holds the figures that the sign-off command
wrote for that layout with ``--record``, against which every later run is
compared.

Run 13 is speed grade G12: the released layout timed at 800 ps, and the first
sign-off run of the G12 layout, which wrote G12's rows of ``signoff.csv``.
Run 14 is release 1.1, ``make signoff`` of both levels from a clean checkout.
Run 15 is release 1.2, in which both levels signed off with ``--release``
after the testbench's ``credits`` run was renewed.

Run 16 is ECO 1, revision 2 of the base made on the routed layout of release
1.2: its test on the release 1.2 RTL, its layouts and the sign-off run that
wrote the ECO level's rows of ``signoff.csv``. Its area is that of the ECO
netlist, of which the layout takes only the changed cones.

Run 17 is release 1.3, ``make signoff`` of the three levels from a clean
checkout, with the ECO stage started on the base's rebuilt routed database.
Its figures in ``runs.csv`` are the ECO level's; the base's and G12's are
those of run 15, which this run repeated.

Run 18 is ECO 1 on G12, revision 2 of speed grade G12 made on G12's routed
layout: the bench at 800 ps on both revisions, the cone counts taken before
the layout, the one layout of the ECO stage, its own checks, and the sign-off
run that wrote the G12 ECO level's rows of ``signoff.csv``. Its area is that
of the ECO netlist, as in run 16.

Run 19 is release 1.4, ``make signoff`` of the four levels from a clean
checkout, each on its own cores, with both ECO stages started on their
starts' rebuilt routed databases. Its figures in ``runs.csv`` are the G12 ECO
level's; the other levels repeated runs 17 and 18.

Run 20 is revision 3 and release 1.5: the bench and model work on the mends,
three layouts of each revision 3 level, the sign-off figures recorded on the
third, and ``make signoff`` of the two revision 3 levels from a clean
checkout. Its figures in ``runs.csv`` are the base grade's revision 3 level's.

Run 21 is release 1.6: the lower bound of RETRY_TIMEOUT checked in the bench
and between two blocks, the reset in test mode, G12's revision 3 laid out
without its root delay buffers, and ``make signoff`` of the two revision 3
levels from a clean checkout with an empty build folder. Its figures in
``runs.csv`` are the base grade's revision 3 level's.

Run 22 has no layout: the RETRY_REQ bound of RETRY_TIMEOUT checked between two
blocks, and the two-block bench run at each level's link clock period. Its
row in ``runs.csv`` leaves the layout columns empty, and the sign-off figures
stay those of run 21.
