Vanth-MWL design specification
==============================

Vanth-MWL launches mesh-shader workgroups for one shader cluster of sixteen
cores and keeps their output in order for the raster setup unit. The chip has
twelve of them. It is one flat block, top module ``vanth_mwl``, on the ASAP7
kit at an 800 MHz core clock, with about 48,000 standard cells and 24 SRAM
macros. Everything seen at the ports and registers is specified in the
Vanth-MWL interface specification, and this document does not repeat it. The
placement of every macro is given in the Vanth-MWL bank map.

Data flow
---------

A task word is taken at the task port and queued in the task store. The
expander turns the oldest task into one workgroup per cycle. In the same cycle
the allocator reserves vertex and primitive ring space from the task's declared
maxima, takes the next descriptor and a core slot, and loads the launch
register. The workgroup's maxima and core are written into the descriptor
table through a short write queue.

The core writes its vertices and primitives through its write port. Each port
buffers a few writes, and per-bank arbiters move them into bank write registers
and then into the macros. When the core has finished, it reports the actual
counts on its completion port. The completion waits in the port's holding
register until the port's earlier writes reach the macros, and the workgroup's
done bit is set at the edge at which the last of them is written.

Retirement follows launch order. When the oldest workgroup is done, its
vertices are read out as 256-bit beats and its primitives as 48-bit beats on
two separate streams to the east edge. Primitive indices are rebased to ring
positions on the way. When both streams have read the whole workgroup, its ring
space and descriptor are returned to the allocator.

Units
-----

Every unit is one module in its own file with the prefix ``mwl_``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ``mwl_task_intake``
     - task port, 512 x 64 FIFO in the task store, write bypass when the store
       is empty, 2-entry prefetch queue in flops
   * - ``mwl_expander``
     - one workgroup per cycle from the head task, no bubble between tasks
   * - ``mwl_allocator``
     - vertex ring (1,024 positions) and primitive ring (256 quad rows) head
       and tail, descriptor ring of 64, free-space compare and head advance in
       one cycle
   * - ``mwl_dispatcher``
     - slot state of 16 cores x 4 slots in flops, round-robin core choice,
       launch register with a 2-entry skid
   * - ``mwl_write_port`` (x8)
     - buffer of ``WBUF_DEPTH`` entries, registered ``wr_ready``
   * - ``mwl_write_xbar``
     - round-robin arbiters for 8 vertex banks and 4 primitive lanes, data
       multiplexers, one bank write register per bank
   * - ``mwl_vertex_bank`` (x8)
     - one logical bank of 256 x 128 as two ``mwl_sram_256x64`` with shared
       address and enables
   * - ``mwl_prim_bank`` (x4)
     - one ``mwl_sram_256x32``
   * - ``mwl_completion``
     - 8 holding registers, per-descriptor done bit, raw counts, core and slot
       in flops, slot release, ``CPL_DESC`` check
   * - ``mwl_desc_table``
     - even and odd descriptors in two ``mwl_sram_64x28``, a one-entry write
       queue with bypass for each, prefetch registers for head, head+1 and
       head+2, head bases as running sums
   * - ``mwl_retire``
     - in-order head, vertex and primitive stream pointers, count clamp and
       ``CPL_COUNT``, ring and descriptor free
   * - ``mwl_raster_out``
     - read requests, rebase, east output register with a 2-entry skid on
       each stream
   * - ``mwl_apb_regs``
     - APB3 slave, registers, counters, control and snapshot crossings
   * - wrappers
     - ``mwl_sram_256x64``, ``mwl_sram_256x32``, ``mwl_sram_64x28``,
       ``mwl_clock_gate`` (ICG with test enable), ``mwl_sync`` (two flops),
       ``mwl_reset_sync``

The write crossbar with its banks and the retirement read path carry most of the
timing and routing risk, so they are written first.

Memories
--------

All macros are single-port, with a clock-to-output time of 218 ps, 50 ps setup
and hold, and no write mask. Their Liberty has one typical view, so every macro
arc carries a 10% derate and every timing figure through a macro is an
estimate. The withdrawn ``fakeram_256x128`` is left out of the run-time library
that the set-up step builds under ``build/``, and a project check fails on any
instance of it in any netlist. ``fakeram7_64x28`` ships no simulation model, so
the project writes one.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
   * - vertex ring, 8 logical banks of 256 x 128
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.00
     - 11,235.8
   * - task store, 512 x 64, even and odd entries
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.00
     - 1,404.5
   * - primitive ring, 4 banks of 256 x 32
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.00
     - 1,404.5
   * - descriptor table, 64 x 19 as even and odd descriptors
     - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.00
     - 175.6
   * - total
     -
     - 24
     -
     - 14,220.4

Vertex word w lies in bank w mod 8 at row w / 8, so vertex v is read in one
cycle from the bank pair 2(v mod 4) and 2(v mod 4)+1 at row v / 4. Primitive
entry e lies in bank e mod 4 at row e / 4. The bank map gives the instance
names and the descriptor fields.

Sizes and margins
-----------------

Capacity
~~~~~~~~

The vertex ring is 8 banks x 256 words x 16 bytes = 32,768 bytes, which is
1,024 vertices of 32 bytes. A workgroup reserves its declared maximum of up to
64 vertices, so 16 workgroups of 64 vertices fill the ring. The primitive ring
holds 1,024 entries in 256 quad rows. A workgroup reserves ceil(max / 4) quad
rows, so 16 workgroups of 64 primitives, or 8 of 126 or 128 primitives, fill
it. The descriptor ring has 64 entries, one for each of the 16 x 4 slots, so
small workgroups are limited by descriptors and slots, and large ones by ring
space.

.. list-table::
   :header-rows: 1

   * - resource
     - size
     - pointer width
     - workgroups at the largest maximum
   * - vertex ring
     - 1,024 vertices
     - 10 bits (11 with the wrap bit)
     - 16 of 64 vertices
   * - primitive ring
     - 256 quad rows
     - 8 bits (9 with the wrap bit)
     - 8 of 128 primitives
   * - descriptors
     - 64
     - 6 bits (7 with the wrap bit)
     - 64
   * - task store
     - 512 tasks
     - 9 bits (10 with the wrap bit)
     -

Write buffer depth
~~~~~~~~~~~~~~~~~~

``wr_ready`` is registered, so it is set at one edge for the next from the
buffer fill after that edge, and it is high only if a write taken at the next
edge fits even when nothing leaves. With one entry, a write taken at edge 0
fills the buffer, ``wr_ready`` is low for edge 1, the entry leaves at edge 1,
and the next write is taken at edge 2. A port then takes a write only every
other cycle, and a workgroup's 160 writes (128 vertex words and 32 quad rows
for 64 vertices and 126 primitives) take 320 cycles instead of 160 (D9). With
two entries the fill stays at one in steady state and the port takes a write
every cycle. Every cycle in which the head entry loses its bank then costs one
write cycle. A third entry absorbs single conflict cycles.

An entry holds the primitive flag, 11 address bits, 128 data bits, 4 lane bits
and a valid bit, 145 flops in all. ``WBUF_DEPTH`` is 3, since the depth
changes write stalls under bank conflicts and not raster throughput.

.. list-table::
   :header-rows: 1

   * - ``WBUF_DEPTH``
     - writes per cycle to free banks
     - cycles for 160 writes
     - conflict cycles absorbed
     - flops, 8 ports
     - flop area (um2)
   * - 1
     - 0.5
     - 320
     - 0
     - 1,160
     - 423
   * - 2
     - 1
     - 160
     - 0
     - 2,320
     - 846
   * - 3
     - 1
     - 160
     - 1
     - 3,480
     - 1,268

Flop areas use the scan flop ``SDFHx1`` (1.35 x 0.27 um) that every flop
becomes.

Drain and bank occupancy
~~~~~~~~~~~~~~~~~~~~~~~~

Raster takes one vertex and one primitive per cycle, so the drain of a
workgroup of 64 vertices and 126 primitives (Vanth-MWL interface specification,
Timing figures) is set by its 126 primitive beats.
The vertex stream finishes after 64 cycles and may start the next workgroup,
which is why it may run one workgroup ahead. Ascending vertex positions read
the four bank pairs in turn, and ascending primitive entries read the four
primitive banks in turn. While a workgroup drains, each bank is read in one
cycle of four, and writes have the other three.

Reads and writes collide more often when consecutive workgroups have one vertex
each at bases that are equal modulo 4 (a maximum that is a multiple of 4). Then
the vertex stream reads the same bank pair in consecutive cycles, and a bank
write register can wait several cycles. The done rule below keeps this safe,
and the model check in the last section found the case.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

A port that takes one write per cycle fills a large workgroup in 160 cycles,
and eight ports together supply one every 20 cycles on average. Raster drains
one every 126 cycles, so raster sets the sustained rate and the ports keep
about a factor of six in hand.

Pipelines and latency
---------------------

Launch
~~~~~~

A workgroup launches in one cycle. The allocator compares the free space of
both rings with the task's maxima, checks for a free descriptor and a core
with a free slot below the limit, advances the ring heads by the variable sizes
and loads the launch register, all from registered state. The reservation is
fixed at one cycle so that back-to-back launches leave no bubble. The
allocator launches only while the launch register and its 2-entry skid would
have room even if nothing were taken at the next edge, so ``launch_ready``
steers only the output register and the skid, within its 660 ps budget.

Descriptor table
~~~~~~~~~~~~~~~~

The table holds only what retirement cannot rebuild: the maximum vertices, the
maximum primitives and the core, 19 bits per descriptor. Even descriptors lie in
``u_desc_table.u_sram_even`` and odd ones in ``u_desc_table.u_sram_odd``. The
slot is kept in flops in ``mwl_completion``, and the quad rows reserved are
ceil(maximum primitives / 4), as in the expander, formed when a prefetch
register is loaded.

The bases are not stored. The allocator reserves both rings contiguously in
launch order, and workgroups retire in the same order. The head's vertex base
and quad row are therefore registers that start at 0 after a core reset and
advance by the head's reservation when it retires. The bases of head+1 are those
of the head plus the head's reservation.

Three prefetch registers hold the head, head+1 and head+2. A retirement moves
each register down one place, and the reads of a cycle serve the registers as
they stand after its edge. A cycle that retires the head therefore reads the
descriptor three places behind it, and a stream that passes an empty workgroup
finds the next workgroup's descriptor in the head+1 register at the following
edge.

Each macro has its own write queue and its own prefetch read. Its port serves
them in this order:

1. a prefetch read, when a register of its parity will be empty after the edge
   and its descriptor has been written (of two such registers, the one nearer
   the head reads first);
2. otherwise its queued write.

A prefetch of a descriptor that is still in its queue takes it from there, and
one launched in the same cycle takes it from the launch, without using the
port. A read returns its word in the next cycle. Once the registers are full,
only the register that a retirement brings in needs a read, so there is at
most one read per cycle, and a read holds back only writes of its own parity.

The queue depth follows from the rates below.

.. list-table::
   :header-rows: 1

   * - per macro
     - bound
     - reason
   * - allocation writes
     - one every two cycles
     - launches take consecutive descriptors
   * - prefetch reads
     - at least two cycles apart
     - the register waits for the data in the cycle after its read
   * - prefetch reads in a retirement burst
     - one every two cycles
     - one read per retirement, at most one retirement per cycle, on
       alternate macros
   * - queued writes at the start of a cycle
     - at most one
     - writes and reads are each at least two cycles apart, so a write waits
       at most one cycle behind a read and leaves by the edge that brings the
       next write of its parity

Each queue therefore has one entry, which a launch may load at the edge that
drains it. The queues can never be full when a launch needs them, so the
launch condition does not include the table, and launches never wait for it.

Writes
~~~~~~

A write taken at edge 0 is in the port buffer after it. Only the head entry of
each buffer asks for a bank. The bank arbiter grants it round robin over the
eight ports, and the word is loaded into the bank write register at edge 1 at
the earliest. The macro is written at edge 2 at the earliest. A bank write
register that holds a word while raster reads its bank keeps the word, and its
arbiter grants nothing at that edge. At any other edge the register writes its
macro and takes the next grant at the same edge. A primitive write asks for
its four lanes separately and leaves the buffer when all four are in bank write
registers. These are the only stalls in the write path.

Completion and the done bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion taken at edge 0 goes into the port's holding register. From edge 0
on ``wr_ready`` is low, so no later write joins the port. In the cycle after
edge 0 the descriptor is looked up for the ``CPL_DESC`` check, and the result
is registered at edge 1. From then on the port asks for the completion bus in
every cycle in which its buffer is empty and no bank write register holds a
word of the port that raster keeps from its macro at the coming edge. Any other
full bank write register writes its macro at that edge, so the done bit is set
at the edge at which the port's last write reaches its macro, or later. Every
input of this rule is a register (buffer count, bank write register valid and
source, and the registered read request). The words of each port are grouped by
bank pair and lane first, and the read request selects a group last, so the
look-ahead adds two gates to the drain signal. A write taken at the same edge
as the completion is in the buffer after that edge, so it counts as earlier
(D1).

The request waits for the registered check rather than using the lookup in the
cycle after the handshake. The lookup is a 64-way select, and on the bus it was
the worst path after global route (-47.5 ps, run p3), from the holding register
through the bus to the per-descriptor count registers. A completion with its
writes already in the macros is therefore marked done at edge 2.

The holding register is freed at the same edge as the done bit is set, and
``cpl_ready`` and ``wr_ready`` rise for the next edge. Done bits and counts are
written over one bus, one completion per cycle, round robin over the ports
whose holding registers are ready, with the oldest workgroup's completion
first. ``cpl_ready`` is also low while the port buffer has no room, so a last
write offered in the same cycle as its completion is always taken with it. The
wait is bounded by the buffer depth and the bank conflicts, not by the partner
core's traffic (D2).

Retirement
~~~~~~~~~~

When the completion bus carries the oldest workgroup, retirement starts it in
the same cycle, so the first read request is registered at the edge that sets
the done bit. The done rule has by then seen every earlier write of the port
written into its macro at that edge or before, and the first macro read comes
one edge later. Each holding register compares its descriptor with the
retirement head, with the match registered from the next values of both, and
the head's completion goes first in the bus arbiter (its order is registered a
cycle ahead, as in the bank arbiters), so its request stands for the grant.
Retirement takes the counts from the checked holding register rather than from
the bus. The bypass therefore adds an AND and an OR of eight after the drain
signal and keeps the bus arbiter and the count selects out of the retirement
path.

Without contention the first vertex beat comes exactly at the bound of the
retirement latency in the Vanth-MWL interface specification (Timing figures),
whether the port's writes were in the macros long before or the last of them
shares the completion's cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - writes in the macros before the completion
     - last write with the completion
   * - 0
     - completion handshake into the holding register
     - completion into the holding register, last write into the port buffer
   * - 1
     - descriptor check registered
     - descriptor check registered, last write in its bank write register
   * - 2
     - done bit set, read request registered from the bus
     - last write in its macro, done bit set, read request registered
   * - 3
     - macro read
     - macro read
   * - 4
     - east output register loaded
     - east output register loaded
   * - 5
     - raster takes the first vertex beat
     - raster takes the first vertex beat

A last write taken one edge before the completion follows the same steps as
the first column.

Contention moves the done bit and the first read by one edge for each edge that
the port's last write waits, so the first read still comes after the write. A
held port goes first in the bank and lane arbiters, so a write of another port
to the same bank delays it only if that port also holds a completion. A raster
read of another workgroup on the bank at the edge at which the bank write
register would write its macro keeps the word and the done bit for one more
edge. A primitive write leaves the port buffer when all four lanes are in bank
write registers, and each lane register counts like a vertex bank's. The read
of the done workgroup that follows can target the word that waited, since it
comes at least one edge after the word's macro write.

Each stream clamps its own raw count to the prefetched maximum, and sets
``CPL_COUNT``, in the cycle in which it starts or passes the workgroup, as the
Vanth-MWL interface specification gives under Completion and retirement. A read
request is issued when the three east entries (output register and skid) have
room for it, counting the reads already in flight and the beat that raster
takes at the same edge. For this
the stream's ready input feeds the read request logic in the same cycle, and
the 440 ps input budget leaves 780 ps for that path. Without it, three entries
would not sustain one beat per cycle.

The vertex stream reads at most one workgroup ahead of the primitive stream,
and the primitive stream never reads ahead of the vertex stream. A stream
finishes a workgroup when it issues the read request for the workgroup's last
beat. A workgroup whose clamped vertex or primitive count is 0 has no beat on
either stream, because raster pairs the streams by their last flags, and each
stream finishes it by passing it, which costs that stream one idle read cycle.
The ring space and descriptor of the oldest workgroup are freed at the edge
after both streams have finished it, which is the edge of its last macro read,
one workgroup per cycle in launch order. Up to three beats of a freed workgroup
may still wait in the east registers of each stream. Their data has been read,
and a new owner's first write reaches the macros several cycles after the space
is allocated again.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - SDC name
     - functional period
     - scan shift period
   * - core
     - ``clk``
     - ``core_clk``
     - 1.25 ns
     - 10 ns
   * - APB
     - ``pclk``
     - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 30 ps for setup and 10 ps for hold in both modes. The modes
are ``func`` (``scan_en`` and ``scan_mode`` at 0) and ``shift`` (both at 1).

``rst_n`` and ``presetn`` are asserted asynchronously and released through
``mwl_reset_sync`` in their own domains. Every other register has a synchronous
reset, because the ASAP7 scan flops have no reset pin. In scan mode the reset
synchronizers pass their reset port straight through. Every ready and valid
output is ANDed after its flop with the asynchronously asserted reset of its
domain, so no transfer completes at the first edge of a reset (D6). Every clock
gate enable is ORed with the reset of its domain, so gated registers take the
synchronous reset too (D5).

Control crosses from ``pclk`` to ``clk`` by a toggle handshake that carries the
whole control set, and status and counters cross back as a requested snapshot.
Each domain sends its own reset state to the other as a level through
``mwl_sync``. The level is set by the domain's synchronized reset and held
until the other domain echoes it, so a short pulse is never lost, and no
register uses the other domain's reset (D15). Each domain's end of both
handshakes is reset while either domain reports a reset. After either reset ends, the APB side sends
the whole control set again and reissues a pending snapshot request, and the
core domain holds ``task_ready`` low and launches nothing until that transfer
has arrived (D4). Every crossing is a listed scheme in the sign-off
configuration.

Clock gates sit on the write buffer entries, the bank write registers, the east
output registers and the APB registers, with ``scan_en`` as test enable.

The clock tree is described under Clock tree below.

Clock tree
----------

The targets come from the port skew and clock slew limits of the sign-off
configuration. After routing, every register on a port path must be clocked
within 62.5 ps (5% of the period) of the mean register arrival at SS, TT and
FF, and no register clock pin may see more than 60 ps of slew at TT. The
registers' spread among themselves has no limit, but each picosecond of it
costs hold buffers, so the routed tree aims at a spread of 150 ps at SS over
the register clock pins, macros apart. It also aims at 50 ps of clock pin slew
at TT, which is the threshold of the ECO's clock step, so that the step has
nothing to do.

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage target
     - after routing
     - reason for the margin
   * - port register deviation from the register mean, SS
     - 45 ps
     - 62.5 ps
     - branches with no net over 50 um moved by 14 to 31 ps between the tree
       stage and the routed database of run p8, a spread of 17 ps
   * - clock pin slew, TT
     - 28 ps
     - 50 ps (60 ps limit)
     - the routed wires of runs p11 to p14 gave bank 6's register pins
       1.75 times the tree stage's estimate (62.751 ps for 35.8 ps), and
       50 / 1.75 = 28.6 ps
   * - clock pin slew, TT, at global route
     - 39 ps on global-route parasitics
     - 50 ps (60 ps limit)
     - over the 9,409 register and macro clock pins of run p16 the routed
       slew was at most 1.27 times the global route's (median 0.94), and
       50 / 1.27 = 39.4 ps; the tree stage's estimate gave up to 4.5 times
   * - register spread, SS
     - 140 ps
     - 150 ps
     - run p14 read 123.2 ps at the tree stage and 127.4 ps routed
   * - SRAM clock advance over the earliest launching register, SS
     - 80 ps, within 10 ps
     - none
     - see Clock scheduling
   * - read data capture after the SRAM clock, SS
     - at most 150 ps
     - none
     - see Clock scheduling

The tree is built at SS, TT and FF together, with a buffer at least every
40 um of wire, and clock nets are routed on M4 to M7. The builder is run
without its obstruction awareness, because with it the builder merged the
vertex field and its channel blockages into one obstruction and placed every
buffer of the column channels west of the field, and the routed block of run
p7 had 242 clock pins above the slew limit.

The tree stage's bound rests on placement parasitics, which know nothing of
the detours that the global router later takes around the vertex macro
columns. In run p16 two ``g_port[6]`` head register pins 34 um from their
leaf buffer read 25.4 ps at the tree stage and 114.9 ps routed, because their
net was routed over 132 um; the global route had already given them 114.2 ps
(``scripts/clock_slew_pins.tcl`` and ``scripts/clock_slew_pins.py``, which
compare every clock pin's slew at the tree stage, at global route and routed).
The global-route stage therefore reads every register and macro clock pin at
TT on global-route parasitics right after the first global route, and moves
the pins over 39 ps to a copy of their buffer driver, placed at their centre
and fed from the driver's own input, so that no stage is added. The moved pins
lose their detour, so they come earlier, back to about the tree stage's
arrival, and the driver's input net is routed again, which moves other
registers on that branch too. The copies are routed incrementally and the
check is repeated once, before any repair, so the hold repair takes the new
arrivals and the detailed route sees the final tree. The ECO's clock step
at 50 ps stays as the backstop. ``make signoff`` writes the three-stage
comparison to ``clock_slew_pins.txt`` in the reports folder.

The builder leaves the nets from a branch point of the gated tree to its leaf
buffers unbuffered. In run p8 one such net ran 409 um to eight leaf buffers
over the west band, and its routed wires reached 347 ps of slew where the
estimate gave 125 ps. Every clock net longer than 50 um is therefore cut by
buffers once the tree is built, before anything is measured on it.

The builder balances the clock gates against the free tree only coarsely, and
its ``-balance_levels`` option left every gated branch where it was on run
p14's placement. Once the tree is built, each clock gate whose port registers
come more than 15 ps ahead of the register mean gets a ``BUFx4`` ahead of its
clock pin, and the check is repeated up to four times.

The SRAM clock pins are left off the tree while it is built, because the
builder puts them on the shallow tree of the clock gates. Each macro is then
given a chain of ``BUFx8`` buffers of its own. The chain starts beside the
nearest pin of a net of the ungated tree, so the tap carries one buffer input
and no long wire, and it has a buffer at least every 40 um on the way to the
macro. Any net of the ungated tree may be a tap, since the chain adds only one
buffer input to it. The tap and the number of buffers are chosen to put the
macro's clock 80 ps ahead of the earliest register that launches its inputs at
SS, or 150 ps ahead of the latest register that captures its read data if that
is later. The chain's delay is predicted from the tap's arrival and from a
delay per buffer and per micron, which are fitted to the chains already
measured. A chain that misses its target by more than 10 ps is removed and
chosen again, up to three times, and the fourth time the best chain measured so
far is built again. In run p14 the macros were tapped from the leaf nets within
40 um, which gave no control of the arrival, and the routed macro clocks lay
from 212 ps ahead of their launch registers to 82 ps behind them.

Once the tree and the chains are placed, every register and macro clock pin
over 28 ps at TT gets a ``BUFx8`` at the centre of the slow pins of its net.
Where the net's driver is a buffer, the new buffer copies it and is fed from the
driver's input, so the pins keep their arrival, and behind a clock gate it is
one more stage. The check runs twice and then reports the worst pin.

Clock scheduling
~~~~~~~~~~~~~~~~

The SRAM clocks are moved on purpose, because that removes a whole class of
hold buffers rather than buffering every path. The hold buffers of run p14 by
class are in the run record of run p15.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - setup cost
     - hold cost
   * - SRAM clocks 80 ps ahead of the earliest launching register at SS,
       and at most 150 ps ahead of the latest capturing one
     - an SRAM input needs 50 ps of hold at every corner, and run p14 had
       965 hold buffers on SRAM inputs, most behind macros clocked up to
       88 ps late. At FF the 80 ps becomes about 50 ps, since the tree runs
       at 0.6 of its SS delay there, which with the register's clock to
       output covers the 50 ps hold and the 10 ps uncertainty
     - SRAM input setup falls one for one with the advance. The least SRAM
       input setup slack of run p14 was 128.9 ps at SS (task store, 36 ps
       ahead of its launch registers), and read setup rises by the advance
     - read data hold into the raster output registers and the descriptor
       path falls one for one with the distance from the macro clock to its
       capture registers. Run p14 needed five buffers at 229.7 ps
       (``g_vertex[1]``), hence the 150 ps bound. At FF the macros have
       only a typical view with a 0.90 early derate, so read hold there
       rests on that view

The write-port registers were also examined. Every write input has a minimum
delay of 0 from the register nearest the mean arrival, and sign-off removes no
common clock path between that reference and the capturing register, so the 5%
derates alone put each ``wr_data`` capture about 22 ps after its launch at FF,
and run p14 needed 1,617 hold buffers on ``wr_data`` and ``wr_addr``. The
write inputs had 182.2 and 156.5 ps of setup at SS, so clocking their
registers 20 ps ahead of the mean was tried in run p15. To make a gate earlier
the tree stage moved its clock pin up past its driving buffer, onto a long
upper-level wire. The tree stage then needed 467 fewer hold buffers, but the
global route found 2,454 hold endpoints in violation, against 452 without the
move, and
the moved registers' place against the mean came closer to the port skew limit
(design review D17). The write-port registers therefore stay at the mean.

The tree is measured by ``scripts/clock_tree.tcl`` and
``scripts/clock_branches.tcl`` on the flow's wire estimate after the tree stage
and on the extracted wires of the routed block, with arrivals taken midway
between early and late as the port skew limit reads them. The figures of each
run are in its run record. In run p17 (release 1.1), ``core_clk`` reached
its 9,175 register clock pins with a mean of 362.0 ps and a spread of 123.8 ps
at SS on the final database, 219.9 ps with the SRAMs, whose clocks came 52.9
to 109.6 ps ahead of their earliest launching registers. The port registers
lay at most 41.2 ps from the mean at SS, 31.0 ps at TT and 25.5 ps at FF. The
global-route step moved 7 pins on 3 nets, the worst clock pin read 38.9 ps at
TT on global-route parasitics and 43.2 ps routed, and the ECO's clock step
inserted nothing.

Scan
----

There are 8 scan chains. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``pclk`` flops, so no chain crosses a domain and no lockup latch is needed.
Flops are swapped to ``SDFH`` after the floorplan and stitched in placement
order after global placement by the project's own OpenDB script. The flops of
each clock net stay together in a chain, because the tree balances a gated
net's flops among themselves and each hop between two nets needs hold buffers. ``SDFH`` has
only a QN output, so each chain inverts at every stage, and the scan shift
simulation expects that.

The plan's register list gives about 7,100 flops on ``clk``: 2,320 in write
buffers, 1,296 in bank write registers, 1,408 of per-descriptor state, 948 in
the east output registers and about 1,100 elsewhere. Split evenly, chains 0 to
6 hold about 1,015 flops each, which takes about 10 us to shift at 100 MHz.
Chain 7 holds about 220 ``pclk`` flops. These counts were the plan's estimate
before the first synthesis. As built (runs p12 and p14), the block has 9,373 scan flops:
chains 0 to 5 hold 1,310 each, chain 6 holds 1,309 and chain 7 holds 204
``pclk`` flops, so a shift of the longest chain takes 13.1 us at 100 MHz.

Floorplan
---------

Outline
~~~~~~~

The macros take 14,220 um2. At an average of 0.12 um2 per cell, 48,000 cells
take about 5,800 um2, an estimate that the first synthesis replaces. At 48%
utilization of macros and cells together, the core needs 20,020 / 0.48 =
41,710 um2. Because the crossbar is wire-bound, the core is 1.2 times as tall
as it is wide, which gives 186.4 x 223.7 um. The core is 186 um wide and 224 um
tall (41,664 um2), with macros at 34% and cells at 14%, rounded to the site
grid of 0.054 x 0.27 um. The outline is fixed at RTL freeze.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west band
     - 0 to 44
     - 0 to 224
     - write port buffers, arbiters and data multiplexers, completion,
       allocator, dispatcher, task intake
   * - vertex field
     - 44 to 147
     - 44 to 224
     - 16 vertex macros in two column pairs of four rows, bank write registers
       and read multiplexers in the two channels
   * - south strip
     - 44 to 147
     - 0 to 44
     - task store pair facing a channel, descriptor table, primitive write
       lanes and retirement control routed east
   * - east band
     - 147 to 186
     - 0 to 224
     - primitive banks as a facing pair, retirement read control, rebase, east
       output registers

Each column pair places the low macro of a bank in the west column (``MY``)
and the high macro in the east column (``R0``), so both face a 14 um channel
with their pins. Even banks lie in column pair A and odd banks in column pair
B, with banks 2k and 2k+1 in row k. A raster beat then reads one row in both
pairs, and each channel sends only 128 bits east. The four macro rows are 42 um
tall with gaps of about 3 um. The gaps are routing channels on M2 and M4 and
hold no cells. Every macro keeps a 2 um halo, and the hold buffering that the
macro inputs need (about 55 ps after derate) is placed in the channels. The
two rows of primitive banks stand 2 um apart, one halo each, because with the
rows abutting, the lowest read data pin of an upper bank lies at the lower
bank's obstruction and the detailed route kept an M4 spacing violation there
(run p7). The bank map gives every macro origin.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - groups, in order
     - pins
     - layers
   * - west
     - write and completion port p together, port 0 at the north end, then
       task and launch at the south end beside the task store
     - 1,484
     - M4 and M6
   * - east
     - raster vertex centered, raster primitive beside the primitive banks
     - 320
     - M4 and M6
   * - north
     - APB, clocks, resets, scan
     - 103
     - M5

On the west edge, each port group (142 write and 23 completion pins) takes
about 16 um, and the task and launch group (164 pins) takes about the same. With
the pins split evenly between M4 and M6 at three tracks apart (0.144 um on M4
and 0.192 um on M6), the whole edge needs 742 x 0.192 = 142 um of its 224 um.
The east and north edges use a small part of their length.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails along the standard cell rows, M5 straps (0.12 um
at a 5.4 um pitch) and M6 straps (0.288 um at a 21.6 um pitch) over the whole
core, and M7 straps (0.544 um, one VDD and one VSS every 10.8 um), which are the
block's supply pins. M8 and M9 stay free for the chip's grid. Each macro has a
grid of its own over its footprint and halo: M5 straps of 0.216 um at a
2.16 um pitch on its M4 supply pins, and M6 straps at a 10.8 um pitch (2.7 um
on the 6 um tall descriptor macros), joined to the M7 straps that cross it.
With only the core's thin M5 straps, up to 11 um from an M6 strap, the routed
block of run p7 read 14 to 39 mV of static drop at the macros against the
15.75 mV limit (see IR budget). The two descriptor macros are centred on feed
rows of the chip's M8 straps, since only one M7 strap of each net crosses them.

M6 crossing budget
~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, and M5 and M7 run vertically, so M6 is the only
layer that carries west-to-east wires across a macro column (D8). The 168 um
of macro height give 2,625 M6 tracks at a 64 nm pitch. A bank write bus has 128
data, 8 row and 1 enable wires (137), and each channel sends 128 read data bits
east and takes about 11 read request wires from the east. The primitive write
lanes and the retirement control run through the south strip and do not cross
the field.

.. list-table::
   :header-rows: 1

   * - macro column
     - write buses
     - read data and requests
     - other
     - total
   * - A west
     - 1,096 (banks 0 to 7)
     - 0
     - about 10
     - about 1,110
   * - A east
     - 548 (odd banks)
     - 128 + 11
     - about 10
     - about 700
   * - B west
     - 548 (odd banks)
     - 128 + 11
     - about 10
     - about 700
   * - B east
     - 0
     - 256 + 22
     - about 10
     - about 290

The worst column uses 42% of the raw tracks. The sparse field straps take
about 96 tracks (12 per VDD and VSS pair); the macros' own M6 straps at a
10.8 um pitch add about 16 pairs per column, some 190 tracks, which the global
route of each run counts (runs p8 on). Without them, the router's stock layer
adjustment of 0.25 leaves (2,625 - 96) x 0.75 = 1,897 tracks, of which the worst
column uses 59%. With the stock 5.4 um strap pitch over the field the figure
would be 66%. A global route at the floorplan stage confirms the crossing
before placement work goes on, and its congestion map is kept with the run
records.

IR budget
~~~~~~~~~

The static drop limit is 2.5% per rail at the slow corner, 15.75 mV at 0.63 V.
It applies to the drop within the block below its M7 pins. The chip grid above
them is budgeted at chip level (D10). The analysis feeds each net at the
crossings of the M7 pins with the chip's M8 straps, at the strap pitch that the
Vanth-MWL integration notes state.

.. list-table::
   :header-rows: 1

   * - load
     - count
     - power each (mW)
     - power (mW)
     - current at 0.63 V (mA)
   * - ``fakeram_256x64``
     - 18
     - 3
     - 54
     - 85.7
   * - ``fakeram7_256x32``
     - 4
     - 3
     - 12
     - 19.0
   * - ``fakeram7_64x28``
     - 2
     - 1
     - 2
     - 3.2
   * - macros in all
     - 24
     -
     - 68
     - 107.9

The macros alone draw 1.63 W/mm2 over the core, and 48 mW of it lies in the
vertex field. The sign-off adds these figures to the macros' own Liberty power,
so the analysis is conservative by that amount. The standard cells add their
Liberty power at the activity of the sustained workload run. With 17 M7 strap
pairs and the 20 um chip strap pitch, each net has 17 x 11 = 187 feed points,
which carry about 0.58 mA each for the macros.

Port timing budgets
-------------------

Each interface's external delay applies to its ports in both directions. What
is left of the period, after the external delay and 30 ps of setup
uncertainty, is the budget inside the block. Budgets count from the mean clock
arrival at the block's registers, the reference of the Vanth-MWL integration
notes (Clocks), for inputs and outputs alike.

.. list-table::
   :header-rows: 1

   * - ports
     - period (ps)
     - external delay (ps)
     - budget inside (ps)
   * - ``wr_``, ``cpl_``
     - 1,250
     - 600
     - 620
   * - ``task_``
     - 1,250
     - 500
     - 720
   * - ``launch_``
     - 1,250
     - 560
     - 660
   * - ``ras_``
     - 1,250
     - 440
     - 780
   * - APB
     - 10,000
     - 4,000
     - 5,970
   * - every port in scan shift
     - 10,000
     - 4,000
     - 5,970

Every port is driven by a flop, or feeds one through no more logic than its
budget leaves room for. The raster readies have the most logic behind them,
because each steers its stream's read request. Minimum delays are 0, so each
input path must be longer than the capturing flop's clock arrival after the
reference, plus its hold time and 10 ps, and the flow meets this with hold
buffering at the port registers. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs load 5 fF.

Flow margins
------------

The flow repairs each stage on its own estimate of the wires, so it keeps
margins that the extracted wires of a routed run used up. Sign-off itself has
no margin beyond the specification's derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - margin
     - placement
     - tree stage
     - global route
     - ECO on extracted wires
     - derived from
   * - setup
     - 35 ps
     - 35 ps
     - 35 ps
     - 8 ps
     - run p8's worst endpoint lost 31.4 ps from global route to the
       extracted wires (-4.7 to -36.1 ps); the ECO's worst loss of setup in
       run p14, among its endpoints under 30 ps, was 7.5 ps at SS
   * - hold
     -
     - 10 ps
     - 10 ps
     - 6 ps
     - at the ECO, the worst loss of hold in run p14 among the endpoints it
       estimated under 15 ps was 5.9 ps at FF; on run p14, 10 ps covered 99.4% of the endpoints within 30 ps of the
       global route's target at FF against the routed extraction (99% at
       9.0 ps, 99.9% at 14.5 ps, run p15); the tree stage's estimate puts
       the capture clock up to 49 ps late at FF, so its margin only decides
       how much of the repair is done before global route
   * - slew and capacitance
     - 10%
     -
     - 20%, and again on the final guides
     - 5%
     - run p7's drivers met 320 ps on estimates where their loads reached
       350 ps routed; run p8's last incremental routes detoured nets after
       the repair
   * - clock pin slew
     -
     - 28 ps at TT
     -
     - 50 ps at TT
     - the specification's 60 ps at TT; run p11's routed tree had 5 register
       clock pins at 62.751 ps, 45 um from their leaf buffer, where the tree
       stage's estimate had stayed under 45 ps

The ECO stage repairs on the extracted wires of the routed database, legalizes
only its new and resized cells, and routes again only the nets on those cells.
A route of the changed nets alone stopped on a pin without access point
(DRT-1231) on unchanged registers in run p11, because a kept wire ended on a
pin at the edge of a router worker (run p15). The stage therefore also routes
again every unchanged net whose wire meets one of its own pins across a
global-route cell edge, about 670 nets of run p14. A route that still stops is
retried twice after the wires of the named cell's nets are destroyed, and then
once with every net routed again, and the ECO record says which ran. The
slew margin of 5% covers only the nets that are routed again, since the kept
wires do not change.

The margins at global route were measured per endpoint on run p14 against its
routed extraction (run p15). The routed tree reached the clock pins about 20 ps
earlier at FF than the global route's estimate, for launch and capture alike,
and the tails come from the data paths. The setup margin of 35 ps covered 98.4%
of the endpoints within 150 ps at SS (99% needs 38.2 ps), and the ECO repairs
the rest on the extracted wires.

ECO
---

Layout revision 2 (release 1.2) changes release 1.1's layout in two places
of the interface specification: a primitive write with ``wr_addr[10:8]`` not
0 is dropped, and ID reads 0x4D574C02. The base is release 1.1's final
database exactly, rebuilt by ``make base`` from the frozen flow. The figures
below were timed with OpenSTA by ``eco/study.tcl`` (``make rev2-study``), one
corner a session, on run p19's base (run p17's hashes) and its extracted
parasitics, at SS for setup and FF for hold, with ``constraints/func.sdc``.
The routed revision 2 of run p21 was timed by the same script and by
sign-off, and its worst changed or tapped path has 238.6 ps of slack at SS and
16.3 ps at FF.

ID
~~

The ID word's bits 0 and 1 are the next values of the ``prdata[0]`` and
``prdata[1]`` registers at (21.2, 229.2) and (18.5, 227.9). Bit 0 loses the
ID term and bit 1 gains it, with four spare gates of cluster 18, about 10 um
away: INVx1 (ID word selected, from the net that is high for every other
address), AOI21x1 and INVx2 (``prdata[1]``), and AO22x1 (``prdata[0]``). The
path is in the APB clock (10 ns). The registers' D pins have 5,331 ps and
5,477 ps of setup slack at SS and 36.6 ps and 27.0 ps of hold slack at FF
before the change, so the two gates added in front of each keep both well
above the ECO stage's margins (8 ps of setup, 6 ps of hold).

Dropped writes
~~~~~~~~~~~~~~

A lane register of the write crossbar is loaded from the port that holds its
grant. The drop keeps the register empty when that port's head has
``wr_addr[10:8]`` not 0. The write still waits for its lane grants and leaves
its port buffer as a correct write does, so neither the arbiters nor the
port buffers change. The netlist holds only inverted grant terms
(!(grant and request)) per port and lane, so each of the 32 port-and-lane
terms needs a NOR-type gate (NOR2x1, or OAI21x1 with one input tied high):
at least 52 such spares for a per-lane form, or 32 AO22x1 and AOI22x1 for an
8:1 select of the port's address check. A cluster holds two of either kind,
so 16 to 26 clusters are needed. Within 50 um of the lane logic (x 16 to 27
um, y 125 to 146 um) there are eight clusters (8 to 15). The drop is
therefore an all-layer part: 36 new cells in free filler sites next to the
lane logic (eight AND3x4 address checks, and per lane four OAI22x1, two
NOR2x1 and an AND3x1 that gates the lane request), with no base cell moved
or resized. Each address check drives one OAI22x1 input in each of the four
lanes over up to 60 um of wire: run p20's trial route with AND3x1 there gave
up to 0.360 ns of slew at the OAI22x1 inputs of ports 0 and 1 against the
0.32 ns limit, and the same parasitics with AND3x4 give at most 0.131 ns
(OpenSTA at SS with ``constraints/func.sdc``).

The lane valid registers' D pins have 509.1 to 624.4 ps of setup slack at SS
(lanes 0 to 3) and at least 79.4 ps of hold slack at FF. Of the 63 nets that
the change taps, the worst path through any has 245.0 ps of setup slack at SS
(through ``_23428_``) and 9.5 ps of hold slack at FF (through ``_04916_``).
A spare input and its wire only slow a tapped net, which takes setup slack
from the paths through it and adds hold slack. The ``head_addr[10:8]``
registers (x 12 to 25 um, y 125 to 190 um) launch from the clock edge, and
three levels of gates and up to 70 um of wire take about 100 ps (an estimate),
inside the lane registers' slack after the 35 ps lost from global route to
extraction. None of the tapped nets is on run p17's worst paths: the worst SS
path (+10.6 ps) is ``head_desc[2]`` into ``u_apb_regs.error_flags[2]``, and
``wr_valid[6]`` into the ``g_port[6]`` head clock gate has +24.2 ps.

The ECO stage (``make rev2``) maps the change by function, uses the spares,
places the new cells, routes only the changed nets in a scratch session in
which every other net's wiring, patches included, is special wiring, splices
the changed nets' wiring back into the base DEF, and checks that no other
net's wiring changed. Its record and results are in runs p18 and p19. In run
p18 the held wiring kept only each net's last shape (run p19, Cause of the
ECO route's faults); with all of it held, the route of run p19 stopped at 7
M2 shorts at the new cells, whose pins lie under held M2 wires that the base
ran over filler sites. Run p20 places each new cell where no held net has
M1 (over fillers), V1 or M2 wiring within a spacing of it. The router
checks no corner spacing against special wiring (design review D41), so the
stage then finds each convex corner of a changed net that stands within the
layer's corner spacing (0.02 um on M2 and M3, 0.04 um on M4 to M7) of another
net's corner in both axes. It extends the changed line end along the axis of
the smaller gap until it overlaps the other shape by half the layer's width,
so the pair becomes a parallel run at the spacing across. A patch stands only
if it adds no short, keeps the spacing beside and diagonal to it and the
end-to-end spacing in front of it, and makes no new corner fault. A net that
no patch can mend is routed again with a block on its own track over the held
line end's zone, and the next round patches again. The stage fails if a fault
is left after four rounds or on the finished database.

Model checking
--------------

The message protocol and the write, completion and retirement pipeline are
checked with Rumur. ``make -C model`` builds and runs them, outside CI, with
three threads unless ``THREADS`` is given. The times below are with two
threads. Each configuration in the first table must pass, and each variant in
the second table must give a counterexample.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time (s)
   * - protocol
     - two cores on one port, one slot each, 3 descriptors, vertex ring of 3,
       primitive ring of 2 rows of 2, with liveness
     - 3,374,496
     - 34
   * - pipeline
     - 2 ports, 3 cores (two on port 0), 2 banks, 2 workgroups, buffer of 2,
       east entries of 3, with both bounds
     - 1,118,228
     - 68
   * - pipeline, liveness
     - as above without rewrites and bounds, with liveness
     - 126,762
     - 24
   * - pipeline, three workgroups
     - as above with 3 workgroups, without rewrites, empty workgroups, row
       writes, bounds and liveness
     - 2,428,308
     - 165

The protocol model has the block, two cores on one write port and raster as
separate processes that exchange launch, write, completion and beat messages
through channels of one or two entries. A message that its receiver does not
expect in its state is an error. It checks that a descriptor, a slot and every
ring word have one owner, that raster receives each workgroup's vertices and primitives in
launch order with correct positions, rebase and last flags, that no workgroup
is marked done or freed before its writes have reached the ring, that a core
reset leaves nothing behind, and that from every state all workgroups can
retire. It frees a workgroup when raster has taken its last beats, later than
the design does. A beat carries its data once it has been read, so the earlier
free cannot change what raster receives, and the pipeline model checks the
design's own rule. The protocol model leaves out the task intake, the control
crossing, the error handling, and primitives with more than one index.

The pipeline model takes one rule per clock edge with the inputs of the cycle.
It has the port buffers, bank write registers with raster read priority and
round-robin arbiters in which held ports go first, the holding registers with
their one-edge descriptor check and registered ``wr_ready`` and ``cpl_ready``,
the done rule with its look-ahead, the done bits, the read request with the
bypass for the oldest workgroup, macro and east registers, and freeing at the
last read. It checks that raster never reads a word before its last write has
reached the macro (D1), that no write reaches space that its workgroup no
longer owns, that nothing overflows, that words are read in order with correct
last flags, that the done bit follows a completion within 5 edges, and that the
first beat follows the completion by at most 5 edges in the uncontended case.
That case includes a completion that shares its edge with a write of its port,
and it requires that no other completion is held. The two banks stand for both
rings. A word write asks for one bank and a row write for both lanes, as a
quad-row write does. Each workgroup owns one row and is read one word per
cycle. A launch takes effect between two edges, so a new owner can write sooner
after a free than the design allows. The descriptor table port, the launch
path, the separate primitive stream, the one-per-cycle done bus and the
coupling of ``cpl_ready`` to buffer room are left out. The three-workgroup run
is cut down to finish within five minutes. It leaves out words written twice,
empty workgroups, row writes, the two bounds and the liveness check, which the
two-workgroup runs cover.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - result
   * - buffer only
     - done bit waits only for the port buffer
     - raster reads a stale word with three workgroups on one bank
   * - writes while held
     - ``wr_ready`` stays high while a completion is held
     - the completion waits for the partner core's writes, and the first beat
       misses its bound (D2)
   * - retire in 4
     - latency bound 4 edges
     - fails, so 5 edges is exact
   * - hold in 3
     - done bound 4 edges after the completion edge
     - fails, so 5 edges is the model's worst case
   * - bank order
     - writes of one port must reach all banks in order
     - fails, so order holds only within a bank
   * - cores keep work
     - cores keep running through a core reset
     - a launch reaches a core that is still busy (D7)
   * - done early
     - done bit ignores the port buffer
     - a write lands after its workgroup was marked done
   * - no look-ahead
     - done bit waits until no bank write register holds a word of the port
     - the first beat misses the bound of 5 edges after a completion that
       shares its edge with the last write
   * - no bypass
     - the read request waits for the registered done bit
     - the first beat misses the bound of 5 edges
   * - late in 4
     - latency bound 4 edges, timing only completions that share their edge
       with a write of their port
     - fails, so such a completion also reaches the bound of 5 edges

The checks found no fault in the plan as written. In the pipeline model a freed
workgroup's space is allocated and written again while its beats still wait in
the east registers, and no stale or overwritten word was read. The buffer-only
variant shows that a bank write register that raster keeps from its macro must
count in the done rule even when the completion does not share a cycle with a
write, because the vertex stream can read one bank pair on several consecutive
edges. The bank order variant showed that writes of one port can reach
different banks out of order, so only writes to one word are ordered. The
look-ahead and bypass variants show that each of the two is needed for the
bound of 5 edges once the last write may share the completion's edge. The bench
runs below carry the counterexamples.

.. list-table::
   :header-rows: 1

   * - case
     - bench run
   * - buffer only, done early
     - ``order``: each completion shares its cycle with its last write, which
       is the first word that retirement reads, while other ports crowd the
       same banks
   * - writes while held, hold in 3
     - ``pair``: one core of a pair streams 160 writes while the other
       completes the head, with the retirement latency bounded
   * - retire in 4, no bypass
     - ``latency``: 21 measured retirements, figure ``retire_latency_cycles``
   * - no look-ahead, late in 4
     - ``latency``: eight of its retirements have the completion in the cycle
       of the last write or one cycle after it
   * - bank order
     - ``conflict``: same-port rewrites of one word under raster priority must
       land in order
   * - cores keep work
     - ``core_reset``: the bench's cores drop their work at the reset and the
       streams are checked after it
   * - empty workgroup between two others
     - ``random``: unless a run asks for full counts, the core model completes
       8% of workgroups with no vertices and 8% with no primitives
   * - completion beside a stalled last write
     - ``conflict``: port 0 is full behind six ports on bank 2 while raster
       reads the same bank pair, and core 0 offers its last write together
       with its completion. Both must be taken at one edge, and raster must
       read the new word. Every run checks that ``cpl_ready[p]`` is never high
       while ``wr_ready[p]`` is low
   * - last write in the completion's cycle or one cycle earlier
     - ``latency``: eight retirements in an idle block, half with one vertex
       and half with several, counted in ``retire_latency_cycles`` against
       the bound of 5 edges
   * - completion with its port drained while raster streams
     - ``latency``: four younger workgroups complete while an older one of
       64 vertices streams, each at another phase of the stream's walk over
       the bank pairs, on a port that was the last to write every bank.
       ``cpl_ready[p]`` and ``wr_ready[p]`` must be low at the first two
       edges after the handshake and high at the third
   * - retirements inside a launch burst
     - ``burst``: a task of 24 workgroups launches while forty older ones
       retire about one every four cycles, and six shorter bursts run while
       eight older ones retire. All are counted in ``launch_bubbles`` against
       the bound of 0. ``WAIT_COUNT`` is checked against a launch that waits
       for vertex ring space
   * - workgroups with a zero count
     - ``errors``, after the error cases (also ``+test=cull`` alone): workgroups with 32 and 0, 64 and 126, 0 and 5, and 0 and 0
       vertices and primitives. Only the second sends beats, on both streams,
       and only the third sets ``CPL_COUNT``. Both rings and all 64
       descriptors can then be reserved at once
   * - reset of the other domain
     - ``core_reset`` with a 5 ns ``rst_n`` pulse between two ``pclk`` edges,
       and ``apb_reset`` with ``presetn`` falling 50 ps before a ``clk`` edge,
       both in mid-traffic. The control set in use afterwards must be the
       programmed one, ``task_ready`` must rise within 16 ``pclk`` and 16
       ``clk`` cycles, every workgroup must retire in order with all 64
       descriptors free afterwards, and accesses in the first cycle after
       the reset must be taken

The writer had to decide the following points, which this document now states.

- The done condition is evaluated on the state before the edge, so the write
  taken at the completion's own edge counts. A bank write register that writes
  its macro at that edge counts as written.
- Only the head of a port buffer asks for a bank, and a bank write register
  takes a new word at the edge it writes its macro.
- The read request counts the beat that raster takes at the same edge as room.
- A workgroup's space and descriptor are freed at the edge of its last macro
  read on the later stream, one workgroup per cycle in launch order, so beats
  of a freed workgroup may still be in the east registers.
- A workgroup with no beat on a stream costs that stream one idle cycle and
  is passed in order. Since raster pairs the streams by their last flags, a
  count of 0 on either stream empties the workgroup on both. A first draft of
  the model made the next workgroup's beats wait until the empty one was
  freed, and the order check caught it.
- A core raises ``cpl_valid`` no earlier than the cycle of its last write
  handshake.
- The rule that the vertex stream runs at most one workgroup ahead applies to
  the read pointers, so the east registers may still hold beats of an earlier
  workgroup. The primitive stream never reads ahead of the vertex stream.
