Hobby-LL ECO 1
==============

ECO 1 makes revision 2 of the base grade. It changes how the credit limits and
the retry timeout behave through a register reset alone, and it is made on the
routed layout of release 1.2, level ``hobby_ll``, without placing or routing
the block again. The result is the level ``hobby_ll_eco1`` of releases 1.3
and 1.4. The same change makes revision 2 of G12 on G12's routed layout, the
level ``hobby_ll_g12_eco1`` of release 1.4 (section ECO 1 on G12).

The ECO stage, its scripts and patches, its frozen tables and its bounds run
at commit bb3b490 (release 1.4), whose ``make signoff`` rebuilds both
revision 1 levels and makes both revision 2 levels from them. Every command
in this document is given for that commit. From release 1.5 the two level
names hold revision 3, which is laid out afresh, not by ECO, from a copy of
``rtl/`` with this ECO's patch and the patch of revision 3 applied (Hobby-LL
ECO 1 patches). Revision 3 keeps the change of revision 2 and has neither a
frozen table nor the bounds below.

The fault
---------

In revision 1 a register reset alone (``rst_cfg_n`` asserted, ``rst_lnk_n``
not) returns the CREDIT_LIMIT registers and RETRY_TIMEOUT to their reset
values, while the link domain keeps its shadow copies, which only the reset of
both domains clears. The registers then no longer show the live limits. The
next write to any of them sends every register to the shadows together, so it
also moves every other live limit to its reset value. A write that was
acknowledged but not yet launched when the register reset came is dropped.

The failing case sets limits of 2 for every VN0 and VN1 pool and 17 for VNA,
21 entries per class and legal. A register reset alone in mid-traffic is then
followed by a write of 17 to VNA. The transfer carries 4 for every VN0 and VN1
pool with it, so the live limits become 4, 4 and 17. Their sum of 25 exceeds
the receive header region of 21 entries, and a peer that uses its credits
overruns the region. The same write moves the live RETRY_TIMEOUT back to 128.

The change
----------

The 13 CREDIT_LIMIT registers (5 bits each), RETRY_TIMEOUT (10 bits) and the
transfer's pending flag (``dirty``) reset only while ``rst_lnk_n`` and
``rst_cfg_n`` are both asserted, like the rate-select flop, the hold registers
and the shadows. The reset term in the enables of their 14 clock gates changes
the same way. ID reads 0x484C4C02. Every acknowledged write then reaches the
link, and a read returns the live value once its transfer has completed. The
error counters still clear after a register reset alone.

No flop is added or removed. The clock trees, the scan chains and the
clock-domain crossings stay as they are. The change is the patch
``eco/rtl.patch``, which ``make`` applies to a copy of ``rtl/``. The released
RTL, testbench, constraints and flow scripts are not edited, so ``make`` at
commit bb3b490 still rebuilds the databases of release 1.2 byte for byte.

Cones that change
-----------------

The ECO stage compares the netlist of the base's routed layout with the
netlist that synthesis makes from the patched RTL, with the same script and
settings. It names each net by its structure, from registers, ports and
memories through the logic, and sees through buffers, inverter pairs, sizes,
thresholds and swaps of like pins. The base's synthesized netlist matches its
own routed layout at every endpoint but the scan outputs, which the layout
adds.

Synthesis of the patched RTL restructures logic far from the change: 7,758
further endpoints differ in structure, though not in function. The ECO
therefore takes only the endpoints that the RTL change reaches, by register
name, and the equivalence check proves that every other endpoint of the final
netlist is unchanged in function.

=============================================  =========  ==========
Endpoints                                      Pins       New cells
=============================================  =========  ==========
CREDIT_LIMIT registers, D                      65         2
RETRY_TIMEOUT register, D                      10         6
``dirty``, D                                   1          2
CREDIT_LIMIT clock gates, enable               13         19
RETRY_TIMEOUT clock gate, enable               1          1
Read data bits 0 and 1 (ID), D                 2          46
Shared by several of the rows above                       28
All                                            92         104
=============================================  =========  ==========

A new cone is traced back from each endpoint until it reaches a net that the
base already has, 80 nets in all. The 104 new cells drive 104 new nets. The
read-data bits take the most cells because synthesis arranged their read
multiplexer differently from the base. Traced the other way, the old cones
hold 85 cells of the base that drive nothing once the endpoints move, and 115
nets of the base that keep other loads lose some. ``scripts/eco_cones.py``
prints these counts (``make LEVEL=hobby_ll_eco1 eco`` runs it).

Bounds
------

The bounds below are derived from the counts above and from the base's
layout. They are the ECO level's own targets, as goals of its sign-off
configuration.

=====================  =======  ============================================================
Figure                 Bound    Derivation
=====================  =======  ============================================================
Cells moved            0        every cell of the start is locked while new cells are placed
Cells resized          0        repair may size only new cells
Cells added            217      104 new cells, 80 tap buffers and 33 hold buffers
Cells removed          85       the old cones
Nets rerouted          1,250    three times the 412 nets whose pins change
=====================  =======  ============================================================

Each boundary net feeds the new cones through a tap buffer of its own, 80 in
all. The hold buffers are twice the base's rate: its functional class holds
1,711 hold buffers on 9,587 registers, 0.18 a register, or 16.4 for 92
endpoints. The nets whose pins change are the 104 new nets, one net for each
of the 113 buffers, the 80 boundary nets and the 115 nets that lose loads. The detailed router
rips up neighbouring wires to clear conflicts with the new ones, and two
neighbours are allowed for each changed net.

The ECO stage
-------------

``make LEVEL=hobby_ll_eco1`` runs the ECO stage, ``flow/eco_function.tcl``, on
the base's rebuilt routed database, ``build/hobby_ll/10_fill.odb``. The stage:

1. Notes the place of every cell and the fillers, and takes the fillers out.
2. Picks for each boundary net the base net of the same structure whose driver
   is nearest the endpoints, passing over a port's own net where a buffered
   copy exists, and hangs a tap buffer on it. The base net then gains one
   small load, and its driver, which repair may not resize, keeps its slew.
3. Creates the new cells and nets, named after the ECO netlist's with the
   prefix ``eco1_``, and moves each endpoint to its new cone.
4. Sweeps the old cones from the endpoints' old nets back, removing each cell
   that drives nothing.
5. Places each new cell at the mean place of its endpoints and drivers, and
   legalizes it with every cell of the start locked.
6. Repairs slew, load, setup and hold with every other net and cell marked
   don't-touch, 10% inside the slew and load limits, and legalizes again.
7. Puts back each filler that no new cell covers, takes the wires off every
   net whose pins changed, and routes those nets again, globally and then in
   detail. It repairs antennas if any are found.

The fill, GDS and view stages of the base then run on the result unchanged,
and ``make LEVEL=hobby_ll_eco1 final-picture`` draws the layout below. The
ECO's 186 cells are too few and too small to tell apart from the base's at
this scale.

.. image:: images/hobby_ll_eco1.png
   :width: 480
   :alt: Routed layout of hobby_ll_eco1

The views go into ``handoff/`` under the level's name, and the abstract must
equal the base's, since neither the pins nor the outline change.

Frozen table
------------

The ``[frozen]`` table of ``signoff/hobby_ll_eco1.toml`` starts from the
routed layout of release 1.2 (``build/hobby_ll/final.def``).

==============  =====================================================================
Kept            Reason
==============  =====================================================================
ports           the ECO adds or removes no port
pin_order       the chip's routes to the block stay as they are
pins            the abstract must equal the base's
outline         the die and core are the base's
placement       no cell of the start moves; the old cones' removed cells are listed
clock_tree      no flop is added or removed; the gates' enables change, not their clocks
==============  =====================================================================

Every ``except`` entry is a cell of the old cones, removed by the sweep of
step 4 because it drives nothing once the new cones take its endpoints. The
ECO stage's log lists them, and ``make LEVEL=hobby_ll_eco1 eco-removed``
prints them in the form of the table. Fill cells are not judged by the check,
so they need no entry. The netlist and logic are not kept, because the
function changes, and the base layers are not kept, because new cells are
placed.

ECO 1 on G12
------------

The same change makes revision 2 of speed grade G12 as a fourth level,
``hobby_ll_g12_eco1``, on the routed layout of G12 as released in 1.3. G12
was laid out from the base's synthesized netlist, so this level takes the ECO
netlist that ``hobby_ll_eco1`` synthesizes from the patched RTL, and applies
the same patches of ``eco/`` to a copy of its own for its bench. No RTL or
testbench patch is added. The released levels ``hobby_ll``, ``hobby_ll_g12``
and ``hobby_ll_eco1`` stay as they are.

Cones on G12's layout
~~~~~~~~~~~~~~~~~~~~~

The cone script runs on G12's routed netlist, ``build/hobby_ll_g12/final.v``,
against the ECO netlist, with the endpoints given by register and pin name as
for the base. It finds the cones, the boundary nets and the sweep on G12's
own netlist by structure, never by the base's instance names. Its counts on
G12's layout, from the script run before the first layout:

=============================================  =========  ==========  ==========
Endpoints                                      Pins       New cells   Base's
=============================================  =========  ==========  ==========
CREDIT_LIMIT registers, D                      65         2           2
RETRY_TIMEOUT register, D                      10         6           6
``dirty``, D                                   1          2           2
CREDIT_LIMIT clock gates, enable               13         19          19
RETRY_TIMEOUT clock gate, enable               1          1           1
Read data bits 0 and 1 (ID), D                 2          46          46
Shared by several of the rows above                       29          28
All                                            92         105         104
=============================================  =========  ==========  ==========

The new cones reach 80 boundary nets of G12, as on the base. The old cones
hold 84 cells that drive nothing once the endpoints move (85 on the base), and
113 kept nets lose loads (115). Elsewhere 7,785 endpoints differ in structure
only (7,758 on the base). They are left as they are, and the final netlist's
proof against the patched RTL judges them. The shared cone has one cell more
than on the base: an inverter of the ECO netlist whose output the base's
netlist also had, so that the base took it as a boundary net, while G12's
netlist has no net of that structure, so the script copies the inverter. The
sweep's count comes from G12's own old cones, which were not compared with
the base's cell by cell.

Bounds on G12
~~~~~~~~~~~~~

G12's functional class holds 1,637 hold buffers on its 9,587 registers
(``make LEVEL=hobby_ll_g12 hold-classes`` on its routed layout), 0.171 a
register, or 15.7 for 92 endpoints. As for the base, the bound allows twice
that rate, 32 hold buffers.

=====================  =======  ============================================================
Figure                 Bound    Derivation
=====================  =======  ============================================================
Cells moved            0        every cell of the start is locked while new cells are placed
Cells resized          0        repair may size only new cells
Cells added            217      105 new cells, 80 tap buffers and 32 hold buffers
Cells removed          84       the old cones
Nets rerouted          1,250    three times the 410 nets whose pins change, rounded up to the
                                next 50 as for the base
=====================  =======  ============================================================

The nets whose pins change are the 105 new nets, one net for each of the 112
buffers, the 80 boundary nets and the 113 nets that lose loads.

The stage on G12
~~~~~~~~~~~~~~~~

``make LEVEL=hobby_ll_g12_eco1`` runs the ECO stage of the base, the same
script with the same steps, on G12's rebuilt routed database,
``build/hobby_ll_g12/10_fill.odb``. Its inputs are the level's: the start
database, the edit list that the cone script writes from G12's netlist, and
G12's settings, over which the level sets the same 10% slew and load margin
for the new nets as ECO 1 on the base. The script itself is not changed, so
``hobby_ll_eco1`` gives the same commands and rebuilds its layout and views
as before. The fill, GDS and view stages follow unchanged, the views go into
``handoff/`` as ``hobby_ll_g12_eco1_*``, and the abstract and pin orders must
equal the base's.

G12 is the tighter layout: its worst functional setup slack is +34.9 ps and
its shift hold +6.9 ps at ``scan_in[0]``. The new cones lie in the register
domain, clocked at 5 ns, and in the ID read path. No link-domain or
mesh-domain cell is added or resized, so the 800 ps paths, the trees and the
chains stay as in G12. A tap buffer adds one small load to each boundary net,
whose driver repair may not resize.

Frozen table on G12
~~~~~~~~~~~~~~~~~~~

The ``[frozen]`` table of ``signoff/hobby_ll_g12_eco1.toml`` starts from G12's
routed layout (``build/hobby_ll_g12/final.def``) and keeps the ports, the pin
order, the pins, the outline, the placement and the clock tree, for the
reasons of the base's table. Its ``except`` entries are the cells of G12's old
cones that the sweep removes, as the stage's log lists them
(``make LEVEL=hobby_ll_g12_eco1 eco-removed``), with the same reason: they
drive nothing once the new cones take their endpoints.

Result on G12
~~~~~~~~~~~~~

The stage ran once on G12's database (run 18), with the bounds above set
before it. It added 185 cells, the 105 cone cells and 80 tap buffers, with no
hold buffer; removed 67 cells, 5 hold buffers among them; resized and moved
none; and the sign-off ``frozen`` check counted 694 nets rerouted. The
``except`` list holds the 67 removed cells. G12's worst setup and hold paths
are its own, at +34.0 ps and +7.5 ps against +34.9 ps and +6.9 ps before, and
every own check of G12 passed on the result. ``make
LEVEL=hobby_ll_g12_eco1 final-picture`` drew the layout below in run 18; as on
the base, the ECO's cells are too few and too small to tell apart at this
scale.

.. image:: images/hobby_ll_g12_eco1.png
   :width: 480
   :alt: Routed layout of hobby_ll_g12_eco1
