Hobby-LL own checks
===================

The sign-off command judges timing, layout, function and equivalence, but some
targets of the specification and of Hobby-LL clocking, reset and test lie
outside it. The project's own checks cover them: the clock trees and, for a
G12 level, their mean arrival against the base grade's, the SLVT share, the scan chains in
simulation, unknown control outputs after reset, the clock switch under
traffic, the clock switch with the layout's delays, the pin orders, and the
proof of the final netlist against the RTL. Two reports without limits count the hold
buffers by class and show the slew at the clock pins. Each check prints its
progress and one line per item that starts with ``PASS``, ``FAIL`` or ``INFO``,
and exits non-zero on a miss. A missing input, an unread report, a simulator
that stops without a verdict or a time-out is a miss too.

Each check has a fault case that it must fail on. The inputs of the fault cases
are kept in ``tests/cases/``, and the fault targets pass only when the check
fails for the expected reason.

Running the checks
------------------

You run every check with ``make checks`` and every fault case with ``make
check-faults``, from the project root. The switch run with the layout's delays
is the exception. Its results are handed off, so ``make switch-results`` runs
it on its own, and ``make signoff`` and ``make handoff`` call it. The checks
take the level that ``LEVEL`` names (``hobby_ll`` unless you set it,
``hobby_ll_g12``, ``hobby_ll_eco1`` or ``hobby_ll_g12_eco1``), and from its build folder ``build/LEVEL`` the newest layout
(``final.def``, or the last routed or clock-tree stage before it), the final
netlist ``final.v`` (``placed.v`` until it exists) and the synthesized netlist
``synth.v``. Their own files go to ``build/checks/LEVEL``. The simulations and the timer sessions run on
the four cores given by ``CHECK_CORES``.

======================================  ==================================================
Variable                                Meaning
======================================  ==================================================
``CHECK_DEF``                           layout that the clock check reads
``CHECK_SPEF``                          its parasitics, with ``%CORNER%`` for SS or FF.
                                        By default those of the full sign-off run.
``CHECK_EXTRACT``                       1 to extract parasitics when there is no SPEF
``CHECK_NETLIST``                       netlist for the SLVT share and the scan check
``CHECK_SYNTH``                         synthesized netlist for the four-state check
``CHECK_CORES``                         cores that the checks are pinned to
``SWITCH_DEF``, ``SWITCH_NETLIST``      layout and netlist of the switch run, by default
                                        ``final.def`` and ``final.v``
``SWITCH_PARASITICS``                   ``extract`` (the default) to extract the routed
                                        wires, a SPEF file, or ``placement`` for a layout
                                        that is not routed yet
======================================  ==================================================

Clock trees
-----------

The specification limits the insertion delay of the link tree to 380 ps from
either source pin, and that of the mesh tree to 350 ps. Skew must stay under
80 ps in each domain in every mode. ``scripts/check_clocks.tcl`` reads the
layout in OpenROAD at one corner, reads the constraints of one mode with
``clock_tree_built`` set and propagates the clocks. It then walks each tree
from the gate that starts it (the output NAND of ``u_clk_switch``,
``u_mesh_clk_mux`` and ``u_cfg_clk_mux``) through buffers, inverters and clock
gates down to the register, latch and macro clock pins.

At every sink it takes the late arrival of the rising edge of the mode's clock,
as the clock itself propagates it. A pin's arrival property cannot be used,
because the switch's enable flops start on the falling edge of the link clock
and their paths into the tree would count as clock arrivals. The insertion
delay of a tree is its latest sink, and its skew is the latest less the
earliest.

=========  ===============================  ================  ==========
Tree       Clock in ``func_f``, ``func_r``  Insertion limit   Skew limit
=========  ===============================  ================  ==========
link       ``clk_lnk_f``, ``clk_lnk_r``     380 ps            80 ps
mesh       ``clk_mesh``                     350 ps            80 ps
register   ``clk_cfg``                      none              80 ps
=========  ===============================  ================  ==========

In ``shift`` every tree runs on ``clk_scan``, and its insertion delay is
reported for information only. The check frees ``scan_en`` in ``shift``, because
the timer passes no rising edge through a clock gate whose test enable is held
at 1, though the gate is open then, and it would count the registers behind
the gates as unclocked. The check also counts the buffers that stand alone in
front of each macro data input, that is, a chain of buffers each of which
drives only the next one. The floorplan expects about one hold buffer
per input. No limit applies to this count, and buffers that repair added for
slew are counted as well, so it is an upper bound on the hold buffers.

``make check-clock-trees`` runs the six sessions of three modes and two
corners, slow (SS Liberty) and fast (FF Liberty). The macros have a typical
view only, which is read at both corners. Without a SPEF and with
``CHECK_EXTRACT`` set to 1, the check extracts the routed wires with the
platform's rule file. The vias then keep the rule file's resistance, and the
insertion delays come out about 40% lower than with the sign-off parasitics,
so take such figures as a first look only. A SPEF older than the layout fails
the check.

The fault case ``tests/cases/clock_faults.tcl`` puts eight buffers in series in
front of the clock pin of one link register. ``make check-clock-trees-faults``
expects the check to fail on the link skew in ``func_f`` at the slow corner. On
the final layout below it did, with a link skew of 225.1 ps.

Results on the final layout of the work tree after commit c7b203e
(``final.def``, with the parasitics of the full sign-off run), in ps:

==============================  ============  ============  ============
Figure                          ``func_f``    ``func_r``    ``shift``
==============================  ============  ============  ============
link insertion, slow            288.6         290.6         306.2
link insertion, fast            181.6         183.4         193.7
mesh insertion, slow            212.3         212.3         251.4
mesh insertion, fast            133.7         133.7         156.7
register insertion, slow        147.6         147.6         187.9
register insertion, fast        91.0          91.0          114.0
link skew, slow / fast          33.5 / 25.9   33.5 / 25.9   33.5 / 25.9
mesh skew, slow / fast          20.8 / 15.1   20.8 / 15.1   20.8 / 15.1
register skew, slow / fast      6.2 / 4.9     6.2 / 4.9     6.2 / 4.9
==============================  ============  ============  ============

Every limit is met. The trees hold 5,952 link sinks, 3,334 mesh sinks and 319
register sinks. There are 1,120 lone buffers in front of 470 of the 1,652 macro
data inputs, 0.68 per input, so the hold buffers gather on fewer inputs than
the floorplan expects.

SLVT share
----------

SLVT cells must stay at or below 32% of all cells. ``scripts/check_slvt.py``
reads the final netlist and sorts every instance by the threshold in its cell
name. Tap, filler and decap cells are left out, and the macros are counted
apart. An instance of any other cell fails the check, so that a netlist of
another kit or a parse that went wrong can never pass. The command is ``make
check-slvt``.

On the final netlist of the work tree after commit c7b203e the share is 4.86%
(2,391 SLVT, 3,742 LVT and 43,099 RVT cells of 49,232). The fault case
``tests/cases/slvt_heavy.v`` is a netlist of half SLVT, and ``make
check-slvt-faults`` expects the check to fail on it.

Scan shift
----------

The 16 scan chains must each carry a pattern from ``scan_in[i]`` to
``scan_out[i]``, and their lengths must lie within 10% of each other.
``scripts/check_scan.py`` simulates the final netlist in four states with the
kit's cell models, without their timing, and with the project's macro models.
The kit models RVT cells only, so the script writes the same models under the
LVT and SLVT names into the build folder. The testbench
``tests/scan/hobby_ll_scan_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1,
keeps the functional clocks low and clocks every tree from ``clk_scan`` at
100 MHz.

The testbench first shifts in zeros for 1.25 times the mean chain length, so
that no unknown is left. It then shifts a one followed by random bits, twice
that length in all, and samples every ``scan_out`` just before each rising
edge. A chain's length is the number of shifts until its output first changes,
and every later output bit must equal the pattern bit of that many shifts
earlier. ASAP7's scan flops have only a QN output, so a chain of odd length
inverts, and the testbench takes the polarity from the output after the zero
fill. The check fails on an unknown, on a chain that shows no pattern, on a
wrong bit, on lengths more than 10% apart, and when the lengths do not add up
to the scan flops of the netlist. The command is ``make check-scan``.

On the final netlist of the work tree after commit c7b203e, the 16 chains are
575 or 576 flops long (a spread of 0.2%), they hold all 9,210 scan flops, and
every pattern bit came out right. The fault case
``tests/cases/scan_faults.py`` ties the scan input of one flop low, which cuts
one chain, and ``make check-scan-faults`` expects the check to fail.

The simulation has no delays, so it shows the connections and polarity of the
chains and not their hold timing. Hold in ``shift``, between the trees and at
the lockup latches, is left to the sign-off timing.

Control outputs after reset
---------------------------

No control output of ``hobby_ll`` may be unknown after reset. These are
``phy_tx_valid``, ``mesh_rx_hdr_valid``, ``mesh_rx_data_valid``,
``mesh_rx_data_poison``, the six bits of ``mesh_tx_hdr_ready``,
``mesh_tx_data_ready`` and ``cfg_ack``. ``scripts/check_xprop.py`` runs the
testbench ``tests/xprop/hobby_ll_xprop_tb.sv`` in the four-state simulator,
once on the RTL with the macro models and the kit cell models of
``tb/cells``, and once on the synthesized netlist with the kit's cell models.
Every register and memory starts unknown.

The testbench holds the three resets for 20 register clocks with every clock
running, and starts sampling the outputs every 50 ps from the fourth register
clock before the release. The block's transmit flits are looped back to its
receive port, so the link initializes against itself. After the release the
testbench reads and writes three registers and sends one message of each
class, with a line for DRS and NCB, which come back on the receive mesh port.
Any unknown sample of a control output fails the check. The command is ``make
check-xprop``.

On the RTL of commit c7b203e and on its synthesized netlist, the twelve outputs
were sampled 13,936 times each and never unknown, and the six messages with
their two lines came back. The fault case ``tests/cases/xprop_faults.py``
removes the reset of the poison flags of the receive beat buffer from a copy
of the RTL, and ``make check-xprop-faults`` expects the check to find
``mesh_rx_data_poison`` unknown.

Clock switch
------------

The specification requires that no pulse at the output of the link clock
switch is shorter than the shorter high and low phase of the two link clocks.
Hobby-LL clocking, reset and test, section Checks, sets the limit for this test
at 40% of the fast period: 355.6 ps for the base and 320.0 ps for G12. The
switch checks take the level's fast period from ``LINK_F_PERIOD_PS``, which
make exports, and stop if it is missing or malformed. Flits lost while the
clock changes are recovered by retry (Hobby-LL specification, section Clock
switch), so traffic must resume without loss. ``scripts/check_switch.py`` runs the
testbench ``tests/switch/hobby_ll_switch_tb.sv`` on the RTL in the four-state
simulator and writes ``results.txt`` beside its log in
``build/checks/LEVEL/switch``.

The testbench connects two blocks back to back on common link clocks, with a
mesh stop and a register master at each end. Both mesh stops send random
messages of every class, with a line for each DRS and NCB header, for as long
as the switching goes on. Before each switch the testbench stretches the next
low phase of each link clock by a random time up to its period, which moves
the phase of the two clocks against each other and against the other clocks.
It then writes CTRL at both ends through the register port, the two writes up
to three register clocks apart, and waits 200 to 1,500 mesh clocks. Both ends
must then report the selected rate in STATUS.

The testbench measures every high and low phase at the output of
``u_clk_switch`` in both blocks from the release of reset. At the end it stops
sending, waits for every message to arrive, and checks that each header
arrived exactly once and in order within its class, that each line followed
its header with equal data and no poison, and that both ends are ACTIVE. The
command is ``make check-switch``, with 200 switches and seed 1.

================================  ===================  ===================
Figure, 200 switches, seed 1      End 0                End 1
================================  ===================  ===================
shortest high phase               444.4 ps             444.4 ps
shortest low phase                444.4 ps             444.4 ps
phases under the limit            0                    0
messages sent and delivered       108,229              107,959
lines delivered                   36,179               36,328
flits in error, replays           151, 164             151, 163
================================  ===================  ===================

This was run on the RTL of commit c7b203e. The messages are those sent from
each end, delivered at the other end. The fault case
``tests/cases/switch_faults.py`` moves the two enable flops of a copy of the
switch to the rising edge, and ``make check-switch-faults`` expects the check
to find high phases of 0 ps.

The cells of the switch have no delay in this simulation, so a glitch that
only the cells' own delays could make is not seen here. The next check covers
that. The phases are moved only by stretching a low phase, because the clock
sources never shorten a pulse.

Clock switch with layout delays
-------------------------------

``make switch-results`` runs the clock switch's own cells of the final netlist
with the delays of the layout. ``flow/sdf.tcl`` first writes an SDF file of the
final layout at SS and at FF (``make sdf``), with the ports driven as the
constraints drive them and the clocks propagated through the built trees.
``tests/switch/switch_cone.py`` then cuts out every cell that drives the
switch's output gate (``u_clk_switch.u_nand_out``) from the link clock and
reset ports and the rate-select register, and keeps those cells and the wires
into them from each SDF file. The cell delays keep the loads of the whole
layout.

The testbench ``tests/switch/hll_switch_cone_tb.sv`` runs these cells in the
four-state simulator, once with the SS delays at their maximum and once with
the FF delays at their minimum. It makes 200 switches with seed 1. Before each
switch it stretches the next low phase of each link clock by a random time up
to its period, and it then toggles the rate select at a random time. It
measures every high and low phase at the switch output from the release of
reset, and after each switch the last high phase must match the selected clock
within 50 ps.

A run fails on a phase under the limit, on a switch that does not reach the
selected rate, and on a timing-check violation at any register other than the
first stages of the switch's synchronizers, which take the select at any
phase. Violations at time zero, where the registers leave the unknown state,
are not counted.

``make switch-traffic`` runs the pair test of the previous section on two
copies of the final netlist, each with the same SDF file, at SS with maximum
and at FF with minimum delays. It makes 120 switches a corner with seed 1,
which takes about 35 minutes a corner. A copy of each SDF file leaves out the
scan inputs' unconditioned timing checks, because ``scan_en`` is held low and
the lockup latches change those inputs at any phase. Timing-check violations
are sorted by place: before the reset release, at the first stages of the
synchronizers, at the second stages of the reset synchronizers within one
register clock (5 ns) of the reset release, at the PHY capture registers of the
receive front end, and elsewhere. Only those elsewhere fail the run. The bench
releases the resets at any phase of the register clock, and a reset
synchronizer's second stage, whose data input still holds the reset value,
keeps that value whichever side of the edge the release falls. The PHY capture registers
see the other block's flits at any phase while the two blocks run at
different rates during a switch, and the flits in error there are replayed.
A run also fails on a phase under the limit and on a lost message.

``make switch-results`` runs the traffic run first, then the cones and the RTL
pair, and writes one file with all their figures, the messages sent and lost
at gate level among them, to ``build/LEVEL/views/switch_results.txt``. ``make
handoff`` copies it into ``handoff/`` (as ``hobby_ll_g12_switch_results.txt``
for G12). The file holds no time or path of the machine, so it rebuilds equal
from the same layout.

The fault case ``tests/cases/switch_sdf_faults.py`` sets the clock-to-output
delay of both enable registers in the SS file to 600 ps, longer than the
low phase of the fast clock, so that each enable changes while its clock is
high. ``make switch-results-faults`` runs 20 switches of the cone and 2 of the
netlist pair on that file and expects both runs to find phases under the
limit.

Pin orders
----------

The pins must keep the orders of Hobby-LL floorplan, section Pins, because the
PHY and the mesh stop lay out their own pins to match. ``scripts/pin_order.py``
reads the pins of a DEF, and the pin layers and the port band from
``flow/settings.tcl``. It checks that every pin is placed on its edge and its
layer, that the PHY side runs westward from the north-east corner and the mesh
side eastward from the north-west corner in their orders, and that every mesh
pin lies west of every PHY pin. On the west edge the register port must start
below the port band with the test pins below it, and each ``scan_in[i]`` must
stand beside ``scan_out[i]``. Every signal pin must belong to one of the sides.
The command is ``make check-pins``, on the layout that ``CHECK_DEF`` names.
``make views`` runs the same script on ``final.def`` and writes the pin tables
only when every check passes.

The fault case ``tests/cases/pin_faults.py`` swaps the places of two PHY bits in
different slots (``phy_rx_flit[100]`` and ``phy_rx_flit[52]``), of the receive
and transmit bits of one mesh lane (``mesh_rx_data[8]`` and
``mesh_tx_data[8]``), and of ``scan_out[3]`` and ``scan_out[4]``. ``make
check-pins-faults`` expects the check to fail on the PHY order, the mesh order
and the scan pairs.

Reports
-------

Two reports help when hold repair or the clock edges need a closer look. They
have no limits and no fault cases.

``make hold-classes`` runs ``flow/hold_classes.tcl`` on the database that
``REPORT_DB`` names (``10_fill.odb`` by default). It follows each chain of hold
buffers back past buffers and inverters to the register or port that launches
it and forward to the pin it ends on, and counts the buffers of each class:
memory inputs, functional paths, functional paths between trees, scan shift
within a tree and between trees, input ports, ``scan_in`` ports and output
ports. A register's tree is found through buffers, inverters and clock gates.

``make clock-slew`` runs ``flow/clock_slew.tcl`` on ``final.def`` at TT, with the
parasitics of the full sign-off run where they exist (``REPORT_SPEF``) and the
platform's extraction otherwise. It prints the slowest edge at every register
and memory clock pin in bins of 5 ps, the five slowest pins, and the worst
slew with its margin to the 60 ps limit.

Known weaknesses
----------------

- The hold-buffer count has no limit and includes buffers that were added for
  slew.
- The clock check with extracted parasitics runs low, and only the sign-off
  parasitics give figures to compare with the limits.
- The scan simulation and the RTL switch test have no delays. The switch run
  with the layout's delays covers only the switch's own cells, and without
  traffic.
- The switch's delays are extracted with the platform's rule file by default,
  whose vias read low.
- The four-state check loops the block back to itself, so it sees no peer with
  another state, and it sends only six messages.

Mean clock arrival of G12
-------------------------

The clock check prints the mean arrival of each tree over its register clock
pins (``INFO link_mean_arrival/MODE/CORNER``). ``make check-arrivals`` at a
G12 level reads its own clock-check results and those of the base grade's
level of the same revision, and passes when the G12 link and mesh trees
arrive within 10 ps of the base grade's in ``func_f`` and ``func_r`` at SS and
at FF, as Hobby-LL clocking, reset and test, section Mean clock arrival,
requires.

=========================  ==============================
G12 level                  Compared with
=========================  ==============================
``hobby_ll_g12_eco1``      ``hobby_ll_eco1`` (revision 3)
``hobby_ll_g12``           ``hobby_ll`` (revision 1)
=========================  ==============================

The comparison writes both levels' figures to
``build/checks/LEVEL/arrivals.txt``. ``make signoff`` runs it for
``hobby_ll_g12_eco1`` once both revision 3 levels' clock checks are done. The
fault case ``make check-arrivals-faults`` moves the G12 level's mesh arrivals
12 ps later in a copy of its results and expects the comparison to fail on
the mesh tree.

Final netlist equivalence
-------------------------

``make equiv-final`` proves the level's final netlist, with its trees, hold
buffers and scan chains (``scan_en`` held low), against the RTL
with the equivalence checker, and passes only when every compare point is
proven and none rests on random simulation. The compare points are the
block's outputs, the memories' pins and the register inputs that reach no
other point; every other register is proven through the points that it
reaches. Hobby-LL tools gives the settings and what the checker cannot do on
this netlist. The fault case ``make equiv-final-faults`` turns the XOR
gate one level behind ``u_rx_path.u_front.crc_target[3]`` into an XNOR in a
copy of the netlist and expects the proof to fail.

Checks of the revision 3 levels
-------------------------------

``hobby_ll_eco1`` and ``hobby_ll_g12_eco1`` are revision 3 of the base grade
and of G12. Every check above runs on the level's own final layout at its
periods, and the RTL checks read the level's patched copy in
``build/LEVEL/src/rtl``. The final netlist is proven against that copy. The
levels are laid out by the same flow as revision 1, so ``make checks`` holds
the same checks at every level.

Outside ``make checks``, ``make bench-seeds`` and ``make bench-seeds-4state``
run the level's bench at chosen seeds (``scripts/run_bench.py``): by default
every run at seeds 1 to 8 and ``reset_cfg`` and ``reset_link`` also at 9 to 40
in Verilator, and every run at seeds 1 to 4 in the four-state simulator, at
the level's period. A run passes only with the bench's pass line, a zero exit
and no error line.

At a revision 3 level, ``make bench-revision2`` (for example ``make
LEVEL=hobby_ll_eco1 bench-revision2``) runs the revision 3 bench on revision
2, a copy of ``rtl/`` with ECO 1's patch alone, at the level's period and
seed 1 in Verilator. It runs ``rate``, ``crc``, ``peer_init``, ``reset_cfg``
and ``window``, prints their first error lines, and fails unless each run
fails there with the result below.

=============  ============================================  ======================================
Run            Result that must appear                       Fault of revision 2
=============  ============================================  ======================================
``rate``       cases ``lost_header`` and ``lossy_traffic``   a sequenced flit lost during a rate
               failed                                        change, with no sequenced flit after
                                                             it, is never replayed
``crc``        a retry request repeated less than            RETRY_REQ repeats before
               RETRY_TIMEOUT after the last (case            RETRY_TIMEOUT has run from its slot
               ``request_slot_wait``)
``peer_init``  the same (case ``request_after_init``)        extra RETRY_REQ flits when the block
                                                             becomes ACTIVE
``reset_cfg``  ``cfg_ack`` high when ``rst_cfg_n`` asserts   ``cfg_ack`` stays high until the next
               at power-up and in a read                     ``clk_cfg`` edge after ``rst_cfg_n``
                                                             asserts
``window``     no replay of the stalled window               the same as ``rate``
=============  ============================================  ======================================

``make bench-old-bound`` runs the ``window`` run of the revision 3 bench at
the level's period and seed 1 with ``+timeout_bound=request``, so that case
``ack_round_trip`` writes RETRY_TIMEOUT one above the RETRY_REQ round trip
rather than at the bound of Hobby-LL specification, section Replay. It fails
unless the block sends REPLAY_START on that link without errors.

``make pair-ack-bound`` (``scripts/run_ack_bound.py``) checks the same bound
between two blocks of the level's RTL, wired through a channel of flops,
``tests/pair/hobby_ll_ack_bound_tb.sv``. One end sends DRS and NCB lines back
to back, and the other sends a single header now and then while its header
ready opens in bursts, so that its sequenced flits are often alone on the
link. ``clk_lnk_f`` runs at the level's period, 888 ps at the base grade and
800 ps at G12. Over channels of 7 and 2 link clocks (L = 8 and 3) and four
seeds of 30,000 link clocks each, no run may replay at RETRY_TIMEOUT = ``2L +
13``, and every run must replay at ``2L + 12``. Each run reads ERR_REPLAY and
ERR_CRC at both ends and checks every message once and in order.

``make pair-request-bound`` runs the same bench for the bound of Hobby-LL
specification, section Receiver rules. End A keeps RETRY_TIMEOUT at ``2L +
13``, and end B writes ``2L + 11``, which is ``2L + R + 3`` with a Hobby-LL
peer's ``R`` of 8. End A sends single headers, so end B's own acknowledge bound
is lower and does not decide. The bench corrupts the first sequenced flit to
end B at or after link clock 2,000 + 1,000 x seed, runs 10,000 link clocks of
traffic and checks every message once and in order. At ``2L + 11`` every run
must end with one flit in error and one RETRY_REQ at end B, one replay at end
A, and no error or request at end A; end A must send its REPLAY_START 8 link
clocks after it takes the RETRY_REQ in, counted at its pins. At ``2L + 10``
every run must fail with repeated RETRY_REQ flits from end B, and a run that
fails for another reason fails the target.

The hold-buffer comparison by class and the floorplan check of the final
layout against the start belong to ECO 1's stage, and so does ``make
bench-revision1``. They run at commit bb3b490 (Hobby-LL ECO 1).
