Run 14: release 1.1
===================

Commit 1745265 was cloned into a clean checkout beside the sign-off command's
lock folder, with an empty build folder, and ``make signoff`` was run once. It synthesized the
base, then built and judged both levels side by side, the base on cores 0 to
6 and G12 on cores 7 to 14, and compared G12's clock arrival with the base's.
It took 113 minutes and exited 0: 25 minutes of flow and views, 40 of switch
runs (the two gate-level corners side by side), 45 of sign-off and 20 of own
checks, fault cases and final proofs.

Both layouts, their views and their switch results came out byte for byte
equal to the files committed in ``handoff/`` and to the layouts of runs 12 and
13.

.. code-block:: text

   hobby_ll (--release)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      16 of 16 items passed, 21 s
   PASS  slack        78 of 78 items passed, 369 s
   PASS  clocks       27 of 27 items passed, 2570 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll: 31 passed; not applicable: frozen, antenna, levels

   hobby_ll_g12
   PASS  rebuilt      16 of 16 items passed, 33 s
   OPEN  coverage     1 of 2 items passed, 63 s
   PASS  slack        78 of 78 items passed, 607 s
   OPEN  bench        18 of 19 items passed, 895 s
   OPEN  mutants      0 of 1 items passed, 1191 s
   OPEN  gatesim      22 of 24 items passed, 1202 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN hobby_ll_g12 (not signed off): 27 passed; open: bench, coverage,
     mutants, gatesim; not applicable: frozen, antenna, levels

Each level's own checks (``make checks``), their fault cases (``make
check-faults``) and the final netlist's proof with its fault case (``make
equiv-final-faults``) passed. G12's mean link and mesh arrival came within
+1.5 to +5.6 ps of the base's, and the comparison's fault case failed as it
should. The four open rows of G12 all come from the ``credits`` run of the
locked testbench, whose scenario misses at 800 ps (run 13).

Not run here: the two-netlist switch run at 200 switches a corner, which would
take about an hour a corner, and a race that the Makefile leaves open. G12's
synthesis step asks make to bring the base's netlist up to date while the
base's own level may check the same key; both only compared equal keys in
this run, and a clash could start a second synthesis of the base.
