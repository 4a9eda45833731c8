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

The core is sized from the netlist as it leaves synthesis. The starting
utilization is the standard-cell area of that netlist plus the area of the 13
macros, over the core area, and it must be 52%. Taps, endcaps and the growth
from scan flops, lockup latches and repair buffers are not counted, because
they come later.

The floorplan stage takes the core area as that sum over 0.52, makes the core
twice as wide as it is tall, and snaps the height to whole rows of 0.27 um and
the width to whole sites of 0.054 um. The die adds a margin of 2.16 um (eight
rows) on every side, so the core corner lies on both the row and the site grid.

=========================================  ====================
Figure (``STAGE_DEPTH`` = 4)               Value
=========================================  ====================
Standard cells after synthesis             5,084.7 um2
Macros (3 x 702.2 + 5 x 280.9 + 5 x 234.1) 4,681.6 um2
Core, 359 rows of 3,588 sites              193.752 x 96.930 um
Starting utilization                       52.00%
Die                                        198.072 x 101.250 um
=========================================  ====================

The floorplan follows the netlist, so it resizes itself as the RTL changes. The
macros, the port band and the mesh strip keep their places, and the link logic
takes the area that is left.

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
=======================  =====================================================

The stitching groups the scan flops by the gate that starts their clock tree,
orders each group in a serpentine over 16 horizontal bands, puts the largest
group first and cuts the order into 16 chains of equal length. Where a chain
passes from one tree to the next, a ``DLLx1_ASAP7_75t_R`` latch, open while the
launching clock is low, is placed at the last flop of the old tree. Chain
``i`` starts at ``scan_in[i]`` and ends at ``scan_out[i]``, which replaces the
constant that the RTL drives there. Synchronizers never enter a chain, so no
chain ends on a synchronizer's first stage. The flow knows a synchronizer by
its instance name, so every instance of ``hll_sync`` and ``hll_reset_sync`` must
be named ``u_*sync*``. The flops of ``u_clk_switch`` stay out of the chains too.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the floorplan
and placed DEF files and the flow settings. It prints each check and fails on
any miss:

- the starting utilization within 0.5% of 52%, and signal routing within M1 to
  M7 with M7 on top,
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
