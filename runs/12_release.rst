Run 12: the released layout
===========================

The RTL with the clock gates and the flow of commit 81deb85 were built from a
clean checkout with ``make signoff`` and an empty build folder. The layout,
its views and its switch results came out equal to the ones committed in
``handoff/``. That first call stopped at once, because the sign-off command
refuses ``--release`` and ``--record`` together. A whole run with
``--record`` on the same layout then said SIGNOFF PASS and wrote
``runs/signoff.csv``, which commit c2ddf5f holds. That run was made outside
the project's usual place, where the locked limits cannot be compared, so it
marked ``lock`` not applicable, and ``record`` too, because it wrote the
figures rather than comparing them. ``make signoff`` from a
clean checkout of commit c2ddf5f, in the project's usual place, made the
release run in 64 minutes (flow and views 20, sign-off 33, own checks and
their fault cases 11), and exited 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      16 of 16 items passed, 18 s
   PASS  slack        78 of 78 items passed, 323 s
   PASS  electrical   19 of 19 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 450 s
   PASS  drc          3 of 3 items passed, 754 s
   PASS  ir           2 of 2 items passed, 876 s
   PASS  clocks       27 of 27 items passed, 1863 s
   PASS  faults       1 of 1 items passed, 100 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hobby_ll: 31 passed; not applicable: frozen, antenna, levels

Checks not applicable, with the command's reason:

=============  ====================================================================
Check          Reason
=============  ====================================================================
``frozen``     the configuration freezes nothing
``antenna``    the kit has no antenna rules
``levels``     no macro is a hardened block with a gds and no netlist
=============  ====================================================================

Figures of the layout
---------------------

==========================================  ========================================
Figure                                      Value
==========================================  ========================================
setup slack, SS                             +27.9 ps (``func_f``, ``func_r``),
                                            +241.6 ps (``shift``)
hold slack, FF                              +13.8 ps (``func_f``, ``func_r``),
                                            +11.9 ps (``shift``)
clock-pin slew at TT                        27.1 ps, limit 60 (58.9 ps in run 09)
static IR drop                              2.75% (19.3 mV), limit 3%
power, workload                             113.2 mW (116.5 mW in run 09, before
                                            the clock gates), clock 5.6 mW
DRC markers, router violations              0, 0
die area                                    20,560 um2, goal at most 21,300
placed instances                            42,119 standard cells and 13 macros,
                                            utilization 59.9%
synthesized cells                           35,195
hold buffers at the tree stage              1,602 (3,763 in run 09's flow)
hold buffers in the final layout            2,288
==========================================  ========================================

Own checks on the same layout, with the sign-off command's parasitics:

==========================================  ========================================
Check                                       Result
==========================================  ========================================
link tree, latest sink, SS / FF             280.0 / 168.3 ps from ``clk_lnk_f``,
                                            280.1 / 168.7 ps from ``clk_lnk_r``,
                                            limit 380
mesh tree, latest sink, SS / FF             255.9 / 155.2 ps, limit 350
skew, worst of any domain, mode, corner     69.6 ps (mesh, SS), limit 80
SLVT share                                  7.50% of 42,119 cells, limit 32%
scan chains                                 16 of 575 to 576 flops, each flushed
control outputs after reset                 none unknown, RTL and netlist
clock switch, RTL pair                      shortest phase 444.4 ps, no message lost
pin orders                                  1,130 pins, every rule met
memory inputs with a hold buffer            30 of 1,652 (442 in run 09)
fault cases of the own checks               all seven caught
==========================================  ========================================

Clock-pin slew at TT (``make clock-slew`` on the sign-off TT parasitics):

.. code-block:: text

   clock slew: 9660 clock pins at TT, limit 60 ps
   clock slew:   0 to   5 ps      12 pins
   clock slew:   5 to  10 ps    1042 pins
   clock slew:  10 to  15 ps    1415 pins
   clock slew:  15 to  20 ps    1777 pins
   clock slew:  20 to  25 ps    5392 pins
   clock slew:  25 to  30 ps      22 pins
   clock slew: worst 27.1 ps, margin 54.8% of the limit

The edge is set by the tree's aim of 54 ps and by the memory clocks, which no
longer load a leaf. The slowest pins are the clock switch's own synchronizers
on the short link-clock branches ahead of the switch.

Hold buffers of the final layout by class (``make hold-classes``):

.. code-block:: text

   hold classes: 2288 hold buffers in 1303 chains
   hold class: functional                    1711 buffers in  773 chains
   hold class: scan shift within one tree     287 buffers in  280 chains
   hold class: macro input                    121 buffers in  121 chains
   hold class: port output                     95 buffers in   95 chains
   hold class: port input                      46 buffers in   21 chains
   hold class: port scan_in                    28 buffers in   13 chains

No hold buffer sits on a scan hop between trees, because each such hop goes
through a lockup latch.

Worst paths
-----------

Setup, ``func_f`` and ``func_r`` at SS, +27.9 ps: from the mesh input
``mesh_tx_hdr[46]`` (input delay 500 ps, half the mesh period, from the mean
clock arrival) through its input buffer, a hold buffer of 34 ps, an OR3 and an
OR4 that decode the header's class and a chain of five full adders to the pool
count ``u_mesh_tx.reserved[0][5]``. The input budget and the carry chain limit
it. Next to try: take the class decode from a register, or count with a
carry-select adder.

Setup, ``shift`` at SS, +241.6 ps: from ``u_clk_switch.u_sync_f.sync_stage2``
to ``u_clk_switch.en_f_q``, which changes on the falling edge, so the path has
half a fast link period. Nothing needs to change.

Hold, ``func_f`` and ``func_r`` at FF, +13.8 ps: the scan path from
``u_mesh_rx.bbuf_data[926]`` to the scan input of ``u_mesh_rx.bbuf_data[908]``,
both behind the same clock gate, a direct QN-to-SI hop of 36 ps against the
register's hold and the leaves' skew. The scan input is timed in every mode,
because the cell's hold arc on it has no condition. Next to try: order each
chain by leaf once the trees stand.

Hold, ``shift`` at FF, +11.9 ps: from ``scan_in[10]`` through two hold buffers
to the first register of its chain, ``u_tx_path.u_stage.entry[2][3][30]``. The
tester's hold budget at the port (0 ps from the mean arrival of ``clk_scan``)
limits it. Next to try: a chain start beside its port on an early leaf.

Not run: the protocol models, whose inputs have not changed since run 09.
