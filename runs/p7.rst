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

Sign-off of the routed database
-------------------------------

Later, the GDS of ``final.def`` was streamed by ``flow/gds.py`` (46 s), and the
whole ``signoff run`` with the configuration of commit e697b25 ran at
``-j 5`` (about 45 minutes beside other runs). The verdict was ``SIGNOFF
FAIL``: 23 checks passed, and crossings, routing, ir, slack, clocks,
electrical and record failed. ``p7/signoff_summary.txt`` holds every check line
and failed item. The failures, their causes and the changes made for run p8:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - change
   * - crossings
     - 2 crossings with no entry
     - the snapshot handshake's request and acknowledge (``snap_request``,
       ``snap_ack``) were missing from the synchroniser entry
     - listed, with the snapshot's qualified entry naming ``u_sync_snap_ack``
   * - routing
     - 2 M4 spacing markers
     - the two rows of primitive banks abutted, and the lowest read data pin of
       each upper bank lay at the lower bank's obstruction
     - the rows stand 2 um apart
   * - ir
     - 6.2% on VDD and VSS (limit 2.5%), 39 mV at the even descriptor macro
     - every macro was fed only through the core's 0.12 um M5 straps, up to
       11 um from an M6 strap; the odd descriptor macro lay 10 um from a feed
       row on the one M7 strap that crosses it
     - each macro has its own M5 and M6 straps; the descriptor macros are
       centred on feed rows
   * - slack
     - hold -17.4 ps at FF, 21 endpoints
     - the gated ``head_clk`` branches of the write ports arrive up to 94 ps
       after the free branch that launches ``entry_data``, and repair at global
       route left RSZ-0064
     - an ECO stage repairs hold with the routed wires' parasitics
   * - clocks
     - clock pin slew 228 ps at TT (limit 60), 242 pins; port register skew
       88 ps at SS (limit 62.5)
     - the tree builder merged the vertex field with its channel blockages
       into one obstruction and put every buffer of the column channels west
       of the field, up to 100 um from its flops
     - the tree is built with ``-no_obstruction_aware``
   * - electrical
     - 99 pins over the 320 ps slew limit at SS, 0.44 ns at two SRAM clock
       buffers
     - load pins read up to 0.35 ns where their drivers met the limit with
       global-route parasitics, and the SRAM tap buffers stood at the macros at
       the end of tap wires of up to 200 um
     - repair_design keeps drivers 20% under the limit; SRAM taps are taken
       within the tree's 40 um buffer distance
   * - record
     - 13 figures not in ``runs/signoff.csv``
     - the run was not made with ``--record``
     - ``make signoff RECORD=--record``

With the wires extracted by ``flow/eco_parasitics.tcl``, the database read
-17.3 ps of setup slack (TNS -153.6 ps) and -17.4 ps of hold slack with the
flow's constraints. The command's own timing of the ``func`` SDC met setup
(+0.3 ps). ``scripts/clock_tree.tcl`` at SS (``p7/clock_tree_SS.txt``) gave
378 ps of skew over 9,199 ``core_clk`` sinks and a port register spread of
94 ps. ``scripts/check_floorplan.py`` stopped on this database with no
attribute ``dbWireShapeItr``; it now reads wires through ``dbWirePathItr``,
passes on this database, and fails its layers item on a copy in which one net
was given an M8 segment. ``scripts/scan_shift_sim.py`` shifted a stream through
all eight chains of the routed netlist with no wrong bit (4 min 19 s), and
``scripts/slvt_share.py`` read 0.58% SLVT (336 of 58,307 cells).

A first ECO was tried on this database with the script of commit b5ce4b5:
repair with the extracted parasitics added 14 slew buffers, resized 4 cells for
setup and added 67 hold buffers (hold -17.4 to +5.2 ps, estimated), then the
detailed route of the 176 touched nets ran 54 minutes at 6 threads, beside other runs, and stopped with
``DRT-1231 Pin u_dispatcher.u_launch.entry[173]$_DFF_P_/SI does not have
access point``, a pin that the ECO had not touched. New cells now keep a free
site on each side, and the stage falls back to the routed database when its
route stops.
