Vanth-MWL interface specification
=================================

Vanth-MWL takes mesh-shader tasks from the task port, launches one workgroup
per cycle to sixteen shader cores, collects the vertices and primitives that
the cores write into two rings, and streams each workgroup's output to the
raster setup unit in submission order. This document gives everything that is
seen at the ports and registers. The bench and the reference model are written
from it.

All ports are synchronous to ``clk`` except the APB3 group, which is
synchronous to ``pclk``. Every valid/ready pair transfers at a rising edge where
both are high. A valid, once raised, is held with its data until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``task_valid``, ``task_ready``
     - in, out
     - 1, 1
     - clk
     - task handshake
   * - ``task_data``
     - in
     - 64
     - clk
     - task word
   * - ``launch_valid``, ``launch_ready``
     - out, in
     - 1, 1
     - clk
     - launch handshake
   * - ``launch_data``
     - out
     - 96
     - clk
     - launch word
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 8, 8
     - clk
     - write handshake, bit p for write port p
   * - ``wr_prim``
     - in
     - 8
     - clk
     - 1 for a primitive write, 0 for a vertex write
   * - ``wr_addr``
     - in
     - 88
     - clk
     - 11 bits per port, port p in bits ``11p+10:11p``
   * - ``wr_data``
     - in
     - 1024
     - clk
     - 128 bits per port, port p in bits ``128p+127:128p``
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 8, 8
     - clk
     - completion handshake, bit p for completion port p
   * - ``cpl_desc``
     - in
     - 48
     - clk
     - descriptor index, 6 bits per port
   * - ``cpl_vcount``
     - in
     - 56
     - clk
     - vertices written, 7 bits per port (0 to 64)
   * - ``cpl_pcount``
     - in
     - 64
     - clk
     - primitives written, 8 bits per port (0 to 128)
   * - ``ras_vtx_valid``, ``ras_vtx_ready``
     - out, in
     - 1, 1
     - clk
     - raster vertex handshake
   * - ``ras_vtx_data``
     - out
     - 256
     - clk
     - one vertex, ring words 2v (bits 127:0) and 2v+1 (bits 255:128)
   * - ``ras_vtx_pos``
     - out
     - 10
     - clk
     - ring position v of the vertex
   * - ``ras_vtx_last``
     - out
     - 1
     - clk
     - last vertex of its workgroup
   * - ``ras_prim_valid``, ``ras_prim_ready``
     - out, in
     - 1, 1
     - clk
     - raster primitive handshake
   * - ``ras_prim_data``
     - out
     - 48
     - clk
     - rebased primitive
   * - ``ras_prim_last``
     - out
     - 1
     - clk
     - last primitive of its workgroup
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1, 1, 1
     - pclk
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``pwdata``, ``prdata``
     - in, out
     - 32, 32
     - pclk
     - APB3 data
   * - ``pready``, ``pslverr``
     - out
     - 1, 1
     - pclk
     - APB3 response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and scan mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

Write port p and completion port p serve cores 2p and 2p+1.

Word formats
------------

Task word (``task_data``)

=========  ===================================================
bits       field
=========  ===================================================
31:0       task argument
43:32      workgroup count less one (1 to 4,096 workgroups)
50:44      maximum vertices per workgroup, 1 to 64
58:51      maximum primitives per workgroup, 1 to 128
63:59      reserved, ignored
=========  ===================================================

Launch word (``launch_data``)

=========  ===================================================
bits       field
=========  ===================================================
31:0       task argument
43:32      workgroup index within the task
49:44      descriptor index
53:50      core
55:54      slot
65:56      vertex base, a ring position (0 to 1,023)
75:66      primitive base, an entry index, a multiple of 4
82:76      maximum vertices
90:83      maximum primitives
95:91      zero
=========  ===================================================

Primitive ring entry, as written by a core

=========  ===================================================
bits       field
=========  ===================================================
5:0        first vertex, local index within the workgroup
11:6       second vertex, local index
17:12      third vertex, local index
31:18      attributes
=========  ===================================================

Raster primitive (``ras_prim_data``)

=========  ===================================================
bits       field
=========  ===================================================
9:0        first vertex, ring position
19:10      second vertex, ring position
29:20      third vertex, ring position
43:30      attributes
47:44      core that produced the workgroup
=========  ===================================================

A ring position is the workgroup's vertex base plus the local index, modulo
1,024. The rebase is done for every index, including indices at or above the
workgroup's vertex count.

Rings and writes
----------------

The vertex ring holds 1,024 vertices of 32 bytes, as 2,048 words of 128 bits.
Vertex v is words 2v and 2v+1. A vertex write (``wr_prim`` = 0) carries one
word, and ``wr_addr`` is its 11-bit word address. The primitive ring holds 1,024
entries of 32 bits, grouped in 256 quad rows. A primitive write (``wr_prim`` = 1)
carries the quad row in ``wr_addr[7:0]`` and its four entries, entry 4r+k in
``wr_data`` bits ``32k+31:32k``. Bits 10:8 of ``wr_addr`` must be 0 on a
primitive write. A primitive write with any of them set is dropped, as given
under Protocol errors. A core writes only inside the space that its launch
reserved, and a write has no response other than its handshake.

``wr_ready[p]`` is registered. With no completion held on port p and no bank
conflict, port p takes one write every cycle. A write accepted at edge 0 is in
the port buffer after that edge, is granted its bank and loaded into the bank
write register at edge 1 at the earliest, and is written into the macro at edge
2 at the earliest. Raster reads take priority, so a write waits in its bank
write register while raster reads that bank. Two writes from one port to the
same word reach the macro in the order they were accepted, so the later value is
the one read. Writes from one port to different banks can reach their macros in
either order. A dropped primitive write is granted its four lanes and leaves the
port buffer at the same edges as a correct write, but no lane register is loaded
with it, so it reaches no macro and the word keeps its previous value.

Launch
------

The task store queues up to 512 tasks. ``task_ready`` is registered and is low
while the store is full, during a core reset, and after a reset until the first
control transfer from the APB domain has arrived. It can also be low for single
cycles, never two in a row, while launches read the store. The count of 512 takes
in every task that the intake holds, and the task that the expander is working on
comes on top, so with launches stopped the port takes 513 tasks. A task with a bad
field is dropped as it enters the store, also while launches are stopped, and sets
TASK_FIELD.

Each task expands into ``count + 1`` workgroups with indices 0 upwards. The
block launches at most one workgroup per cycle, in task order and index order,
with no idle cycle between the last workgroup of one task and the first of the
next. A workgroup launches when every one of these holds:

- ``CTRL.ENABLE`` is 1 and the first control transfer after reset has arrived;
- the vertex ring has at least the task's maximum vertices free;
- the primitive ring has at least ``ceil(maximum primitives / 4)`` quad rows free;
- fewer than 64 workgroups are in flight;
- some core enabled in ``CORE_ENABLE`` has a free slot numbered below ``SLOT_LIMIT``;
- the launch output has room.

Ring space is reserved from a head pointer in each ring, modulo the ring size,
so a workgroup's space can wrap from the end of a ring to its start. The vertex
base is the vertex head, and the primitive base is four times the primitive
head. Descriptor indices are given in launch order, modulo 64.

The core is chosen round robin. A pointer starts at core 0 after a core reset.
The chosen core is the first core, from the pointer upwards modulo 16, that is
enabled and has a free slot below the limit. After each launch the pointer
moves to the chosen core plus one. The slot is the lowest-numbered free slot of
that core below the limit. A slot is busy from its launch until one edge after
its completion is accepted, so a slot freed by a completion accepted at an edge
can be loaded into the launch output again at the second edge after it. Core
eligibility is registered one cycle ahead of the choice.

After a core reset the ring heads and the descriptor numbering start at 0, so the
first launch carries vertex base 0, primitive base 0 and descriptor 0.

The launch output is a register with a two-entry skid. ``launch_valid`` is low
only when no launch is waiting. A burst of workgroups with free resources and
``launch_ready`` high leaves no idle launch cycle, also while earlier
workgroups retire.

Completion and retirement
-------------------------

A core reports a finished workgroup on its completion port with the descriptor
index and the vertex and primitive counts that it wrote. The workgroup's
vertices are ring positions ``base`` to ``base + vcount - 1`` and its
primitives are entries ``pbase`` to ``pbase + pcount - 1``, all modulo the ring
size. A completion may share its cycle with the workgroup's last write on the
same port, and that write then counts as earlier. A core must not raise
``cpl_valid`` before the cycle in which it offers its last write.

Each completion port has a one-entry holding register. ``cpl_ready[p]`` is
registered and is high while the holding register is free and the port's write
buffer has room for one more write, so a completion offered with its last write
is always accepted together with it. While a completion is held,
``wr_ready[p]`` is low, and port p goes first in every bank and lane arbiter, so
that its remaining writes drain within about the buffer depth. The completion
is checked against the descriptors in the cycle after its handshake. From the
next edge on, the workgroup is marked done at the first edge at which every
write accepted on port p up to the completion's edge has left the port buffer
and is either in its macro or written into it at that edge, and the holding
register is freed at the same edge. A dropped primitive write counts as done
once it has left the port buffer. A completion with no write of its port
left in the block is marked done two edges after its handshake at the
earliest, and ``cpl_ready[p]`` and ``wr_ready[p]`` are high again for the edge
after that.
At most one workgroup is marked done per cycle. The oldest workgroup's
completion goes first, and other completions that become ready in the same
cycle are served round robin.

Workgroups retire in launch order. When the oldest workgroup is done, its
vertices are sent on the raster vertex stream and its primitives on the raster
primitive stream, each in ascending order. ``ras_vtx_last`` and
``ras_prim_last`` mark the last beat of the workgroup on each stream, and raster
pairs the two streams by them. A workgroup whose vertex count or primitive count
is 0 after clamping is empty and sends no beat on either stream. It retires in
its turn like any other. The vertex stream may run at most one workgroup ahead
of the primitive stream, and the primitive stream never runs ahead of the vertex
stream. When the last ring read of a workgroup has been issued on both streams,
its ring space and descriptor are freed, while up to six of its beats can still
be in the output registers. Each stream checks its own count against the
workgroup's maximum, clamps it and sets CPL_COUNT when it starts or passes the
workgroup. The vertex stream also sets CPL_COUNT for a vertex count of 0 with
primitives.

Timing figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - retirement latency
     - edges from the completion handshake of the oldest workgroup to the
       handshake of its first vertex beat, when every write that its port took
       before the completion's cycle is already in the macros, or has left the
       port buffer if it is a dropped primitive write, no other
       completion is held or taken in that cycle, no other workgroup is
       streaming and ``ras_vtx_ready`` is high. The port may take one more
       write, normally the workgroup's last, in the completion's cycle.
     - at most 5
   * - drain
     - cycles from the first beat of a workgroup of 64 vertices and 126
       primitives on either raster stream to its last beat, inclusive, with
       both readys high and no other workgroup on either stream
     - at most 126
   * - launch bubbles
     - idle launch cycles between the first and last launch of a burst of
       queued workgroups with free resources and ``launch_ready`` high, with or
       without retirements during the burst
     - 0
   * - write rate
     - writes per cycle on one port to free banks
     - 1

Each raster stream carries one beat per cycle while the next workgroup is done,
with no idle cycle between workgroups of eight beats or more on that stream.
Without contention, a stream runs on without an idle cycle when the next
workgroup's completion was taken at least five edges before the current
workgroup's last beat. A vertex stream that waits for the primitive stream starts
its next workgroup at most three cycles after the rule of one workgroup ahead
allows it. An empty workgroup may add one idle cycle to each stream. A run of
done workgroups of one beat takes at most two cycles per workgroup, plus two.

Protocol errors
---------------

Errors set a sticky bit in ``ERROR`` and are otherwise handled as below.

=====  ==============  =========================================================
bit    name            cause and handling
=====  ==============  =========================================================
0      TASK_FIELD      maximum vertices outside 1 to 64 or maximum primitives
                       outside 1 to 128; the task is dropped
1      CPL_DESC        a completion names a descriptor that is not in flight,
                       is already complete, or belongs to a core that the port
                       does not serve; the completion is accepted and ignored
2      CPL_COUNT       a count above the workgroup's maximum, or a vertex count
                       of 0 with a primitive count above 0; a count above the
                       maximum is clamped to it, and a workgroup with either
                       count at 0 sends nothing
3      WR_ADDR         a primitive write with ``wr_addr[10:8]`` not 0; the
                       write is accepted, waits for its lane grants and leaves
                       the port buffer as usual, and writes no primitive bank.
                       The rows that it named keep what the ring held
=====  ==============  =========================================================

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two ports write one ring word, in one cycle or in nearby cycles
     - the order is free and the word holds one of the values; a correct core
       never does this, since space belongs to one workgroup. When one of the
       writes is a dropped primitive write, the word holds the value of the
       correct write in any order
   * - two ports write one bank in one cycle
     - both are written, the bank's round-robin arbiter decides the order; a
       dropped primitive write takes its grant in that order and writes nothing
   * - a write and a raster read on one bank in one cycle
     - the read goes first and the write waits in the bank write register
   * - a write to a word that raster is reading
     - the order is free; a correct core never writes space of a done workgroup
   * - two primitive lanes of one write with different bank conflicts
     - each lane is written when its bank is free; the write leaves the port
       buffer when all four are written. A dropped write leaves when all four
       lanes are granted and writes none of them
   * - a completion and the last write on the same port in one cycle
     - the write counts as earlier and is in the ring before the workgroup
       is read. A dropped last write counts as earlier as well, the workgroup
       is marked done once it has left the port buffer, and the rows that it
       named keep what the ring held
   * - completions on several ports in one cycle
     - each is handled on its own port; the workgroups still retire in launch
       order
   * - two completions of one descriptor
     - the first is taken and the second sets CPL_DESC and is ignored
   * - a completion on a port that does not serve the descriptor's core
     - sets CPL_DESC and is ignored
   * - a launch and a control write that disables the chosen core
     - the order is free; the launch uses the old or the new enables
   * - a control write during a core reset
     - the APB register takes it; the core domain receives the whole control
       set once its reset ends
   * - a snapshot request during a core reset
     - it stays pending and is served after the reset ends
   * - an access in the first cycle after a reset ends
     - the ready of that port is low until the port can accept; the transfer
       is not lost

Registers
---------

APB3 accesses complete without wait states except while the APB domain is in
reset. Addresses not listed answer with ``pslverr`` = 1, read 0 and ignore
writes. Writes to read-only registers are ignored without an error. Bits that the
table does not name read 0 and ignore writes.

=======  ===============  ======  ==========  =========================================
offset   name             access  reset       description
=======  ===============  ======  ==========  =========================================
0x000    ID               RO      0x4D574C02  block identifier and layout revision
0x004    CTRL             RW      0x00000001  bit 0 ENABLE, launches allowed
0x008    CORE_ENABLE      RW      0x0000FFFF  bits 15:0, cores that may receive launches
0x00C    SLOT_LIMIT       RW      0x00000004  bits 2:0, slots per core; 0 stops launches,
                                              values above 4 act as 4
0x010    ERROR            RO      0x00000000  bits 3:0, sticky error flags (snapshot)
0x014    ERROR_CLEAR      WO      0x00000000  writing 1 to a bit clears that error flag;
                                              reads 0
0x018    SNAPSHOT         RW      0x00000000  write bit 0 = 1 to request a snapshot; bit 0
                                              reads 1 while the request is pending
0x01C    STATUS           RO      0x00000000  bit 0 idle, bit 1 control received,
                                              bits 12:6 workgroups in flight (snapshot)
0x020    LAUNCH_COUNT     RO      0x00000000  workgroups taken at the launch port since
                                              core reset (snapshot)
0x024    RETIRE_COUNT     RO      0x00000000  workgroups freed since core reset (snapshot)
0x028    WAIT_COUNT       RO      0x00000000  cycles in which a workgroup was ready at the
                                              launch stage and did not launch (snapshot)
=======  ===============  ======  ==========  =========================================

Bits 31:8 of ID read 0x4D574C and identify the block. Bits 7:0 give the layout
revision, which each metal change raises.

=======  ========  ==========
release  revision  ID
=======  ========  ==========
1.0      1         0x4D574C01
1.1      1         0x4D574C01
1.2      2         0x4D574C02
=======  ========  ==========

A write to CTRL, CORE_ENABLE, SLOT_LIMIT or ERROR_CLEAR starts a control
transfer, which carries the whole control set to the core domain by a toggle
handshake. A write made while a transfer is in flight is sent when it ends, so
the core domain always ends with the latest values. ERROR_CLEAR bits
written while a transfer is in flight are added to the next transfer, and are
carried by one transfer only. A control write takes
effect in the core domain within 4 ``pclk`` and 6 ``clk`` cycles after its
APB access completes.

Snapshots have a toggle handshake of their own. A snapshot never overtakes an
ERROR_CLEAR that is waiting to be sent, and can be captured before a CTRL,
CORE_ENABLE or SLOT_LIMIT change that is still in flight. A request made while
one is pending is merged into it. Snapshot registers hold the values captured in
the core domain at one edge of ``clk`` after the request, and STATUS bit 1 is
captured with them. ``SNAPSHOT`` bit 0 falls when they are valid, within 4
``pclk`` and 6 ``clk`` cycles. Idle (``STATUS`` bit 0) means that no task is
queued, no workgroup is in flight and both raster streams are empty. The count
in flight (``STATUS`` bits 12:6) counts workgroups loaded into the launch output
and not yet freed. LAUNCH_COUNT, RETIRE_COUNT, WAIT_COUNT and ``STATUS`` bit 0
lag the rest of ``STATUS`` by one edge of ``clk``.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. During a reset every valid and
ready output of that domain is low, from the edge at which the reset is
asserted.

A core reset alone empties the task store, drops every workgroup in flight,
frees all rings, descriptors and slots, clears the error flags and counters in
the core domain, and returns the core pointer to 0. The APB registers keep their
values, and the snapshot registers keep the last captured values until the next
snapshot. The shader cores must drop their launched work in the same reset,
since the block cannot tell an old write or completion from a new one.

After either reset the two domains restart the handshakes through a
four-phase exchange of down and echo flags, so that no stale toggle is taken for
a transfer.

An APB reset alone returns the APB registers to their reset values and cancels
a pending snapshot. The error flags and counters in the core domain are kept.
Workgroups in flight carry on, but within 2 ``pclk`` and 4 ``clk`` cycles after
``presetn`` falls the core domain stops launching and taking tasks, until the
control set has been sent again.

After either reset ends, the APB domain sends the whole control set, and
reissues a snapshot request that was pending. The core domain launches nothing
and holds ``task_ready`` low until that transfer has arrived.

``pclk`` may stop between APB transfers, and ``clk`` may stop while software uses
APB. APB accesses then still complete without wait states, and a control transfer
or a snapshot waits until both clocks run.

In scan mode (``scan_mode`` = 1) the reset synchronizers pass ``rst_n`` and
``presetn`` straight through. Functional operation needs ``scan_en`` and
``scan_mode`` at 0.
