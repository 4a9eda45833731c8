Hobby-LL clocking, reset and test
=================================

Hobby-LL has five clocks and three resets, and one layout serves three modes.
The link logic runs on one switched link clock, taken from ``clk_lnk_f`` or
``clk_lnk_r`` by a glitch-free switch. The mesh logic runs on ``clk_mesh`` and
the register block on ``clk_cfg``. Two-clock queues and handshakes join the
domains. In scan shift, ``clk_scan`` drives every tree.

Clocks and modes
----------------

=============  ==========  =========  ===========  ===========  ===========  ================================
Clock          Source      Frequency  Period (ps)  Setup        Hold         Clocks registers in
                                                   uncertainty  uncertainty
                                                   (ps)         (ps)
=============  ==========  =========  ===========  ===========  ===========  ================================
``clk_lnk_f``  PHY PLL     1.125 GHz  888.9        30           10           ``func_f``, and the switch's
                           (base),    (base),                                synchronizers in every mode
                           1.25 GHz   800.0
                           (G12)      (G12)
``clk_lnk_r``  PHY PLL     750 MHz    1333.3       30           10           ``func_r``, and the switch's
                                                                             synchronizers in every mode
``clk_mesh``   mesh stop   1.0 GHz    1000         30           10           ``func_f``, ``func_r``
``clk_cfg``    register    200 MHz    5000         150          10           ``func_f``, ``func_r``
               network
``clk_scan``   tester      100 MHz    10000        300          10           ``shift``
=============  ==========  =========  ===========  ===========  ===========  ================================

Every clock is defined in every mode, with the same period and uncertainty.
Both link clocks stay defined in ``shift`` because the switch's synchronizers
run on them ahead of the scan mux.

==========  =============  ===========  =================================  ===============================
Mode        ``test_mode``  ``scan_en``  Link tree                          Mesh and register trees
==========  =============  ===========  =================================  ===============================
``func_f``  0              0            ``clk_lnk_f``                      ``clk_mesh``, ``clk_cfg``
``func_r``  0              0            ``clk_lnk_r``                      ``clk_mesh``, ``clk_cfg``
``shift``   1              1            ``clk_scan``                       ``clk_scan``
==========  =============  ===========  =================================  ===============================

In ``func_f`` and ``func_r`` the constraints set case analysis on the switch's
enables so that exactly one link clock passes. In ``shift`` both enables are
low.

The block is signed off at two levels of the same module, one for each speed
grade of the specification (section Speed grades). The base level,
``hobby_ll``, is the layout released as 1.0, and level ``hobby_ll_g12`` runs
``clk_lnk_f`` at 800.0 ps. Each level has its own sign-off configuration in
``signoff/``, which sets the fast period for the constraints (Hobby-LL
constraints, section Fast link period). You choose the level with ``LEVEL`` on
the make command line (``hobby_ll`` when absent), and each level builds in
``build/LEVEL``.

Clock switch and scan muxes
---------------------------

``hll_clk_switch`` merges the clock switch and the link tree's scan mux into two
levels of SLVT gates. Three NAND2 gates combine ``clk_lnk_f`` with its enable,
``clk_lnk_r`` with its enable and ``clk_scan`` with ``test_mode``, and one NAND3
combines their outputs. ``test_mode`` forces both link enables low. The gates
are kit cells instantiated in the RTL so that synthesis keeps them. The path
ahead of the link tree is about 60 ps.

The enables come from cross-coupled synchronizers, one in each link clock. The
rate-select flop drives both. Each enable changes on the falling edge of its own
clock, so the switch stops the old clock on a low phase before it starts the
new clock on a low phase. No pulse at the switch output is shorter than the
shorter of the two clocks' high and low phases. The enable flops are not
scanned and are reset, to ``clk_lnk_f``, only while ``rst_lnk_n`` and
``rst_cfg_n`` are both asserted, so a reset of one domain alone never changes
the rate.

Synthesis warns that ``en_f_q`` and ``en_r_q`` reach the link clock through
gates and that a simulator may then see registers of the same edge race. Each
enable changes only on the falling edge of its own clock, while its NAND2
holds its input of the NAND3 high, so the change makes no edge of the link
clock in the same time step.

The specification limits the shortest pulse at the switch output to 40% of
the fast period. The switch runs of each level use that level's periods, and
their results are handed off with its views.

=====  ================  ==============  ===================  ================
Level  Link clocks (ps)  Limit (ps)      Shortest input       Shortest output
                                         phase (ps)           phase (ps)
=====  ================  ==============  ===================  ================
base   888.9, 1333.3     355.6           444.4                440.1
G12    800.0, 1333.3     320.0           400.0                397.5
=====  ================  ==============  ===================  ================

Each output figure is the shortest phase of the switch's own cells with the
final layout's delays in 200 switches, and of two copies of the final netlist
under traffic in 120 switches at SS and FF, where no message was lost (runs 12
and 13 in runs/).

The switch uses plain logic cells rather than an integrated clock gate, because
static timing analysis passes no rising edge through a clock gate whose enable
is held at 1, and that would leave the link tree unclocked in analysis.

``hll_clk_mux`` selects ``clk_scan`` for the mesh tree and the register tree
while ``test_mode`` is high, with the same kind of NAND structure.

Timing budgets
--------------

Setup is judged at the SS corner (0.63 V, 100 C) with maximum RC, and hold at
FF with minimum RC and at every other corner. Cells and nets carry 5% OCV. The
constraints are in ps and fF.

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF, which stands for the neighbour's input and about 50 um of
route. Port delays count from the mean clock arrival at the block's registers,
because the PHY's and the mesh stop's trees are built to match the block's
insertion delay.

=============================  ================  =============  =====================  ======================
Ports                          Modes             Clock          Input max / min (ps)   Output max / min (ps)
=============================  ================  =============  =====================  ======================
``phy_rx_*``, ``phy_tx_*``     ``func_f``        ``clk_lnk_f``  400.0 / 40             417.8 / -30
                               (base)
``phy_rx_*``, ``phy_tx_*``     ``func_f``        ``clk_lnk_f``  360.0 / 40             376.0 / -30
                               (G12)
``phy_rx_*``, ``phy_tx_*``     ``func_r``        ``clk_lnk_r``  600.0 / 40             626.7 / -30
``mesh_*``                     ``func_f``,       ``clk_mesh``   500 / 0                480 / 0
                               ``func_r``
``cfg_*``                      ``func_f``,       ``clk_cfg``    2000 / 0               2000 / 0
                               ``func_r``
``scan_in``, ``scan_out``      every mode        ``clk_scan``   3000 / 0               3000 / 0
every port                     ``shift``         ``clk_scan``   3000 / 0               3000 / 0
=============================  ================  =============  =====================  ======================

The PHY port delays are the specification's, 45% of the period at the inputs
and 47% at the outputs, with a 40 ps input minimum and 30 ps of output hold.
What remains of each period, after the outside delay and the setup uncertainty,
is the budget inside the block.

======================================  ==========  ===================================  ==============
Path                                    Mode        Derivation (ps)                      Budget (ps)
======================================  ==========  ===================================  ==============
PHY input pin to first register         ``func_f``  888.9 - 400.0 - 30                   458.9 - setup
PHY input pin to first register, G12    ``func_f``  800.0 - 360.0 - 30                   410.0 - setup
PHY input pin to first register         ``func_r``  1333.3 - 600.0 - 30                  703.3 - setup
register clock to PHY output pin        ``func_f``  888.9 - 417.8 - 30                   441.1
register clock to PHY output pin, G12   ``func_f``  800.0 - 376.0 - 30                   394.0
register clock to PHY output pin        ``func_r``  1333.3 - 626.7 - 30                  676.6
mesh input pin to first register        both        1000 - 500 - 30                      470 - setup
register clock to mesh output pin       both        1000 - 480 - 30                      490
register port, each way                 both        5000 - 2000 - 150                    2850
register clock to PHY output pin, min   both        30 + 10                              at least 40
======================================  ==========  ===================================  ==============

The PHY budgets are the tightest, so both sets of PHY port registers are placed
in the north band next to their pins, with no logic between the input pins and
the input register and none between the output register and the output pins.

Every crossing between clocks and every asynchronous input carries a
``set_max_delay`` bound with a written reason, and no blanket false path is
used.

Clock trees
-----------

The link tree's insertion delay must stay under the specification's limit of
380 ps from either source pin, in every mode, to match the PHY's tree.

=======================================  ===========
Part of the link clock path              Budget (ps)
=======================================  ===========
switch and scan mux, two SLVT levels     60
tree, built in SLVT                      280
margin                                   40
total, the specification's limit         380
=======================================  ===========

The farthest link sinks are the clock pins of the westernmost register-file
column, about 210 um from the root at the north-east corner. The tree is
therefore built in SLVT with its trunk on M5 and M6, and the macro clock pins
hang on the register tree rather than on a separate macro tree, each through a
buffer of its own timed to bring the memory in 25 ps ahead of its registers.
The link domain
uses load enables and no clock gates, because the tree balances every sink to
its slowest branch, so a single clock gate would add its delay (about 47 ps for
an RVT gate) to the whole tree.

The mesh tree's insertion delay must stay under the specification's limit of
350 ps. Skew must stay under 80 ps in each domain in every mode. The registers
that drive and capture each macro are placed within about 20 um of its pins,
and the memory's own clock buffer brings it in 25 ps ahead of them, which pays
most of its 50 ps input hold.

Clock gates (``ICGx1_ASAP7_75t_R`` behind the ``hll_icg`` wrapper, taken in
SLVT by the clock-tree stage) are used in
the register block and on the mesh domain's wide data registers, where the
350 ps budget allows them. Each gate clocks one register group and opens for
the group's load or for its reset, because every scanned flop has a
synchronous reset. The test enable of every gate is ``scan_en``, so all gates
are open in shift. The gated clock is the wrapper's output with no other logic
on it.

=================  ===============================================  =====  =====  ================================
Module             Registers                                        Bits   Gates  Gate opens on
=================  ===============================================  =====  =====  ================================
``hll_regs``       ``limit_reg``, one gate per CREDIT_LIMIT entry   5      13     a write to that entry
``hll_regs``       ``timeout_reg``                                  10     1      a RETRY_TIMEOUT write
``hll_regs``       ``hold_limit``, ``hold_timeout``                 75     1      the launch of a shadow transfer
``hll_regs``       ``snap_copy``                                    80     1      a link counter snapshot
``hll_regs``       ``poison_copy``                                  16     1      a mesh counter snapshot
``hll_regs``       ``cfg_rdata``                                    32     1      a read access
``hll_mesh_tx``    ``stage_class``, ``stage_data``                  51     1      a header take
``hll_mesh_tx``    ``beat_class``, ``beat_stage_half``,             258    1      a beat take
                   ``beat_data``
``hll_mesh_rx``    ``hbuf_data``, one gate per class and entry      48     24     a returning header for the entry
``hll_mesh_rx``    ``bbuf_data``, ``bbuf_poison``, ``bbuf_half``,   258    4      a returning beat for the slot
                   one gate per slot
=================  ===============================================  =====  =====  ================================

Writes to gated registers were once lost in RTL simulation. Such a loss
appears only when the gated clock's edge is scheduled as a nonblocking update.
The gated edge then comes after the flops on the ungated clock have updated,
so the gated flops take the values launched at that same edge. The cell model
in ``tb/cells`` drives the gated clock with a continuous assignment behind a
blocking latch, as the kit's model does, so the gated flops sample before any
flop of their domain updates, in Verilator and in the four-state simulator.

SLVT cells must stay at or below the specification's limit of 32% of all cells.
They are used in the clock switch and scan muxes, the link tree and the packer's
credit loop. G12 also takes link paths near its period to SLVT (Hobby-LL
floorplan, section Speed grade G12).

Mean clock arrival
------------------

The port budgets count from the mean clock arrival at the block's registers,
because the PHY's and the mesh stop's trees are balanced to it. A chip
balances those trees once, so both grades must fit one arrival. The mean
arrival of the G12 link tree and of its mesh tree must lie within 10 ps of the
base's, at SS and at FF, in ``func_f`` and ``func_r``. A G12 link tree that
arrives 15 ps early would move every PHY output 15 ps earlier at the chip, and
the outputs that hold repair left with about 14 ps of slack would then fail
hold there while the block itself signs off clean.

``scripts/check_clocks.tcl`` prints the mean arrival of each tree over its
sinks in every mode and at each corner. ``make check-arrivals
LEVEL=hobby_ll_g12`` runs ``scripts/compare_arrivals.py`` on the clock-check
results of both levels, fails on a difference of 10 ps or more or on a figure
missing from either level, and writes both levels' arrivals to
``build/checks/hobby_ll_g12/arrivals.txt``. Run it once the clock checks of
both levels are done. ``make check-arrivals-faults LEVEL=hobby_ll_g12`` moves
the G12 mesh arrivals 12 ps late and expects the comparison to fail. G12's
``make checks`` and ``make check-faults`` include both targets.

Resets and synchronizers
------------------------

The three resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each domain that they reach. The asynchronous
assertion of a reset reaches only flops that it clears. While ``test_mode`` is
high, each synchronizer passes its inputs straight through, so the tester
controls reset. Every scanned flop has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. A domain's clock must therefore run while its
reset is asserted.

===================================  ============================  ======================  ==================================================
Synchronizer                         Input, asserted while         Clock                   Resets
===================================  ============================  ======================  ==================================================
``u_lnk_rst_sync``                   ``rst_lnk_n``                 link (switched)         receive and transmit paths, link state machine,
                                                                                           retry buffer control, credits
``u_mesh_rst_sync``                  ``rst_mesh_n``                ``clk_mesh``            ``hll_mesh_rx``, ``hll_mesh_tx``, the mesh side
                                                                                           of the register block
``u_cfg_rst_sync``                   ``rst_cfg_n``                 ``clk_cfg``             the rest of the register block: access handshake,
                                                                                           counter copies and clears, read data
``u_queue_lnk_rst_sync``             ``rst_lnk_n`` (clear),        link (switched)         link side of every two-clock queue, staged
                                     ``rst_mesh_n`` (sampled)                              transmit headers, staging FIFO, repacking buffer
``u_queue_mesh_rst_sync``            ``rst_mesh_n`` (clear),       ``clk_mesh``            mesh side of every two-clock queue
                                     ``rst_lnk_n`` (sampled)
``u_both_lnk_rst_sync``              both link and register reset  link (switched)         link shadows of CREDIT_LIMIT and RETRY_TIMEOUT
``u_both_cfg_rst_sync``              both link and register reset  ``clk_cfg``             rate-select flop, shadow request and hold
                                                                                           registers, CREDIT_LIMIT, RETRY_TIMEOUT and the
                                                                                           pending transfer
===================================  ============================  ======================  ==================================================

A two-clock queue is in reset while either of its domains is. Each side takes
the other domain's reset through two flops of its own clock, so that logic of a
domain that is not being reset changes only at edges of its own clock.
``u_queue_lnk_rst_sync`` and ``u_queue_mesh_rst_sync`` are cleared
asynchronously by their own domain's reset and sample the other domain's raw
reset as data. The side of a domain that is not being reset therefore enters
reset at the second edge of its own clock after the assertion, and the mesh
ports' valid and ready outputs fall at an edge of ``clk_mesh`` after
``rst_lnk_n`` alone.

In revision 1 (release 1.2 and G12) ``u_cfg_rst_sync`` also resets CREDIT_LIMIT,
RETRY_TIMEOUT and the pending transfer, and ``u_both_cfg_rst_sync`` does not
(Hobby-LL integration, section Revisions). In revisions 1 and 2 both queue
synchronizers are cleared asynchronously by either reset.

The switch's enable flops are reset directly while both ``rst_lnk_n`` and
``rst_cfg_n`` are asserted, so the switch passes ``clk_lnk_f`` from the start of
a power-on reset and the link synchronizers are clocked. What each reset does to
the messages in flight, and when each port accepts its first transfer, is given
in Hobby-LL interface, section Resets.

The domains meet at these crossings:

- the two-clock queues, whose per-region counts cross in Gray code through
  two-flop synchronizers,
- the register shadows, counter copies, counter clears and STATUS, which cross
  by request and acknowledge handshakes with the data held stable,
- the receive data queue's poison flags, which are read only for complete lines
  that the synchronized counts show, so they need no synchronizer of their own,
- the rate select, which crosses into each link clock at the switch.

Scan
----

There are 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location after global placement. Their lengths must lie within 10% of each
other. A lockup latch is inserted wherever a chain changes clock tree, and no
chain ends on the first stage of a synchronizer. The reset synchronizers, the
other synchronizers and the switch's enable flops stay out of the chains.

In ``shift``, ``clk_scan`` reaches the link tree through the switch and the
mesh and register trees through their own muxes, so the trees have different
insertion delays. Hold between trees is closed at the FF corner in ``shift``,
and the lockup latches cover the chain crossings.

Checks
------

The specification's clocking and test targets are checked as follows, on each
level's layout. Their results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Target
     - Run
   * - link tree insertion delay from either source pin, every mode
     - under 380 ps
     - insertion-delay script, on the first layout with clock trees
   * - mesh tree insertion delay
     - under 350 ps
     - insertion-delay script, on the first layout with clock trees
   * - skew in each domain, every mode
     - under 80 ps
     - skew script, on the first layout with clock trees
   * - hold buffers at macro inputs
     - about one per input
     - count on the first layout with clock trees
   * - mean arrival of the link and mesh trees of G12, SS and FF
     - within 10 ps of the base's
     - ``make check-arrivals`` on both layouts
   * - clock switch, 200 switches at random phase under traffic
     - shortest output pulse at least 40% of the fast period (355.6 ps in the base, 320.0 ps in G12), no flit lost
     - switch simulation at the level's periods
   * - rate change, and register and link resets in mode R
     - rate kept, traffic resumes with nothing lost
     - testbench runs ``rate``, ``reset_cfg`` and ``reset_link``
   * - scan chains
     - 16 chains within 10% of each other, each flushes
     - floorplan and scan check in CI, scan shift simulation
   * - control outputs after reset
     - none unknown
     - short four-state simulation
   * - SLVT share
     - at most 32% of cells
     - cell count after synthesis
   * - timing in ``shift``
     - no unclocked or unconstrained register
     - early sign-off run in CI
