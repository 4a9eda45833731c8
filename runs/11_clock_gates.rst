Run 11: clock trees with the clock gates
========================================

The RTL with 48 clock gates (commit c5f6443) was synthesized and placed once,
and the clock-tree stage was run on that placed database in several
variants. Figures are at the end of the stage, timed on placement estimates,
which read insertion delays about 1.3 times the sign-off figures of run 09.

The first variant listed the gated nets beside the three roots in one call of
the tree builder. The gated trees were then not balanced against the rest:

.. code-block:: text

   By the timer the registers of clk_mesh lie 188.1 ps apart
   By the timer the registers of clk_cfg lie 127.2 ps apart
   worst slack max -72.91

Building from the clock ports instead of the roots balanced the gates, but
took the trees through the switch and muxes at a depth of 13 levels: 413.7 ps
of link insertion and 484.0 ps of mesh insertion at SS, over both limits. The
kept variant builds the gated trees in a first call and the root trees in a
second, which then take each gate as a sink with its tree behind it: mesh
registers 61.7 ps apart and register-domain ones 48.3 ps, with the gated and
ungated mesh registers within 298 to 347 ps of each other at SS.

The memory clocks were then placed by arrival. A feed at a fixed depth above
the nearest leaf brought two mesh memories in at 143 and 150 ps against
registers at 298 to 347 ps, because the mesh tree's depth varies behind the
gates. The flow now picks, for each memory, the net of its tree whose arrival
plus the buffer and wire brings the memory in 25 ps ahead of that tree's
registers, and prints the result. With 18 ps allowed for the buffer, the
memories landed 20 to 30 ps after their aim, so the allowance is 42 ps.

All rows start from the same placed database.

=================================  =======  =======  =======  =======  ===========
Variant                            hold     memory   scan     setup    memories
                                   buffers  inputs   shift    SS       against aim
=================================  =======  =======  =======  =======  ===========
fixed feed, two levels up          3,849    798      1,933    +1.9 ps
timed feed, 18 ps for the buffer   4,371    1,202    1,923    +27.7    +17 to +36
timed feed, 42 ps                  3,602    310      1,878    +1.2     -22 to +14
timed feed, 42 ps, 45 ps ahead     3,790    81       1,832    +11.3
timed feed, 42 ps, SLVT gates      3,082    118      1,629    +28.1    -27 to +12
=================================  =======  =======  =======  =======  ===========

The last row is the flow as committed. The gates are taken in SLVT, like the
tree's buffers, because an RVT gate slows more from FF to SS than the buffers
do, so a gated branch balanced at SS came early at FF.

The largest class is now the scan shift within one tree (1,629 buffers, about
one per hop). These are hold checks on the scan input of registers whose
neighbour in the chain sits on another branch of the same tree. The chains are
stitched by location before the trees exist, so a hop often crosses from a
gated branch to an ungated one. Ordering each chain by leaf after the trees
are built would remove most of them. That was not tried.

Not run here: routing and sign-off of these variants. The own clock check on
the committed variant, on placement estimates, passed mesh insertion (306.1 ps
at SS) and mesh and register skew, and read 96.2 ps of link skew against
80 ps, where the same estimate read 80.2 ps on the layout of run 09, which
signed off at 39.9 ps. Run 12 judges it on the routed layout.
