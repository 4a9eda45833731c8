Run 05: first clock trees
=========================

The stage ``7_cts`` was brought up on the depth-6 RTL of the day, which changed
between the runs below, so only the figures of one run are compared with each
other. Each run repaired in six scenes, the three modes at SS and FF.

Shift bound on the resets
-------------------------

The first run's setup repair chased a miss of 2,500 ps and swapped the
threshold of 12,329 cells on the way. Every failing end was a reset pin of the
clock switch's flops in ``shift``:

.. code-block:: text

   Startpoint: rst_lnk_n (input port clocked by clk_scan)
   Endpoint: u_clk_switch.u_sync_f.sync_stage2$_DFF_PP1_ (recovery check against rising-edge clock clk_lnk_f)
   Mode: shift   Corner: shift_slow
   3000.00 3006.36 ^ input external delay
                   888.90   max_delay
                  -2499.76  slack (VIOLATED)

In ``shift`` the resets carry the tester's input delay of 3000 ps, and the bound
of the scan clock into the link clocks (888.9 ps) took them too. The resets now
have a bound of their own in ``constraints/shift.sdc``, 3888.9 ps from
``rst_lnk_n`` and ``rst_cfg_n`` to either link clock, which is the input delay
and one fast period. The miss was gone in the next run.

Memory clock pins
-----------------

The memory clock pins are taken off before the tree and hung on a leaf after
it. The first rule picked the leaf that clocks most of the registers at the
memory's pins. That put five pins 58 to 116 um from their leaf buffer, and one
read clock reached 391 ps at SS, some 200 ps after the registers. The second
rule takes the nearest leaf of the memory's own tree, which is as late as the
registers around it.

==================================  ==============  ==============
Figure                              leaf by votes   nearest leaf
==================================  ==============  ==============
farthest pin from its leaf buffer   116.1 um        33.4 um
hold buffers after the tree         6,851           5,172
==================================  ==============  ==============

Hold
----

About a quarter of the hold buffers of these runs sit at the memories' inputs,
whose Liberty asks 50 ps of hold, and they come to five to ten per input. The
16 ``scan_in`` ports take about 16 buffers each in the functional modes. There
the scan clock reaches no register, so ``at_mean_arrival`` gives the ports no
reference pin, and their minimum input delay of 0 meets a capture clock about
210 ps late at FF. A clocked port keeps its hold check at sign-off, so these
buffers stay.

Latest run
----------

The latest run also puts a buffer on every port (see run 06) and gives:

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
link tree from the switch output, SS     173.2 to 177.1 ps, 7,714 um of wire
mesh tree from its mux output, SS        149.6 to 153.6 ps, 4,004 um
register tree from its mux output, SS    101.6 to 106.0 ps, 557 um
largest slew at a register, SS           33.2 ps
hold buffers                             4,033, and 329 in setup repair
standard cells after the stage           48,690 (RVT 87.4%, LVT 7.7%,
                                         SLVT 4.9%)
worst setup slack, all scenes            +26.15 ps
worst hold slack, all scenes             +15.00 ps
=======================================  ==================================

The latencies are the tree builder's own, from the root gate. The insertion
delay from the clock pins, with the switch, and the skew in each mode are
measured on the final layout by ``make check-clock-trees`` (run 07).
