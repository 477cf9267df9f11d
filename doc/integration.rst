Vanth-MWL integration notes
===========================

Vanth-MWL is delivered as one hard block, ``vanth_mwl``, for each of the twelve
shader clusters. It sits between the cluster's sixteen shader cores on its west
edge and the raster setup unit on its east edge, and it is programmed over APB3
from the north. These notes give what the chip must provide around it and what
the block's views show. The ports, registers and protocol rules are in the
Vanth-MWL interface specification, and the floorplan and budgets behind the
figures are in the Vanth-MWL design specification.

Measured figures come from run p14, the release run of release 1.0: a clean
checkout of the release commit (tag ``v1.0``) built from an empty build
folder, whose ``make signoff RECORD=--record`` and ``signoff run --release``
both gave SIGNOFF PASS, and whose own scripts all passed. Each figure names
the run that made it.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - die
     - 194.724 x 233.010 um, origin at the lower left corner
     - LEF ``SIZE``, equal to the database's die (run p14)
   * - core
     - 190.404 x 228.690 um
     - run p14, sign-off's figure
   * - signal pins
     - 1,907, all 0.2 um long from the die edge
     - LEF of run p14 (``runs/p14/lef_readout.txt``)
   * - supply pins
     - ``VDD`` and ``VSS``, 18 M7 straps each, 0.544 um wide, from y 2.151 to
       230.859 um, one of each net every 10.8 um
     - LEF of run p14 (``runs/p14/lef_readout.txt``)
   * - obstructions
     - M1 to M7 over the whole width, from y 0.043 to 233.010 um, M8 and M9
       free
     - LEF of run p14 (``runs/p14/lef_readout.txt``)

The chip may route over the block on M8 and M9 only. The abstract LEF blocks
M1 to M7 over the whole outline but a 0.043 um strip along the south edge,
which has no pins, so no chip wire may enter the block below M8 except at the
signal pins, and the chip should keep its M1 to M7 wiring out of that strip
as well.

.. list-table::
   :header-rows: 1

   * - edge
     - groups, from north to south or from west to east
     - pins
     - layers
   * - west
     - write and completion port 0 (y 208.6 to 230.8 um), then ports 1 to 7
       in order, each port's write and completion pins together, then the
       launch port (y 12.4 to 27.4 um) and the task port (y 2.2 to 12.3 um)
     - 1,484
     - 742 on M4, 742 on M6
   * - east
     - raster vertex stream (y 76.5 to 156.9 um), raster primitive stream
       beside the primitive banks (y 37.8 to 52.8 um)
     - 320
     - 161 on M4, 159 on M6
   * - north
     - APB3 (x 4.0 to 28.0 um), ``pclk`` and ``presetn`` (x 29.3 and 30.3 um),
       ``clk`` and ``rst_n`` (x 97.4 and 98.4 um), ``scan_en``,
       ``scan_mode``, ``scan_in`` and ``scan_out`` (x 101.3 to 118.4 um)
     - 103
     - M5

The west pins alternate between M4 and M6 at a pitch of 0.154 um, and the east
pins do the same at 0.3 um. Write port p and completion port p serve shader
cores 2p and 2p+1, so the chip routes each pair of cores to one group of west
pins. The exact pin coordinates are in the LEF view.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - SDC name
     - functional period
     - scan shift period
     - relation
   * - ``clk``
     - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - core clock of the cluster, also clocks the shader cores' write,
       completion and launch logic and the raster setup unit's input stage
   * - ``pclk``
     - ``apb_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk``, every crossing is inside the block

The block is timed with 30 ps of setup and 10 ps of hold uncertainty on both
clocks.

The table below gives the insertion delay from each clock pin to the block's
register and macro clock pins, with the clocks propagated over the extracted
wires of the final database. The port budgets count from the mean clock
arrival at the block's registers (the reference column), so the chip's tree
must deliver ``clk`` to the block pin early by that amount relative to the
clock at the cores and at raster. Clock gates are nodes of the tree and are
not counted as sinks.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
     - reference (ps)
   * - SS
     - ``core_clk``
     - 9,199
     - 155.4
     - 389.7
     - 464.7
     - 364.5
   * - SS
     - ``apb_clk``
     - 210
     - 152.4
     - 162.0
     - 167.5
     - 149.9
   * - TT
     - ``core_clk``
     - 9,199
     - 115.1
     - 291.4
     - 348.8
     - 272.9
   * - TT
     - ``apb_clk``
     - 210
     - 110.8
     - 118.4
     - 122.3
     - 109.8
   * - FF
     - ``core_clk``
     - 9,199
     - 91.6
     - 236.0
     - 284.6
     - 221.2
   * - FF
     - ``apb_clk``
     - 210
     - 87.5
     - 93.8
     - 96.8
     - 87.2

All figures in this table are from run p14, measured by
``scripts/interface_timing.tcl`` on its final database with the views' SPEF
(``runs/p14/interface_timing_SS.txt`` and its TT and FF companions). The
reference column equals the sign-off command's mean clock arrival of run p14
(364.5, 272.9 and 221.2 ps) to within 0.1 ps at every corner, and the port
registers lie at most 43.2 ps from it at SS, within the specification's
62.5 ps. The min, mean and max columns count the SRAM clock pins and each
register's worse edge, so they differ from ``scripts/clock_tree.tcl``'s
register figures (mean 364.3 ps at SS in ``runs/p14/clock_tree_SS.txt``).

The Liberty views state the clock tree paths as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``. Run p14's Liberty,
written one corner a session after the extracted wires were read, gives
``clk`` 120.1 to 450.5 ps and ``pclk`` 115.5 to 150.0 ps at SS, 91.8 to 334.9
and 86.3 to 106.3 ps at TT, and 75.4 to 276.4 and 69.7 to 83.3 ps at FF
(``runs/p14/views_readback.txt``).

Interface timing
----------------

Each interface's external delay applies to its ports in both directions, with
minimum delays of 0. What is left of the period, after the external delay and
the setup uncertainty, is the budget inside the block, counted from the
reference clock arrival above. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs load 5 fF.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - external delay (ps)
     - budget inside (ps)
   * - write and completion
     - ``wr_*``, ``cpl_*``
     - 600
     - 620
   * - task
     - ``task_*``
     - 500
     - 720
   * - launch
     - ``launch_*``
     - 560
     - 660
   * - raster
     - ``ras_*``
     - 440
     - 780
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - 4,000
     - 5,970

The slacks below are the worst of each group at the block boundary, against
these budgets, with the derates of the functional constraints. A setup slack
is what is left of the budget, and a hold slack below 0 means that the path
from the pin is shorter than the capturing register's clock insertion over the
reference, plus its hold time and 10 ps. Each corner was timed in a session of its own, with the
SPEF read before the constraints.

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - write and completion
     - in
     - 45.4
     - 218.6
     - 308.7
     - 30.1
     - 20.2
     - 9.8
   * - write and completion
     - out
     - 192.2
     - 302.3
     - 360.1
     - 138.4
     - 94.9
     - 67.5
   * - task
     - in
     - 122.7
     - 296.8
     - 394.8
     - 56.1
     - 31.5
     - 18.9
   * - task
     - out
     - 316.7
     - 409.3
     - 463.1
     - 220.7
     - 151.3
     - 110.0
   * - launch
     - in
     - 160.6
     - 301.7
     - 374.2
     - 114.3
     - 76.7
     - 53.0
   * - launch
     - out
     - 259.6
     - 351.6
     - 405.1
     - 88.7
     - 59.6
     - 40.9
   * - raster
     - in
     - 101.6
     - 283.2
     - 383.6
     - 67.2
     - 40.5
     - 24.1
   * - raster
     - out
     - 249.4
     - 374.0
     - 447.4
     - 80.6
     - 54.6
     - 37.9
   * - APB
     - in
     - 5,318.2
     - 5,505.8
     - 5,614.8
     - 29.0
     - 19.0
     - 10.0
   * - APB
     - out
     - 5,720.2
     - 5,796.8
     - 5,839.8
     - 82.9
     - 55.8
     - 39.4

All figures in this table are from run p14 (``scripts/interface_timing.tcl``
on its final database with the views' SPEF and the functional constraints,
``runs/p14/interface_timing_SS.txt`` and its TT and FF companions). Every
group meets its setup budget and hold at every corner; the least hold margin
is 9.8 ps at FF on the write and completion inputs, into the completion
arbiter. The worst output of every core group is a valid or ready that is
gated by the core reset after its flop, as the design specification requires.

The scan ports and the resets are bounded by ``set_max_delay`` instead of a
budget. In run p14 at SS the longest path from ``scan_in`` used 20.5 ps of its
1.25 ns bound, from ``rst_n`` 104.5 ps of 1.25 ns, and from ``presetn`` 31.1 ps of
10 ns, so each met its bound with more than 1.1 ns to spare.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted at any time
without reference to a clock. Inside the block each is released through a
two-stage synchronizer in its own domain. Because most registers have a
synchronous reset, the clock of a domain must run while its reset is asserted
and for at least three cycles after it is released. The readies and valids of
a domain are low from the moment its reset is asserted.

The shader cores of the cluster must be reset together with ``rst_n``. The
block cannot tell a write or completion of work launched before the reset from
one launched after it, so a core that keeps running through a block reset would
complete a reused descriptor or write into reallocated ring space. The cores'
reset must drop every workgroup that the block launched before ``rst_n`` is
released.

``presetn`` may be asserted alone, with the effects that the Vanth-MWL
interface specification gives under Resets. After either reset ends,
``task_ready`` stays low until the whole control set has crossed from the APB
domain, which the bench bounds to 16 cycles of each clock.

Scan
----

The block has eight scan chains with full scan and clock gating. Each chain
holds the flops of one clock, so no chain crosses a domain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops (run p14)
   * - 0 to 5
     - ``clk``
     - 1,310 each
   * - 6
     - ``clk``
     - 1,309
   * - 7
     - ``pclk``
     - 204

In shift mode ``scan_en`` and ``scan_mode`` are both 1 and both clocks run at
100 MHz. In scan mode the reset synchronizers pass ``rst_n`` and ``presetn``
straight through, so the tester controls both resets directly. Every scan
flop has only an inverted output, so each chain inverts at every stage, and
the pattern generator must take the chain's inversion parity from the scan
definition that the flow writes. The routed database of run p14 shifted
through all eight chains without a wrong bit (``scripts/scan_shift_sim.py``),
and hold in shift mode met at every corner in its sign-off (worst +7.1 ps at
FF). In functional operation
``scan_en`` and ``scan_mode`` must be tied or driven to 0.

Power
-----

The block's static IR drop limit of 2.5% per rail (15.75 mV at 0.63 V) covers
only the drop inside the block, from its M7 supply pins down to the cells and
macros. The chip grid above the M7 pins has its own budget at chip level, and
the two drops add.

The block analysis feeds each supply net where the chip's M8 straps cross the
block's M7 pins. It assumes one M8 strap of each net at every row below, over
the whole width of the block, and a via to every M7 pin of that net that the
strap crosses. With 18 M7 pins per net this gives 198 feed points per net.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - M8 strap rows of each net, in block coordinates
     - y = 16.505 + 20 k um, for k = 0 to 10 (16.505 to 216.505 um)
   * - M7 pins of ``VDD``
     - x = 4.832 + 10.8 k um, for k = 0 to 17
   * - M7 pins of ``VSS``
     - x = 4.160 + 10.8 k um, for k = 0 to 17
   * - worst static drop inside the block (run p14)
     - 12.1 mV (1.93%) against 15.75 mV

The two descriptor macros are centred on the rows at y 16.505 and 36.505 um,
since only one M7 strap of each net crosses them. A chip grid with a finer M8
pitch must still place a strap of each net on these two rows. A coarser pitch
or other rows void the block's IR result.

The block drew 135.8 mW at SS in run p14, from the sign-off command's power
check on the final netlist with the activity of the bench's workload run
(``test=workload``, 4,461 ns with ``clk`` at 1.25 ns). The command splits it
into 123.0 mW in the macros, 4.3 mW in combinational cells, 4.3 mW in
registers and 4.2 mW in the clock tree, and 4.0 mW of the total is leakage
(``runs/p14/figures.txt``). The macro share includes about 68 mW that the
power check adds to the macros' own Liberty power as the plan's estimate: the
per-instance Liberty power in the check's power folder of run p14 sums to
67.8 mW, against the total of 135.8 mW.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/vanth_mwl/views/`` and reads them back with ``scripts/check_views.py``,
which fails the target on any finding below.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back
   * - ``vanth_mwl.gds``
     - layout with fill
     - top cell ``vanth_mwl``, 157 cells in run p14, no ``fakeram_256x128``
   * - ``vanth_mwl.lef``
     - abstract, ``CLASS BLOCK``
     - size equal to the die, pins on the edges of the pin table, M1 to M7
       obstructed, nothing on M8 or M9
   * - ``vanth_mwl.v``
     - netlist without physical-only cells
     - 1,907 ports (1,433 inputs, 474 outputs)
   * - ``vanth_mwl_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, one session per corner, without input drivers
     - every netlist port with its direction, pin capacitance not below the
       port's wire capacitance
   * - ``vanth_mwl_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics (the kit has one extraction corner, so the three
       files hold the same wires)
     - 59,197 nets in run p14
   * - ``vanth_mwl_func.sdc``, ``vanth_mwl_shift.sdc``
     - the ``func`` and ``shift`` constraints as sign-off reads them, with
       drivers, written flat with the reference register of the port
       budgets as chosen at SS
     - both clocks, port delays, no sourced file

The Liberty views list ``VDD`` and ``VSS`` as inputs without arcs, and the
chip's timing must leave them unconnected. The port budgets in the SDC views
name one reference register each for ``core_clk`` and ``apb_clk``, chosen at
SS. Sign-off chooses it again at each corner, so a session at TT or FF with
these files can differ from the tables above by the distance of that register
from the corner's mean.

The read-back of the views of run p14 passed every item
(``runs/p14/views_readback.txt``): LEF size equal to the die, pins on the west
(1,484: 742 on M4, 742 on M6), east (320: 161 on M4, 159 on M6) and north (103
on M5), obstructions on M1 to M7 over the whole die with M8 and M9 free, every
one of the 1,907 ports in each Liberty view with its direction, both SDC views
without a sourced file, and no ``fakeram_256x128`` in any view. The read-back
of run p8's views had failed on Liberty views written without wires, a
``shift`` SDC that sourced a script of the sign-off installation, and a
``func`` SDC without input drivers; the views step was corrected before run
p12. The views to integrate are those of release 1.3. ``make rev3-views``
builds them again from committed files, from revision 3's final ECO database
into ``build/vanth_mwl_rev3/views/``, with the same read-back. Its ports,
pins, pin order and outline are release 1.1's, so the LEF's footprint and
pins are unchanged.

Every timing figure through an SRAM macro rests on a typical-only macro model
with a 10% derate on its arcs at every corner. The Liberty views, the insertion
delays and the interface slacks above are therefore estimates wherever a path
passes through a macro, and so is the macro share of the power.

Spare gates
-----------

The block holds combinational spare gates for metal-only ECOs, in clusters
over the west band, the south strip and the east band of the floorplan. The
flow adds them after scan stitching (``flow/spare_gates.py``), and the place
stage legalizes them with the other cells. There are no spare flops. Release
1.0 was built before this stage and has none.

Each cluster holds one of each gate below, one ``TIELOx1_ASAP7_75t_L`` and one
``TIEHIx1_ASAP7_75t_L``, all LVT. The mix is the flow setting ``SPARE_CELLS``.

.. list-table::
   :header-rows: 1

   * - cell
     - inputs tied
     - typical use
   * - ``INVx1``, ``INVx2``
     - low
     - inverter
   * - ``BUFx2``, ``BUFx4``
     - low
     - buffer, a stronger driver, hold delay
   * - ``NAND2x1``, ``NAND2x2``
     - high
     - NAND2, or AND2 with an inverter
   * - ``NOR2x1``
     - low
     - NOR2, or OR2 with an inverter
   * - ``AOI21x1``
     - A1 and A2 high, B low
     - AND-OR logic, NAND2
   * - ``OAI21x1``
     - A1 and A2 low, B high
     - OR-AND logic, NOR2
   * - ``AOI22x1``
     - A1 and A2 high, B1 and B2 low
     - AND-OR logic
   * - ``AO22x1``
     - A1 and A2 high, B1 and B2 low
     - 2:1 multiplexer, with an inverter for the select
   * - ``XOR2x1``
     - low
     - XOR2, or XNOR2 with an inverter

Every input is tied to its non-controlling value, so a gate takes over a
signal when one input is moved from its tie net onto it. A NAND2 or NOR2 then
works as an inverter and an AO22 as a buffer of A1. Every output is left open.
The gates, the tie cells and the two tie nets of each cluster are marked
dont-touch, so the resizer's repairs leave them alone.

The clusters stand on a grid of tiles of at most 24 um (``SPARE_PITCH``): 2 by
10 tiles over the west band, 5 by 2 over the south strip and 2 by 10 over the
east band, 50 tiles in all. Each cluster takes the free spot nearest its
tile's centre, on two rows, with the gates abutted. No spare lies in the vertex
field (x 44 to 147 um, y from 44 um up, from the core's lower left corner),
whose channels are kept for the bank buses. The spare stage writes the centre
of every cluster to ``build/vanth_mwl/reports/spare_gates.txt``.

The figures below come from run p16, read with ``scripts/check_spares.py`` on
its final database against the spare stage's database.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - spare gates
     - 600 in 50 clusters (west band 240, south strip 120, east band 240)
   * - share of the standard cells
     - 1.2%
   * - tie cells
     - 100 (50 ``TIELOx1``, 50 ``TIEHIx1``)
   * - tied inputs
     - 750 low, 550 high
   * - area
     - 64.2 um2 of gates, 4.4 um2 of tie cells
   * - farthest row site of the three regions from a cluster centre
     - 24.9 um (Manhattan), against the check's limit of 30 um
       (``SPARE_REACH``)
   * - spare cells changed by the flow after the spare stage
     - none resized, removed or reconnected; 562 of 700 moved by
       legalization, by at most 3.02 um

To use a spare gate in a metal-only ECO:

1. Pick the cluster nearest the logic to be changed. Its gates are named
   ``spare_NN_KK``, its tie cells ``spare_NN_tielo`` and ``spare_NN_tiehi``,
   and its tie nets ``spare_NN_low`` and ``spare_NN_high``.
2. Clear dont-touch on the gate and on the tie net that its inputs leave
   (``unset_dont_touch``, or ``setDoNotTouch 0`` in OpenDB). OpenDB refuses to
   connect or disconnect a pin of a dont-touch instance or net.
3. Move the inputs that the change needs from the tie net to their signals,
   connect the output, and route only the nets that changed. Unused inputs stay
   on their tie net.
4. Mark the tie net dont-touch again while spares remain on it.

The cells keep their sites, so only wires and vias change, and the sign-off
command's frozen check with ``base_layers`` can show that. Note that
``scripts/check_spares.py``, which ``make signoff`` runs on the final database,
holds the spares as the flow builds them and reports a changed gate as a
failure unless the ECO record given with ``--used`` lists it with its pins and
place. It prints the unused gates by cluster.

Release 1.2 uses four gates of cluster 18 (``spare_18_00``, ``spare_18_01``,
``spare_18_07`` and ``spare_18_10``) for the ID change, and places 36 new
cells for the drop of out-of-range writes. In runs p18 and p20, 596 of the
600 spare gates are unused, all twelve of every cluster but cluster 18, which
keeps eight. The hand-off views of layout revision 2 differ from release
1.1's in the netlist (36 new cells and the rewired spares), the GDS and DEF
(their wires and the changed filler cells), the SPEF and the Liberty timing.
The LEF's outline and pins are unchanged, and so are its obstructions
(``scripts/compare_lef.py`` in run p20). Release 1.2 gave SIGNOFF PASS in run
p21. Release 1.3 is a new layout, in which all 600 spare gates are unused.

What the chip team must do
--------------------------

1. Reset the shader cores of the cluster with ``rst_n``, so that their launched
   work is dropped in the same reset.
2. Keep ``clk`` and ``pclk`` running during their resets and for three cycles
   after.
3. Deliver ``clk`` to the block early by the reference insertion delay, from
   the same tree as the cores and raster, and meet the external delays of each
   interface.
4. Route write and completion port p to cores 2p and 2p+1.
5. Run M8 straps of each supply net across the block on the rows given under
   Power, connected to every M7 pin they cross, and budget the chip grid's own
   drop at chip level.
6. Keep chip wiring over the block on M8 and M9.
7. Drive ``scan_en`` and ``scan_mode`` to 0 in functional operation, and take
   each chain's inversion into account in test patterns.

No register set-up is needed before use, because the block comes out of reset
enabled, with all 16 cores and 4 slots each.
