Run 03: the complete RTL
========================

Every unit had landed, so the flow ran on the RTL alone, at ``STAGE_DEPTH`` = 4,
from synthesis to detailed placement, with the layout checks, the floorplan
check and the equivalence check after it.

==================================  ========================
Figure                              Value
==================================  ========================
Cells after synthesis               35,078 (8,646 registers)
Standard-cell area after synthesis  5,084.7 um2
Core                                193.752 x 96.930 um, 52.00%
Placed instances                    42,823 (37,849 cells, 4,961 taps
                                    and endcaps, 13 macros)
Scan flops                          8,276 in 16 chains of 517 or 518,
                                    2 lockup latches
Threshold shares                    RVT 85.7%, LVT 9.4%, SLVT 4.9%
Worst setup slack (SS, func_f)      +9.1 ps
Worst hold slack (ideal clocks)     -1.9 ps
Global placement overflow           0.099, and none after a global
                                    route of the depth-4 run of run 04
Synthesis to placement              40 s on 8 cores
Equivalence of the placed netlist   proved equal to the RTL, 41 s
==================================  ========================

The worst setup slack moved between -62 ps and +25 ps over the runs of this
hour, as the units changed under it. It was worse than -45 ps once, on the
first run of the complete RTL, from ``hll_tx_pack`` into the credit counters of
``hll_tx_credit``, and the next RTL change brought it back within the clock. The
worst paths of two of those runs:

.. code-block:: text

   end                                  start                                 slack   gates
   u_regs.count_lost[12]/D              u_regs.count_lost[0]                  -14.4   15
   u_tx_path.u_credit.count[0][1]/D     u_tx_path.u_pack.discard_pending      -62.1

The equivalence check first failed twice, because the RTL had changed between
synthesis and the writing of the reference. The Makefile now copies the RTL
that synthesis reads into ``build/hobby_ll/rtl`` and proves the layout against
that copy. The check was then seen to fail on a bad input: with one AND2 of the
placed netlist turned into an OR2 it found the two designs unequal and failed.

The reference names values that the RTL leaves open (reads past the end of
``push_headers``, ``mesh_rx_hdr_ready`` and ``hbuf_data``), so the job lets an x
of the RTL take any value (see Hobby-LL tools). The RTL owners can remove
that need by sizing those selects to powers of two or guarding the reads.

The early run of the sign-off command passed lock, taps, sdc and constrained in
all three modes, and failed exceptions on one bound of ``shift`` that matched
no path (``clk_lnk_f`` into the scan tree). The bound that was removed after
run 02 had been the wrong one of the pair, since it was read by line number
from an older file. ``constraints/shift.sdc`` now bounds ``clk_lnk_r`` into the
scan tree, which carries the rate in use to the register block. The early run
on the placement after that fix passed every check that it judges (lock, taps,
sdc, constrained and exceptions in the three modes at three corners), in 5
minutes.

Not checked: hold after a clock tree, routing, IR drop, and the shift and
func_r timing beyond what the early run judges.
