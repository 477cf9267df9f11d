p8: clean build to a sign-off verdict
=====================================

The RTL of commit 79ff9de (frozen) was taken through every stage by
``make signoff RECORD=--record NUM_THREADS=14`` in a fresh clone of commit
1259bd1, on a newly booted machine, from an empty build folder. During the
global route the clone was moved to commit 9d06de1, which changed only the
ECO stage, so that the ECO ran with that stage's retry. No stage was carried
over from another build. An earlier attempt of the same commit's flow,
whose machine was shut down during its detailed route, gave the same
placement figures and is not counted. The changes against run p7 answer the
sign-off run of run p7's database (``p7.rst``, last section).

Synthesis, floorplan and power grid
-----------------------------------

Synthesis gave 49,858 cells, 5,799 of them buffers, as in run p7. At 48%
starting utilization the die is 194.724 x 233.010 um with a core of 190.404 x
228.690 um (6,655.7 um2 of cells and 14,220.4 um2 of macros at the
floorplan). The two rows of primitive banks now stand 2 um apart, and the
descriptor macros are centred on feed rows at y 16.505 and 36.505 um. The
generated macro table of the bank map (``doc/bank_map_origins.rst``) is taken
from this floorplan.

Each macro has its own M5 and M6 straps. Before the change was kept, a static
drop analysis of the power grid alone was run with the sign-off command's
layer resistances, feed points and macro power (its script from run p7's
sign-off, with only the 24 macros drawing current), on the floorplan with the
old and the new grid:

.. list-table::
   :header-rows: 1

   * - grid
     - worst macro drop
     - where
   * - run p7's grid, run p7's floorplan
     - 39.3 mV (6.2%)
     - even descriptor macro
   * - macro grids, M6 at 10.8 um over every macro, descriptor macros as in p7
     - 20.6 mV (3.3%)
     - odd descriptor macro, 10 um from a feed row
   * - macro grids, descriptor macros centred on feed rows (kept)
     - 12.1 mV (1.9%)
     - vertex macros
   * - as kept, with M6 at 5.4 um over the macros
     - 8.3 mV (1.3%)
     - not kept: about 190 more M6 tracks over each vertex column (D8)

The first line matches the command's own figure for run p7 (39.2 mV), and the
standard cells added less than 0.5 mV at the macros there.

Placement
---------

With ideal clocks at SS the placed design met setup (+2.2 ps) and hold
(+12.3 ps); one slew violation remained (353 ps against 320 ps at
``_58583_/Y``).

Global routing of the placed design (``make groute``, run beside the clock tree
stage) had no overflow, and the busiest vertex column uses 75% of its M6
tracks, within the plan's 80% (run p7: 72%; the macros' own M6 straps take the
difference). The figures are in ``p8/m6_crossing.txt`` and the congestion
maps in ``p8/congestion.png`` and ``p8/congestion_M6.png``.

Clock tree
----------

The tree was built with ``-no_obstruction_aware``, and each SRAM clock was
tapped within 40 um. Three variants were first built on the placement of the
clone at commit ec2fb7b and measured with placement parasitics
(``set_wire_rc -clock -layer M5``):

.. list-table::
   :header-rows: 1

   * - tree
     - clock pins above 60 ps at TT
     - worst clock pin slew at TT
     - port register spread at SS
   * - as in run p7
     - 109
     - 172 ps
     - 83.3 ps
   * - clusters of at most 16 sinks and 30 um, with or without balanced levels
     - 114
     - 172 ps
     - not measured
   * - ``-no_obstruction_aware`` (kept)
     - 10
     - 77 ps
     - 62.3 ps

On this run's placement the kept tree has 10 clock pins above 60 ps at TT
(81 ps at most), a port register spread of 51.3 ps at SS, and met setup
(+1.9 ps) and hold (+3.5 ps) at SS and FF with placement parasitics, after
4,121 hold buffers (run p7: 1,206), in 22,815 um2 (52%).

Global route and repair
-----------------------

Global routing had no overflow on any layer. With global-route parasitics the
slack was -119.3 ps for setup and -120.7 ps for hold; repair, with drivers held
20% under the slew limit (344 buffers on 178 nets), left -4.7 ps of setup
(TNS -13.8 ps) and +0.7 ps of hold, with ``RSZ-0064`` again, in 23,081 um2
(53%) and 59,266 cells. The stage took 2,418 s at 14 threads.

Detailed route
--------------

The detailed route (``make route``, 14 threads) came down from 21,916
violations after the first iteration to 3,791, 2,794, 114, 1 and 0, and wrote
the routed database after six iterations, in 5,858 s of stage time (the router
itself 1 h 32 min, 29.3 GB at its peak). This machine's cores ran the first
iteration in 24 minutes, where the earlier attempt's had taken 13.

With the wires extracted (``flow/eco_parasitics.tcl``,
``p8/eco_before.txt``), the routed database read -36.1 ps of setup slack (TNS
-253.7 ps) and +3.5 ps of hold slack with the flow's constraints, with 175
slew and 2 capacitance violations, the worst 1,027 ps at ``_59135_/C1``
against 320 ps.

ECO
---

The ECO stage (``make eco``) stopped before its route: the padding of new
cells passed database instances to ``set_placement_padding``, which takes
timing instances (``STA-0126`` at ``flow/eco.tcl`` line 72, after repair had
added 129 slew buffers, resized 34 cells for slew and 8 for setup, and added 2
hold buffers). The stage's fallback then filled the routed database unchanged
and wrote it as ``final.odb`` (``p8/eco_changes.txt``). So the database that
went to sign-off is the detailed route with fill, without any repair on
extracted wires. The padding call is mended (commit 97fc59f) and was tried on a
placed database. Run p9 ran the mended stage on this routed database; its
repair worked, and its route stopped (``p9.rst``).

Sign-off
--------

``make signoff`` then streamed the GDS, built the views beside ``signoff run``
with every check at SS, TT and FF in ``func`` and ``shift`` (2,908 s at 14
jobs), and ran the project's own scripts. The verdict is **SIGNOFF FAIL**: 26
checks passed, ``slack``, ``clocks`` and ``electrical`` failed, and
``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` had nothing to
judge (``record`` wrote 17 figures to ``runs/signoff.csv``). The command's
lines are in ``p8/signoff_summary.txt``. Against run p7's database, the
crossings, routing and IR failures are gone: IR passed (both rails), the
router's two M4 spacing markers are gone, and the snapshot handshake is listed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup
     - -36.1 ps at SS in ``func``, 30 of 20,359 endpoints, ``head_desc[1]``
       to ``u_apb_regs.error_flags[2]``
     - the routed wires are slower than the global route's estimate, and the
       ECO repair did not run
   * - slack, hold
     - -27.3 ps at FF in ``func`` (974 endpoints, ``wr_data`` into the
       write-port tail registers), -38.2 ps at FF in ``shift``; also at TT,
       and at SS in ``shift``
     - the port budgets count from the register at the mean clock arrival.
       The flow read its SDC before any wire was annotated, so it chose
       another reference register than sign-off does, and read hold as met
       (+3.5 ps). With the SDC read after the wires, the flow reads -39.4 ps
       on this database, close to sign-off.
   * - electrical
     - 123 pins over the 320 ps slew limit at SS (worst 1.027 ns at the 8
       sinks of ``net8616``, a BUFx5 net of 81 fF routed in a 28 x 64 um box),
       and 4 hold buffers over 23.04 fF
     - repair at global route held drivers 20% under the limits on estimated
       wires; the routed nets are longer, and the ECO repair did not run
   * - clocks, port skew
     - port registers up to 81.4 ps from the mean at SS (limit 62.5 ps; 1,148
       of 5,077 over), 72.1 ps at TT and 66.4 ps at FF
     - the latest port registers are write-port registers behind clock
       gates; on the worst hold path at FF the capture clock passes the
       tree's ``delaybuf_2_core_clk`` (148 ps). The tree has not yet been
       traced further.
   * - clocks, slew
     - 102.6 ps clock pin slew at TT (limit 60 ps), 16 of 9,385 pins, at
       ``u_write_xbar.g_lane[0].source[2]``
     - leaf nets of the tree that are still too long after routing

Every miss stands in ``signoff/pending`` with its figure and cause.

The project's own scripts all passed on this database: no
``fakeram_256x128`` in 67 files; the four-state reset simulation of the
final netlist with no unknown control output in 848 samples; shift through all
eight chains of the routed netlist (``scripts/scan_shift_sim.py``, 0 wrong
bits); 0.73% SLVT (435 of 59,266 cells); the floorplan and scan check, with
52.5% utilization of the core. The project's clock measurement
(``scripts/clock_tree.tcl``, ``p8/clock_tree_SS.txt`` and ``_FF.txt``) gave:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - insertion delay, min / mean / max (ps)
     - skew (ps)
     - port register spread (ps)
   * - SS
     - ``core_clk``
     - 9,199
     - 194.2 / 431.4 / 571.7
     - 377.5
     - 87.3
   * - SS
     - ``apb_clk``
     - 210
     - 154.0 / 163.5 / 169.7
     - 15.7
     - 9.5
   * - FF
     - ``core_clk``
     - 9,199
     - 111.5 / 271.2 / 391.4
     - 279.9
     - 71.1
   * - FF
     - ``apb_clk``
     - 210
     - 88.1 / 94.4 / 98.2
     - 10.1
     - 6.3

The project's port register spread is the largest distance from the mean over
all port registers, and reads a few ps wider than the command's (87.3 against
81.4 ps at SS), since the command's mean and its set of port registers differ
from the script's. The layout picture of the final database is
``p8/final_layout.png``.
