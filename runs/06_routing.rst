Run 06: routing to GDS
======================

The first routes of the depth-6 layout went globally without overflow, and
detailed routing then failed twice at the memory pins. Each fix went into
``flow/macros.tcl``. The third route was clean, and the flow ran on through the
ECO, fill, GDS and views.

No access to the memory pins
----------------------------

Detailed routing stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tx_path.u_retry.u_retry_mem0.u_macro/rd_out[0] (fakeram_256x64).
   1232 pins have none (fakeram_256x64/addr_in[0] N: 3, ... fakeregfile_64x64/wmask_in[9] N: 4).
   1232 pins of blocks lie on no track of their layer

Every pin of the three retry SRAMs and the five transmit banks was off the M4
tracks, whose pitch is 0.048 um. The floorplan snapped those macros' y to the
rows (38.070 and 41.850 um), and only the receive banks, on the core edge at
2.160 um, were on the tracks by chance. The macros' y is now a multiple of
0.048 um, which moved them by at most 0.048 um.

Violations at two columns
-------------------------

The next route left 744 violations after five rounds, and the router reported
that the count no longer fell. Nearly all lay within 0.07 um east of the west
edge of the receive banks of columns 1 and 2 (x = 67.878 and 84.240 um),
between the pins and the macros' M4 supply bars:

.. code-block:: text

   Viol/Layer          M4     M5     V5     M6     V6
   Metal Spacing      335      5      0      3      0
   Short              149     14      0     49      0
   eolKeepOut          98     30      0     22      0
   85 at ( 84.15 14.40 ) - ( 85.14 15.71 ): pins or wires hemmed in by obstructions or supply wires

A placement blockage 3 um wide west of every macro was tried first, to give the
router room in front of the pins (``build/be_pinroom``). It left 691
violations at the same places, so it was dropped. The cause was the column's x
against the M5 tracks (pitch 0.048 um): the pin centres of column 2 lay on an
M5 track and those of column 1 0.006 um from one, and the router then put vias
onto the pins, which clash with the supply bars 0.048 um inside the edge. The
columns that routed clean had their pins 0.012 and 0.018 um from the nearest
M5 track. Every macro's x is now a site whose number is 3 more than a multiple
of 8, 0.018 um from the nearest M5 track and 0.015 um from the nearest M3
track, which moves the columns by at most 0.216 um.

=========================================  ============  ============  ============
Figure                                     y on rows     y on tracks   x rule too
=========================================  ============  ============  ============
global route overflow                      0             0             0
violations after detailed routing          did not run   744           0
detailed routing                           stopped       60 s          147 s
=========================================  ============  ============  ============

Ports
-----

The sign-off command's ``electrical`` check on the second route found 504 ports
that meet logic with no buffer between. The clock-tree stage now puts a buffer
on every input and output (538 and 556 ``BUFx3_ASAP7_75t_SL``) before the trees
are built. ``buffer_ports`` passes clock inputs by, and ``clk_scan`` drives three
NAND gates directly, so the ECO gives it a buffer of its own.

The clean route
---------------

=============================================  ===========================
Figure                                         Value
=============================================  ===========================
global route                                   no overflow, tightest gcell
                                               120% at (84.4, 38.8) um,
                                               2.4% of the die over 100%
worst setup and hold slack at global route     +22.73 ps, +15.02 ps
violations after detailed routing              0
wire and vias                                  377,790 um, 472,901 vias
sign-off ``slack`` on the routed DEF           passed, setup +13.6 ps,
                                               hold +5.5 ps
sign-off ``electrical`` on the routed DEF      4 pins over the 320 ps slew
                                               limit at SS, ``clk_scan``
                                               without a buffer
ECO                                            40 nets touched, 23 hold
                                               buffers, 0 violations after
                                               rerouting
fill cells                                     237,533
=============================================  ===========================

The stages took about 3 minutes for the clock trees, 4 for routing, 4 for the
sign-off run that gives the ECO its parasitics, 3 for the ECO, and a minute for
fill, GDS and views, on 8 pinned cores.
