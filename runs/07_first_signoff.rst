Run 07: first full sign-off
===========================

The layout of run 06 (depth 6, RTL of 07:34) went through every check of the
sign-off command, in the three modes at SS, TT and FF, from a copy of the
sign-off configuration with the lockup latches allowed. The run took 36
minutes. Of 29 checks, 24 passed, 5 were not applicable and 5 failed. Every
layout and timing check passed except two electrical ones.

========================================  ===================================
Figure                                    Value
========================================  ===================================
worst setup slack                         +13.4 ps (SS, ``func_f`` and
                                          ``func_r``); ``shift`` +244.8 ps
worst hold slack                          +5.5 ps (FF, ``func_f`` and
                                          ``func_r``); ``shift`` +12.7 ps
router violations, DRC markers            0, 0 (19,973 stock markers)
LVS, routing, grid, macros, placement     passed
IR drop                                   2.76% (19.3 mV), limit 3%
power                                     116.8 mW, 90.9 of it in the memories
placed cells, utilization                 49,232, 60.3%
core, die                                 199.746 x 99.900 um,
                                          204.066 x 104.220 um
wire                                      377,838 um, 472,995 vias
mean clock arrival at SS                  link 234.7 ps, mesh 172.5 ps,
                                          register 125.7 ps
========================================  ===================================

The failures:

.. code-block:: text

   FAIL  clocks       slew/func_f/TT: 72.212 ps (at most 60), u_rx_hdr_queue.wr_gray[1]$_DFFE_PP_/CLK; 2 of 9588 pins over
   FAIL  electrical   slew/func_f/SS: 4 pins over; worst _044715_/A1 0.3283 ns (at most 0.32), _042029_/B1 0.3282 ns (at most 0.32)
   FAIL  structure    unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[10], ...
   FAIL  crossings    unlisted/func_f: 8614 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for hobby_ll

The clock slew fails on one leaf that the clock-tree stage gave the write
clocks of two memories, the receive header bank and receive data bank 0, which
stand in neighbouring columns. Two memory pins and their wires on a leaf that
drives six registers slow its edge to 72 ps at TT. The stage now puts one
memory pin at most on each leaf.

The four pins over the slew limit are loads of the buffer that the clock-tree
stage put on ``test_mode`` (``input4241``, ``BUFx2_ASAP7_75t_R``, 15 loads
across the die). Case analysis holds ``test_mode`` in every mode, so the layout
tool neither times the net nor repairs it, while the sign-off command still
measures its slew. The ECO now reads the sign-off run's slew reports and sizes
up every buffer that drives a pin named there, to ``BUFx6f``.

The structure, crossing and record failures do not depend on the layout. The
unread inputs and the crossings are listed in the sign-off configuration, and
``runs/signoff.csv`` needs a run with ``--record``.

Not checked here: the two fixes above, which need a new layout and a new run of
the ``clocks`` and ``electrical`` checks.
