p8: clean build to a sign-off verdict
=====================================

The RTL of commit 79ff9de (frozen) was taken through every stage by
``make signoff RECORD=--record NUM_THREADS=14`` in a fresh clone of commit
1259bd1, on a newly booted machine, from an empty build folder. No stage was
carried over from another build. An earlier attempt of the same commit's flow,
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
(53%) and 59,266 cells. The stage took 2,143 s at 10 threads.
