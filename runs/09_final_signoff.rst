Run 09: full sign-off of the final layout
=========================================

The layout of run 08 (RTL and flow of commit 670e85a, ``STAGE_DEPTH`` 6) went
through every check of the sign-off command in the three modes at SS, TT and
FF, with ``--record``, which wrote ``runs/signoff.csv``. The run took 41
minutes. The project's own checks (``make checks``) then ran on the same DEF
and netlist, with the sign-off run's parasitics.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 397 s
   PASS  electrical   19 of 19 items passed, 385 s
   PASS  clocks       27 of 27 items passed, 2421 s
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  ir           2 of 2 items passed, 1188 s
   FAIL  crossings    10 of 11 items passed, 256 s
   SIGNOFF FAIL hobby_ll (not signed off): 27 passed; failed: crossings;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure was in the configuration, not the layout. The general
synchronizer entry listed the r enable of the clock switch, so it took the
crossing into the f side of the switch, whose first stage also sees the rate
select:

.. code-block:: text

   fail synchroniser/u_regs.clear_ack: logic ahead of
   u_clk_switch.u_sync_f.sync_stage1 joins u_clk_switch.en_r_q,
   u_regs.rate_sel and can glitch

The switch's entry now comes first, with both enables and the select under
``gated_by``, and the r enable's crossing into the register domain has an
entry of its own. ``signoff run --only crossings`` on the same layout then
passed (11 of 11 items). A whole run after that change has not been made, so
no single run has yet said SIGNOFF PASS.

=====================================  =================================
Figure                                 Value
=====================================  =================================
worst setup slack                      +31.2 ps (SS)
worst hold slack                       +7.9 ps (FF)
clock-pin slew at TT                   58.9 ps, limit 60
static IR drop                         2.76% (19.3 mV), limit 3%
power                                  116.5 mW
DRC markers, router violations         0, 0 (20,877 stock markers)
placed cells, utilization              48,103, 60.0%
synthesized cells                      39,402
link-tree insertion, SS                300.7 ps (``clk_lnk_f``),
                                       305.0 ps (``clk_lnk_r``)
mesh-tree insertion, SS                220.8 ps
worst skew, any domain, mode, corner   39.9 ps
hold buffers at macro inputs           980 on 442 of 1,652 inputs
SLVT share                             5.06%
scan chains                            16 of 575 or 576 flops, flushed
control outputs after reset            none unknown (RTL and netlist)
clock switch, 200 switches             shortest phase 444.4 ps, no
                                       message lost
=====================================  =================================

Not run: ``make signoff`` end to end from a clean checkout. Its stages were
run one by one in runs 05 to 09.
