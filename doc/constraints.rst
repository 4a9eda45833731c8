Hobby-LL constraints
====================

The constraints are written in ps and fF and arranged by clock and interface.
Each mode has one top file, which you give to the timer, and every top file
sources the common parts from its own folder. The clocks, their periods and
their uncertainties are described in Hobby-LL clocking, reset and test, and
they are the same in every mode. Both speed grades read the same files, and
only the period of ``clk_lnk_f`` and what follows from it differ.

==========================  ===============================================
File                        Contents
==========================  ===============================================
``constraints/func_f.sdc``  mode ``func_f``: link at 1.125 GHz, or 1.25 GHz
                            in G12
``constraints/func_r.sdc``  mode ``func_r``: link at 750 MHz
``constraints/shift.sdc``   mode ``shift``: scan shift on ``clk_scan``
``clocks.sdc``              the five clocks and their uncertainties, and the
                            fast link period of the level
``electrical.sdc``          input drivers, output loads and derates
``phy.sdc``                 PHY flit ports, against the link clock of the mode
``mesh.sdc``                mesh stop ports, against ``clk_mesh``
``cfg.sdc``                 register port, against ``clk_cfg``
``scan.sdc``                scan ports in the functional modes
``resets.sdc``              the three resets in the functional modes
``crossings.sdc``           every crossing between clocks in the functional modes
==========================  ===============================================

The top files read ``/opt/signoff/sdc.tcl`` after the clocks, the case analysis
and the loads, and take every port delay from ``at_mean_arrival``. Before the
clock tree is built that gives the clock alone. After it, the delay counts from
the register nearest the mean arrival of the clock, so you must source the mode
file again once ``clock_tree_built`` is set.

Modes
-----

==========  =============  ===========  ===========================================
Mode        ``test_mode``  ``scan_en``  Other case analysis
==========  =============  ===========  ===========================================
``func_f``  0              0            ``u_clk_switch.u_nand_r/B`` at 0
``func_r``  0              0            ``u_clk_switch.u_nand_f/B`` at 0
``shift``   1              1            none, since ``test_mode`` holds both
                                        switch enables low
==========  =============  ===========  ===========================================

The pin held in each functional mode is the enable input of the NAND gate of
the link clock that is not in use, so exactly one link clock reaches the link
tree.

Ports
-----

=============================  ==========  =============  ==============  ================
Ports                          Modes       Clock          Input max/min   Output max/min
                                                          (ps)            (ps)
=============================  ==========  =============  ==============  ================
``phy_rx_*``, ``phy_tx_*``     ``func_f``  ``clk_lnk_f``  400.0 / 40      417.8 / -30
                               (base)
``phy_rx_*``, ``phy_tx_*``     ``func_f``  ``clk_lnk_f``  360.0 / 40      376.0 / -30
                               (G12)
``phy_rx_*``, ``phy_tx_*``     ``func_r``  ``clk_lnk_r``  600.0 / 40      626.7 / -30
``mesh_*``                     functional  ``clk_mesh``   500 / 0         480 / 0
``cfg_*``                      functional  ``clk_cfg``    2000 / 0        2000 / 0
``scan_in*``, ``scan_out*``    every mode  ``clk_scan``   3000 / 0        3000 / 0
every other port               ``shift``   ``clk_scan``   3000 / 0        3000 / 0
=============================  ==========  =============  ==============  ================

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF. Cells and nets carry a derate of 0.95 early and 1.05 late.
The three memory macros have only a typical Liberty view, so their cell delays
carry 0.90 and 1.10 instead.

Exceptions
----------

Every exception has its reason in a comment right above it. There is no false
path over a whole clock and no clock group, so every crossing keeps a bound.
Each crossing and each asynchronous input has a ``set_max_delay
-ignore_clock_latency`` for setup and a ``set_false_path -hold``, because the
capture edge has no fixed phase to the launch edge there.

==================================  ==========  ============  ===========================================
Path                                Modes       Bound (ps)    Reason
==================================  ==========  ============  ===========================================
between ``clk_lnk_f`` or            functional  the shorter   Gray-coded queue pointers, register
``clk_lnk_r``, ``clk_mesh`` and                 period        handshakes and shadow words, the poisoned
``clk_cfg``, both ways                                        line event
between ``clk_lnk_f`` and           every mode  the fast      the clock switch's enables and its
``clk_lnk_r``                                   period        synchronizers
from ``clk_scan`` into either       ``shift``   the link      the rate select into the switch's
link clock, and from                            period        synchronizers, and the rate in use back
``clk_lnk_r`` back                                            into the scan tree
from ``rst_lnk_n`` and              ``shift``   3000 plus     the switch's flops are cleared
``rst_cfg_n`` into either link                  the fast      asynchronously, and the resets arrive with
clock                                           period        the tester's input delay
from ``rst_lnk_n``, ``rst_mesh_n``  functional  2000.0        asynchronous assertion, synchronized
and ``rst_cfg_n``                                             release in each domain
from ``scan_in*``, to               functional  10000.0       ``scan_en`` is low, so the chain ports
``scan_out*``                                                 carry no data
==================================  ==========  ============  ===========================================

The chain ports are waived for hold as well, with a ``set_false_path -hold``
from ``scan_in*`` and one to ``scan_out*`` beside their bounds. In the
functional modes ``scan_en`` is held low, so the chain inputs reach only scan
inputs that are deselected, and the tester does not sample ``scan_out*``.

A crossing bound is the shorter period of its two clocks. That keeps the bits of
one Gray-coded pointer or handshake word within one capture cycle of each other,
and the synchronizers deal with metastability. The resets are bounded at two
mesh periods because a raw reset also holds the port valids and readies low
through logic, and a reset is always held for many cycles.
The path from ``rst_cfg_n`` to ``cfg_ack`` gets 4000 ps. ``cfg_ack`` falls
without a clock edge when the register reset asserts, and the bound gives this
path the same 2000 ps inside the block as every other reset path, on top of the
port's output delay of 2000 ps.

Note that ``test_mode`` and ``scan_en`` are held by case analysis in every mode,
so they carry neither a port delay nor a bound. In ``shift`` the resets are
timed as ordinary inputs against ``clk_scan``, because the reset synchronizers
are bypassed in test mode.

Fast link period
----------------

``clocks.sdc`` takes the period of ``clk_lnk_f`` in ps from the environment
variable ``LINK_F_PERIOD_PS`` and keeps it in ``link_f_period``. It stops with
an error when the variable is unset or is not a number, so that no level is
ever timed at another level's period. The figures that follow from it are
these:

=================  ==================================================  =========  =========
File               Figure                                              Base (ps)  G12 (ps)
=================  ==================================================  =========  =========
``clocks.sdc``     period of ``clk_lnk_f``                             888.9      800.0
``func_f.sdc``     PHY input delay, 45% of the period                  400.0      360.0
``func_f.sdc``     PHY output delay, 47% of the period                 417.8      376.0
``crossings.sdc``  bounds between ``clk_lnk_f`` and every other clock  888.9      800.0
``shift.sdc``      bounds from ``clk_scan`` into ``clk_lnk_f`` and     888.9      800.0
                   between the link clocks
``shift.sdc``      bound from ``rst_lnk_n`` and ``rst_cfg_n`` into     3888.9     3800.0
                   either link clock, 3000 plus the period
=================  ==================================================  =========  =========

The PHY delays are rounded to 0.1 ps.

Each level sets the variable in the ``vars`` of every mode of its sign-off
configuration, to ``"888.9"`` in ``signoff/hobby_ll.toml`` and to ``"800.0"`` in
``signoff/hobby_ll_g12.toml``, and the sign-off command sets it for each mode
file that it reads. Make takes the value from the configuration of ``LEVEL``
with ``scripts/level_vars.py`` and exports it to synthesis, the layout flow,
the hand-off views and the project's checks. The script stops unless every
mode gives the variable and all give the same value, so the flow and the
sign-off run cannot time a level at two periods.

Using the constraints
---------------------

Synthesis reads ``constraints/func_f.sdc`` at the base period. It runs for the
base level only, because G12 starts from the base's netlist. The layout flow
of each level times at that level's period. It times the stages up to detailed
placement in ``func_f`` at the slow corner, and from the clock-tree stage on
all three modes at SS and FF.

The layout flow times ``shift`` with ``flow/shift_gates.sdc``, which sources
``constraints/shift.sdc`` and then frees ``scan_en``. The timer passes no rising
edge through a clock gate whose test enable is held at 1, though the gate is
open in shift. With ``scan_en`` held, the registers behind the clock gates would
be unclocked and their shift paths left unrepaired. The sign-off command's
``shift`` mode keeps ``scan_en`` at 1.

The timer of the sign-off command reads each of the three mode files from the
project root. If you run a timer of your own, run it from the project root
too, or give it the folder of ``/opt/signoff`` as a place it may read from,
and set ``LINK_F_PERIOD_PS`` in its environment to the period of the level.
