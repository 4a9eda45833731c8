Hobby-LL design review
======================

The plan of Hobby-LL was reviewed before design work. Each finding below is a
concrete case that fails under the plan as it then stood, with the fix now in
the specification or the plan and the testbench run, model or layout run that
covers it. Testbench runs are named by their ``+test`` argument. A finding is
open until its covering run has been made and passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A flit with HOM, SNP and NDR headers followed by one SNP header per link clock overflows a receive stage of four headers per class at the seventh clock, and the PHY port has no ready to stop the peer. Credits reserve queue entries, not staging bandwidth.
     - high
     - One common staging FIFO of 8 headers that takes up to three headers per clock and writes one, and a staging token count in the transmitter's pick that models its fill.
     - ``credits`` (three-header flits, then a single class at full rate), transmit pipeline model
     - closed: ``credits`` passes
   * - R2
     - The pick tests credits only, so a DRS header goes out about three link clocks ahead of its line and the link idles inside the message. With the NCB data region full and the 17th NCB line waiting at the transmit data port, a DRS header whose line is behind it deadlocks both directions.
     - high
     - A registered line-present flag per data class in the pick, and a DRS or NCB header taken at the mesh port only with a line entry reserved for it.
     - ``credits`` (data beats delayed behind their headers, one data region full), pipeline model deadlock check
     - closed: ``credits`` passes, pipeline model passes
   * - R3
     - The link carries 176 payload bits per link clock (198 Gb/s in mode F), less than one line per two mesh clocks (256 Gb/s). A stream of one class takes four link clocks per line.
     - medium
     - The sustained rate is derived from the link, and one line per two mesh clocks is stated as the ports' rate while queue room or lines last, with the burst length derived in Hobby-LL performance.
     - ``workload``, ``burst``
     - closed: ``workload`` and ``burst`` pass, figures in Hobby-LL performance
   * - R4
     - A mesh reset flushes the transmit data queue but leaves DRS headers H1 to H4 staged on the link side, so H1 later leaves with line L5 under a good CRC. The receive side and a link reset fail the same way.
     - high
     - A reset of one domain removes whole messages, staged data headers and the repacking buffer included, and a message already started on the link finishes with poisoned data flits.
     - ``reset_link``, ``reset_mesh``
     - closed: ``reset_link`` and ``reset_mesh`` pass
   * - R5
     - End A resets its link while end B holds 20 HOM headers that its mesh stop has not taken. A reloads 32 HOM credits from its limits and sends 32 headers into 12 free entries.
     - high
     - Credits start at zero after initialization, and each receiver grants only its free entries.
     - ``peer_init``, message model
     - closed: ``peer_init`` and the message model pass
   * - R6
     - The switch select comes from the rate-select register, which resets to mode F. In mode R a register reset in mid-traffic moves the link to 1.125 GHz while the PHY stays at 750 MHz. A link-side copy reset by the link reset fails the same way.
     - high
     - One rate-select flop, written only by a register write and reset only while the link and register resets are both asserted.
     - ``reset_cfg`` and ``rate``, in mode R
     - closed: ``reset_cfg`` and ``rate`` pass
   * - R7
     - With 256 flits outstanding, the 8-bit cumulative acknowledge of all of them equals the one already held, so the sender deadlocks or frees flits that were never acknowledged. An error during a replay with a long round trip reaches this.
     - high
     - At most 255 unacknowledged flits.
     - ``window``, message model
     - closed: ``window`` and the message model pass
   * - R8
     - A RETRY_REQ hit by an error is lost, the peer replays nothing, and the requester waits for good.
     - high
     - The request is repeated after RETRY_TIMEOUT until the replay starts, and a repeated request restarts the replay.
     - ``crc`` (error on a retry request), message model
     - closed: ``crc`` and the message model pass
   * - R9
     - With only ``clk_scan`` defined in scan shift, the switch's synchronizers, which run on the raw link clocks, have unconstrained data pins and the flow stops on them.
     - medium
     - Both link clocks are defined in every mode.
     - early sign-off run in shift mode in CI
     - closed: the early run passes in shift in CI
   * - R10
     - The switch and scan mux in LVT take about 104 ps and a tree over 52,000 cells about 300 ps, which is 404 ps against the 380 ps limit. One RVT clock gate on any branch brings it to 451 ps, because the tree balances every sink to the gated branch.
     - high
     - The switch and scan mux as two SLVT levels (about 60 ps), an SLVT tree of at most 280 ps, no clock gates in the link domain, and 40 ps of margin.
     - insertion-delay script from both link clock pins in every mode, on the first layout with clock trees
     - closed: 289 ps (``func_f``) and 291 ps (``func_r``) at the slow corner, see Hobby-LL own checks
   * - R11
     - The macro clock pins lie 33 to 212 um from the link root. That spread is worth 107 to 161 ps against the 80 ps skew limit, and flops launching from near the root need four to five hold buffers on each of 1,000 to 1,650 macro inputs, more than the 8 um channels hold.
     - medium
     - The registers that drive and capture each macro are placed within about 20 um of its pins on the same clock leaf, and the macro clock pins hang on the register tree.
     - skew script and a count of hold buffers at macro inputs, on the first layout with clock trees
     - closed: link skew 34 ps, 0.68 hold buffers a macro input, see Hobby-LL own checks
   * - R12
     - The packer loop as planned is about 26 gate levels, 810 ps in SLVT against about 735 ps left after uncertainty, the scan flop and OCV.
     - medium
     - Each pool's count after a debit of one, two and three is precomputed with its flags, so the loop is about 19 levels (about 590 ps in SLVT), and its cells are budgeted as SLVT.
     - worst placed path at the slow corner through ``hll_tx_pack`` in the trial placement
     - closed: setup is met at the slow corner after routing, see run 07
   * - R13
     - Register-file columns centred in the core (x from 59 to 141 um) overlap the retry SRAMs (from x = 126 um). Moving them east leaves the east half 80 to 84% dense before growth and the west about 15%.
     - medium
     - The mesh logic and the register block fill a 25 um strip at the west edge, the columns stand at x from about 25 to 107 um, and the link logic fills everything east of and above them at about 50%.
     - floorplan check in CI, placement density map
     - closed: the floorplan check passes in CI, see run 04

A later review of the plan looked again at the retry, staging and reset rules.
Each of its cases was checked against the design as specified, and each is
fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Replay overflows the receiver's header staging FIFO, because replayed header flits arrive back to back without regard to its fill.
     - high
     - Replayed header flits are charged to the same staging token count and wait for room, with NULL flits sent meanwhile. The receiver drops a flit whose headers do not fit and treats it as a flit in error, so it is replayed later.
     - ``crc`` (five three-header flits replayed back to back), pipeline model
     - closed: ``crc`` passes, pipeline model passes
   * - 2
     - A receiver that has lost a header flit no longer knows which flits are header flits, so it cannot recognise a RETRY_REQ or an INIT flit.
     - high
     - Bit 175 of every flit tells header flits from data flits, and unsequenced flits are checked against the fixed seed 0xFFFF, so they are recognised in any receive state.
     - ``crc`` (errors on header flits in both directions within one round trip), message model
     - closed: ``crc`` and the message model pass
   * - 3
     - Only a CRC match marks the start of a replay, so nothing tells a receiver in RETRY_WAIT which flit begins it. A flit from before the replay that passes its check by chance, or a second replay after a repeated request, is taken out of order.
     - high
     - REPLAY_START carries the first replayed sequence number, and the receiver accepts no sequenced flit in RETRY_WAIT until a REPLAY_START with the expected number arrives.
     - ``crc``, message model
     - closed: ``crc`` and the message model pass
   * - 4
     - After a link reset alone, the mesh stop pairs lines with the wrong headers, because lines owed for headers already delivered or taken were flushed with the queues.
     - high
     - The mesh domain counts the lines owed for headers already delivered or taken. It delivers owed receive lines poisoned and accepts and discards owed transmit lines.
     - ``reset_link``
     - closed: ``reset_link`` passes
   * - 5
     - The poison mark of a line never reaches the mesh stop, so a poisoned line is delivered as good data.
     - high
     - The receive data port has ``mesh_rx_data_poison``, and the receive data queue keeps one poison flag per line in flops.
     - ``reset_mesh``, ``reset_link``
     - closed: ``reset_mesh`` and ``reset_link`` pass

Review of the first full pass
-----------------------------

The first layout at full size passed 27 checks of a whole sign-off run but was
not signed off. Each finding below gave the change that it names, and the run
or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 22 8

   * - Finding
     - Case
     - Fix
     - Covered by
     - Status
   * - P1
     - No single sign-off run said SIGNOFF PASS, and ``make signoff`` had never run end to end from a clean checkout.
     - ``make signoff`` builds the layout, the views and the switch results and then runs the sign-off command with ``--release``. It was run from a clean checkout with an empty build folder.
     - run 12: ``make signoff`` from a clean checkout of commit c2ddf5f
     - closed: SIGNOFF PASS with ``--release``, 31 checks passed
   * - P2
     - The README named ``signoff/pending``, which did not exist.
     - The README states what is open from the final run. ``signoff/pending`` exists only if an item is open.
     - README, run 12: ``make signoff`` from a clean checkout of commit c2ddf5f
     - closed: nothing is open, and ``signoff/pending`` is absent
   * - P3
     - The register block and the mesh data registers used load enables, not clock gates, because gated writes had been lost in simulation for no known reason.
     - The committed gate model and the kit's were tried in both simulators and lose no write. A write is lost only when the gated clock is updated as a nonblocking assignment, after the registers on the ungated clock have taken their new values, so the gated register samples data launched at the same edge. 48 ``hll_icg`` gates now clock the register groups and the mesh stage, beat, header and line buffers, with the test enable on ``scan_en``. The trees behind the gates are built first and balanced into their root's tree.
     - ``registers``, ``reset_cfg``, ``reset_mesh``, ``reset_link`` (a write in the first clock after each reset, back-to-back writes), own clock-tree check, run 12: ``make signoff`` from a clean checkout of commit c2ddf5f
     - closed: every run passes, mesh tree 255.9 ps and skew 69.6 ps at worst, workload power 116.5 mW before and 113.2 mW after
   * - P4
     - The clock-pin slew at TT was 58.9 ps against 60 ps.
     - Each memory clock pin has a buffer of its own, so no leaf drives a memory pin, and the tree aims every clock pin at 54 ps.
     - ``make clock-slew``, sign-off ``clocks``, run 12: ``make signoff`` from a clean checkout of commit c2ddf5f
     - closed: 27.1 ps at TT, 55% inside the limit
   * - P5
     - Hold repair added about 8% of the cells.
     - The largest class was the memory inputs. Each memory is now clocked from a net that brings it in ahead of its registers, and the chain ports carry a hold waiver in the functional modes, where ``scan_en`` is low.
     - ``make hold-classes``, run 10, run 12: ``make signoff`` from a clean checkout of commit c2ddf5f
     - closed: 3,763 to 1,602 at the tree stage, 30 of 1,652 memory inputs with a buffer; the scan hops within a tree remain (run 12)
   * - P6
     - The final record showed no paths.
     - The record of the final run gives the worst setup path of each mode at SS and the worst hold path at FF, what limits each, and what would be tried next.
     - run 12: ``make signoff`` from a clean checkout of commit c2ddf5f
     - closed: the record of run 12
   * - P7
     - The CRC matrix was written twice, in ``hll_rx_front`` and ``hll_tx_crc``.
     - Both call ``crc16_update`` in the package.
     - equivalence proof of the placed netlist, bench
     - closed: proved equal, all runs pass, and the duplicate finder no longer pairs the two files
   * - P8
     - The specification counted its size before the clock trees, while the estimate of 50,000 counts the placed instances of the final layout.
     - The specification and the README give the placed instances of the final layout.
     - run 12: ``make signoff`` from a clean checkout of commit c2ddf5f
     - closed: 42,119 standard cells and 13 macros
   * - P9
     - The record did not name the checks that the sign-off command marked not applicable.
     - The record of the final run names each, with the command's reason.
     - run 12: ``make signoff`` from a clean checkout of commit c2ddf5f
     - closed: frozen, antenna and levels, in the record of run 12

Review of speed grade G12
-------------------------

The plan for speed grade G12 was reviewed against the budgets and at the
boundaries between the two grades, and the locked testbench was run once at
800 ps. Each finding below gives the change that it names and the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The worst link paths of the released layout have about 70 ps of slack at SS (the transmit CRC terms from the packed payload, the credit counters from the grant pool, the acknowledge offer, and the stage heads into the credit counters), so at 800 ps they start about 18 ps short. SLVT on the packer, credit and CRC cones gains nothing on the pick and debit loop, which is SLVT already, or on the acknowledge offer outside them. An added pipeline stage could break the one-clock loop or the acknowledge bound.
     - medium
     - The released layout is first timed at 800 ps, and each failing class is listed with its lever and the gain expected. A trial placement must close every class before routing. An RTL change needs a G12 path that no implementation step closes, must keep the pick, debit and credit loop within one link clock and the acknowledge latency within 8 link clocks (5 in the base), and is made for both grades.
     - run 13: the released layout timed at 800 ps, and the trial placement
     - closed: five classes and 31 endpoints at -18.4 ps on the released layout; SLVT after the trees and repair gave +28.7 ps at the tree stage and +34.9 ps at sign-off, every class over +38 ps on the final layout, with no RTL change
   * - G2
     - The port budgets count from each level's own mean clock arrival. A G12 link tree whose mean arrives 15 ps before the base's, under a PHY balanced to the base, moves every PHY output 15 ps earlier, and the 95 outputs that hold repair left near +13.8 ps end near -1.2 ps at the chip while G12 signs off clean. The mesh header input at +27.9 ps fails the same way if the mesh tree moves 28 ps.
     - medium
     - The mean arrival of the G12 link and mesh trees stays within 10 ps of the base's at SS and at FF. The clock check prints both levels' figures, and Hobby-LL integration gives them.
     - ``make check-arrivals`` on both layouts
     - closed: the first G12 layout came 10.1 ps early at SS; one buffer after each root gate brought revision 1 to +1.5 to +5.6 ps (run 13). Revision 3 of G12 came +19.7 ps late with that buffer and -4.9 to +6.9 ps without it (runs 20 and 21)
   * - G3
     - A synthesis at 800 ps with 2% more cell area raises the starting utilization to about 52.6%, outside the floorplan check's half point, and the outline of a drop-in cannot grow.
     - low
     - G12 starts from the base's synthesized netlist. A synthesis at 800 ps is allowed only if its cell area keeps the starting utilization within the half point.
     - floorplan check on the G12 layout
     - closed: 52.00% starting utilization from the base's netlist (run 13)
   * - G4
     - The same pins and outline do not by themselves give the same LEF. An abstract with obstructions cut from the routed shapes changes when G12 routes its link logic again, and a chip route through a gap in the base's obstruction could short a G12 wire.
     - low
     - Both levels write the abstract with every routing layer obstructed and keep the M7 supply straps equal, and the G12 LEF must equal the base's. G12 can then add M5 and M6 straps without touching the base.
     - the sign-off ``rebuilt`` check of the G12 views against the committed LEF
     - closed: the G12 abstract and pin orders equal the base's byte for byte, and the drop of 2.87% needed no extra straps (run 13)
   * - G5
     - At 800 ps the locked testbench's ``credits`` run fails, because the block inserts no urgent VNA credit return between data flits, while at 888.9 ps it inserts one.
     - high
     - The cause was found in simulation first. The one urgent VNA return of the run's VNA case falls due in the clock in which a header flit leaves (7508.5 ns), so it rides that flit with two headers, which follows the specification's urgency rule, and no return is left to insert. The fault lay in the run's scenario, which depends on the phase, and the RTL is not changed. The testbench now runs both urgent cases at release offsets of 0, 2 and 4 link clocks and fails a case only when no offset inserts a return (Hobby-LL testbench, section The credits run at 800 ps). A project fault that holds every urgent return for a header flit is planted at both periods, and the credits run catches it.
     - ``credits`` in the G12 bench, and run 15 (release 1.2)
     - closed: the credits run inserts 1, 0, 1 returns to pool 0 and 0, 1, 1 to VNA at 800 ps, G12's rows left ``tb/pending``, and both levels ended in SIGNOFF PASS with ``--release`` in run 15

Review of ECO 1
---------------

The first draft of ECO 1 loaded each shadow alone, from a pending bit for each
register and a held mask. The review worked cases through it in ordinary
operation, at resets and mode changes, and against the rules and budgets of
an ECO. The plan was then changed to fix the cause, and the findings below
are against that draft (Hobby-LL ECO 1 gives the change as made).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - With each register loaded alone, the registers read 4, 4 and 12 after a register reset alone while the link uses 2, 2 and 17. A driver that moves to 3, 3 and 15 from what it reads raises VN0 first, and with one field loaded the class stands at 3 + 2 + 17 = 22 against 21 entries until the VNA write lands. A write acknowledged but still waiting when the register reset comes is dropped, so a later legal raise of another pool gives a live sum of 25.
     - high
     - The CREDIT_LIMIT registers, RETRY_TIMEOUT and the pending transfer reset only with both resets, like the shadows. No write is lost, a read returns the live value, and the transfer of every register together stays correct. The per-register load was dropped.
     - the cases ``limits_cfg`` and ``limits_cfg_pending`` of the ECO bench's ``reset_cfg`` run, with the peer's checks of each pool's limit and of 21 entries a class; the run fails on the release 1.2 RTL (run 16)
     - closed: both cases pass on revision 2 and fail on release 1.2, with a class region at 22 of 21 entries in each (run 16); the ECO level's ``bench`` check passed them again in release 1.3 (run 17)
   * - E2
     - The shadows were taken to reset with the link reset alone, so that a later VNA write would reload them from stale registers.
     - none
     - The shadows reset only while both resets are asserted (Hobby-LL interface, section Registers), which the plan now states. Runs with a link reset alone and with both resets were added.
     - the cases ``limits_link`` and ``limits_both`` of the ECO bench's ``reset_link`` run
     - closed: both pass on revision 2 (run 16), and again in the ``bench`` check of release 1.3 (run 17)
   * - E3
     - G12 has the same RTL and stays at revision 1, so the failing case still gives 25 against 21 on a G12 part.
     - medium
     - Hobby-LL integration, section Revisions, gives revision 1's rule: after a register reset alone, write every limit and RETRY_TIMEOUT again, VN0 and VN1 pools before VNA when lowering them. G12's own ECO is a later change on its routed database.
     - the integration notes, and the ID test, which expects 0x484C4C01 on the base and G12 and 0x484C4C02 on the ECO level
     - closed: revision 2 of G12, ``hobby_ll_g12_eco1``, signed off with ``--record`` and then ``--release`` in run 18, and release 1.4 signed off all four levels with ``--release``, with ``hobby_ll_g12_eco1`` as G12's hand-off level (run 19). The rule stays in force for every part whose ID reads 0x484C4C01, since the revision 1 levels stay built (E7)
   * - E4
     - Document changes made as patches would hand the wrong behaviour to integration.
     - low
     - Only the RTL and scripts are frozen. The specification and the interface describe revision 2 directly, with revision 1 as a note, and only RTL and test changes are patches in ``eco/``.
     - Hobby-LL specification and interface, section Registers
     - closed
   * - E5
     - The first draft removed ``dirty`` and added 28 flops and perhaps lockup latches, which a list of added flops alone under the clock tree's exceptions would not pass.
     - low
     - No flop is added or removed, and the chains and trees are unchanged, so the clock tree is kept whole. Removed logic cells stand under the placement exceptions with their reason.
     - the ECO level's ``frozen`` check
     - closed: ``frozen`` passes with the clock tree kept whole and 67 removed logic cells listed (runs 16 and 17)

Review of ECO 1 on G12
----------------------

The plan's section on applying ECO 1 to G12's routed database, and on a
release of four levels, was reviewed against the requirements and the plan,
in ordinary operation, at resets and mode changes, and against the budgets.
The changed logic, the credit case (25 against 21), G12's port budgets, the
static drop, memory and run time were worked again and found consistent. The
findings are against the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E6
     - Setting every step's job count to a four-level share of the cores (4, 4, 4 and 3 against 5 each in release 1.3) changes the threads of placement and routing, whose results can depend on them, so an ECO would start from a layout that is not the released part while its frozen check still passes.
     - medium
     - Only the core sets change. Synthesis keeps 8 threads, every layout stage 8 and the equivalence check 8, whatever the cores; the sign-off runs alone, the flow's partial ones included, take their level's core count as their job count, and their extraction and timer sessions run one thread each. The ECO stage script is not changed, and both ECO levels give it their own start, edit list and settings.
     - the ``rebuilt`` checks of all four levels in release 1.4 (run 19); ``hobby_ll_eco1`` rebuilt from an empty folder with the four-level make (run 18)
     - closed: in release 1.4, with the four-level core sets, the ``rebuilt`` check passed at all four levels and all 55 files of ``handoff/`` came out byte for byte equal to the built ones (run 19). Before it, in run 18 ``hobby_ll_eco1``, rebuilt from an empty folder beside the release 1.3 base with the partial runs pinned to 7 cores, gave the same netlists, edit list, final DEF, abstract, pin orders and twelve timing views as ``handoff/``
   * - E7
     - Release 1.3 holds a revision 2 base part and a revision 1 G12 part, and the next release still builds both revision 1 levels, so a driver rule "for parts of releases 1.0 to 1.3" skips a revision 1 part built from the new release's views, where ECO 1's failing case gives 25 against 21 again.
     - low
     - The rule applies to every part whose ID reads 0x484C4C01, in Hobby-LL integration and interface, section Revisions and Registers, and each release names the hand-off level of each grade (Hobby-LL integration, section Revisions).
     - the ID test on all four levels, and the integration notes
     - closed: the notes and the interface tie the rule to the ID; the ID test expects 0x484C4C01 on ``hobby_ll`` and ``hobby_ll_g12`` (run 17) and 0x484C4C02 on ``hobby_ll_eco1`` (run 17) and ``hobby_ll_g12_eco1`` (run 18)
   * - E8
     - The three ECO fault cases were not named in the plan, and a fault that returns RETRY_TIMEOUT to the register reset cannot fail runs that never write it.
     - not a fault
     - The plan names the three faults (``eco1_limit_register_reset``, ``eco1_retry_timeout_reset``, ``eco1_urgent_return_held``), and the register-reset runs write RETRY_TIMEOUT to 100 before the reset and 200 or 180 in the cases, other than its reset value of 128.
     - the G12 ECO level's ``faults`` check
     - closed: in run 18 each of the three faults, planted in the G12 ECO's own copy, failed its bench at 800 ps, in both sign-off runs

Faults of revisions 1 and 2
---------------------------

Each finding below is a fault that revisions 1 and 2 keep and revision 3
mends, or the sign-off setting that let one of them pass, with the run or
check that covers it. The rules of revision 3 are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The PHY changes rate as a burst ends, and the last sequenced flit is lost in the switch's gap. Only unsequenced flits follow it, so no later flit fails the rolling CRC and the receiver never asks for it. The sender holds the flit unacknowledged for good, its header is never delivered, and the link deadlocks.
     - high
     - While ACTIVE, not replaying and holding unacknowledged flits, the transmitter counts the link clocks in which its acknowledge does not move. At ``RETRY_TIMEOUT`` it replays from the oldest unacknowledged flit as if a RETRY_REQ for it had arrived, and ERR_REPLAY counts the replay (Hobby-LL specification, section Replay).
     - ``rate`` (``lost_header``, ``lossy_traffic``) and ``window``, the message model's vanished flit, and ``make -C model no-stall-replay``, which must find the deadlock without the rule
     - covered by revision 3 (run 20). The message model passes with the stall replay at a fault budget of one (Hobby-LL protocol models)
   * - M2
     - A link reset alone cleared the mesh side of the two-clock queues through an asynchronous reset that reached mesh-domain flops at any phase of ``clk_mesh`` without resetting them, and a mesh reset alone did the same on the link side. A pool count, a grant count or a data flit could then be split between two decisions, giving data corrupt under a good CRC, a queue overrun or lost lines, and the mesh ports' outputs fell without a mesh clock edge after ``rst_lnk_n`` alone.
     - high
     - Each queue side takes the other domain's reset through two flops of its own clock (``u_queue_lnk_rst_sync``, ``u_queue_mesh_rst_sync``), so it enters reset at the second edge of its own clock, and the mesh ports' outputs fall at an edge of ``clk_mesh``.
     - the sign-off ``crossings`` check with the entries of M5, on the placed layouts of revision 3 and revision 1
     - covered by revision 3 (run 20)
   * - M3
     - RETRY_REQ repeats too early. A slot that carried no control flit still held a RETRY_REQ payload, so extra RETRY_REQ flits left when the block became ACTIVE. The repeat timer started when a request was raised, not when it took its slot, so a request that waited for a slot repeated less than ``RETRY_TIMEOUT`` after it left, which can restart a replay within the round trip.
     - medium
     - A slot that is not used carries a NULL payload. The repeat timer holds while a raised request waits and restarts when the packer takes the RETRY_REQ into a slot, so two RETRY_REQ flits of one RETRY_WAIT leave at least ``RETRY_TIMEOUT`` apart (Hobby-LL specification, section Receiver rules).
     - ``crc`` (``request_slot_wait``), ``peer_init`` (``request_after_init``), and the peer's check of the interval between RETRY_REQ flits in every run
     - covered by revision 3 (run 20)
   * - M4
     - ``rst_cfg_n`` asserts while ``cfg_ack`` is high, in mid-access or at power-up with the acknowledge flop unknown. ``cfg_ack`` stays high until the next ``clk_cfg`` edge, so the register master sees an acknowledge from a block in reset.
     - low
     - ``cfg_ack`` is the acknowledge flop gated with the register domain's synchronized reset, so it is low in the time step in which ``rst_cfg_n`` asserts. The constraints bound ``rst_cfg_n`` to ``cfg_ack`` at 4000 ps, 2000 ps in the block on top of the port's output delay.
     - ``reset_cfg`` (``rst_cfg_n`` asserted in a read and at power-up), and the check that ``cfg_ack`` falls in the same time step at every register reset of every run
     - covered by revision 3 (run 20)
   * - M5
     - The crossing entry of scheme ``other`` took all three resets to every flop, so the asynchronous paths of M2 from ``rst_lnk_n`` into ``u_mesh_rx`` and ``u_mesh_tx`` passed the ``crossings`` check as reset crossings.
     - medium
     - One entry per reset, listing only the flops that the reset clears: ``u_tx_path.*`` and ``u_rx_path.*`` for the link reset, ``u_mesh_rx.*``, ``u_mesh_tx.*`` and the mesh-side poison counters and handshakes of ``u_regs`` for the mesh reset, and the register domain's flops and clock-gate enables of ``u_regs`` for the register reset.
     - the sign-off ``crossings`` check on the placed layouts of revision 3, where it must pass, and of revision 1, where it must fail on 1,728 crossings from ``rst_lnk_n`` into ``u_mesh_rx`` and ``u_mesh_tx`` in each functional mode. On revision 1 the link reset's entry takes the link-domain flops that the mesh reset also reached, so only the ``rst_lnk_n`` half is reported.
     - covered by revision 3 (run 20)
   * - M6
     - ``RETRY_TIMEOUT`` is written just above the RETRY_REQ round trip, the one bound that the specification gave. The peer sends lines back to back and carries its acknowledges only in header and NULL flits, so the acknowledge of a single flit from the block waits behind six data flits. The acknowledge round trip then exceeds ``RETRY_TIMEOUT``, the block replays on a link without errors, and the peer counts the REPLAY_START in ERR_CRC.
     - medium
     - The specification bounds ``RETRY_TIMEOUT`` from below by the acknowledge round trip, ``2L + A + D + 2`` link clocks, from the channel and the peer's acknowledge latency and longest run of flits without an acknowledge, ``2L + 13`` between two Hobby-LL ends (Hobby-LL specification, section Replay). The RTL is unchanged.
     - ``window`` (``ack_round_trip``) at that bound, and ``make bench-old-bound``, which must see the same case fail at the RETRY_REQ round trip plus one
     - closed: ``ack_round_trip`` passes at the bound and fails at the old one, and two blocks replay at ``2L + 12`` and never at ``2L + 13`` (run 21)
   * - M7
     - ``RETRY_TIMEOUT`` lies between the RETRY_REQ round trip and two link clocks above it, against a peer whose REPLAY_START latency ``R`` makes that bound larger than the acknowledge bound of M6. The repeat timer expires before the block has acted on a REPLAY_START that arrived in time, and the repeated request restarts the peer's replay after the receiver has passed its ``S``. The receiver takes the restarted REPLAY_START as an error and asks again, and this repeats for as long as the peer has traffic, so one error cuts the receive rate.
     - low
     - The specification bounds ``RETRY_TIMEOUT`` from below by ``2L + R + 3`` link clocks, where ``R`` is 8 for a Hobby-LL end and the 3 is the block's own, ``2L + 11`` between two Hobby-LL ends (Hobby-LL specification, section Receiver rules). The RTL is unchanged.
     - ``make pair-request-bound``: two blocks, one corrupted flit, and end B's ``RETRY_TIMEOUT`` at ``2L + 11``, where one RETRY_REQ must follow, and at ``2L + 10``, where the requests must repeat; end A's REPLAY_START latency must be 8
     - closed: one request at ``2L + 11`` and repeated requests at ``2L + 10`` in every run, at both levels' periods, with ``R`` of 8 (run 22)
