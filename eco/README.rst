Hobby-LL ECO 1 patches
======================

``make LEVEL=hobby_ll_eco1 eco-sources`` copies ``rtl/`` and ``tb/`` to
``build/hobby_ll_eco1/src`` and applies the patches of this folder, so that
the released sources stay as they are.

=========================  ==========  ====================================================
Patch                      Applies to  Change
=========================  ==========  ====================================================
``rtl.patch``              ``rtl/``    ECO 1, which makes revision 2 (Hobby-LL ECO 1,
                                       section The change)
``revision3_rtl.patch``    ``rtl/``    the mends of revision 3, on top of ``rtl.patch``
                                       (Hobby-LL specification, section Speed grades)
``tb.patch``               ``tb/``     the testbench cases of ECO 1 below, in two runs of
                                       the bench
``revision3_tb.patch``     ``tb/``     on top of ``tb.patch``: the ID of revision 3, the
                                       peer's replay on a stalled acknowledge and its check
                                       of the RETRY_REQ interval, a channel latency, the
                                       cases of revision 3, ``ack_round_trip`` and the
                                       reset in test mode (Hobby-LL testbench)
=========================  ==========  ====================================================

The copy is revision 3, which both levels of release 1.6 are laid out from,
and their sign-off runs its bench. Revision 2 is ``rtl.patch`` and
``tb.patch`` alone, as commit bb3b490 (release 1.4) applies them. The rest of
this document gives ECO 1's testbench cases and their results on revision 2,
which revision 3 keeps. ``make bench-revision2`` runs revision 3's bench on
revision 2 (Hobby-LL own checks, section Checks of the revision 3 levels).

Limits through a reset
----------------------

Revision 2 keeps the CREDIT_LIMIT registers, RETRY_TIMEOUT and a write that
still waits for its transfer to the link through a register reset alone. They
reset only while ``rst_lnk_n`` and ``rst_cfg_n`` are both asserted, like the
shadows. The ECO's test patch adds four cases and two peer checks for this,
and keeps the twelve runs of the base bench. In revision 2's copy the ID is
expected to read 0x484C4C02 (0x484C4C03 in revision 3's), and ``reset_cfg``
expects the limits and RETRY_TIMEOUT
written before the register reset (2, 10 and 100) where release 1.2 reads the
reset values.

Each case first writes 2 to every VN0 and VN1 pool, 17 to VNA and 200 to
RETRY_TIMEOUT, before the link starts, and reads them back. These limits are
legal (2 + 2 + 17 = 21 for each class), and the VN0 and VN1 limits lie below
their reset value, so a block that falls back to its reset values grants more
than was written. After 500 to 550 link clocks of traffic in both directions,
one reset is asserted for 20 register clocks and released on a falling edge of
``clk_cfg`` with a write in the same clock. Every CREDIT_LIMIT and
RETRY_TIMEOUT is then read back to back and compared with the value last
written, and a single error lists every difference. Once the traffic drains,
a retry request is left unanswered and the block must repeat it after the
RETRY_TIMEOUT last written, within the 4 clocks allowed in the registers run.
Traffic then resumes with DRS held at the receive mesh port for 600 link
clocks, so that the peer fills the DRS region up to the limits, and the case
ends with the drain and credit checks of every run.

==========  ===================  ===================================  ==========================  ================================
Run         Case                 Reset                                First write after release   Values read back
==========  ===================  ===================================  ==========================  ================================
reset_cfg   limits_cfg           ``rst_cfg_n`` alone                  VNA to 17                   as written before the reset
reset_cfg   limits_cfg_pending   ``rst_cfg_n`` alone, in the clock    pool 3 raised to 6, legal   VNA 13, pool 3 at 6,
                                 after a VNA write of 13 is           only with VNA at 13         RETRY_TIMEOUT 180, the others
                                 acknowledged behind a                                            as written before
                                 RETRY_TIMEOUT write of 180
reset_link  limits_link          ``rst_lnk_n`` alone                  VNA lowered to 15           as written, VNA 15
reset_link  limits_both          ``rst_lnk_n`` and ``rst_cfg_n``      pool 3 raised to 5          reset values (4, 12 and 128),
                                                                                                  pool 3 at 5
==========  ===================  ===================================  ==========================  ================================

In ``limits_cfg_pending`` the register port completes a write every second
register clock, while one transfer to the shadows takes about six. The VNA
write therefore comes while the transfer of the RETRY_TIMEOUT write is still
running, its own transfer waits, and the register reset asserts before that
transfer can start. A block that drops the waiting transfer keeps VNA at 17 in
the link while the register reads 13, and the raise of pool 3 then gives the
DRS region 6 + 2 + 17 = 25 credits.

Cases in a run
~~~~~~~~~~~~~~

The sign-off allows twelve runs, which the base bench already has, so the
cases run inside existing runs after the run's own checks. ``reset_cfg`` runs
the two register-reset cases. ``reset_link`` runs ``limits_link`` and
``limits_both``, because both assert ``rst_lnk_n`` in mid-traffic and share
that run's checks of the lines owed at a link reset, which must arrive
poisoned, and of the link's new initialization.

Each case starts as a run does. Every domain is reset for 22 register clocks,
the bench is cleared, and a new reference model and peer are put in, so the
peer checks judge the case from its first clock. A case has its own limit of
10 errors. A case that reaches it is stopped and the run goes on with the next
case, so a log shows the first faults of every case. Every line that a case
prints begins with the run and the case, for example ``reset_cfg: case
limits_cfg:``, and a closing line says whether the case passed, failed or was
stopped.

Peer checks of the ECO runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two peer checks judge every run from its first clock:

- At each grant, the credits of the pool that the peer holds and its headers
  of that pool that the mesh stop has not yet taken must not exceed the limit
  last written to the pool.
- At every link clock, the headers of a class that the mesh stop has not yet
  taken and the credits of its VN0 pool, its VN1 pool and VNA that the peer
  holds must not exceed the 21 entries of the class's receive header region.

Headers that a reset may have removed are left out of both sums, so neither
sum can exceed the block's own count. The first fault of each check is an
error that names the pool or class and the figures, and later ones are
printed as notes. The peer keeps and uses credits granted past a limit, as a
real link end would, so that an overrun reaches the region check.

A raised limit counts from the request of its write, because the block may
load the shadow before the handshake ends. A lowered limit counts from 10
register clocks after the write, because a return granted under the old limit
may still be on the link. The peer's own grants follow the other way round,
lowered at once and raised after the 10 clocks. A reset of both domains
returns the limits and RETRY_TIMEOUT to their reset values, so from its
assertion the values last written are 4 for every VN0 and VN1 pool, 12 for
VNA and 128, until the next write.

The peer's check of urgent returns counts a VNA return as a return of every
VN0 and VN1 pool. Once the block grants VNA it sees the peer holding a VNA
credit, so no VN0 or VN1 return is urgent, even though the peer spends the
credit in the clock it arrives. With limits of 2, several pools are often
urgent at once after the DRS fill, and without this rule the check failed
``limits_cfg_pending`` on revision 2 at seeds 4 and 38 of 40, with VNA
returned twice during the 25 clocks counted.

On the ECO level these cases write limits under traffic after a register
reset. The decision not to do so (Hobby-LL testbench, section Decisions) holds
for the base and G12 only.

Results of the ECO runs
~~~~~~~~~~~~~~~~~~~~~~~

These are the results on revision 2 (runs 16 to 18). All twelve runs of the
ECO level pass on the revision 2 RTL at 0.8889 ns, in
Verilator with seeds 1 to 8 (``reset_cfg`` and ``reset_link`` also with seeds
9 to 40) and in the four-state simulator with seeds 1 to 4. Together they take
about 2.8 s in Verilator, against 2.6 to 2.8 s for the sixteen runs before the
cases were folded in.

With the patched bench on the release 1.2 RTL, both register-reset cases fail.
``reset_cfg`` also fails on its own checks, which expect the ID of revision 2
and the values kept through the register reset. ``reset_link``,
``reset_mesh`` and ``registers`` fail on the ID alone, and the link and
both-domain cases pass there, because revision 1 behaves the same for those
resets.

==========  ===================  ==========  ==========  ===================================================
Run         Case                 Revision 2  Release     First faults on release 1.2
                                             1.2
==========  ===================  ==========  ==========  ===================================================
reset_cfg   limits_cfg           pass        fail        every VN0 and VN1 pool granted 3 or 4 against 2,
                                                         class regions filled to 22 to 25 of 21 entries,
                                                         every VN0 and VN1 limit reads 4 and RETRY_TIMEOUT
                                                         128, retry request repeated after 128 clocks
reset_cfg   limits_cfg_pending   pass        fail        VNA credits and headers at 15 against 13 while
                                                         ``rst_cfg_n`` is asserted, then as for
                                                         ``limits_cfg``, with VNA reading 12
reset_link  limits_link          pass        pass
reset_link  limits_both          pass        pass
==========  ===================  ==========  ==========  ===================================================

The project fault ``tests/faults/eco1_limit_register_reset.patch`` returns
the limit registers of the ECO's copy to the register reset. It fails
``reset_cfg`` in its own checks and in both register-reset cases.

Weaknesses of the ECO runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench cannot see at the ports that the VNA write of
  ``limits_cfg_pending`` still waits when the reset asserts. The order follows
  from the handshake. A copy of revision 2 with only the waiting transfer
  returned to the register reset failed the case at each of seeds 1 to 8, with
  VNA granted to 14 to 16 against 13, so the case is reached.
- After a reset, headers that it may have removed are not counted until they
  arrive or are passed over, so a grant past a limit by up to that number of
  headers is not seen in that time.
- In ``limits_both`` a block that kept the limits of 2 across the reset of
  both would grant less than the reset values, which no grant check sees. Only
  the credit count after the drain finds it.
- A case starts at a later time than a run of its own, so its clocks meet in
  other phases than they did when the cases were separate runs. A case that
  reaches its error limit is stopped and skips its later checks, as a run of
  its own was.

The ECO runs on G12 at 800 ps
-----------------------------

``hobby_ll_g12_eco1`` applies the same patches to a copy in
``build/hobby_ll_g12_eco1/src`` and runs the same bench at G12's period,
0.8 ns, so the ID is expected to read as at the base grade's level there too.
The bench of the revision 1 levels (``tb/``) still expects 0x484C4C01. On
revision 2, ``make LEVEL=hobby_ll_g12_eco1 bench-seeds`` and
``bench-seeds-4state`` ran ECO 1's seeds on the copy at 0.8 ns (run 18):

=====================  ==========================================  ==========
Simulator              Runs and seeds                              Passed
=====================  ==========================================  ==========
Verilator              all twelve runs at seeds 1 to 8,            160 of 160
                       ``reset_cfg`` and ``reset_link`` also at 9
                       to 40
four-state simulator   all twelve runs at seeds 1 to 4             48 of 48
=====================  ==========================================  ==========

The four cases passed in every ``reset_cfg`` and ``reset_link`` run among
them. At commit bb3b490, ``make LEVEL=hobby_ll_g12_eco1 bench-revision1`` runs
the patched bench's ``reset_cfg`` on the released RTL, revision 1, at 0.8 ns
and seed 1, and expects both register-reset cases to fail. They did, ``limits_cfg`` with 16
errors and ``limits_cfg_pending`` with 18, and the run's own checks failed on
the ID and on the values kept through the register reset, as at 888.9 ps. The
first error lines of each case:

.. code-block:: text

   [5453.737 ns] ERROR reset_cfg: case limits_cfg: peer: far end raised pool 9 (DRS VN1) to 4 credits, above its limit 2
   [5493.737 ns] ERROR reset_cfg: case limits_cfg: peer: far end granted past the HOM receive header region,
                 0 headers not yet taken at its mesh port and 4, 4 and 14 credits of pools 0, 6 and VNA held here make 22, above its 21 entries
   [5586.709 ns] ERROR reset_cfg: case limits_cfg: read-back after the register reset and the VNA write,
                 CREDIT_LIMIT 0 reads 4, written 2, ... CREDIT_LIMIT 11 reads 4, written 2, RETRY_TIMEOUT reads 128, written 200
   [5820.137 ns] ERROR reset_cfg: case limits_cfg: retry request repeated after 128 link clocks, RETRY_TIMEOUT is 200
   [8551.337 ns] ERROR reset_cfg: case limits_cfg_pending: peer: far end raised pool 12 (VNA) to 15 credits, above its limit 13
   [8604.937 ns] ERROR reset_cfg: case limits_cfg_pending: peer: far end granted past the DRS receive header region,
                 2 headers not yet taken at its mesh port and 5, 0 and 15 credits of pools 3, 9 and VNA held here make 22, above its 21 entries
   [8736.709 ns] ERROR reset_cfg: case limits_cfg_pending: read-back after a register reset with the VNA write in flight,
                 CREDIT_LIMIT 0 reads 4, written 2, ... CREDIT_LIMIT 12 reads 12, written 13, RETRY_TIMEOUT reads 128, written 180
   [8970.537 ns] ERROR reset_cfg: case limits_cfg_pending: retry request repeated after 128 link clocks, RETRY_TIMEOUT is 180

The credits run keeps its three release offsets at 800 ps. The three project
faults of the ECO copy are planted in the G12 ECO's own copy by its sign-off
configuration, and each must fail its bench there.

Surviving mutants in the patched copy
-------------------------------------

The mutant check of the ECO level draws from the patched copy. In revision
2's copy the same four changes survive as at the base and G12, numbered 24, 95, 107 and
109. The four patches of ``tests/mutants`` and the caught mutant of
``tests/mutants/faults`` apply to the copy without offset or fuzz, since
none of them touches the lines that ``rtl.patch`` changes. ``make LEVEL=hobby_ll_eco1
mutant-proofs`` runs their proofs in ``build/hobby_ll_eco1/src``, against the
patched RTL, with the same reset, budget and judgement as at the base
(Hobby-LL testbench, section Surviving mutants).

Run 17 ran them at commit 42da97d, one thread each, beside its second start:

=========================  ==========  ======  ================================================
Mutant                     Result      Time    Checker's words on the RTL against the mutant
=========================  ==========  ======  ================================================
``rx_gray_sync_reset``     unproven    969 s   inconclusive, budget exhausted, no relation
                                               between the registers found, 40,703 points
                                               undecided
``rx_init_valid_unreset``  unproven    977 s   inconclusive, budget exhausted, 1 point
                                               undecided
``rx_poison_each_half``    unproven    976 s   inconclusive, budget exhausted, no relation
                                               found, 64 points undecided
``select_chunk_unreset``   unproven    983 s   inconclusive, budget exhausted, no relation
                                               found, 40,703 points undecided
``cfg_access_dead``        differs     216 s   not equivalent at ``cfg_rdata[2]`` in frame 7
(caught mutant)
=========================  ==========  ======  ================================================

In each of the four runs the second proof found the mutant's netlist
equivalent to the mutated copy at 2,375 of 2,375 points, so the netlist is the
mutant. None of the four is proven or killed in the patched copy, as at the
base, and ``make mutant-proofs`` fails at the ECO level as it does there.

The G12 ECO's copy, ``build/hobby_ll_g12_eco1/src``, holds the same patched
RTL. After release 1.4 (run 19), ``make LEVEL=hobby_ll_g12_eco1
mutant-proofs`` and ``mutant-proofs-faults`` ran there at commit 5bdf140,
four proofs at a time on cores 0 to 7, one thread each, in the development
build folder. The four surviving mutants' proofs ran out of the 900 s budget,
undecided (900 to 934 s with synthesis), with the same points undecided as
above, and each second proof again found the mutant's netlist equivalent to
the mutated copy at 2,375 of 2,375 points. The caught mutant was found
different at ``cfg_rdata[2]`` in frame 7, in 148 s. ``make mutant-proofs``
fails at the G12 ECO level too.

No mutant proof on revision 3's copy is recorded. The four patches of
``tests/mutants`` apply to it, two of them with offsets of 16 and 1 lines. The
caught mutant's patch does not apply there, because ``revision3_rtl.patch``
rewrites the access term of the register port that it edits, so ``make
mutant-proofs-faults`` cannot run on revision 3 as it stands.
