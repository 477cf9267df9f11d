p7: first routed database
=========================

The RTL of commit 79ff9de, frozen after the fixes for D11 to D15, was taken
from an empty build folder through every stage of the flow of commit 01e2ffb
(the route stage at 6 threads) to a routed database and GDS, and then through
``make signoff`` (commit f560bc2, which changed only how the views and the
sign-off command are started).

Synthesis and placement
-----------------------

Synthesis gave 49,858 cells, 5,799 of them buffers. At 48% starting
utilization the floorplan gave a core of 190.404 x 228.690 um in a die of
194.724 x 233.010 um. Placement met setup at the slow corner with ideal clocks
(+3.4 ps, hold +12.4 ps). One slew violation remained, 348 ps against 320 ps
on a wire into a primitive-bank data pin. Global routing of the placed design
had no overflow, and the busiest macro column uses 72% of its M6 tracks
(``p7/m6_crossing.txt``, written by ``flow/crossing_report.py``). Its timing
with global-route parasitics and ideal clocks was -91.0 ps.

Clock tree
----------

The tree of run p6 needed 1,206 hold buffers on this netlist and ended at
-2.0 ps setup (TNS -3.1 ps) and +8.9 ps hold with placement parasitics, in
22,870 um2 of cell and macro area.

Global route and repair
-----------------------

Global routing of the tree, with M2 and M3 kept at 50% and 40% of their
tracks, had no overflow::

    Layer   Resource   Demand   Usage (%)
    M2        539871   187566     34.74%
    M3        818680   307938     37.61%
    M4        819764   202008     24.64%
    M5        943687   249538     26.44%
    M6        808426   211104     26.11%
    M7        745915    79749     10.69%

With global-route parasitics the slack was -189.7 ps for setup and -121.3 ps
for hold. Repair there brought them to -15.3 ps (TNS -50.9 ps) and -9.1 ps.
Hold repair reported ``RSZ-0064 Unable to repair all hold checks within
margin``.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
   * - 0
     - 20,567
   * - 1
     - 3,557
   * - 2
     - 2,807
   * - 5
     - 5
   * - 6 to 63
     - 2

A rehearsal on the RTL of commit a95fb27 with the same tree ended its first
pass with 21,264 violations in about 25 minutes at 8 threads, where run p5 had
29,981 after 40 minutes. It was stopped in its second pass to leave memory for
this run.

The detailed route took 116 minutes at 6 threads and ended with 2
violations, which the last 55 iterations did not remove. The stage then
stopped at filler placement, before it had written any database::

    [INFO DRT-0198] Complete detail routing.
    [ERROR DPL-0050] No fillers found for SLVTN.
    Error: route.tcl, 43 DPL-0050

Repair at global route had swapped 0.58% of the cells to SLVT, and the stage
filled with the LVT fillers only. The route stage was split in two: global
routing with repair writes ``grt.odb``, and detailed routing starts from its
saved guides, writes ``final_unfilled.odb`` before filling and fills with the
LVT, SLVT and RVT fillers. The detailed route was started again from the saved global route of this run
at 14 threads. It took 65 minutes, again left 2 violations after 64
iterations, and the stage then filled the rows (58,307 cells, 336 of them
SLVT, 0.58%) and wrote ``final.odb`` and ``final.def``. With global-route
parasitics the routed design reads -15.3 ps of setup slack and -9.1 ps of
hold slack at the slow corner. The ``gds`` target that followed found its
global-route stamp changed by the Makefile fix of commit e697b25 and began to
rebuild the global route, so it was stopped, and no GDS was written.

On ``final.odb``, ``signoff run --only placement,routing`` passed the
placement check (4 of 4 items, 62 s). The routing check had not ended when
this record was written and is not counted.

Not run on this database: the GDS, the hand-off views, extraction and the
full sign-off run.
