Run 02: first placement of the unit RTL
=======================================

The flow was run with the RTL as it stood, ``STAGE_DEPTH`` = 4. Five link units
(``hll_ack``, ``hll_retry``, ``hll_rx_front``, ``hll_tx_credit`` and
``hll_tx_pack``) had not landed and were replaced by stand-ins in the build
folder, whose ports follow their instances in ``hll_tx_path`` and
``hll_rx_path``. The stand-in of ``hll_retry`` holds the three retry SRAMs.

==================================  =====================
Figure                              Value
==================================  =====================
Cells after synthesis               42,517 (first run), 42,191 with XOR trees
Registers                           11,575
Standard-cell area after synthesis  6,469.5 um2
Core                                206.820 x 103.680 um, 52.00%
Placed instances                    51,399 (46,135 cells, 5,251 taps and
                                    endcaps, 13 macros)
Scan flops                          11,205 in 16 chains of 700 or 701
Threshold shares                    RVT 90.1%, LVT 5.5%, SLVT 4.4%
Worst setup slack (SS, func_f)      -396.4 ps
Total negative slack                -6,628.9 ps
Worst hold slack (ideal clocks)     +3.7 ps
Global placement overflow           0.0993
Run time, synthesis to placement    58 s on 8 cores
==================================  =====================

The worst paths at the slow corner, after detailed placement:

.. code-block:: text

   end                                    start                                slack    gates
   u_tx_path.u_crc.term_crc[5]/D          u_tx_path.u_pack (stand-in) output   -396.4   37
   u_tx_path.u_out.room[2]/D              u_tx_path.u_retry (stand-in) output   -48.4   16
   u_tx_hdr_queue.rd_ptr[0][3]/D          u_tx_path.u_stage.read_pending        -33.9   21
   u_tx_hdr_queue.rd_gray[3]/D            u_tx_path.u_stage.read_pending        -31.0   21
   u_rx_path.u_hdr_stage.free_pool[2]/D   u_rx_path.u_hdr_stage.list_read        -1.6   14

The first path is the data term of the transmit CRC in ``hll_tx_crc``, which
synthesis built as a chain of 37 XOR gates from the payload register. The first
synthesis also showed the seed term (``seed`` to ``seed``) as a chain of 34
gates, 365 ps short. Having synthesis build XOR networks as trees (see Hobby-LL
tools) removed the seed path and shortened
the data term, but the term still misses, so the RTL of ``hll_tx_crc`` needs a
form whose parity trees are explicit, or one more pipeline stage. The header
queue's read pointer is fed from ``hll_tx_stage`` through 21 gates, 34 ps short.

An early run of the sign-off command on this placement passed lock, placement
(taps), sdc and constrained in all three modes, and failed only exceptions: the
bound from ``clk_lnk_r`` into the scan tree in ``shift`` matched no path. That
pair was removed from ``constraints/shift.sdc``.

Not checked in this run: hold after a clock tree, routing, IR drop, and the
equivalence of the placed netlist, which was compared against RTL that had
changed after synthesis and so proved nothing.
