Vanth-MWL design review
=======================

The plan was checked against the requirements before design work began, by
working concrete cases through it. Each fault below comes with its failing
case. The plan was changed for every fault except D10. A later reading of the
plan gave D11 to D15, which were run against the design as it then stood. D11
and D15 were already handled by the RTL, and D12 to D14 changed it.

A later change of the plan scheduled two clock relations on purpose, gave the
tree stage a clock slew bound of its own and added spare gates. As reviewed,
each SRAM was clocked through a buffer chain of its own, 80 ps ahead of the
earliest register that launches its inputs, the write-port registers were
clocked 20 ps ahead of the register mean, and clock pins over 28 ps at TT were
buffered at the tree stage. This change was reviewed as D16 to D26, against
the tree and spare stages that implement it and the clock arrivals and hold
buffers of run p14's databases as run p15 measured them. D17 removed the
write-port advance from the plan, D16 added a bound on the read side of each
SRAM, and D20 and D21 changed the tree stage. D23 and D24 concern how the
release run takes its recorded figures and treats missed aims, and D25 and D26
the checks of the spare gates. A further change moved register and macro clock
pins over 39 ps at TT on global-route parasitics to a copy of their buffer
driver at the global-route stage. It was reviewed as D27, by applying the step
to run p16's global-route database at SS, TT and FF.

Each fault is covered by a testbench run (named by its ``+test=`` argument), a
model check, a flow step, a sign-off check or a run record. Where nothing
covers a case yet, its row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - A core writes the last quad row of a workgroup and completes it in the
       same cycle. Another port wins lane 0 first, so the word reaches its bank
       write register at edge 2, and retirement reads lane 0 at edge 3 with
       raster priority. Raster receives the old entry.
     - high
     - A completion may share its cycle with its last write, which counts as
       earlier. The done bit waits until no write taken on the port up to the
       completion is in the port buffer, or in a bank write register that
       raster keeps from its macro at that edge.
     - ``order``, ``conflict``, pipeline model
   * - D2
     - Cores 0 and 1 share port 0. Core 1 streams 160 or more writes while core
       0 completes the head workgroup. A gate that waits for an empty buffer
       stalls retirement and raster for the whole burst.
     - high
     - One holding register per completion port. ``wr_ready`` is low while a
       completion is held, so the wait is bounded by the buffer depth.
     - ``pair``, pipeline model
   * - D3
     - A task of 64 small workgroups launches one per cycle, and the
       allocation writes hold the single descriptor port. The head's
       descriptor is read only after the burst, about 50 cycles after the head
       is done.
     - high
     - Prefetch reads take the port first, and allocation writes wait in a
       queue with bypass. Even and odd descriptors lie in separate macros,
       each with its own queue, so a read holds back only writes of its own
       parity and launches never wait for the table.
     - ``burst``, ``latency``
   * - D4
     - After two control writes the toggle request is back at 0. A reset of
       either domain alone then leaves the core domain and the registers
       disagreeing, for example launching to a core that software disabled.
     - high
     - Each domain's reset also resets the other domain's end of the
       handshakes. After either reset the APB side sends the whole control set
       and reissues a pending snapshot, and the core domain waits for it.
     - ``core_reset``, ``apb_reset``
   * - D5
     - Raster holds ``ras_vtx_ready`` low, so the output register's clock gate
       is closed. A ten-cycle ``rst_n`` pulse never reaches the register, and
       ``ras_vtx_valid`` stays high through the reset.
     - high
     - Every clock gate enable is ORed with its domain's reset.
     - ``core_reset`` with raster ready held low
   * - D6
     - ``wr_ready`` and ``wr_valid`` are high when ``rst_n`` falls within a
       cycle. The core sees its write taken at the next edge, while the buffer
       is cleared at that edge. The same holds for every registered ready and
       valid.
     - medium
     - Every ready and valid output is ANDed after its flop with the
       asynchronously asserted reset.
     - testbench assertions in every run, ``core_reset``, ``apb_reset``
   * - D7
     - After ``rst_n`` alone, a core that kept running completes an old
       workgroup on a reused descriptor and writes into reallocated ring
       space.
     - medium
     - The block cannot tell old work from new, so the shader cores must be
       reset with ``rst_n``. The integration notes state it.
     - ``core_reset`` (the testbench's cores drop their work), protocol model
   * - D8
     - M5 and M7 run vertically, so only M6 crosses a macro column from west
       to east, and about 1,100 to 1,250 wires cross each column.
     - high
     - M6 is budgeted as the crossing layer, with sparse straps over the
       field, routing channels between macro rows, and even and odd banks in
       separate column pairs.
     - global route of the placed design, congestion maps kept under
       ``runs/`` (run p3: no overflow, 74% of the M6 tracks over the busiest
       column; run p8, with the macros' own M6 straps: no overflow, 75%)
   * - D9
     - With one buffer entry and a registered ``wr_ready``, a port takes a
       write every other cycle, so a workgroup's 160 writes take 320 cycles.
     - medium
     - ``WBUF_DEPTH`` is 2 or 3.
     - ``rate``
   * - D10
     - The macros alone draw 1.63 W/mm2, and a chip grid above M7 could use
       much of 2.5% by itself, so the limit might be shared with the chip.
     - medium
     - None. The 2.5% is the block's requirement and is measured below its M7
       pins, fed where the chip's M8 straps cross them. The chip grid is
       budgeted at chip level, as the integration notes state.
     - sign-off IR check with the feed points of the integration notes
       (run p7: 6.2% at a descriptor macro, failed; run p8, with a grid of
       its own over each macro and the descriptor macros on feed rows:
       passed on both rails)
   * - D11
     - Port 0's buffer is full after bank conflicts, so ``wr_ready[0]`` is low
       while the free holding register keeps ``cpl_ready[0]`` high. The core
       offers its last write and its completion together. The completion is
       taken and the write is not, so the workgroup can be done and read
       before its last write enters the ring.
     - high
     - ``cpl_ready[p]`` is high only while the port buffer has room, as
       ``wr_ready[p]`` is, so a write offered with its completion is taken at
       the same edge.
     - assertion in every run, ``conflict``
   * - D12
     - An idle block takes a workgroup's last write and its completion at the
       same edge. The done bit waits until the write has left its bank write
       register, and the first vertex beat comes 7 edges after the
       completion, against the bound of 5 without contention.
     - high
     - The done rule counts a bank write register that writes its macro at
       that edge as written, and the oldest workgroup's first read request is
       registered at the edge its done bit is set. A raster read on that bank
       at that edge holds both by one edge.
     - ``latency``, pipeline model
   * - D13
     - With forty small workgroups in flight, a task of 24 launches one per
       cycle while older ones retire every four cycles. Each retirement's
       prefetch read takes the single table port, the write queue fills after
       two reads, and each later read costs a launch one idle cycle.
     - high
     - The table keeps only the maximum counts and the core, so each
       descriptor fits one 64x28 macro. Even and odd descriptors lie in
       separate macros with their own queue and prefetch read, and the ring
       bases are rebuilt at retirement by running sums.
     - ``burst``
   * - D14
     - Workgroup A reports 32 vertices and no primitives, and B 64 and 126.
       The vertex stream carries a last for each, the primitive stream only
       for B, so raster, which pairs the streams by last, takes B's
       primitives for A's.
     - high
     - A workgroup whose vertex or primitive count is zero sends no beat on
       either stream and is freed in its turn. Primitives with no vertices
       also set ``CPL_COUNT``.
     - ``errors``, ``random``, reference model
   * - D15
     - The plan resets the other domain's end of each handshake from that
       domain's reset. A reset that falls close to a ``clk`` edge then changes
       synchronous-reset registers inside their setup window, and a plain
       two-flop synchronizer would miss a 5 ns ``rst_n`` pulse between
       ``pclk`` edges.
     - high
     - No register uses the other domain's reset. Each domain sends its own
       reset state as a level, set by its synchronized reset and held until
       the other domain echoes it, through ``mwl_sync``.
     - ``core_reset`` (a 5 ns ``rst_n`` pulse between ``pclk`` edges),
       ``apb_reset`` (``presetn`` 50 ps before a ``clk`` edge), crossings
       check
   * - D16
     - Each SRAM is clocked 80 ps ahead of the earliest register that
       launches its inputs, but its read data is captured by other registers,
       which may stand later. The macro then comes ahead of its read captures by 80 ps
       plus that distance, and the spread aim of 150 ps at SS allows 230 ps.
       Run p14's read path from ``g_vertex[1]`` into the raster output
       registers needed five hold buffers at 229.7 ps at global route. The
       Clock scheduling section compares the 80 ps with run p14's 217 ps,
       which was an advance over capture registers, not over launch registers.
       With run p14's routed arrivals the largest read advance would be
       ``g_vertex[3]``'s, about 145 ps (launch from 309.1 ps, capture up to
       374.5 ps at SS). The descriptor macros move 53 to 60 ps earlier
       against their launch registers than in run p14, and no figure of their
       read hold into the head registers has been reported. The chain
       builder counts lateness twice, so a macro missed in all four choices
       ends early, which adds to the read advance. At FF the view keeps the
       clock-to-output at 196.2 ps (218 ps less the 10% early derate), while
       run p14's tree ran at 0.57 of its SS delay on the same read path
       (131.0 ps at FF). Within the view FF is
       easier than SS, but a characterised macro would be faster at FF than
       the view says.
     - medium
     - The chain's target is also bounded by the latest register that
       captures the macro's read data, at most 150 ps after the macro's clock
       at SS, against the 229.7 ps of run p14. The Clock scheduling section
       states the read-side bound and that read hold at FF rests on the
       typical view.
     - ``slack`` (hold at SS, TT and FF, within the view),
       ``scripts/clock_branches.tcl`` (launch and capture arrivals by macro)
       and ``scripts/hold_classes.tcl`` (read data by macro) in run p16.
       Nothing covers a faster macro at FF until characterised views exist.
   * - D17
     - The write-port gates are aimed 20 ps ahead of a register mean that
       holds their own 3,352 of the 9,175 registers. To stand there they move
       about 31.5 ps, and every other register ends about 11.5 ps later
       against the mean. Moved only 20 ps, they would stand 12.7 ps ahead and
       the rest 7.3 ps behind. The east output and launch registers are
       balanced to the new mean within 15 ps, but the port registers on
       the free tree have no clock gate, so the port balance never brings
       them back. In run p14 they read up to 39.6 ps after the mean at the
       tree stage and 43.2 ps routed at SS, which become about 51 ps, over
       the 45 ps target, and 55 ps against the 62.5 ps limit. The latest
       write-port register of run p14 went from 11.6 ps after the mean at the
       tree stage to 39.9 ps routed, beyond the 17.5 ps between the 45 ps
       target and the limit. SS binds, since run p14's tree ran at 0.75 of its
       SS delay at TT and 0.61 at FF. In shift mode a scan hop from a
       write-port flop into a flop of another net loses the whole move in
       hold, and so do the paths from the write buffer entries into the bank
       write registers and into any output that they launch, which the Clock
       scheduling section leaves out of the hold cost.
     - high
     - The write-port advance is removed. Its trials in run p15 confirmed the
       case: to move a gate earlier the tree stage moved its clock pin up past
       its driving buffer, and the global route then found 2,454 hold
       endpoints in violation against 452 without the move, because the
       moved pins hang on long upper-level wires. The Clock
       scheduling section gives the measured figures and the reason.
     - ``clocks`` at SS, TT and FF, ``scripts/clock_tree.tcl`` and
       ``scripts/clock_branches.tcl`` on the tree and routed databases of run
       p16. ``slack`` in shift mode and ``scripts/hold_classes.tcl`` (scan
       hops, register to register) for the hold paths.
   * - D18
     - The tree stage buffers clock pins over 28 ps at TT, the ECO's 50 ps
       threshold divided by 1.75. That ratio of routed to estimated slew comes
       from one net behind bank 6's write gate (62.751 ps for 35.8 ps, runs
       p11 to p14). Run p8's worst routed pin read 1.28 times the stage's
       worst, and its 409 um net 2.78 times its estimate. A net that routes at
       2.2 times its estimate takes a 27 ps pin to 59.4 ps, which is under
       the 60 ps limit and over 50 ps, so the ECO's clock step adds a
       ``BUFx12`` after routing. That buffer is one more stage for its pins,
       so a port register among them comes a buffer delay later after every
       balance has run. Above 2.14 times, a pin left at 28 ps would exceed
       60 ps, so the limit then rests on the ECO's step and on its own route
       keeping the buffered pins within the 10 ps between 50 and 60 ps.
     - medium
     - The ECO's clock step stays in the flow as the backstop at 50 ps, and
       its report in each run record names every pin that it buffered. The
       run record of run p16 gives the tree stage's worst pin and the routed
       worst pin, so the ratio is measured again on a second net.
     - ``clocks`` and ``electrical`` (60 ps at TT), the ECO's clock step
       report and ``scripts/clock_tree.tcl`` at TT in run p16. Run p16 broke
       the ratio (D27), and ``scripts/clock_slew_pins.py`` compares the tree
       stage, global route and routed slew of every clock pin in run p17.
   * - D19
     - The slew step runs after the port balance and after the SRAM chains
       have been fitted. Where a slow net is driven by a clock gate, the new
       ``BUFx8`` is one more stage, so its registers come about a buffer delay
       later than the balance left them. Where the driver is a buffer, the
       copy stands at the slow pins' centre rather than at the driver, so the
       pins' arrival moves as well. Bank 6's slow net of runs p11 to p14 is
       such a net, and two of its five pins (``bank_write_row[53]`` and
       ``[54]``) launch bank 6's macro inputs, whose chains keep the targets
       read before the step. The port balance also ends after its fourth pass
       without measuring the tree that pass left.
     - medium
     - None in the step order. Where the driver is a buffer, the copy is fed
       from the driver's input, so the slow pins stay one stage from the
       tree, and the step moves them by the wire it shortens. The port
       deviation and each macro's advance are measured on the tree stage's
       database and on the routed one.
     - ``scripts/clock_branches.tcl`` and ``scripts/clock_tree.tcl`` on run
       p16's tree database, ``clocks`` in run p16.
   * - D20
     - The slew step moves every slow pin of a net to its new buffer and
       leaves the old driver in place. Where every sink was slow, as on an
       SRAM chain whose last net has the macro alone, that driver keeps its
       input load and drives nothing. The new buffer is placed at the mean of
       the slow pins' instance locations. For a 256x64 macro that is its
       origin on the bottom edge, about 41.7 um below the clock pin (which
       lies 41.664 um up the 42 um edge), so the legalizer puts the buffer
       outside the halo and its wire to the pin grows past the chain's own.
       For a one-stage chain the copy is fed from the tap net, which then
       carries two chain inputs.
     - low
     - A driver left without sinks is removed with its net, and the new
       buffer stands at the centre of the slow pins' shapes. Two chain inputs
       on one tap net are accepted, since each is one buffer input.
     - The tree stage's slew report and ``scripts/clock_branches.tcl`` (each
       macro's clock after the step) in run p16. No script looks for a clock
       buffer without load.
   * - D21
     - The specification as built keeps every net that clocks a port
       register from being a tap, because the tap's load makes that net's
       registers late. The new Clock tree section starts a chain beside the
       nearest pin of any net of the ungated tree, the tree stage no longer
       excludes such nets, and nothing stops several macros from taking the
       same net. A chain tapped from a leaf net of free-tree port registers
       makes them later after the port balance has run, and these are the
       registers that D17 already brings to about 55 ps of the 62.5 ps limit.
     - medium
     - None. With the rule, the three primitive-bank macros in the east band
       found no tap within reach and ended 45 to 64 ps late on chains of up
       to six buffers (run p15, trial T13). A chain's first buffer stands
       beside the tap net's nearest pin and adds one ``BUFx8`` input
       (0.82 fF, the load of two register clock pins) and no wire, so any net
       of the ungated tree is a tap, and a tap net may take several chains.
     - ``clocks`` in run p16, ``scripts/clock_branches.tcl`` (port registers
       on the free tree) on its tree database, and the tree stage's tap
       report.
   * - D22
     - A chain's target is read from its launch registers after the port
       balance and before the slew step, the hold repair and routing. A
       launching register that ends earlier takes the advance down with it, as
       bank 6's registers of D19 can, and routing moved branches by 14 to 31
       ps in run p8. At FF the 80 ps at SS is about 49 ps, since run p14's
       tree ran at 0.61 of its SS delay there, against 50 ps of macro hold and
       10 ps of uncertainty. The launch search also stops after six cells or
       300 instances, so a launching register behind a longer path is not
       seen.
     - low
     - None needed for function, because the hold repair of the later stages
       buffers what remains, at the cost of hold buffers on SRAM inputs. The
       Clock scheduling section gives the advance at FF as well as at SS.
     - ``slack`` (hold), ``scripts/hold_classes.tcl`` (SRAM inputs by stage)
       and ``scripts/clock_branches.tcl`` in run p16.
   * - D23
     - The release bars hold each figure of a run within 2% of
       ``runs/signoff.csv``, which still holds run p14's figures. The new tree
       stage, the ECO changes and the spare gates move most of them. The
       spare gates alone add 68.6 um2 to 8,446.12 um2 of cells (0.8%), and 2%
       of run p14's worst setup and hold slack is 0.30 and 0.14 ps. Judged
       against run p14's file, run p17 fails ``record`` and the release is
       refused. Written by run p17 itself, the file at the release commit does
       not hold the figures that it was judged against. Any change to the
       flow between runs p16 and p17 makes them disagree.
     - high
     - Run p16 runs the final flow with ``make signoff RECORD=--record``, and
       its figures are committed with the flow. Run p17 builds that commit
       from a clean checkout with run p16's make commands and thread counts,
       repeats run p16's stage hashes as run p14 repeated run p12, and leaves
       the file unchanged. The README's targets are taken from run p16. The
       global-route clock slew step (D27) changed the flow after run p16, so
       run p17 has two builds: a recording build of the final flow, whose
       figures are committed, and the release build from a clean checkout of
       that commit, which repeats its stage hashes.
     - ``record`` with the release bars in run p17, and the stage hashes in
       the run records of runs p16 and p17.
   * - D24
     - The spread of 150 ps at SS, the hold-buffer counts, the ECO's 200
       cells and an ECO clock step with nothing to do are aims of the flow,
       not limits of the specification. The new Clock tree section lists the
       150 ps and 50 ps in the same column as the 62.5 ps limit. Run p16 meets
       every limit, but its spread is above 150 ps, or its ECO changes more
       than 200 cells as run p14's changed 426. Entered in
       ``signoff/pending``, or failed by the ECO record check, such a miss
       holds back a release that meets its specification. Left out of the
       records, it is lost.
     - medium
     - The Clock tree section marks each figure as a limit or an aim. A
       missed aim is listed in the run records of runs p16 and p17 and in the
       README's open items with its best figure, its run and its cause, and
       never in ``signoff/pending``. ``scripts/check_eco.py`` reports the
       ECO's size against the aim without failing on it. If it is made to
       accept a stated reason instead, the reason is set before run p16,
       because setting it later changes the ECO stage's settings and run p17
       would not repeat run p16.
     - The run records of runs p16 and p17 and the README. No check holds
       an aim, and none should.
   * - D25
     - No database with spare gates has been through sign-off. The trial of
       the integration notes stopped at global route, and the CI's early
       sign-off and floorplan check read the stitched database, which is
       written before the spare stage. Run p16 is the first to show the
       ``structure``, ``equiv`` and ``lvs`` checks 600 gates with open outputs
       and 1,300 inputs tied to 100 tie cells, about 3 hours 25 minutes into
       the flow as run p14 took it. A finding on those outputs or ties would
       fail that run.
     - medium
     - The CI flow ends at the spare stage's database, and its floorplan
       check, spare check and early sign-off read it. An allowance would be
       given only for a finding that the checks make, since an unused one
       fails the release bars.
     - ``structure``, ``equiv``, ``lvs`` and ``gatesim`` passed with the spare
       gates and no allowance in run p16, and ``scripts/check_spares.py``
       passed on its final database.
   * - D26
     - A metal-only ECO connects the output of ``spare_07_03`` and moves its
       inputs off the tie net. ``scripts/check_spares.py``, which ``make
       signoff`` runs on the final database against the spare stage's own,
       then fails on the connected output and the rewired inputs, although
       the change is correct.
     - low
     - The check takes the ECO record with ``--used``. A spare listed there
       need not be tied or dont-touch, but keeps the master, origin and
       orientation of the spare stage's database and of the record, and its
       pins are on the nets that the record gives. A spare changed without
       being listed fails as before.
     - The spare check's tests ``test_spare_used_as_recorded_passes``,
       ``test_spare_used_unlisted_fails``, ``test_spare_used_wrong_net_fails``
       and ``test_spare_used_moved_fails``.
   * - D27
     - The global-route stage moves register and macro clock pins over 39 ps at
       TT (50 ps / 1.27) to a ``BUFx8`` copy of their buffer driver, fed from
       the driver's input. Applied to run p16's global-route database, it moves
       7 pins onto 3 copies, and its second pass finds none. The detour that
       made these pins slow also made them late, so they do not keep their
       arrival. At SS ``head_data[78]`` and ``[89]`` of ``g_port[6]`` come
       32.0 ps earlier, from 24.7 ps after the register mean to 7.1 ps ahead,
       and ``bank_write_data[524]`` 55.9 ps earlier. Each copy's input net is
       routed again as a whole. Bank 4's upper-level net lost a detour that had
       left nine of its leaf buffers at 101 to 115 ps of input slew at TT, so
       at SS 172 registers moved by more than 1 ps, unmoved ones by up to
       29.5 ps earlier and 5.4 ps later. The port deviation on these parasitics
       stays at 56.0 ps at SS (55.8 ps before), and the hold slack launched by
       ``bank_write_data[524]`` falls from 61.8 to 6.0 ps at FF. A net driven
       by a clock gate would get its copy on the slow net itself, one stage
       later, but none was in run p16. The 1.27 comes from a 21.7 ps pin, and
       the 53 pins above 30 ps at global route routed at most 1.006 times their
       slew there. The step also changes the global-route stage after run p16
       recorded its figures, so run p17 cannot repeat run p16's stage hashes
       from that stage on, and the release bars of D23 hold its figures within
       2% of run p16's (0.11 ps of the worst hold slack).
     - high
     - The Clock tree section must say that the moved pins return to about the
       tree stage's arrival and that their upper-level net is routed again, not
       that their arrival stays. At TT the ``g_port[6]`` pins end 6.0 ps ahead
       of the mean against 1.4 ps at the tree stage, and
       ``bank_write_data[524]`` 21.0 ps against 5.1 ps. The step stays ahead of
       the repairs, so the hold repair takes the new launch times, and 39 ps
       stays with the ECO's clock step at 50 ps as the backstop. A run with the
       step records its own figures, and the release run repeats that run's
       stage hashes, as D23 requires.
     - Run p17's record: the global-route stage's clock slew report (moved
       pins, second pass and final line), ``scripts/clock_slew_pins.py`` on the
       tree-stage, global-route and routed databases (the copies' routed slew),
       the ECO's clock step report with no pin buffered, and ``clocks`` and
       ``scripts/clock_tree.tcl`` (port deviation) at SS, TT and FF. No script
       reads the slew at clock buffer inputs.
   * - D28
     - A dropped primitive write never reaches a macro, so a done rule that
       waits for every write to be in its macro would hold the workgroup
       forever.
     - high
     - The interface specification counts a dropped write as done once it
       leaves the port buffer, and the write still takes its lane grants, so
       the port buffer and the done rule keep release 1.1's timing.
     - The reference model's tests (a faulty workgroup still retires), and
       the revision 2 testbench's errors run, in which half the completions
       come with a dropped last write (run p18, ``bench`` and ``gatesim``).
   * - D29
     - Release 1.1's WR_ADDR stimulus aims each bad write at the faulty
       workgroup's own row, which release 1.1 also leaves alone, so the bench
       cannot tell a dropped write from a misdirected one.
     - high
     - The stimulus must aim bad writes at other live workgroups' rows and at
       the faulty workgroup's other rows, and check those rows.
     - The revision 2 testbench's errors run, which fails on release 1.1's
       RTL at the other workgroups' rows and passes on revision 2, and
       ``scripts/eco_mutants.py``. It was not seen to fail on the faulty
       workgroup's own other rows.
   * - D30
     - The ECO taps the grant nets, the ``head_addr[10:8]`` outputs and the
       ``prdata`` next-value nets, and a spare input and its wire load each
       of them, so existing paths through them lose slack.
     - medium
     - The feasibility study times the paths through every tapped net
       against the flow's margins before the change (doc/plan.rst, ECO).
     - Run p18's sign-off timing of the ECO database. The study's own script
       is not committed.
   * - D31
     - The detailed router moves neighbouring wires and clock trunks whatever
       FIXED or dont-touch say, so a route of the changed nets can change
       other nets' wiring and the clock arrivals.
     - high
     - Every unchanged net's wiring is held as special wiring in a scratch
       session from the DEF, only the changed nets are routed, and their
       wiring is spliced back. ``eco/report.py`` counts unchanged nets whose
       wiring changed and fails on any clock net.
     - Run p18's ECO report (0 unchanged nets with changed wiring, 0 clock
       nets).
   * - D32
     - A base kept because one start happened to match run p17 is not a
       repeatable build, and an archived database is out of scope.
     - high
     - ``make base`` runs the placement stage single-threaded under fixed
       addresses, and ``make base-check`` stops the ECO on any hash other
       than run p17's.
     - Run p18: four starts through placement at run p17's hash, one of them
       to run p17's final hash.
   * - D33
     - ``eco/report.py`` failed only on a changed clock net or a missing net,
       so an unchanged signal net whose wiring the ECO route changed passed.
     - medium
     - It fails on any unchanged net whose wiring changed.
     - Run p18's ECO report, and the same report on a DEF with one point of
       an unchanged net moved, which fails.
   * - D34
     - ``eco/route.py`` never read the router's result, so a route that
       stopped with violations passed as long as every changed net had some
       wire.
     - medium
     - The stage fails on a missing router report and on any violation in
       it.
     - Run p18's ECO route reported 0 violations, yet sign-off finds shorts
       and spacing faults against held wires (the cause is D37). Run p19's
       route, with the held wiring whole, stopped at 7 M2 shorts at the new
       cells, which this check reports, and the stage failed on them.
   * - D35
     - ``eco/change.py`` checks the new logic against the nets that it chose
       itself, so a base in which synthesis put the hold term on the lane
       gate's A2 pin would gate the hold term, lose a held word, and still
       pass.
     - medium
     - The check compares each drop with grants derived from the lane's data
       multiplexer, and the lane gate's new output with its pins' values in
       the base; the gated request must be the old A2, and every grant must
       drive A2. A2 is not the OR of the grants on random register values
       (it is also high with a request and no grant), so that part is an
       inclusion, not an equality.
     - Run p19: the check passed on release 1.1's routed database and failed
       on each of three wired-in faults (``--fault``). ``make rev2-faults``
       runs them on the final database and was not run. Sign-off's
       equivalence check stays the complete check.
   * - D36
     - The ECO removes 160 filler cells and adds 30, and ``[frozen]``
       keeps ``placement`` with a ``cells_removed`` goal of 0.
     - low
     - Fillers are not counted by ``frozen``, whose six items and the goals
       passed.
     - Run p18's sign-off.
   * - D37
     - ``eco/route.py`` kept the ``dbWirePathShape.shape`` objects of each
       held net in a list, but the iterator overwrites that one object at
       each step, so every held net kept only its last shape, and the router
       saw almost none of the held wiring. ``dbWirePathItr`` also hides RECT
       patches.
     - high
     - ``eco/wires.py`` copies each step's values at once and reads the
       patches from the wire's opcodes.
     - Run p19: 58,496 held nets as 1,266,445 shapes and 109,343 patches,
       and the router then reported violations against them. No spliced
       database of this route has been signed off.
   * - D40
     - Held M2 wiring that the base ran over filler sites lies over the new
       cells' pins, so the ECO route cannot reach them (7 M2 shorts in run
       p19).
     - high
     - ``eco/change.py`` places a new cell only where no held net has M1
       (over fillers), V1 or M2 wiring within a spacing of it, so that its
       pins keep their V1 and M2 access; the nets with wiring over a new cell
       are still released for the route and listed, a clock net there stops
       the stage, and ``eco/report.py`` accepts listed non-clock nets only.
     - Closed in run p20 for shorts: with the site rule, the route of build E
       reported no violation and sign-off's ``routing`` and ``drc`` found no
       short or parallel-spacing fault, only corner spacing (D41). Run p19
       (``381eeea``): the stage stopped on ``clknet_leaf_151_clk_regs`` over
       a new cell, and ``eco/report.py`` passed with the moved net listed and
       failed unlisted or with a clock net listed.
   * - D41
     - The detailed router checks no corner spacing between its routes and
       special wiring, so a route that it reports clean can break the
       technology's CONVEXCORNER rules against held nets.
     - high
     - After the splice the ECO stage finds each convex corner of a changed
       net within the layer's corner spacing of another net's corner in both
       axes, and extends the changed line end past the other one by half the
       layer's width, so the pair becomes a parallel run. A patch must keep
       every spacing and end-to-end rule and make no new corner fault. A net
       that no patch can mend is routed again with a block over the held line
       end's zone, and the stage fails on any fault left after four rounds or
       on the finished database (``eco/corners.py``, ``eco/mend.sh``). Two
       earlier attempts were given up: a non-default rule on the changed nets
       (7,142 violations at 70% of the first pass) and keep-out squares at the
       held corners in the route session, which the router never saw (build
       E's route was the same with and without them).
     - Closed for routing. Run p21's build F: the route gave the 129 faults of
       build E, 128 were patched, one net was routed again and patched, and
       ``eco/corners.py check`` found none on the final database. Sign-off's
       ``routing`` passed (6 of 6). On build E's database the check found
       the same 129 faults, at the same places, as sign-off's ``routing``.
   * - D38
     - New cells in filler sites could land under another net's M1 wiring,
       which is held, and short to their pins.
     - low
     - ``eco/change.py`` refuses a site with another net's M1 wiring over a
       filler within M1 spacing.
     - Run p19: no net of the base has M1 wiring over a filler, so no site
       was refused. The refusal was not seen to act.
   * - D39
     - Two starts of the ``base`` recipe gave the same ``cts.odb`` and
       different ``grt.odb`` (f946245a, 3549a91b) with byte-identical stage
       reports, so the base may not rebuild past global route every time.
     - high
     - Not resolved. The two ``grt.odb`` files have the same size and differ
       in 33 bytes at three places; every instance, net, instance terminal,
       block terminal, via and master has the same name and object number in
       both, and every net's connections and route guides are equal. The
       differing bytes exchange the small numbers 172, 173 and 174, which is
       what a table's free list would show when the repairs delete three
       objects in another order. That reading is not confirmed.
     - Open (runs p19 to p21). Three of three starts that ran to the end
       gave run p17's final hash. Start U of run p21 (the release build)
       gave start S's database at every stage, global route included, and
       start R of run p20 did through detailed route; only start T differed.

The sustained workload (``workload``), ring capacity (``capacity``), protocol
errors (``errors``) and random backpressure on every ready (``random``)
runs cover the rest of the specification.
