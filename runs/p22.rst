p22: release 1.3, a third descriptor prefetch register in a new layout
======================================================================

Run p22 mends the idle cycles that empty workgroups cost the raster streams,
and builds and signs off the result as layout revision 3 (release 1.3), a new
layout of the patched RTL with release 1.1's flow inside the frozen outline.

Cause
-----

The interface specification (Timing figures) lets an empty workgroup add one
idle cycle to each stream. Release 1.2 added three, and four, seven and eight
for two, three and four empty workgroups in a row. ``mwl_desc_table`` held
prefetch registers for the head and head+1 only. A retirement moved head+1
into the head and left head+1 empty, and its read was issued in the next
cycle. Both streams pass an empty workgroup at head+1 in one cycle, but the
descriptor of the workgroup behind it arrived two cycles after the head had
retired, and ``mwl_retire`` retires one workgroup per cycle, so every empty
workgroup in a row added the prefetch latency to its passing cycle.

Fix
---

``eco/rev3_rtl.patch`` (commit 3aa4f23) gives the table three prefetch
registers, for the head, head+1 and head+2, and issues each cycle's reads for
the registers as they stand after its edge. A cycle that retires the head
therefore reads the descriptor three places behind it, and the next workgroup
after an empty one is in the head+1 register when the streams reach it. Only
the register that a retirement brings in needs a read, so reads of one macro
stay two cycles apart and the one-entry write queues keep their bound
(Vanth-MWL design specification, Descriptor table). A throwaway bind check
outside the repository, on every bench run and twelve random seeds, saw no
read of one macro in two consecutive cycles, no queue entry overwritten and
no read that lost its macro.

Test
----

``eco/rev3_tb.patch`` adds an empties phase at the end of the ``rate`` run
(also ``+test=empties``): 32 cases of 0 to 4 empty workgroups (0/0 and 1 to 8
vertices with no primitives) between workgroups of at least eight beats on
each stream, with the streams held until every workgroup is done, streaming,
waiting for each other, and idle at the head. It was written from the
specification by a different author than the RTL patch.

=====================================================  ==================  ============
case (idle cycles on each stream for 0, 1, 2, 3, 4)     release 1.2         release 1.3
=====================================================  ==================  ============
24/24 before, 0/0 empties, streams held until done     0, 3, 4, 7, 8       0, 1, 2, 3, 4
24/24 before, empties of 1 to 8 vertices only          -, 3, 4, 7, 8       -, 1, 2, 3, 4
8/120 or 64/8 before (one stream waits for the other)  0, 3, 4, 7, 8       0, 1, 2, 3, 4
empties complete while the workgroup before streams    -, 3, 4, 7, 8       -, 1, 2, 3, 4
empties at the head of idle streams (above alone)      -, 1, 4, 5, 8       -, 1, 2, 3, 4
=====================================================  ==================  ============

On release 1.2's RTL 26 of the 32 cases exceed the bound and the run ends in
BENCH FAIL. On release 1.3's RTL every case meets it exactly, with no margin.
The head case with one empty workgroup passes on both. Throwaway benches
outside the repository measured the other stream figures again on both RTLs
(882 configurations): drain 126 cycles and retirement latency 5 edges on
both, a vertex stream that waits for the primitive stream starts 1 cycle
after the ordering rule allows it (3 in release 1.2), and a run of N done
workgroups of one beat takes N cycles (2N - 2 or 2N - 1). Release 1.3 was
worse in none. One vertex idle cycle is left when the primitive stream
finishes the workgroup two back in the same cycle as the vertex stream's last
beat of the one before (235 of 11,266 random pairs, 705 with 1 to 3 idle
cycles in release 1.2), which the specification counts as the vertex stream
waiting for the primitive stream.

Layout
------

Release 1.3 is a new layout of the patched RTL (``eco/rtl.patch``, then
``eco/rev3_rtl.patch``) with release 1.1's flow and settings, in
``build/vanth_mwl_rev3`` (``make rev3``, the base's thread counts 10, 1, 10
and 12). The floorplan takes the outline frozen at RTL freeze
(``CORE_SIZE_UM``, core 190.404 x 228.690 um) instead of deriving it from the
cell area, and its pins, die and core are equal to release 1.1's floorplan.
Synthesis gave 49,752 cells. Stage times, unloaded but for the bench checks
beside the global route: synthesis 47 s, floorplan 23 s, grid 65 s, global
placement 147 s, placement 127 s, clock tree 473 s, global route 1,502 s,
detailed route 3,440 s (21,202 violations after the first pass, 0 after the
seventh), ECO 2,358 s (18 new and 3 resized cells, 725 nets routed again, 0
router violations), GDS 39 s. Before the flow's ECO the routed design had
-6.7 ps of setup and -4.2 ps of hold slack at the flow's margins, and after
it +4.1 and +6.8 ps.

=====================  ================
stage output           SHA-256 (first 16)
=====================  ================
``synth.v``            2498ebbb0b883cf7
``placed.odb``         f46c5f80acd0493e
``cts.odb``            3d3a88ce6250f7ae
``grt.odb``            04d569f0647bc851
``routed.odb``         b50baac3ff1cd177
``final.odb``          65e395bc59ffd6b3
=====================  ================

First sign-off and the clock ECO
--------------------------------

``make rev3-signoff RECORD=--record NUM_THREADS=8`` on that database gave
SIGNOFF FAIL with 28 checks passed. Every own script passed.

::

    FAIL  clocks       15 of 16 items passed, 1540 s
            fail port_skew/func/SS/core_clk: 0.074414 ns (at most 0.0625), u_core_reset.stage2$_DFF_PN0_/CLK at 0.4475, mean 0.373; 1 of 5077 port registers over
    ERROR faults       3 of 5 items passed, 32 s
            error floorplan_utilization: the command fails without the fault: ERROR build/vanth_mwl/scan_chains.json: no such file

The ``faults`` error was the configuration's: the two floorplan faults of
``signoff/vanth_mwl_rev3.toml`` ran ``scripts/check_floorplan.py`` without
``--chains``, which then read release 1.1's chain file. They now name
revision 3's.

The port skew is the layout's. The core reset synchronizer sits at the top
edge beside ``rst_n``, at (116.5, 229.8) um, and its leaf buffer
``clkbuf_leaf_232_clk_regs`` was fed from ``clkbuf_5_23_0_clk_regs`` at
(28.9, 211.4) um through two repeaters, ``wire11895`` and ``wire11894``,
along 87 um of the top edge. In an OpenSTA session on the routed SPEF at SS
(a throwaway script outside the repository) the leaf's output came at 477 ps
against a register mean of 400 ps. The flow balances only gates whose port
registers come early, and leaves the reset synchronizers out of its port
registers, so nothing moved this one. The nearest ungated branch is
``clknet_leaf_7_clk``, which already runs up to the write bank gate at
(115.3, 208.2) um with its driver at 279 ps.

``eco/rev3_skew.tcl`` is the final ECO stage of revision 3 (``FINAL_ECO``,
which writes ``final_eco.*`` from ``final.odb``). It checks that the
database is the one measured, moves the leaf buffer's input to that branch,
removes the repeater ``wire11894`` and its net, routes the two changed nets
again with every other wire kept, and fills again. A first version that
routed with the fill in place left 250 router violations after the first
pass (221 metal spacing on M1 and M2) and was stopped; the stage now takes
the fill out for the route, as the flow's ECO does.

The stage took 1,796 s. The route of the two nets took four passes (250, 224,
224, 3 and 0 violations; most of the time is the router's pass over the whole
block). After the stage the flow's own extraction gives +5.4 ps of setup and
+6.8 ps of hold slack at its margins.

Sign-off
--------

``make rev3-signoff RECORD=--record NUM_THREADS=12`` on the final ECO's
database (commit f83fe57, the checkout clean but for ``runs/signoff.csv``)
gave **SIGNOFF PASS**: 30 passed, with ``antenna``, ``rebuilt``, ``levels``
and ``record`` not applicable. ``lock``, ``frozen`` (ports, pins, pin order
and outline of release 1.1's floorplan), ``equiv`` and ``rtl`` (against the
patched RTL), ``bench``, ``coverage``, ``mutants`` and ``faults`` (five of
five caught) passed, and so did every own script: ``check_no_256x128``,
``reset_x_sim``, ``scan_shift_sim``, ``slvt_share``, ``check_floorplan``,
``check_spares``, ``check_eco``, the clock tree and interface timing reports
at SS, TT and FF, and the clock pin slew of the tree, global-route and
routed stages. Its 17 figures are committed in ``runs/signoff.csv`` (commit
8003f7c). The excerpts are in ``runs/p22/``, written by
``DESIGN_NAME=vanth_mwl_rev3 scripts/run_excerpts.sh``.

::

    port_skew/func/SS/core_clk: 0.059317 ns (at most 0.0625), u_core_reset.stage2$_DFF_PN0_/CLK at 0.3136, mean 0.3729; 0 of 5077 port registers over
    SIGNOFF PASS vanth_mwl_rev3: 30 passed; not applicable: antenna, rebuilt, levels, record

From a clean clone of 8003f7c whose ``build`` linked to the same folder,
``signoff run signoff/vanth_mwl_rev3.toml --release -j 12`` to a folder of its
own gave **SIGNOFF PASS**: 31 passed, ``record`` 19 of 19 against
``runs/signoff.csv``, report ``release true`` (``runs/p22/release_bars.txt``).

The synchronizer now comes 59.3 ps early instead of 74.4 ps late, within the
limit by 3.2 ps. CI (``.ci/run`` with an empty HOME, on a clean clone of
f83fe57) passed all seven steps in 663 s, beside the final ECO's route.

Before and after
----------------

===========================================  ========================  ===========================
figure                                       release 1.2 (run p21)     release 1.3 (run p22)
===========================================  ========================  ===========================
idle cycles for 1, 2, 3, 4 empty workgroups  3, 4, 7, 8                1, 2, 3, 4
worst setup, func, SS                        +12.3 ps                  +5.4 ps
worst hold, func, FF                         +6.1 ps                   +5.8 ps
port registers from the mean, SS             40.9 ps                   59.3 ps
clock pin slew, TT                           43.2 ps                   28.3 ps
synthesized cells (sign-off ``size``)        50,052                    49,728
placed cells, cell area                      57,462, 8,456.9 um2       57,137, 8,412.1 um2
wire length                                  703,227 um                707,163 um
power (workload)                             136.2 mW                  136.2 mW
static IR drop                               1.93%                     1.93%
drain, retirement latency (bench)            126 cycles, 5 edges       126 cycles, 5 edges
layout                                       ECO on release 1.1        new layout, frozen outline
sign-off                                     SIGNOFF PASS              SIGNOFF PASS, with --release
===========================================  ========================  ===========================

What was not done or is weak
----------------------------

- Release 1.3 was built once, in the project's build folder, and not again
  from a clean checkout on an empty build folder. The layout's first stages
  ran on the RTL patch before the testbench patch was committed; the stamps
  hash content, and no stage after the patched sources was run again when
  they were regenerated with the bench patch.
- The port register margin is 3.2 ps, and the final ECO names the cells and
  nets of this layout. Another layout of the same inputs that differs
  (design review D39) would stop the stage at its database check.
- The flow leaves the reset synchronizers out of its own port-register
  balance, so the clock tree stage does not see them.
- The bench's empties phase meets the bound exactly, with no margin, and its
  reading of the head and wait cases is stated in the bench.
- ``make base`` and the revision 2 targets were not run for this record; they
  rebuild release 1.2 at commit d7972e5.
