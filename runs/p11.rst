p11: make signoff from a clean clone with the rebuilt clock tree
================================================================

A fresh clone of commit a4e5cc1 on an empty build folder was taken through
``make grt NUM_THREADS=10``, judged there, and then through ``make signoff
RECORD=--record NUM_THREADS=12`` in the same folder. The RTL is the frozen RTL
of commit 79ff9de. The flow differs from run p8's in the tree stage (clock nets
cut at 50 um, clock gates of early port registers buffered, no SRAM tap on a
net that clocks a port register, see run p10), in the SDC being read again
once wires are estimated at the tree stage and at global route, in a second
slew and hold repair on global route's final guides, in the margins (setup
35 ps, hold 10 ps, ECO 5 ps and 5 ps, corners SS, TT and FF), in the ECO
route's retries, and in a ``make signoff`` that fails when the ECO fell back.
Two earlier starts of the same clone were stopped at the tree stage and at
global route when the margins changed; the hold margin of 15 ps gave 8,268
hold buffers at the tree stage, against 3,428 at 10 ps.

Before the detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
     - time
   * - placement
     - +35.7
     - +12.3
     - one pin over the slew limit (``_58583_/Y``, 352.7 ps), repaired later
     - 144 s
   * - tree
     - +29.9
     - +8.5
     - 3,428 hold buffers; 22,748 um2, 52%
     - 528 s
   * - global route, before repair
     - -48.9
     - -25.3
     - 0 overflow
     -
   * - global route, after repair
     - +3.3
     - +10.0
     - 0 overflow, no slew or capacitance violator; 642 and 12 hold buffers,
       358 and 7 slew buffers; 22,852 um2, 52%
     - 1,492 s

The global route's congestion report and slack summary are in
``p11/congestion.txt``.

The tree, measured by ``scripts/clock_tree.tcl`` on each stage's estimate
(``p11/clock_tree_stages.txt``):

.. list-table::
   :header-rows: 1

   * - estimate
     - port deviation (ps)
     - clock pin slew (ps)
     - register spread (ps)
     - mean insertion (ps)
   * - tree stage, SS / TT / FF
     - 39.7 / 30.5 / 25.4
     - 42.3 / 35.8 / 33.4
     - 278.9 / 206.8 / 166.6
     - 372.6 / 275.5 / 220.9
   * - global route guides, SS
     - 50.0
     - 84.7
     - 309.7
     - 402.5
   * - run p8's global route guides, SS
     - 83.2
     - 151.9
     - 369.0
     - 471.2
   * - run p8 routed, SS
     - 81.4
     - 110.0
     - 350.7
     - 403.8

On run p8 the global route's stored guides predicted the routed port deviation
within 2 ps and read the clock pin slew 38% high, so this run was expected to
route near 50 ps of port deviation and about 61 ps of clock pin slew at SS.
The worst estimated pin sits on one leaf net of bank 6's gated clock
(``clknet_4_6_0_u_write_xbar.g_bank[6].bank_clk``, ten registers over
5 x 58 um), which the 50 um cut did not reach; the next worst is at 55.8 ps.
Setup at global route came out at +3.3 ps, not at the 35 ps margin: repair
reached +35.1 ps, and the later slew repair, hold repair and incremental
routes took the rest. The detailed route was started with that, since run
p8's loss after global route (31.4 ps) would leave a few tens of picoseconds
for the ECO on extracted wires.

Detailed route
--------------

The detailed route took 5,319 s at 12 threads (peak 28.5 GB) and went from
20,863 violations after the first iteration to 3,096, 2,464, 52, 2, 2 and 0.
The ECO stage's own reading of the routed database on its extracted wires
(``flow.sdc``, SS, TT and FF in one session) was +14.7 ps setup, -5.6 ps hold
(TNS -5.9 ps) and two pins over the slew limit, where run p8's had read
-36.1 ps, -39.4 ps and 123 pins.

ECO
---

Repair on the extracted wires found 81 slew violations at the stage's 20%
margin, no setup violation at 5 ps and 19 hold endpoints at 5 ps. It inserted
89 buffers on 80 nets, resized one cell and inserted 19 hold buffers: 109
cells new, resized or moved, and 206 nets to route again, against 780 and
1,547 in run p9. The route of those nets then stopped on a pin without access
point in each of its three attempts, each time on an unchanged register and
in an iteration after the first pass, not at the start:

.. code-block:: text

   route attempt 1 stopped: DRT-1231: [ERROR DRT-1231] Pin g_port\[7\].u_write_port.g_tail.entry_data\[248\]$_DFF_P_/SE does not have access point
   route attempt 2: wires of 5 more nets, on g_port\[7\].u_write_port.g_tail.entry_data\[248\]$_DFF_P_, destroyed
   route attempt 2 stopped: DRT-1231: [ERROR DRT-1231] Pin g_port\[5\].u_write_port.head_data\[10\]$_DFF_P_/D does not have access point
   route attempt 3: wires of 5 more nets, on g_port\[5\].u_write_port.head_data\[10\]$_DFF_P_, destroyed
   route attempt 3 stopped: DRT-1231: [ERROR DRT-1231] Pin g_port\[0\].u_write_port.g_tail.entry_data\[13\]$_DFF_P_/D does not have access point

The retry now starts on a real route, as it did not in run p9, and each
attempt passed the pin that had stopped the one before, but each stopped on
another unchanged register, in the first or second iteration. Each attempt
routes again from the start, about 20 minutes an iteration on this machine.
After the third stop the stage fell back to the routed database, filled, and
said so in its record, and ``make signoff`` went on to sign-off with that
database; that sign-off had not finished when the run was stopped so that
the session's work could land. No repaired database was written, so no GDS of
a repaired database and no full sign-off of this run exist. The next step is
to write the database after the ECO's placement and route it in a session of
its own, so that the router computes every pin's access afresh, and to look
at the cells placed beside the three registers.

Sign-off on the routed database
-------------------------------

To judge the tree and the repairs before the ECO, the routed database was
filled by ``flow/eco_fallback.tcl`` in a copy of the build folder and judged
by ``signoff run signoff/vanth_mwl.toml --only slack,clocks,electrical -j 2``
with its own output folder (excerpt in ``p11/signoff_routed.txt``, worst
hold and setup paths in ``p11/worst_paths.txt``, layout in
``p11/final_layout.png``). This is a partial sign-off of a database without
the ECO's repair, not a release result.

.. list-table::
   :header-rows: 1

   * - check
     - run p8 (sign-off, no ECO)
     - run p11 routed (partial sign-off, no ECO)
   * - setup, every mode and corner
     - -36.1 ps at SS, 30 endpoints
     - met (the pending row for it had nothing under it)
   * - hold
     - -27.3 ps at FF in ``func``, 974 endpoints; -38.2 ps in ``shift``
     - -5.6 ps at FF in ``func`` and ``shift``, 2 endpoints
       (``g_prim[3].u_bank.u_sram.wdata[17]`` into its macro's ``wd_in[17]``)
   * - slew
     - 123 pins at SS, worst 1.027 ns
     - 2 pins at SS: ``_56224_/A`` 341.2 ps, ``g_port[0].u_write_port.head_data[3]/SI`` 321.2 ps
   * - capacitance
     - 4 pins
     - none
   * - port deviation SS / TT / FF
     - 81.4 / 72.1 / 66.4 ps
     - met at every corner (42.9 / 36.1 / 33.3 ps by the project's measurement below)
   * - clock pin slew at TT
     - 102.6 ps, 16 pins
     - 62.751 ps, 5 of 9,385 pins, all on one net

Sign-off's ``clocks`` check took 3,766 s at 2 jobs. The project's measurement
of the same database (``scripts/clock_tree.tcl`` on
sign-off's SPEF files, ``p11/clock_tree_routed.txt``):

.. code-block:: text

   corner   clock      sinks    min ps   mean ps    max ps   skew ps  port dev ps     slew ps
   SS       core_clk    9199     146.5     364.6     436.3     289.8         42.9        68.2
   TT       core_clk    9199     108.5     273.1     327.8     219.3         36.1        62.8
   FF       core_clk    9199      86.4     221.5     266.7     180.3         33.3        61.2

The port deviation came out 3 ps above the tree stage's at SS and 8 ps below
the global route guides' estimate, inside the 62.5 ps limit at every corner.
The clock pin slew is over 60 ps at TT on exactly one net, the leaf net of
bank 6's gated clock that the global route guides had already shown
(``clknet_4_6_0_u_write_xbar.g_bank[6].bank_clk``, ten registers over
5 x 58 um, 62.8 ps at TT); the next worst pin reads 43.6 ps. The 50 um cut
did not reach it, and how ``repair_clock_nets`` measures a net's length was
not checked. A slew check on the tree stage's clock nets, with the 45 ps
target of the design specification, is the next step for it.

The two hold endpoints and the two slew pins are the kind of misses that the
ECO is meant to repair. Its repair found both classes (19 hold endpoints at
its 5 ps margin, 81 slew violations at its 20% margin) and buffered them
before its route stopped, but none of that reached a database.

Not run
-------

No GDS, DRC, LVS, IR, views or own scripts were run on this run's databases,
and ``signoff run --release`` was not run. The last full sign-off is run p8's.
