p16: the recovered flow, from an empty build folder to sign-off
================================================================

Run p16 built the flow of release 1.1 from an empty build folder in a clean
clone, in three invocations of make:

1. ``make grt NUM_THREADS=10`` at commit 15e812e (the new tree stage and the
   spare gates): synthesis to global route, 21 minutes;
2. ``make route NUM_THREADS=12`` at commit 625b498, once no other detailed
   route was running: 2,104 s;
3. ``make signoff RECORD=--record NUM_THREADS=12`` at commit 625b498 (the
   incremental ECO): 1,797 s, then the GDS, the views beside ``signoff run``,
   and the project's own scripts, 3,522 s in all, and ``make`` returned 0.

Commits 15e812e and 625b498 differ in no input of the stages up to the route
(``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/route.tcl``, ``flow/common.tcl``,
the constraints and their settings), so the later invocations rebuilt nothing
that the first had made. The run is not the release run: release 1.1 needs a
run from a clean checkout of one commit, with the release bars.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - excerpt
   * - ``make signoff RECORD=--record NUM_THREADS=12``
     - **SIGNOFF PASS**: 29 checks passed, and ``frozen``, ``antenna``,
       ``rebuilt``, ``levels`` and ``record`` had nothing to judge
       (``record`` wrote the run's figures to ``runs/signoff.csv``). Every
       own script passed: withdrawn macro, four-state reset, scan shift on
       8 chains, SLVT share, floorplan and scan, spare gates, ECO record,
       clock tree and interface timing at SS, TT and FF
     - ``p16/signoff_summary.txt``, ``p16/figures.txt``

A release run of the same flow must give these stage outputs again:

.. list-table::
   :header-rows: 1

   * - stage output
     - SHA-256 (first 16 digits)
   * - ``synth.v``
     - 0f9f9d9ca3c5409d (run p14's)
   * - ``spared.odb``
     - 14cbc264eae09ba3
   * - ``placed.odb``
     - c40c82374f250099
   * - ``cts.odb``
     - 19af8c817afc2130
   * - ``grt.odb``
     - 99fe3cb1f33458ec
   * - ``routed.odb``
     - 5af90b4f0532a80f
   * - ``final.odb``
     - 3fe8d532106647f6
   * - ``final.v``
     - 7d1b905df4fa97b6
   * - ``final.gds``
     - 03c3452b024bd7ae (the file holds its write dates, so a repeat is
       judged by ``scripts/compare_gds.py``, which allows differences in
       those dates only)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run p14 (release 1.0)
     - run p16
     - aim
   * - register clock pins, spread at SS, final
     - 127.4 ps
     - 126.4 ps
     - at most 150 ps: met
   * - registers and SRAMs, spread at SS, final
     - 289.8 ps
     - 222.3 ps
     -
   * - port registers from the mean, final, SS / TT / FF
     - 43.2 / 34.9 / 32.7 ps
     - 42.8 / 32.2 / 26.5 ps
     - limit 62.5 ps: met
   * - worst clock pin slew at TT, final
     - 44.956 ps
     - 40.6 ps
     - limit 60 ps: met
   * - clock pins over 50 ps at TT before the ECO's clock step
     - 5 (62.751 ps)
     - 4 (114.886 ps)
     - none: missed
   * - worst clock pin slew at TT, tree stage estimate
     - 35.8 ps
     - 27.2 ps
     - 28 ps
   * - hold buffers, tree stage / global route / ECO
     - 3,428 / 654 / 335
     - 3,249 / 301 / 40
     - 
   * - hold buffers in all
     - 4,417
     - 3,590
     - at most 2,200: missed
   * - ECO cells changed
     - 426
     - 45
     - at most 200: met
   * - nets routed again by the ECO
     - 58,772
     - 823
     -
   * - ECO stage time
     - 4,314 s
     - 1,797 s
     -
   * - detailed route time
     - 3,338 s
     - 2,104 s
     -
   * - placed cells, cell area
     - 57,456, 8,446 um2
     - 57,421 (700 of them spare cells), 8,451 um2
     -
   * - clock power, total power
     - 4.18 mW, 135.8 mW
     - 4.52 mW, 136.2 mW
     -
   * - worst setup (SS), worst hold (FF), sign-off
     - +14.8 ps, +7.1 ps
     - +17.0 ps, +5.6 ps
     -
   * - flow time from an empty build folder
     - 3 h 25 min
     - 1 h 55 min of make (1,269 s, 2,104 s and 3,522 s)
     -

Clock tree
----------

The registers spread by 140.3 ps at the tree stage and 126.6 ps routed at
SS (126.4 ps after the ECO), and the macros took the full spread to 222.3 ps,
against 289.8 ps in run p14. Each SRAM's final clock came 53.9 to 126.1 ps
ahead of the earliest register launching its inputs at SS
(``p16/clock_branches_final_SS.txt``). Two
primitive-bank macros in the east band stayed 40 to 44 ps behind their
target at the tree stage, because no tap reaches them earlier over 145 to
160 um of chain. The largest distance from a macro's clock to a register
capturing its read data was 179.5 ps routed (``g_vertex[3]`` low), above
the tree stage's 150 ps bound, since the routed tree moved the capture
registers later. Read hold passed at every corner. The chains hold 95 ``BUFx8``
buffers, against run p14's 24 tap buffers, and the tree stage's slew step added
9, and the clock power rose from 4.18 to 4.52 mW.

The tree stage left no register clock pin over 27.2 ps at TT. Routed, four
pins went over 50 ps. Two of them, ``head_data[78]`` and ``[89]`` of
``g_port[6]``'s head registers, lie in the vertex field 34 um from their leaf
buffer, and the net's 132 um of routed wire gave them 114.9 ps where the
estimate gave under 28 ps. That is a ratio of about 4, against the 1.75 that
the tree stage's bound was derived from. The ECO's clock step buffered the
four pins (two ``BUFx12``), as it did in run p14.

Hold buffers
------------

``scripts/hold_classes.tcl`` on each stage's database (``p16/hold_classes_cts.txt``,
``p16/hold_classes_grt.txt``, ``p16/hold_classes_eco.txt``), against run p14's
as run p15 classed them:

.. list-table::
   :header-rows: 1

   * - class
     - run p14: tree stage / global route / ECO
     - run p16: tree stage / global route / ECO
   * - SRAM input
     - 794 / 74 / 97 (965)
     - 55 / 6 / 0 (61)
   * - SRAM output into the raster output registers
     - 0 / 5 / 0
     - 0 / 0 / 0
   * - register to register
     - 32 / 323 / 38 (393)
     - 62 / 85 / 1 (148)
   * - scan hop between clock nets
     - 779 / 142 / 142 (1,063)
     - 907 / 148 / 3 (1,058)
   * - write inputs (``wr_data``, ``wr_addr``, ``wr_prim``, ``wr_valid``)
     - 1,631 / 95 / 49 (1,775)
     - 2,041 / 46 / 33 (2,120)
   * - other port inputs
     - 192 / 15 / 9 (216)
     - 184 / 16 / 3 (203)
   * - total
     - 3,428 / 654 / 335 (4,417)
     - 3,249 / 301 / 40 (3,590)

The SRAM chains removed the SRAM input class, and fewer buffers between
gated branches were needed at global route. The aim of 2,200 is missed, and
what limits it is the write inputs, 59% of the total. Every write input has a
minimum input delay of 0 from the reference register nearest the mean clock
arrival, and sign-off removes no common clock path between that reference and
the capturing register, so at FF the 5% derates on about 220 ps of insertion
put each capture some 22 ps after its launch before the tree adds anything. In
run p16 the write-port registers also came about 6 ps later against the
reference at FF than in run p14 (34.6 against 28.5 ps on ``g_port[0]``), and
``wr_data`` took 1,872 buffers at the tree stage against 1,486. Three attempts aimed at the aim in
run p15: the SRAM advance of 40 ps (trial T7, 3,548 before the ECO), the write-port
registers 20 ps ahead of the mean (T8, 2,454 hold endpoints at global route),
and the SRAM advance of 80 ps with that write-port advance (T9, 2,727 before the ECO,
the least). T9's write-port advance was rejected by design review D17, since it
brings the free-tree port registers near the port skew limit and its moved
gates hang on long upper-level wires. The best figure of the released flow is
run p16's 3,590.

ECO
---

The ECO repaired on the extracted wires with margins of 8 ps for setup, 6 ps
for hold and 5% for slew. It changed 45 cells (2 clock, 3 slew and 40 hold
buffers, ``p16/eco_changes.txt``), legalized them with every other cell locked,
and routed 778 nets again: the 90 on changed cells and the 688 unchanged nets
whose wire meets one of their own pins across a global-route cell edge. The
route went from 1,499 violations through 462 and 424 to 0 in four iterations
(8, 8, 2 and 2 minutes at 12 threads, peak 33.1 GB), with no DRT-1231 stop, no
retry and no full reroute. The stage took 1,797 s against run p14's 4,314 s,
since the route's first iterations still visit the whole die.

.. list-table::
   :header-rows: 1

   * - worst slack
     - routed, before the ECO
     - the ECO's estimate
     - after the ECO, extracted
   * - setup, SS
     - +17.0 ps
     - +17.0 ps
     - +17.0 ps
   * - hold, SS / TT / FF
     - +0.7 ps (worst corner)
     - +22.7 / +14.4 / +6.0 ps
     - +22.8 / +14.4 / +5.6 ps

The route of 778 nets moved the worst hold by 0.4 ps and setup by nothing,
well inside the margins.

Spare gates
-----------

The spare stage placed 600 gates in 50 clusters (west band 240, south strip
120, east band 240) with 100 tie cells, 1.2% of the cells. On the final
database ``scripts/check_spares.py`` found every one of the 700 spare cells of
the spare stage's database kept, none resized or rewired, 562 of them moved by
legalization by at most 3.02 um, every row site of the three regions within
24.9 um of a cluster, and none in the vertex field. Sign-off's ``structure``,
``equiv``, ``lvs`` and ``gatesim`` checks passed with the spares in the
netlist, and no allowance was needed for them.

What failed or was not checked
------------------------------

- Release 1.1 is not made. This run was built by three invocations of make
  on two commits, and no run from a clean checkout of one commit, with the
  release bars, has been made. ``runs/signoff.csv`` holds this run's figures.
- Hold buffers: 3,590 in all against the aim of 2,200, missed (see above).
- ECO clock step: the aim of no pin over 50 ps at TT before the step is
  missed; four pins were buffered, two of them at 114.9 ps on a leaf net into
  the vertex field whose routed wire was four times its estimate's delay. No
  script compares the tree stage's slew with the routed one pin by pin.
- The ECO stage took 1,797 s, of which the route's first two iterations over
  the whole die took 16 minutes.
- The 150 ps read bound of the SRAM chains holds at the tree stage only;
  ``g_vertex[3]``'s read captures came 179.5 ps after its clock routed.
- ``scripts/check_spares.py`` treats a used spare as a failure (design review
  D26).
- The SRAM timing views are typical-only, so every figure through a macro,
  and the macros' 123.0 mW, is an estimate.
- Hold classes are read on each stage's own estimate, and the ECO's on the
  final extraction.
