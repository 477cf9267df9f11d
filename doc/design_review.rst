Vanth-MWL design review
=======================

The plan was checked against the requirements before design work began, by
working concrete cases through it. Each fault below comes with its failing
case. The plan was changed for every fault except D10. A later reading of the
plan gave D11 to D15, which were run against the design as it then stood. D11
and D15 were already handled by the RTL, and D12 to D14 changed it. Each fault
is covered by a testbench run (named by its ``+test=`` argument), a model
check, or a flow step.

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

The sustained workload (``workload``), ring capacity (``capacity``), protocol
errors (``errors``) and random backpressure on every ready (``random``)
runs cover the rest of the specification.
