Run 01: flow bring-up
=====================

The flow was run from synthesis to detailed placement with every unit of the
link layer replaced by a stand-in in the build folder, because the unit RTL had
not landed yet. The stand-ins register their inputs and mix them through XOR
logic, and they contain the 13 memory wrappers and the clock switch and muxes
with the instance names that the constraints use.

The run served to bring up the stages, the scan swap and stitching, the layout
checks and the floorplan check, and to read the constraints in the sign-off
timer. Its figures say nothing about the design.

==============================  ==================
Figure                          Value
==============================  ==================
Cells after synthesis           54,021
Core                            222.318 x 110.970 um
Scan flops in 16 chains         804 to 805 each
Worst setup slack (SS, func_f)  +123.1 ps
Worst hold slack (ideal clocks) +1.6 ps
==============================  ==================

The first timing report failed by 3.5 ns on the scan ports, which were timed
against the functional clocks:

.. code-block:: text

   scan_out[1]  u_rx_data_queue.u_wr.state[270]  clk_lnk_f -> clk_scan  output_delay  -3515.1
   u_rx_path.u_logic.in_q[106]/SI  scan_in[9]     clk_scan -> clk_lnk_f  setup         -3318.1

The functional modes hold ``scan_en`` low, so the chain ports carry no data
there. They are now bounded as crossings at the scan period, and the ports
keep their delays against ``clk_scan`` as the specification asks.
