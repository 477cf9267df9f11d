p15: the release 1.0 flow measured, and tree stage trials
=========================================================

Run p15 rebuilt the unchanged flow of commit 8636319 (release 1.0's flow)
from an empty build folder to global route with ``make grt NUM_THREADS=10``.
Every stage output repeated run p14's byte for byte, so the figures below,
which were read from run p14's build folder, hold for run p15 too. The routed
figures come from run p14's routed and final databases, which run p14's
build folder still held.

.. list-table::
   :header-rows: 1

   * - stage output
     - SHA-256 (first 16 digits), runs p14 and p15
   * - ``synth.v``
     - 0f9f9d9ca3c5409d
   * - ``placed.odb``
     - 611913bc6633f15f
   * - ``cts.odb``
     - 05e7839046a14011
   * - ``grt.odb``
     - c52eb8592dbc96b0

Hold buffers by class
---------------------

``scripts/hold_classes.tcl`` classes every hold buffer that a stage added by
the worst hold path through it, on the stage's own wire estimate (the ECO on
the extracted wires of its result). Full tables are in
``p15/hold_classes_cts.txt``, ``p15/hold_classes_grt.txt`` and
``p15/hold_classes_eco.txt``, with the clock difference of each class at SS
and FF.

.. list-table::
   :header-rows: 1

   * - class
     - tree stage
     - global route
     - ECO
     - capture minus launch clock, tree stage, SS / FF (ps)
   * - scan hop between clock nets
     - 779
     - 142
     - 142
     - 2.5 / 1.8
   * - port input, ``wr_data`` and ``wr_addr``
     - 1,617
     - 92
     - 49
     - 5.7 / 2.6
   * - port input, other groups
     - 206
     - 18
     - 9
     -
   * - SRAM input
     - 794
     - 74
     - 97
     - 84.4 / 50.3
   * - SRAM output into the raster output registers
     - 0
     - 5
     - 0
     -
   * - register to register, free tree and gated branch
     - 32
     - 0
     - 18
     - -1.3 / -2.6
   * - register to register, between gated branches
     - 0
     - 323
     - 20
     -
   * - total
     - 3,428
     - 654
     - 335
     -

The SRAM input buffers of the tree stage are mostly (527) on the two
``g_vertex[0]`` macros, whose clock came about 95 ps after their launch
registers at SS. The buffers between gated branches at global route are mostly
(242) inside ``g_port[5]``'s write port. No buffer serves the descriptor
macros' read data. Every write input has a minimum input delay of 0 from the
register nearest the mean clock arrival, and sign-off removes no common clock
path between that reference register and the capturing one. At FF the 5%
derates alone put the capture clock about 22 ps after the launch, so nearly
every ``wr_data`` endpoint needs a buffer whatever the tree does.

Clock arrivals by branch
------------------------

``scripts/clock_branches.tcl`` splits the ``core_clk`` arrivals (midway
between early and late) by branch. On run p14's final database at SS, from
``p15/clock_branches_routed_SS.txt``:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - mean (ps)
     - range (ps)
   * - all registers
     - 9,175
     - 364.5
     - 309.1 to 436.5 (127.4)
   * - registers and SRAMs
     - 9,199
     - 364.3
     - 146.7 to 436.5 (289.8)
   * - free tree
     - 3,324
     - 364.1
     - 346.2 to 436.5
   * - write buffer entries (24 gates)
     - 3,352
     - 367.4
     - 339.6 to 404.4
   * - bank write registers (12 gates)
     - 1,284
     - 354.0
     - 309.1 to 418.7
   * - east output registers (6 gates)
     - 948
     - 368.1
     - 360.3 to 374.5
   * - port registers
     - 5,077
     - 366.2
     - 339.6 to 407.7
   * - SRAMs
     - 24
     - 305.3
     - 146.7 to 433.7

The registers alone spread by 127.4 ps, already under the 150 ps aim. The
full spread of 289.8 ps is the macros'. Against the earliest register that
launches its inputs, each macro was clocked between 162 ps ahead
(``g_vertex[1]``) and 88 ps behind (``g_prim[0]``), and the same file gives
each macro's launch and capture registers. The tap step of the tree stage had
aimed at a 20 ps advance on the placement estimate, but it already missed by up to
130 ps there (``p15/clock_branches_cts_SS.txt``), because only leaf nets
within 40 um were taps and none of them had the wanted arrival.

Slack correlation
-----------------

``scripts/slack_correlation.tcl`` and ``scripts/slack_correlation.py``
compare every endpoint's slack on a stage's estimate with the routed
extraction (``p15/slack_correlation.txt``). Routed minus global-route
estimate:

.. list-table::
   :header-rows: 1

   * - check
     - endpoints
     - mean (ps)
     - 1st percentile (ps)
     - margin for 99% / 99.9% (ps)
   * - hold at FF, slack under 30 ps
     - 11,507
     - 
     - 
     - 9.0 / 14.5
   * - hold at FF, slack under 100 ps
     - 19,803
     - -1.0
     - -11.8
     - 11.8 / 19.8
   * - setup at SS, slack under 150 ps
     - 1,634
     - 6.4
     - -38.2
     - 38.2 / 45.2

The hold repair at global route works on the endpoints near its target, and
there 10 ps covers more than 99%, so the margin stays. The tree stage's
estimate puts the capture clock up to 49 ps late at FF, and its margin only
sets how much of the repair is done before global route.

DRT-1231 on unchanged registers
-------------------------------

An incremental route of run p14's own ECO changes (426 cells, only the 409
changed nets with wires destroyed) on a copy of its routed database stopped in
its first iteration, 14 minutes in, on the pin where run p11's first attempt
had stopped:

.. code-block:: text

   [INFO DRT-0164] Number of unique instances = 395.
   #scanned instances     = 65273
   #stdCellPinNoAp        = 0
       Completing 50% with 896 violations.
   [ERROR DRT-1231] Pin g_port\[7\].u_write_port.g_tail.entry_data\[248\]$_DFF_P_/SE does not have access point

No new, resized or moved cell lay within 3 um of that register, and every
new cell kept a free site to its neighbours, so the cause is not a placed
neighbour. The router recomputes pin access for every instance before the
route and finds an access point for every pin. The kept M2 wire of the
register's scan enable net ends on the pin shape at x = 11.970 um, between
the pin's access point (11.961 um) and the rest of the shape. The detailed
router's workers are 7 global-route cells (3.99 um) wide, and 11.970 um is
such a worker edge. The worker on the far side holds the kept wire's end on
the pin but none of its access points, and reports DRT-1231. A full route has
no kept wires, so this cannot happen there. Run p11's other two stops
(``head_data[10]/D`` of ``g_port[5]`` and ``entry_data[13]/D`` of
``g_port[0]``) fit the same geometry on the worker edges that the later
iterations offset by 5 cells. On run p14's routed database, 672 of 58,772 nets
have a kept wire that meets one of its own pins across a cell edge.

The ECO stage now routes those nets again too (design specification, Flow
margins). A trial of that stage on a copy of run p14's routed database, at 4
threads, with margins of 8 ps for setup, 6 ps for hold and 5% for slew, changed
47 cells (1 clock, 6 slew and 40 hold buffers) against run p14's 426, and
routed 762 nets again (93 changed, 669 on cell edges) against every one of
58,772. Its route went from 1,798 violations through 498, 477, 5, 1 and 1 to 0
in 54 minutes, with no DRT-1231 stop and no retry. Its first iteration still
visits the whole die, so the route took about half the processor time of run
p14's full reroute. The trial wrote no repaired database, because its script
was edited while the session was reading it, and a second trial was stopped
to free the memory for run p16's route. Its slack after the ECO was therefore
not measured.

Tree stage trials
-----------------

Each trial ran the tree stage, and some global route, on run p14's placement
at 2 to 4 threads, so they do not repeat the flow's figures exactly.

.. list-table::
   :header-rows: 1

   * - trial
     - change from the flow of run p14
     - result
   * - T0
     - none, the SRAMs left off the tree (before the tap step)
     - register spread 109.4 ps at SS
   * - T1
     - SRAMs left on the net while the tree is built
     - the builder put the macros on the clock gates' tree: SRAM mean 4.7 ps
       after the register mean, but the whole tree 45 ps later and the
       dispatcher's registers 47 ps after the mean, so rejected
   * - T2
     - ``-balance_levels``, and no buffers ahead of early gates
     - every gated branch where T0 had it; the write buffer entries spread
       by 60.4 ps against 39.3 ps, so the buffers ahead of early gates stay
   * - T3
     - SRAM chains with buffers spread from any tap of the ungated tree
     - misses from -31 to +66 ps after four choices, and chains on the
       upper nets loaded them with long wires, so replaced by T4
   * - T4
     - chains started beside the tap's nearest pin, delays fitted, 40 ps
       advance; slew step adding a buffer in series
     - misses from -36 to +26 ps; register spread 129.6 ps
   * - T6
     - slew step copying a buffer driver instead
     - register spread 126.2 ps
   * - T7
     - T6 to global route
     - hold buffers 3,221 at the tree stage (344 on SRAM inputs) and 327 at
       global route; setup +9.9 ps at global route
   * - T8
     - T7 with the write-port registers 20 ps ahead of the mean
     - 2,754 at the tree stage, but 2,454 hold endpoints at global route
       (452 in T7); stopped
   * - T9
     - 80 ps advance, write-port registers 20 ps ahead
     - 2,475 at the tree stage (none on SRAM inputs) and 252 at global
       route, setup +1.2 ps; the least total, rejected with the write-port
       advance (design review D17)
   * - T10
     - 80 ps advance, write-port registers 30 ps ahead
     - 3,153 at the tree stage, and 12 gates still late after four passes
   * - T11
     - 80 ps advance, write-port registers at the mean
     - 3,103 at the tree stage
   * - T13
     - T11 with the read bound and no tap on nets of port registers
     - the three primitive-bank macros 45 to 64 ps late, so the tap rule
       was dropped
   * - T14
     - T13 without the tap rule, the best measured chain built last: the
       flow of run p16
     - two primitive-bank macros still 39 and 44 ps late, since no tap
       reaches them earlier over 145 to 160 um; worst register clock pin
       27.2 ps at TT after the slew step

What failed or was not checked
------------------------------

- The classification counts a buffer once, in the class of its worst path at
  the end of the stage, not of the path that it was inserted for.
- The slack correlation reads one corner a session, which puts the port
  reference about 1 ps earlier than the flow's three-corner sessions, on both
  sides of each comparison. TT was not read.
