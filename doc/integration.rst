Hobby-LL integration
====================

Hobby-LL is one hardened block, ``hobby_ll``, signed off flat. The processor has
four links, and you place one copy of the block for each link beside its PHY.
The copies are identical, and each has its own register port, clocks and
resets. The port rules are given in Hobby-LL interface, and the outline and its
sizes in Hobby-LL floorplan.

Placement and pins
------------------

The block is a rectangle of about 2:1. Place it with its south edge toward the
die edge and its east edge toward the PHY's analog column, so that every wide
bus leaves on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Pins
     - Edge
     - Order
   * - ``phy_rx_valid``, ``phy_rx_flit``, ``phy_tx_valid``, ``phy_tx_flit``
     - north, east end
     - receive and transmit interleaved by slot
   * - ``mesh_rx_*``, ``mesh_tx_*``
     - north, west end
     - byte-lane order, receive and transmit by byte lane
   * - ``clk_lnk_f``, ``clk_lnk_r``, ``rst_lnk_n``
     - north-east corner
     -
   * - ``clk_mesh``, ``rst_mesh_n``
     - north-west corner
     -
   * - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - west
     -
   * - ``test_mode``, ``scan_en``, ``clk_scan``, ``scan_in``, ``scan_out``
     - west
     -

The PHY pin order interleaves the receive and transmit buses slot by slot (the
bit groups of the three 48-bit slots, then the control and CRC fields), so that
each group of the PHY's flit lines up with the block's. The mesh pin order puts
each byte lane of the receive and transmit buses side by side. Both orders are
delivered as files, and your PHY and mesh stop should follow them. The block
routes its signals on M1 to M7.

Hand-off views
--------------

The Makefile builds every view from one routed layout.

==============================  =================================================================
View                            Contents
==============================  =================================================================
GDS                             the merged layout of the block
LEF                             outline, pins and routing obstructions
Liberty                         timing model for each mode (``func_f``, ``func_r``, ``shift``) at
                                the SS and FF corners
netlist                         Verilog netlist of the routed block, scan chains included
SPEF                            extracted parasitics at maximum and minimum RC
SDC                             constraints for each mode
pin orders                      the PHY pin order and the mesh pin order
switch simulation results       200 rate switches at random phase under traffic, with the
                                shortest pulse at the switch output and the flits lost
==============================  =================================================================

The SRAM macros have a typical timing view only, so their arcs in the SS and FF
models carry a 10% derate and are estimates.

Clocks at the boundary
----------------------

Both link clocks must run while either is selected, during reset included. The
switch's synchronizers run on both, and a change of rate cannot finish while
one of them is stopped. Each link clock's high and low phases must each be at
least 40% of its period, because the switch output is never shorter than the
shortest phase of its inputs, and the specification requires the shortest
pulse to be at least 40% of the fast period.

The port budgets count from the mean clock arrival at the block's registers.
The block's link tree stays under 380 ps from either link clock pin and its mesh
tree under 350 ps, and you must match these insertion delays in the PHY's and
the mesh stop's trees, or the port budgets do not hold. The clock figures and
port delays are given in Hobby-LL clocking, reset and test.

In functional use, hold ``test_mode`` and ``scan_en`` low. ``clk_scan`` is
needed only for test.

Resets
------

The three resets are active low and are asserted asynchronously. Each is
released through a synchronizer in its own domain, and the flops behind the
synchronizers reset synchronously. Hold each reset asserted, with the clocks of
its domains running, for at least four clocks of the slowest of those clocks
(20 ns for ``rst_cfg_n``, whose clock runs at 200 MHz).

At power-on, assert all three resets together. The rate-select flop, the clock
switch and the link's shadows of the registers are reset only while
``rst_lnk_n`` and ``rst_cfg_n`` are both asserted, and that brings the block up
on ``clk_lnk_f`` with the reset credit limits. After power-on, you can assert any
reset alone. The outcome for each is given in Hobby-LL interface, section
Resets.

Each end of a link sends a RETRY_REQ again when no REPLAY_START arrives within
RETRY_TIMEOUT link clocks, and a repeated request restarts the peer's replay.
RETRY_TIMEOUT must therefore be longer than the round trip, which is about
``2L + 10`` link clocks for a one-way PHY and channel latency of ``L`` link
clocks. The ten clocks are the receive paths of both blocks and the transmit
path of the peer. The reset value of 128 covers ``L`` up to about 55. A latency
that is fixed in nanoseconds takes fewer link clocks in ``func_r``, so a value
chosen for ``func_f`` also holds in ``func_r``.

Power
-----

The block is signed off with the whole static IR-drop limit of 3% on each rail,
from its own straps on M7 down to its cells. None of it is left for the grid
above the block, so any drop in your grid ahead of those straps adds to the
block's drop and must be budgeted at chip level. The power figures assume 2.5 mW
for each retry SRAM and 1.5 mW for each register file, plus the logic at the
activity of the testbench's workload run.

Programming
-----------

Program the credit limits before the link is released, because each receiver
grants credits from its limits as soon as the link is ACTIVE. Bring a link up as
follows at both of its ends:

1. Assert ``rst_lnk_n``, ``rst_mesh_n`` and ``rst_cfg_n``, with every clock
   running.
2. Release ``rst_cfg_n``.
3. Write CREDIT_LIMIT for each pool that should differ from its reset value.
   For every class ``c``, the limits of pools ``c``, ``6 + c`` and 12 must add up
   to at most 21, the size of a receive header region. The receive data regions
   of 32 lines then cover every data class.
4. Write RETRY_TIMEOUT if the round trip needs more than 128 link clocks.
5. Write 1 to CTRL bit 0 if the PHY starts in mode R.
6. Release ``rst_lnk_n`` and ``rst_mesh_n``, in either order.
7. Read STATUS until bit 0 (link ACTIVE) is set.

Write the same credit limits at both ends. A transmitter treats a grant that
would raise a pool above its own limit as a protocol error, clips it and counts
it in ERR_PROTO, so a lower limit at one end loses the difference for good.

To change the rate, write CTRL bit 0 at both ends while the PHY changes the lane
rate. STATUS bit 3 shows the rate in use. Flits lost while the clock changes are
replayed, and the errors show in ERR_CRC and ERR_RETRY.
