Run 08: the layout after the first sign-off
===========================================

The flow ran again from synthesis on the RTL of 08:37, in which the replay
status is registered before its synchronizer, with the two fixes of run 07:
one memory clock pin at most on each leaf, and an ECO that sizes up the buffers
named in the sign-off run's slew reports.

Detailed routing
----------------

This layout's first detailed route left 37 violations, again at the west edges
of the memories (x = 51.55, 67.97, 84.38 and 100.80 um), and the router said:

.. code-block:: text

   [WARNING DRT-9910] 37 violations are left after 5 rounds; this call does not close the route.
   Cure: fewer wires over blocks (most over u_rx_data_queue.g_bank\[2\].g_rf128.u_mem.u_macro) ...
   A further call goes on from these wires and may close the route.

A second call on the saved route, in a scratch session, closed it in one
minute. The routing stage and the ECO now call the router up to three times
while violations remain. In the run itself the count went from 37 to 18 to 0,
and the ECO's reroute was clean at its first call.

Figures
-------

=============================================  ===========================
Figure                                         Value
=============================================  ===========================
standard-cell area after synthesis             5,667.0 um2
core                                           199.746 x 99.630 um, 52.00%
hold buffers at the clock trees                3,763, and 127 in setup repair
worst setup and hold slack after the trees     +11.03 ps, +15.05 ps
global route                                   no overflow, tightest gcell
                                               120% at (84.4, 20.5) um
worst setup and hold slack at global route     +28.43 ps, +14.99 ps
violations after detailed routing calls        37, 18, 0
sign-off ``slack`` on the routed DEF           passed, setup +31.4 ps,
                                               hold +9.0 ps
sign-off ``electrical`` on the routed DEF      ``clk_scan`` without a
                                               buffer, no slew over limit
ECO                                            55 nets touched, 22 hold
                                               buffers, 0 violations
standard cells after the ECO                   48,103 (RVT 87.8%, LVT 7.2%,
                                               SLVT 5.1%)
wire                                           374,613 um, 467,301 vias
fill                                           238,581 cells, no gap in
                                               2,066 rows
=============================================  ===========================

The sign-off command's ``slack``, ``electrical`` and ``clocks`` checks then ran on
the final layout, in the three modes at SS, TT and FF, and all three passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 276 s
   PASS  slack        78 of 78 items passed, 278 s
   PASS  clocks       27 of 27 items passed, 2008 s
   figures: period_ns=0.8889 setup_slack_ns=0.031193 hold_slack_ns=0.007859

=================================  ================  ================
Figure                             Run 07            Run 08
=================================  ================  ================
worst setup slack (SS)             +13.4 ps          +31.2 ps
worst hold slack (FF)              +5.5 ps           +7.9 ps (shift)
largest clock-pin slew at TT       72.2 ps           58.9 ps
pins over a slew limit             4                 0
ports without a buffer             0                 0
router violations after the ECO    0                 0
=================================  ================  ================

The project's clock-tree check, on the final layout and its extracted
parasitics, gives a link-tree insertion delay of 300.0 ps from ``clk_lnk_f`` and
303.2 ps from ``clk_lnk_r`` at SS, 220.5 ps for the mesh tree, and at most
40.2 ps of skew in any domain, mode and corner.

Weak points: the clock-pin slew at TT is only 1.1 ps under its limit of 60 ps,
and on this layout no pin was over its slew limit before the ECO, so the ECO's
step that sizes up such drivers had nothing to do and is not yet seen to act.
The other checks of the sign-off command were not run on this layout.
