Hobby-LL floorplan
==================

Hobby-LL is a rectangle of about 2:1 whose south edge faces the die edge and
whose east edge faces the PHY's analog column. Every wide bus therefore leaves
on the north edge, the PHY buses at the east end and the mesh buses at the west
end. The ten register files stand in five columns along the south edge, and the
three retry SRAMs stand at the east end just south of the PHY band, next to the
transmit output stage that reads them.

``make picture`` draws the placed design into ``build/hobby_ll/placed.png``.

Outline
-------

The core was sized from the netlist of the first RTL as it left synthesis.
The starting utilization is the standard-cell area of the netlist plus the
area of the 13 macros, over the core area, and the target is 52%. Taps,
endcaps and the growth from scan flops, lockup latches and repair buffers are
not counted, because they come later.

The core area is that sum over 0.52, with the core twice as wide as it is
tall, the height snapped to whole rows of 0.27 um and the width to whole sites
of 0.054 um. The die adds a margin of 2.16 um (eight rows) on every side, so
the core corner lies on both the row and the site grid.

==========================================  ====================
Figure (``STAGE_DEPTH`` = 6, run 12)        Value
==========================================  ====================
Standard cells after synthesis              5,338.5 um2
Macros (3 x 702.2 + 5 x 280.9 + 5 x 234.1)  4,681.6 um2
Core, 364 rows of 3,631 sites               196.074 x 98.280 um
Starting utilization                        52.00%
Die                                         200.394 x 102.600 um
Die area, goal at most 21,300 um2           20,560 um2
==========================================  ====================

Every level and revision shares this outline, because the abstract and the
pin positions are common to all of them. ``flow/settings.tcl`` therefore
holds the core at 3,631 sites by 364 rows (``core_sites``, ``core_rows``).
The floorplan stage still prints the size that the 52% target alone would
give, and then takes the fixed core. Revision 3 has a little more cell area
than revision 1, and its netlist starts at 52.07% in this core, within the
half point that the floorplan check allows. Sized from its own cell area, the
core would have been five sites (0.27 um) wider, and every north pin would
have moved.

Regions
-------

All distances are from the core's south-west corner. The settings are in
``flow/settings.tcl``.

=============================  ===============================================
Region                         Size and place
=============================  ===============================================
Port band                      the top 18 um of the core, for the PHY and mesh
                               port registers
Mesh and register strip        the west 25 um of the core, beside the
                               register port and the scan pins
Register-file columns          five columns from x = 25 to 106.8 um, each an
                               8 um channel and then one 8.36 um wide column
Retry SRAMs                    three abreast from x = 125.8 to 184.0 um, 19 um
                               east of the last column, with 4 um channels,
                               tops at the lower edge of the port band
Link logic                     everything else: east of the columns, above
                               them and outside the mesh port registers
=============================  ===============================================

Each column holds one receive bank (``fakeregfile_128x64``, 33.6 um tall) on
the south edge and one transmit bank (``fakeregfile_64x64``, 28 um tall) above
it, with the transmit bank starting on the next row at least 2.16 um higher.
The columns therefore reach about 64 um, which leaves a strip of about 15 um
under the port band for link logic. The west column holds the two header
queues and the four columns east of it hold the data banks in bank order,
because the header queues are read and written on the mesh side next to the
mesh strip.

The macros are found by their master and by the hierarchy of their queue or
of ``u_tx_path``, never by a list of instance names, and they are placed in
orientation R0, which keeps the pins of every macro on its west edge, facing
its channel. A keep-out of 1 um around every macro removes the rows there, so
no standard cell touches a macro and the power rails stop short of it.

Every macro pin is an M4 stub 0.024 um wide at the west edge, on a multiple of
0.048 um from the macro's origin, and the macro's own M4 supply bars start
0.048 um inside it. Two rules follow from that, and ``flow/macros.tcl`` applies
both:

- Each macro's y is a multiple of 0.048 um, so that every pin lies on an M4
  track. The transmit banks are raised and the retry SRAMs lowered to the next
  such place, by at most 0.048 um. Off the tracks, no pin has an access point
  and detailed routing stops.
- Each macro's x is a site whose number is 3 more than a multiple of 8, which
  puts the pins 0.018 um from the nearest M5 track and 0.015 um from the
  nearest M3 track. Where an M5 track runs through the pins, the router drops
  vias onto them that clash with the supply bars, and it left about 700
  violations at the two columns placed so (run 06). The columns move by at most
  four sites, 0.216 um, from their planned places.

Pins
----

=================================================  =====  ==========================================
Pins                                               Edge   Order
=================================================  =====  ==========================================
``clk_lnk_f``, ``clk_lnk_r``, ``rst_lnk_n``        north  at the north-east corner
PHY flit buses and valids                          north  west of the link clocks: for each field
                                                          (CRC, control with the valid, slot 0,
                                                          slot 1, slot 2) the receive bits, then the
                                                          transmit bits, highest bit first
``clk_mesh``, ``rst_mesh_n``                       north  at the north-west corner
mesh handshakes                                    north  east of the mesh clock: receive, then
                                                          transmit
mesh header and data buses                         north  byte lanes from 0 upward, receive lane then
                                                          transmit lane, headers before data
register port, ``clk_cfg``, ``rst_cfg_n``          west   from the port band downward
test pins, ``scan_in[i]`` beside ``scan_out[i]``   west   below the register port
=================================================  =====  ==========================================

North pins are on M5 at a pitch of 0.144 um (three tracks), so the PHY buses
take 56 um and the mesh buses 91 um of the north edge. West pins are on M4 at
0.384 um. The scripts ``flow/pins_phy.tcl``, ``flow/pins_mesh.tcl`` and
``flow/pins_west.tcl`` find the ports by name and bit, so a change of bus width
moves the pins without an edit.

Power grid
----------

=====  ==============  =========  =========  ===============================
Layer  Use             Width      Pitch      Connection
=====  ==============  =========  =========  ===============================
M1     rails           0.018 um   0.54 um    to M2
M2     rails           0.018 um   0.54 um    to M5
M5     straps          0.12 um    5.4 um     to M6, and to the macros' M4
M6     straps          0.288 um   5.4 um     to M7
M7     straps, pins    0.544 um   10.8 um    block pins of VDD and VSS
=====  ==============  =========  =========  ===============================

The macros draw 3 x 2.5 mW + 10 x 1.5 mW = 22.5 mW, and the logic of about
38,000 cells adds some tens of mW. At a current density of about 6 uA/um2 over
the core, a rail between two M5 straps 5.4 um apart carries about 1.5 uA per um
and drops well under 1 mV, and the straps above it carry current from
5.4 um wide strips only. The grid is therefore far inside the 3% limit, with
the block fed over its M7 straps. The vias between M6 and M7 are spread to a
cut pitch of 0.34 by 0.08 um, because the default via array breaks the via
spacing rule of M6 to M7. The sign-off drop analysis gives the figure that
counts.

Taps are placed every 20 um in each row, inside the 30 um that the kit needs,
and the endcaps close every row at the core edge and at each macro keep-out.

Placement and scan
------------------

=======================  =====================================================
Stage                    What it does
=======================  =====================================================
``1_floorplan``          outline, rows, tracks, macros, keep-outs, taps, pins
``2_pdn``                power grid
``3_scan_swap``          plain rising-edge flops become scan flops of the same
                         size and threshold, except in the synchronizers and
                         the clock switch
``4_global_place``       timing-driven global placement at a target density of
                         0.62, timed in ``func_f``
``5_scan_stitch``        16 chains by location, with lockup latches
``6_detail_place``       repair of slew and fanout, which buffers ``scan_en``,
                         then legalization and the timing report
``7_cts``                clock trees, then repair in every mode at SS and FF
``8_route``              global and detailed routing
``9_eco``                timing ECO on the sign-off command's parasitics
``10_fill``              fill cells, the final DEF and netlists
=======================  =====================================================

The stitching groups the scan flops by the gate that starts their clock tree,
looking through the clock gates, which are open in shift and balanced into
their tree. It orders each group in a serpentine over 16 horizontal bands, puts
the largest group first and cuts the order into 16 chains of equal length.
Where a chain passes from one tree to the next, a ``DLLx1_ASAP7_75t_R`` latch,
open while the launching clock is low, is placed at the last flop of the old
tree. Chain ``i`` starts at ``scan_in[i]`` and ends at ``scan_out[i]``, which
replaces the constant that the RTL drives there. Synchronizers never enter a
chain, so no chain ends on a synchronizer's first stage. The flow knows a
synchronizer by its instance name, so every instance of ``hll_sync`` and
``hll_reset_sync`` must be named ``u_*sync*``. The flops of ``u_clk_switch``
stay out of the chains too.

Clock trees
-----------

The stage ``7_cts`` builds three trees on the placed design, each from the gate
that merges its clocks. Every mode uses the same trees.

=========  ==============================  ==========================================
Tree       Root                            Clock in ``func_f``, ``func_r``, ``shift``
=========  ==============================  ==========================================
link       ``u_clk_switch.u_nand_out``     ``clk_lnk_f``, ``clk_lnk_r``, ``clk_scan``
mesh       ``u_mesh_clk_mux.u_nand_out``   ``clk_mesh``, ``clk_mesh``, ``clk_scan``
register   ``u_cfg_clk_mux.u_nand_out``    ``clk_cfg``, ``clk_cfg``, ``clk_scan``
=========  ==============================  ==========================================

The trees are built of SLVT buffers (``BUFx4`` to ``BUFx16f``, with
``BUFx16f`` at the root) under a skew bound of 40 ps, and clock wires are
estimated on M5 while the tree is built. Every clock pin is aimed at a slew of
54 ps, 10% inside the sign-off limit of 60 ps at TT. The trees are built at SS,
where the same edge is slower, so the margin at TT is larger still. The
settings are in ``flow/settings_backend.tcl``.

The 48 clock gates (Hobby-LL clocking, reset and test, section Clock trees)
are taken in SLVT like the tree's buffers, and each starts a tree of its own,
which is built first. The trees
from the three roots are built next. They take each gate as a sink with the
delay of its own tree behind it, which balances the gated registers against
the ungated ones.

The memory clock pins are taken off their nets before the trees are built, so
that no separate macro tree is made. Once the trees stand, each memory clock
pin gets a clock buffer of its own (``BUFx12f_ASAP7_75t_SL``), placed 2 um
outside the macro's pin edge at the height of the pin. The buffer is fed from
the net of the pin's own tree whose arrival, with the buffer's delay of about
42 ps at SS and 0.3 ps for each micron of wire, brings the memory in 25 ps
ahead of the mean arrival at that tree's registers. Its 50 ps input hold then
needs a hold buffer on few inputs, and its read data leaves earlier. Hung on a
leaf, a memory pin needed two hold buffers on most inputs and slowed that
leaf's edge, and a fixed feed one or two levels above the leaf brought the
memories in anywhere from 150 ps early to 60 ps late, because the tree's depth
and the wire to the buffer vary from pin to pin (runs 10 and 11 in runs/). The flow
prints each memory's arrival against its aim. A register file has its write clock on the tree of the writing
domain and its read clock on the tree of the reading domain.

Before the trees are built, every input and output port gets a buffer of its
own, because the sign-off command wants a buffer between each port that
switches and the logic. ``clk_scan`` is a clock and is passed by here, so the
ECO gives it its buffer.

The few flops that ``clk_lnk_f`` and ``clk_lnk_r`` clock ahead of the switch
(the switch's synchronizers and enables) get one ``BUFx4_ASAP7_75t_SL`` each,
so that every clock has a tree.

Once the trees stand, ``clock_tree_built`` is set and the constraints of all
three modes are read again, so that the port delays count from the registers'
mean clock arrival. The stage then repairs slew and capacitance (which also
gives ``scan_en`` a buffer tree), setup, and hold with a margin of 15 ps, in six
scenes at once: each mode at SS and at FF. The ``shift`` scenes leave
``scan_en`` free, so that the registers behind the clock gates are timed and
repaired too (Hobby-LL constraints, section Using the constraints). The kit
has a single set of RC values, so the fast scenes use the same wires as the
slow ones. Hold between
the trees in ``shift`` is closed in the ``shift`` scene at FF.

Routing
-------

``8_route`` routes signals on M2 to M7 and clocks on M4 to M7, with M7 on top.
The global route must end with no overflow, or the stage stops. Setup, hold
and limits are repaired once more on the global routes, the changed nets are
routed globally again, and then in detail. Detailed routing is called up to
three times, each call going on from the wires of the last, while violations
remain, because the router often leaves a few dozen at the memory pins after
one call and clears them in the next (run 08). The stage prints the count of
violations after each call, and the report is
``build/hobby_ll/8_route_drc.rpt``. ASAP7 has no antenna rules, so no antenna
repair is made.

Timing ECO
----------

The ECO works on the sign-off command's own parasitics. Make first runs the
sign-off command's ``slack`` and ``electrical`` checks on ``8_route.def``, from a
copy of the sign-off configuration in ``build/hobby_ll/eco_signoff.toml``, and
``9_eco`` then reads the SS parasitics that the run extracted for every scene.
It buffers ``clk_scan``, repairs limits, setup, and hold with a margin of 5 ps,
and sizes up to ``BUFx6f`` every buffer that drives a pin over its slew limit in
the sign-off run's reports. The last step catches nets that case analysis holds
in every mode, such as the buffered ``test_mode``, which the layout tool does
not time. The ECO then legalizes the new and resized cells, takes the wires off
every net whose pins changed, and routes those nets again globally and in
detail. ``9_eco.odb`` is the final routed database.

Fill and GDS
------------

``10_fill`` fills every gap in the rows with ``FILLER`` and ``FILLERxp5`` cells of
all three thresholds, since a gap beside an SLVT cell needs an SLVT filler, and
keeps the taps. Decap cells are not used, because their metal can break
spacing to wires that are already routed. The stage then looks for a gap left
in any row and stops if it finds one. It writes ``final.def``, which the
sign-off command reads, and the netlists ``final.v`` and ``final.pg.v``.

``scripts/def_to_gds.py`` streams ``final.def`` into ``final.gds`` with KLayout
and the layer map of the platform's technology file, reads the LEFs by their
full paths, and merges the layouts of the standard cells. The memories have no
layout in the platform, so they stand as black boxes, and any other cell
without a layout stops the merge.

Hand-off views
--------------

``make views`` builds the views that a parent level needs from the final
layout into ``build/LEVEL/views``, where ``LEVEL`` names any of the four
levels.

========================================  ==============================================
File                                      Contents
========================================  ==============================================
``hobby_ll.lef``                          abstract with the VDD and VSS pins, M1 to M7
                                          blocked over the whole outline
``hobby_ll_SS.spef``,                     parasitics of each corner, from the sign-off
``hobby_ll_FF.spef``                      command's extraction of ``final.def``
``LEVEL_MODE_SS.lib``,                    timing view of each mode at each corner
``LEVEL_MODE_FF.lib``
``LEVEL_MODE_SS.sdc``,                    constraints of each mode at each corner, as
``LEVEL_MODE_FF.sdc``                     its timing view was timed with them
``hobby_ll.v``                            netlist, a copy of ``final.v``
``pins_phy.txt``, ``pins_mesh.txt``       pin, edge, layer and position of the PHY side,
                                          and of the mesh side and the west edge
========================================  ==============================================

The parasitics come from a run of the sign-off command that stops after
extraction, on a copy of the sign-off configuration that reads ``final.def``.
The platform's rule file gives the vias a lower resistance, and the clock
trees read about 40% short with it. The build stops if the abstract lacks a VDD
or VSS pin, and the pin tables are written only after ``scripts/pin_order.py``
has passed on ``final.def``.

Each timing view is written in a session of its own with only its corner's
libraries and parasitics loaded. With both corners loaded, the fast view would
take the slow corner's clock-to-output delays and hide hold misses at the
parent. The views are timed from copies of the constraints without their
``set_driving_cell`` lines, because the driving cell of the clock ports would
count into every arc. The port delays of each SDC file count from the register
nearest the mean clock arrival at its corner. The ``shift`` views are timed with
``scan_en`` free, because the timer passes no rising edge through a clock gate
whose test enable is held at 1, while their SDC files keep ``scan_en`` at 1.

Run ``make handoff`` once the layout signs off and before you commit it. It
brings the views and the switch results up to date and copies the files that
integration reads into ``handoff/``: the abstract, the Liberty and SDC files,
the two pin tables and ``switch_results.txt``. At every other level it copies
only the Liberty and SDC files and the switch results, the last as
``LEVEL_switch_results.txt``, and stops unless the abstract and the pin tables
that the level built equal the committed ones. The netlist and the
parasitics stay in the build folder. The first line of every copied file
names the make target that wrote it, and the copy stops on a file without
that line. Every sign-off run compares each of its files in ``handoff/`` with
the one just built, and ``make signoff`` builds the views and the switch
results ahead of that run.
How the parent uses the views is described in Hobby-LL integration, section
Hand-off views.

``make final-picture`` draws ``build/hobby_ll/final.png`` from the final DEF.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the floorplan
and placed DEF files and the flow settings. It prints each check and fails on
any miss:

- the starting utilization within 0.5 points of 52%, and signal routing within
  M1 to M7 with M7 on top,
- 13 macros, all in R0, five columns of one receive and one transmit bank, the
  receive banks on the south edge, 8 um channels, the columns from about 25 to
  107 um, the retry SRAMs 19 um east of the last column, under the port band,
  and no macro in the band,
- no cell and no row inside a macro keep-out, and every instance placed,
- every pin on its edge and at or below M7, both bus orders, the link clocks
  east of the PHY buses and the mesh clock west of the mesh buses,
- 16 chains traced from ``scan_in`` to ``scan_out`` within 10% of each other in
  length, every scan flop on a chain, and no chain ending on a synchronizer.

``make check-floorplan-faults`` turns a retry SRAM, moves a transmit bank off
its column, swaps two PHY pins and cuts a chain, with the script in
``tests/cases/floorplan_faults.tcl``, and expects the check to fail on each
fault.

The insertion delay and skew of the trees are measured by ``make
check-clock-trees``, which Hobby-LL own checks describes.

Speed grade G12
---------------

Each G12 level is a drop-in for the base grade's level of the same revision,
and every build path in this document has its twin in its build folder.

======================  =====================  ==================================
G12 level               Revision               Netlist copied from
======================  =====================  ==================================
``hobby_ll_g12_eco1``   3                      ``build/hobby_ll_eco1``
``hobby_ll_g12``        1                      ``build/hobby_ll``
======================  =====================  ==================================

A G12 level does not synthesize again, so the RTL, ``STAGE_DEPTH``, the
netlist and the starting utilization are those of its base grade's level:
52.07% for revision 3 and 52.00% for revision 1. The floorplan stages then give it the
base's outline, pins with their layers and positions, macro placement and M7
straps, and the scan stages build the base's scan architecture. A netlist
synthesized at 800 ps would be allowed only if its cell area, in the base's
outline, kept the starting utilization within the half point of the floorplan
check. About 2% more cell area already gives 52.6%. ``make check-floorplan
LEVEL=hobby_ll_g12`` holds the G12 layout to the same checks as the base's.

``make signoff`` synthesizes ``hobby_ll_eco1`` first and then builds and
judges the two revision 3 levels side by side, each with ``make
signoff-level``, and both run the sign-off command with ``--release``.
``hobby_ll_g12_eco1`` reads that netlist without checking its synthesis
again, so that the two levels never share a build step. ``make ci`` adds
G12's function checks (``function-g12-eco1``) and its early sign-off run on
its own placed DEF (``early-g12-eco1``). The revision 1 levels are built by
the ``make signoff`` of commit bb3b490.

Only what follows synthesis may differ. ``flow/settings.tcl`` and
``flow/settings_backend.tcl`` read ``flow/levels/LEVEL.tcl`` last, and that
file may change the threshold assignment, the placement and repair margins,
the tree settings and the M5 and M6 straps. The base's file changes nothing.
Each revision 3 level reads its grade's file, and G12's revision 3 then drops
the root delay buffers.

=============================================  ===========  ===============================
Setting                                        Base         G12
=============================================  ===========  ===============================
link paths taken to SLVT once the trees stand  none         within 40 ps of the period, up
                                                            to three rounds
setup repair margin at the tree stage          0            10 ps
paths taken to SLVT in the ECO                 none         within 5 ps, on the sign-off
                                                            parasitics
tree settings                                  section      the base's. Revision 1 adds one
                                               Clock trees  BUFx4 SLVT between each of the
                                                            link and mesh root gates and
                                                            its tree
M5 and M6 straps                               section      the base's
                                               Power grid
=============================================  ===========  ===============================

``flow/vt_assign.tcl`` swaps every RVT and LVT cell on a path within the
margin, registers included, for its SLVT twin. The twins share footprint and
pins, so no cell moves and no net changes. After the swap at the tree stage,
repair sizes what is left to a setup margin of 10 ps, which routing may take
back, and the ECO swaps what is still short on the sign-off parasitics.

Both levels write the abstract with every routing layer, M1 to M7, obstructed
over the whole outline. The LEF then depends only on the outline, the pins and
the M7 supply pins, which G12 keeps, and not on the routed shapes. An abstract
cut from the routed shapes would change each time G12 routes its link logic
differently, and a chip route through a gap in the base's obstruction could
short a G12 wire. One LEF and one pair of pin tables therefore serve both
levels. G12's ``make handoff`` compares its built abstract and pin tables with
the committed ones, and its sign-off configuration lists them as rebuilt
files, so a difference stops both.

The link logic switches faster in G12, so its static drop is budgeted afresh.
The base drops 2.75% at 113.2 mW, and the G12 workload is expected near
120 mW, about 2.9%, against the 3% limit. If the G12 drop comes within 0.1%
of the limit, G12 alone gets more M5 and M6 straps over the link logic. They
lie under the obstruction and away from the M7 pins, so they change neither
the LEF nor the base. The G12 layout drops 2.87% (20.1 mV) at 119.6 mW,
0.13% under the limit and outside that band, so G12 keeps the base's grid.

On revision 1 the buffer after each root gate brings the link and mesh trees
of G12 to the base's mean arrival. Without it they came about 10 ps early at
SS (Hobby-LL clocking, reset and test, section Mean clock arrival). Revision 3
of G12 has no such buffer. With it, its mesh tree arrived 19.7 ps and its
link tree up to 11.5 ps later than the base's at SS, and without it both lie
within 10 ps of the base's (``flow/levels/hobby_ll_g12_eco1.tcl``).
