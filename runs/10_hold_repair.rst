Run 10: hold repair by class, and the memory clocks
===================================================

The layout of commit 670e85a was rebuilt to the clock-tree stage, and its hold
buffers were counted by class with ``make hold-classes`` (``flow/hold_classes.tcl``).
A chain of hold buffers is classed by where it starts and where it ends, after
the buffers and inverters that stand between it and its register, memory or
port.

The largest class was the memory inputs. A sampled path at FF shows why: the
memory's write clock hung on a leaf that also drove about forty registers, so
it arrived 29 ps after the register that launched the data, and the memory's
50 ps input hold came on top.

.. code-block:: text

   109.1 ^ u_mesh_tx.stage_data[45]$_SDFFE_PP0P_/CLK
   138.0 ^ u_tx_hdr_queue.g_rf64.u_mem.u_macro/wclk
    50.0   library hold time

Each memory clock pin now has a clock buffer of its own (``BUFx12f``, SLVT)
beside its pin edge, fed from the tree two levels above the nearest leaf. A
first try fed it one level above the leaf, which left the memory clock later
than before, because the long wire to the buffer cost more than the leaf's
delay. The chain inputs ``scan_in*`` also took hold buffers in the functional
modes, where ``scan_en`` is held low so that they reach no register; they now
carry ``set_false_path -hold`` beside the ``set_max_delay`` that bounds them,
as every other asynchronous input does.

All three rows start from the same placed database.

================================  ========  ===============  ===============
Hold buffers at the tree stage    before    feed one level   feed two levels
                                            above the leaf   above the leaf
================================  ========  ===============  ===============
memory inputs                     1,919     1,599            62
functional                        1,409     1,497            1,350
scan shift within one tree        221       178              198
port inputs                       132       141              115
port outputs                      28        16               31
``scan_in`` ports                 186       12               9
scan shift between trees          0         0                0
total (the stage's own count)     3,763     3,268            1,763
worst setup slack, SS             +11.0 ps  +21.3 ps         +19.7 ps
================================  ========  ===============  ===============

The count fell by 2,000 and did not move to another class. The functional
class is now the largest. Sampled paths show most of it bound in ``shift``,
where one clock drives all three trees. Their insertion delays differ (link
about 172 ps, mesh about 160 ps and register about 120 ps from the root at
the tree's own report), so paths between trees, and ports timed against the
mean arrival of ``clk_scan``, need hold there. Balancing the three trees in
``shift`` would remove part of it. That was not tried in this run.

The clock-pin slew of the same rebuilt layout was read at TT with
``make clock-slew`` from extracted wires, before the change: 9,612 pins, worst
42.9 ps at the registers of a leaf that also drove a memory clock pin, and
7,950 pins between 15 and 20 ps. The sign-off command's own figure on run 08
was 58.9 ps. The clock-tree stage now also aims every clock pin at 54 ps
(``-max_sink_slew``), 10% inside the 60 ps limit.

Not run here: routing and sign-off of this variant. The later runs carry it.
