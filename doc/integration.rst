Hobby-LL integration
====================

Hobby-LL is one hardened block, ``hobby_ll``, signed off flat. The processor has
four links, and you place one copy of the block beside each link's PHY. The
copies are identical, and each has its own register port, clocks and resets.
The port rules are given in Hobby-LL interface, and the outline and its sizes
in Hobby-LL floorplan.

Speed grades
------------

The block comes in two speed grades, which the specification defines (section
Speed grades). The base grade runs ``clk_lnk_f`` at 1.125 GHz. Grade G12 runs
it at 1.25 GHz, for a PHY at 12.0 GT/s on 20 lanes over short board channels.
Choose the grade whose ``clk_lnk_f`` matches your PHY in mode F.

Both grades are the same module with the same outline, pins, abstract and
supply pins, so the floorplan of your chip does not depend on the choice. You
pick a grade by reading its timing models, constraints, netlist and
parasitics, given below, and by running ``clk_lnk_f`` at its period. Both
grades' models and netlists describe a cell named ``hobby_ll``, so one chip
takes one grade for all four copies.

Revisions
---------

Every revision keeps its grade's clock, outline, pins and abstract, and its
cell is named ``hobby_ll``. Revision 3 is the part described by the
specification. Its levels, ``hobby_ll_eco1`` for the base grade and
``hobby_ll_g12_eco1`` for G12, are laid out with the same flow and settings
as revision 1 of their grade from a patched copy of the RTL. Revision 2 was
made under the same level names by a functional ECO, ECO 1, on the routed
layouts of revision 1 (Hobby-LL ECO 1).

=====================  =====  ========  ==========  ========================================  ===========
Level                  Grade  Revision  ID          Built as                                  Releases
=====================  =====  ========  ==========  ========================================  ===========
``hobby_ll``           base   1         0x484C4C01  own layout of ``rtl/``                    1.0 to 1.4
``hobby_ll_g12``       G12    1         0x484C4C01  own layout of the base's netlist          1.1 to 1.4
``hobby_ll_eco1``      base   2         0x484C4C02  ECO 1 on the layout of ``hobby_ll``       1.3, 1.4
``hobby_ll_g12_eco1``  G12    2         0x484C4C02  ECO 1 on the layout of ``hobby_ll_g12``   1.4
``hobby_ll_eco1``      base   3         0x484C4C03  own layout of the patched RTL             1.5
``hobby_ll_g12_eco1``  G12    3         0x484C4C03  own layout of the base grade's revision   1.5
                                                    3 netlist
=====================  =====  ========  ==========  ========================================  ===========

Release 1.5 builds only its two revision 3 levels. The revision 1 and
revision 2 levels are built by the ``make signoff`` of commit bb3b490
(release 1.4), and their views are taken from that commit.

The hand-off level is the level whose views a release gives you to build
with. Each release names it for each grade:

=======  ===================  =====================  ===============================
Release  Base grade           G12                    Revision of the hand-off parts
=======  ===================  =====================  ===============================
1.0      ``hobby_ll``         none                   1
1.1      ``hobby_ll``         none (not signed off)  1
1.2      ``hobby_ll``         ``hobby_ll_g12``       1
1.3      ``hobby_ll_eco1``    ``hobby_ll_g12``       2 for the base, 1 for G12
1.4      ``hobby_ll_eco1``    ``hobby_ll_g12_eco1``  2
1.5      ``hobby_ll_eco1``    ``hobby_ll_g12_eco1``  3
=======  ===================  =====================  ===============================

The README gives the sign-off status of each release. Note that a level name
does not tell the revision, because ``hobby_ll_eco1`` and
``hobby_ll_g12_eco1`` are revision 2 in releases 1.3 and 1.4 and revision 3
from release 1.5.

Faults of earlier revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Your driver tells the revisions apart by reading ID, never by the release or
the level name. Revision 1 and revision 2 parts keep the faults below, which
revision 3 removes. Only a revision 3 part is free of all of them.

===  ==================================================================  ==========  ==========  ==========
No.  Fault                                                               Revision 1  Revision 2  Revision 3
===  ==================================================================  ==========  ==========  ==========
1    A sequenced flit lost while the PHY changes rate is never           yes         yes         no
     recovered when no sequenced flit follows it. The flit and its
     data are held for good, and the link deadlocks.
2    A link or mesh reset alone reaches the other domain's flops         yes         yes         no
     asynchronously through the queue flush without resetting them.
     Data can be delivered corrupt under a good CRC, a queue can
     overrun, and lines can be lost. After ``rst_lnk_n`` alone the
     mesh ports' valid and ready outputs fall without a mesh clock
     edge.
3    RETRY_REQ repeats too early. Extra RETRY_REQ flits leave when the   yes         yes         no
     block becomes ACTIVE, and the repeat timer runs from the raise
     of a request, not from its slot.
4    ``cfg_ack`` stays high until the next ``clk_cfg`` edge after        yes         yes         no
     ``rst_cfg_n`` asserts.
5    A register reset alone returns CREDIT_LIMIT and RETRY_TIMEOUT to    yes         no          no
     their reset values while the link keeps the values written
     before, and may drop a write in flight.
===  ==================================================================  ==========  ==========  ==========

Hobby-LL gives no driver rule for faults 1 to 4. On a revision 3 part the stalled
acknowledge of fault 1 starts a replay after ``RETRY_TIMEOUT`` link clocks,
counted in ERR_REPLAY (Hobby-LL specification, section Replay).

On revisions 2 and 3 a register reset alone leaves the limits and the timeout
as you wrote them, and needs no action. Every part whose ID reads 0x484C4C01
is revision 1, whatever release and grade it was built from, and needs the
rule below for fault 5. Its registers read their reset values after a
register reset alone, while the link keeps the values written before, and a
write that was in flight may have been dropped. Keep your own copy of every
CREDIT_LIMIT and RETRY_TIMEOUT value that you write. As soon as the register
domain leaves a register reset alone, write all of them again, RETRY_TIMEOUT
first. Write the VN0 and VN1 pools before VNA when you lower them below 4 to
give VNA more than 12. In general, write every limit that lies below its
reset value before any that lies above it.

Every write sends all of these registers to the link together, and those not
yet written still hold their reset values, 4 + 4 + 12 = 20 for each class.
Writing the lowered limits first therefore keeps every class at 20 or less
until the raised ones bring it to your own total of at most 21. Writing 17 to
VNA first would send 4 + 4 + 17 = 25 (Hobby-LL specification, section Reset of
one domain). RETRY_TIMEOUT goes first so that no write sends its reset value
of 128 in place of a longer timeout.

Note that the first write still moves every limit not yet written to its
reset value for a moment. Where the kept VNA limit is above 12, the
transmitter then clips the VNA credits that it holds above 12 and counts them
in ERR_PROTO, and those credits stay lost until the link next initializes.

Hand-off views
--------------

Every view of a level is built by ``make views`` from that level's final
layout. ``make handoff`` brings the views and the switch results up to date,
checks that the first line of each file names the make target that wrote it,
and copies the files that differ by level into ``handoff/``. The sign-off
run of each level compares each committed file with a fresh build. The
abstract and the pin tables are common to every level and revision, and each
level must rebuild them equal to the committed ones.

The views of release 1.5, revision 3 of each grade:

===============  ==========================================================  ===============================================================
View             Base grade, ``hobby_ll_eco1``                               G12, ``hobby_ll_g12_eco1``
===============  ==========================================================  ===============================================================
abstract         ``handoff/hobby_ll.lef``                                    the same file
timing models    ``handoff/hobby_ll_eco1_MODE_CORNER.lib``                   ``handoff/hobby_ll_g12_eco1_MODE_CORNER.lib``
constraints      ``handoff/hobby_ll_eco1_MODE_CORNER.sdc``                   ``handoff/hobby_ll_g12_eco1_MODE_CORNER.sdc``
pin tables       ``handoff/pins_phy.txt``, ``handoff/pins_mesh.txt``         the same files
switch results   ``handoff/hobby_ll_eco1_switch_results.txt``                ``handoff/hobby_ll_g12_eco1_switch_results.txt``
merged layout    ``build/hobby_ll_eco1/final.gds``                           ``build/hobby_ll_g12_eco1/final.gds``
netlist          ``build/hobby_ll_eco1/views/hobby_ll.v``                    ``build/hobby_ll_g12_eco1/views/hobby_ll.v``
parasitics       ``build/hobby_ll_eco1/views/hobby_ll_CORNER.spef``          ``build/hobby_ll_g12_eco1/views/hobby_ll_CORNER.spef``
===============  ==========================================================  ===============================================================

``MODE`` is ``func_f``, ``func_r`` or ``shift`` and ``CORNER`` is ``SS`` or
``FF``, so each level has six timing models and six constraint files. The
revision 1 files follow the same pattern under their own level names:
``handoff/hobby_ll_MODE_CORNER.lib`` and ``.sdc`` with
``handoff/switch_results.txt`` for the base grade, and
``handoff/hobby_ll_g12_MODE_CORNER.lib`` and ``.sdc`` with
``handoff/hobby_ll_g12_switch_results.txt`` for G12. They are release 1.4's,
and only the ``make signoff`` of commit bb3b490 rebuilds them. The views of a
revision 2 part are the ``hobby_ll_eco1_*`` and ``hobby_ll_g12_eco1_*`` files
of that commit.

====================  ==================================================
View                  Contents
====================  ==================================================
abstract              outline, signal pins, the VDD and VSS pins, and
                      obstructions on M1 to M7 over the whole outline
timing models         timing model of each mode at each corner
constraints           the constraints that each model was timed with
pin tables            side, layer and place of every PHY-side pin, and
                      of the mesh side and the west edge
switch results        200 rate switches at random phase at the grade's
                      periods: the shortest pulse of the switch's own
                      cells with the layout's delays, and the messages
                      lost by two blocks under traffic
merged layout         the GDS (``make gds``)
netlist               the routed block, scan chains included
parasitics            the final layout at each corner
====================  ==================================================

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with both loaded the FF model would take the SS
clock-to-output delays and hide hold misses at your level. The models are
timed from constraints without ``set_driving_cell``, since a driving cell on
the clock ports would count into every arc, and your own cells drive the
ports. The port delays in each SDC file count from the clock pin of the
register nearest the mean clock arrival at that corner, and only that pin and
the library list differ between the SS and FF files of a mode.

The models are timed on the sign-off command's own extraction of the final
layout, one SPEF for each corner. The kit has a single set of RC values, so
both files describe the same wires. The platform's own rule file gives the vias
a lower resistance, and clock trees extracted with it read about 40% short.

The models leave out every exception given with ``-to`` or ``-through``, which
includes the bounds on ``scan_out`` and the bounds between clocks. An arc that
one of them relaxes inside the block therefore reads tighter in the model than
in the block's own sign-off.

Placing the copies
------------------

Place each copy with its south edge toward the die edge and its east edge
toward its PHY's analog column, so that every wide bus leaves on the north
edge. Where a PHY lies west of its copy, mirror the copy about its vertical
axis (MY). Where the die edge lies north of it, mirror it about its horizontal
axis (MX), or turn it by 180 degrees if both apply. Do not turn a copy by 90
degrees, because its M7 supply pins would then run parallel to your M8 straps.

The north pins are M5 stubs centered on x = 0.012 + n x 0.048 um from the block
origin, and the west pins are M4 stubs centered on y = 0.012 + n x 0.048 um,
which are the block's own M5 and M4 tracks. A mirrored copy stays on your
tracks only if its origin is chosen for its orientation. With your vertical M5
tracks at ``t5 + k x 0.048`` um, your horizontal M4 tracks at
``t4 + k x 0.048`` um, and the width ``W`` and height ``H`` from the SIZE line of
the LEF, place the origin as follows (all values modulo 0.048 um):

===========  ======================  ======================
Orientation  Origin x                Origin y
===========  ======================  ======================
R0           t5 - 0.012              t4 - 0.012
MY           t5 + 0.012 - W          t4 - 0.012
MX           t5 - 0.012              t4 + 0.012 - H
R180         t5 + 0.012 - W          t4 + 0.012 - H
===========  ======================  ======================

The LEF blocks M1 to M7 over the whole outline, so you can route over the
block on M8 and M9 only. The block's parasitics count no metal above M7, so
dense M8 routing over a copy adds coupling that its models do not contain. The
outer 2.16 um of the outline holds pins but no cells. Leave a routing channel
north of each copy, because 1,018 of its pins leave on the north edge, and
keep macros out of it.

Pins
----

=================================================  =====  ===========================================
Pins                                               Edge   Order
=================================================  =====  ===========================================
``clk_lnk_f``, ``clk_lnk_r``, ``rst_lnk_n``        north  at the north-east corner
PHY flit buses and valids                          north  west of the link clocks: for each field
                                                          (CRC, control with the valid, slot 0,
                                                          slot 1, slot 2) the receive bits, then the
                                                          transmit bits, highest bit first
``clk_mesh``, ``rst_mesh_n``                       north  at the north-west corner
mesh handshakes                                    north  east of the mesh clock, receive then
                                                          transmit
mesh header and data buses                         north  byte lanes from 0 upward, receive lane then
                                                          transmit lane, headers before data
register port, ``clk_cfg``, ``rst_cfg_n``          west   from the port band downward
test pins, ``scan_in[i]`` beside ``scan_out[i]``   west   below the register port
=================================================  =====  ===========================================

``handoff/pins_phy.txt`` lists the PHY side from the north-east corner
westward, and ``handoff/pins_mesh.txt`` lists the mesh side from the
north-west corner eastward and then the west edge from the top down. Each row
gives the pin, its edge, its layer and the center of its shape in um from the
block origin in R0. Lay out your PHY and mesh stop pins in the same order, and
for a mirrored copy mirror the coordinates with it. North pins are on M5 at a
pitch of 0.144 um and west pins on M4 at 0.384 um.

``make views`` writes the tables only after ``scripts/pin_order.py`` has checked
the order on the final DEF, and ``make check-pins`` runs the same check on its
own.

Clocks
------

Each tree starts at the gate that merges its clocks, and the port budgets count
from the mean clock arrival at the block's registers. Build the PHY's and the
mesh stop's trees to match the arrivals that the Liberty views and the SDC
files of the hand-off give, or the port budgets do not hold. The Liberty models give the same clock paths as
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 12 14 14 8

   * - Clock
     - Source
     - Tree in the block, from
     - Tree to match
     - Latest sink, base, SS / FF (ps)
     - Latest sink, G12, SS / FF (ps)
     - Limit on the latest sink
   * - ``clk_lnk_f``
     - PHY PLL, 1.125 GHz, or 1.25 GHz in G12
     - link, ``u_clk_switch.u_nand_out``
     - PHY
     - 280.0 / 168.3
     - 272.8 / 166.3
     - 380 ps
   * - ``clk_lnk_r``
     - PHY PLL, 750 MHz
     - link, ``u_clk_switch.u_nand_out``
     - PHY
     - 280.1 / 168.7
     - 276.3 / 168.5
     - 380 ps
   * - ``clk_mesh``
     - mesh stop, 1.0 GHz
     - mesh, ``u_mesh_clk_mux.u_nand_out``
     - mesh stop
     - 255.9 / 155.2
     - 261.3 / 158.0
     - 350 ps
   * - ``clk_cfg``
     - register network, 200 MHz
     - register, ``u_cfg_clk_mux.u_nand_out``
     - register network
     - 233.7 / 144.0
     - 257.9 / 157.9
     - none
   * - ``clk_scan``
     - tester, 100 MHz
     - all three trees, in ``shift``
     - tester
     - 286.8 / 173.8
     - 286.6 / 172.4
     - none

The latest sinks come from the project's own clock-tree check on each grade's
revision 1 layout with the sign-off command's parasitics, run 12 in runs/ for
the base and run 13 for G12. In ``shift`` the three base trees end within
19 ps of each other at SS. The revision 3 levels are laid out afresh, G12's
without the delay buffer after its link and mesh root gates, and the clock
paths in the timing models of the level that you build with are the ones to
match.

The mean arrivals of the block's link and mesh trees are given below. Those
of a G12 level are held within 10 ps of the base grade's level of the same
revision at SS and at FF (Hobby-LL clocking, reset and test, section Mean
clock arrival), so trees balanced to the base grade serve either grade.

=================================  =================  =================
Tree, mode                         Base, SS / FF      G12, SS / FF
                                   (ps)               (ps)
=================================  =================  =================
link, ``func_f``                   271.0 / 169.9      266.6 / 165.0
link, ``func_r``                   270.2 / 170.5      266.9 / 165.6
mesh, ``func_f`` and ``func_r``    230.6 / 142.7      237.5 / 146.7
=================================  =================  =================

The figures come from the project's own clock check on the revision 3 final
layouts with the sign-off command's parasitics (run 21 in runs/). The register
tree of G12 arrives 2.2 ps earlier than the base's at SS (215.2 against
217.4 ps) and 2.4 ps earlier at FF. No rule holds it to the base, because the
register port's budgets are 2.0 ns of a 5.0 ns period, but a register network
balanced to the base sees that shift.

Both link clocks must run while either is selected, during reset included. The
switch's synchronizers run on both, and a change of rate cannot finish while
one of them is stopped. Each link clock's high and low phases must each be at
least 40% of its period, because the switch output is never shorter than the
shortest phase of its inputs, and the specification requires the shortest
pulse to be at least 40% of the fast period.

In functional use, hold ``test_mode`` and ``scan_en`` low. ``clk_scan`` is
needed only for test.

Resets
------

The three resets are active low and are asserted asynchronously. Each is
released through a synchronizer in its own domain, and the flops behind the
synchronizers reset synchronously, so the clocks of a reset's domains must run
while it is asserted. Hold a reset for at least four periods of the slowest
clock that it reaches.

================  =========================================  ==================
Reset alone       Clocks that must run                       Shortest assertion
================  =========================================  ==================
``rst_lnk_n``     the selected link clock and ``clk_mesh``   5.4 ns
``rst_mesh_n``    ``clk_mesh`` and the selected link clock   5.4 ns
``rst_cfg_n``     ``clk_cfg``                                20 ns
================  =========================================  ==================

The link and mesh resets both reach the two-clock queues, whose sides run on
the link clock and on ``clk_mesh``, so 5.4 ns, a little over four periods of
``clk_lnk_r``, covers either rate. What each reset alone does to the messages
in flight, and when each port accepts its first transfer, is given in
Hobby-LL interface, section Resets.

On revision 3 the side of a two-clock queue whose domain is not being reset
takes the other domain's reset through two flops of its own clock. After
``rst_lnk_n`` alone, the mesh ports' valid and ready outputs therefore fall at
an edge of ``clk_mesh``, within two mesh clocks of the assertion. On
revisions 1 and 2 they fall without a clock edge (fault 2 of section Revisions).

On revision 3 ``cfg_ack`` falls as soon as ``rst_cfg_n`` asserts, through a
path without a clock edge. The constraints bound that path to 2000 ps inside
the block, on top of the port's 2000 ps output delay, 4000 ps from
``rst_cfg_n`` to ``cfg_ack`` in all. On revisions 1 and 2 ``cfg_ack`` stays high
until the next ``clk_cfg`` edge (fault 4), so your register master must not
take an acknowledge seen while it asserts ``rst_cfg_n``.

At power-on, assert all three resets together, with every clock running, for
at least 20 ns. The rate-select flop, the clock switch, the CREDIT_LIMIT and
RETRY_TIMEOUT registers and the link's shadows of them are reset only while
``rst_lnk_n`` and ``rst_cfg_n`` are both asserted, and that brings the block up
on ``clk_lnk_f`` with the reset credit limits. After power-on, you can assert
any reset alone. A reset alone never changes the rate, and on revisions 2 and
3 it never changes the credit limits or RETRY_TIMEOUT either. On revision 1 a
register reset alone resets those registers but not the shadows, and section
Revisions gives what you must then do. A link reset at one end is a peer reset
at the other, with the loss given under known limits below.

Programming
-----------

Program the credit limits before the link is released, because each receiver
grants credits from its limits as soon as the link is ACTIVE. The register port
is a four-phase handshake (Hobby-LL interface, section Register port). Bring a
link up as follows at both of its ends:

1. Assert ``rst_lnk_n``, ``rst_mesh_n`` and ``rst_cfg_n``, with every clock
   running.
2. Release ``rst_cfg_n``.
3. Write CREDIT_LIMIT for each pool that should differ from its reset value.
   For every class ``c``, the limits of pools ``c``, ``6 + c`` and 12 must add up
   to at most 21, the size of a receive header region.
4. Write RETRY_TIMEOUT if its lower bounds (below) exceed 128 link clocks.
5. Write 1 to CTRL bit 0 if the PHY starts in mode R.
6. Release ``rst_lnk_n`` and ``rst_mesh_n``, in either order.
7. Read STATUS until bit 0 (link ACTIVE) is set.

The sequence is the same for every revision. Because every register and
shadow starts from its reset value and no credit is granted while the link is
in reset, the order of the writes in steps 3 and 4 does not matter here.

Write the same credit limits at both ends. A transmitter treats a grant that
would raise a pool above its own limit as a protocol error, clips it and counts
it in ERR_PROTO, so a lower limit at one end loses the difference for good.

RETRY_TIMEOUT must cover the acknowledge round trip, or the block replays on
a link without errors, and the round trip from a RETRY_REQ to its
REPLAY_START, or one error brings a run of repeated requests and replays.
Between two Hobby-LL ends the first is the larger, and RETRY_TIMEOUT must be
at least ``2L + 13`` link clocks, where ``L`` is the one-way latency of PHY and
channel in link clocks, counted from the rising edge at which one end sends a
flit to the rising edge at which the other end takes it in. Against another
peer, use that peer's acknowledge latency, its longest run of flits without an
acknowledge and its REPLAY_START latency (Hobby-LL specification, sections
Replay and Receiver rules), and write at least the larger of the two bounds
given there. The reset value of 128 covers ``L`` up to 57. A latency that is
fixed in nanoseconds takes fewer link clocks in mode R, so a value chosen for
mode F also holds in mode R. In G12 the same latency takes about 11% more link
clocks in mode F than in the base grade.

To change the rate of a running link:

1. Keep both link clocks running.
2. Write CTRL (0x01) bit 0 at both ends, 1 for ``clk_lnk_r`` or 0 for
   ``clk_lnk_f``, while the PHY changes the lane rate.
3. Read STATUS (0x02) until bit 3 shows the new rate. The switch follows CTRL a
   few link clocks after the write.
4. Read ERR_CRC, ERR_RETRY and ERR_REPLAY if you need the count of flits
   that were lost while the clock changed. They are replayed, and the link
   stays ACTIVE.

A flit lost at the change that another sequenced flit follows is asked for by
the receiver with a RETRY_REQ. One that no sequenced flit follows is replayed
once the acknowledge has stalled for ``RETRY_TIMEOUT`` link clocks, on
revision 3 only (fault 1 of section Revisions).

If you write CTRL again during a change, the last write wins.

Power
-----

The block has one supply pair, VDD and VSS, whose pins are its M7 straps:
0.544 um wide, a VDD and a VSS strap 0.128 um apart in each pair, one pair every
10.8 um across the core, and running the full height of the core. The block's
grid also has rails on M1 and M2 and straps on M5 and M6, as given in Hobby-LL
floorplan, section Power grid, but only the M7 straps are pins.

Meet the block with horizontal M8 straps that cross its M7 pins, and put an
M7-to-M8 via at each crossing, with a grid of its own for the block instances
that connects only M7 to M8. Put no supply metal of your own on M1 to M7 over a
copy.

The block is signed off with its M7 straps held at the supply along their
whole length, so the drop along those straps between your M8 straps, and every
drop ahead of them, belongs to your grid. The static IR-drop limit is 3% on each
rail for the whole path from your supply to the block's cells, and the block
takes the share in the table.

===========================================  ====================  ===========  ===========
Figure                                       Previous layout       Base         G12
                                             (run 09)              (run 12)     (run 13)
===========================================  ====================  ===========  ===========
static IR drop in the block, each rail       2.76% (19.3 mV)       2.75%        2.87%
                                                                   (19.3 mV)    (20.1 mV)
left for your grid ahead of the M7 pins      0.24% (1.7 mV)        0.25%        0.13%
                                                                   (1.7 mV)     (0.9 mV)
power of one copy                            116.5 mW              113.2 mW     119.6 mW
===========================================  ====================  ===========  ===========

The power figures assume 2.5 mW for each retry SRAM and 1.5 mW for each
register file, plus the logic at the activity of the testbench's workload run.
They are the figures of the revision 1 layouts. Revision 3 is laid out with
the same grid. The link logic of G12 switches faster, so a G12 copy draws more, and its own
M5 and M6 straps, if any, are described in Hobby-LL floorplan, section Speed
grade G12. Budget your grid for the grade that you pick.

Estimates and known limits
--------------------------

The three memories have a typical Liberty view only: ``fakeram_256x64`` (the
three retry SRAMs), ``fakeregfile_128x64`` (the five receive banks) and
``fakeregfile_64x64`` (the five transmit banks). The flow reads that one view at
SS and at FF alike, and the constraints derate the memories' cell delays by
0.90 and 1.10 in place of the 0.95 and 1.05 of the other cells. The following
figures therefore rest on the typical view and are estimates:

- the block's own setup and hold slack on every path into or out of a memory,
- the input arcs of the ``shift`` models that end at the memories' enable and
  address pins, because every port is timed against ``clk_scan`` there,
- the memories' power, which is the assumed figure above and not a reading.

In ``func_f`` and ``func_r`` no path runs from a port to a memory or from a
memory to a port, so the functional models rest on the standard cells' own SS
and FF views.

The memories have no layout in the platform, so they stand as empty cells in
the GDS, and your merge must allow ``fakeram_*`` and ``fakeregfile_*`` to be
empty.

A peer reset drops up to four flits that the transmitter had picked but not yet
sent, with their headers, and counts them in ERR_LOST together with its
unacknowledged flits.

The README gives the sign-off status of each level. G12 stayed open in
release 1.1 until the testbench's ``credits`` run was renewed, because the earlier run's scenario
depended on the phase of the clocks (Hobby-LL design review, finding G5).
