Run 15: release 1.2
===================

Commit 57f2a72 was cloned into a clean checkout beside the sign-off command's
lock folder, with an empty build folder, and ``make signoff`` was run once. It synthesized the
base, then built and judged both levels side by side, the base on cores 0 to
6 and G12 on cores 7 to 14, and compared G12's clock arrival with the base's.
The G12 level read the base's netlist without checking the base's synthesis
again (``BASE_SYNTH_READY=1``). It took 139 minutes and exited 0: about
18 minutes of flow and views, 55 of switch runs at 200 switches a corner, 45
of sign-off and 20 of own checks, fault cases and final proofs.

Both layouts, their views and their switch results came out byte for byte
equal to the files committed in ``handoff/`` and to the layouts of runs 12 and
13. Every figure of both records lay within rounding of ``signoff.csv``, so
the file was not renewed.

Cause and fix
-------------

G12 was left open in release 1.1 by the testbench's ``credits`` run. Its VNA
case owed one urgent return, and at 800 ps that return fell due in the link
clock in which a header flit left. It rode that flit with two headers, as the
urgency rule asks, and the run's demand for a return inserted between data
flits failed. Whether a case inserts a return depends on the phase of the link
clock against the mesh clock, so the run, not the block, was at fault.

Both urgent cases of the run (pool 0 on VN0, and VNA with pool 8 at a limit
of 0) now release the receive port 0, 2 and 4 link clocks later in turn,
repeating their setup each time, and fail only when no offset inserts a
return to their pool. The header flits that start lines are at least four
link clocks apart, so one of three releases two clocks apart lets the return
fall due on a data flit. The peer's checks stay on at every offset. No RTL
changed.

A project fault, ``urgent_return_held``, takes the urgent offer out of the
packer's choice of a return between data flits. It is planted by the
sign-off's faults check at both levels, and the credits run caught it at both:

.. code-block:: text

   caught by bench:run/test=credits: BENCH FAIL, after: [7971.337 ns] ERROR the
   block inserted no urgent return to pool 0 between data flits at any release offset

Returns inserted between data flits, from the ``credits`` logs of the bench
before (release 1.1, one release) and after (this run):

==========  ========  ===============  ===============
Period      Bench     Pool 0           VNA
==========  ========  ===============  ===============
888.9 ps    before    1                1
888.9 ps    after     1, 1, 1          1, 1, 1
800 ps      before    1                0, run fails
800 ps      after     1, 0, 1          0, 1, 1
==========  ========  ===============  ===============

Mutants
-------

Both levels' mutant checks caught 29 of 30 mutants in the first draw and 17
of 20 in the control draw, and the same four survived at both periods.
``make mutant-proofs`` tried to prove each survivor equal to the RTL from
reset, and each proof ended undecided after its 900 s budget. None was proven
and none was killed. ``make mutant-proofs-faults`` found a caught mutant (the
register port never takes an access) different at ``cfg_rdata[2]``. Those
proofs ran outside this run, on the same RTL. Hobby-LL testbench, section
Surviving mutants, gives each survivor's reasoning.

Coverage reached 99.2% of lines and 98.7% of branches at 888.9 ps, and 99.5%
and 98.9% at 800 ps.

Clock switch
------------

The two final netlists back to back under traffic ran 200 switches a corner
with the layout's delays. No message was lost:

=====  ======  ==================  =================  ==================
Level  Corner  Shortest high (ps)  Shortest low (ps)  Messages delivered
=====  ======  ==================  =================  ==================
base   SS      440.1               448.8              214,106 of 214,106
base   FF      442.6               446.3              214,670 of 214,670
G12    SS      397.5               402.5              230,417 of 230,417
G12    FF      399.0               400.9              227,593 of 227,593
=====  ======  ==================  =================  ==================

The limits are 355.6 ps for the base and 320.0 ps for G12.

Sign-off
--------

.. code-block:: text

   hobby_ll (--release)
   PASS  bench        19 of 19 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 1529 s
   PASS  faults       2 of 2 items passed, 91 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll: 31 passed; not applicable: frozen, antenna, levels

   hobby_ll_g12 (--release)
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  bench        19 of 19 items passed, 1202 s
   PASS  gatesim      24 of 24 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  faults       2 of 2 items passed, 94 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll_g12: 31 passed; not applicable: frozen, antenna, levels

Each level's own checks (``make checks``), their fault cases (``make
check-faults``) and the final netlist's proof with its fault case (``make
equiv-final-faults``) passed. Each final netlist proved 2,359 of 2,359
points, and the fault planted in the cone of ``crc_target[3]`` was caught.
G12's mean link and mesh arrival came within +1.5 to +5.6 ps of the base's,
and the comparison's fault case (a mesh tree 14 ps late) failed as it should.

Not settled here: the four surviving mutants, which are neither proven nor
killed.
