Vanth-MWL integration notes
===========================

Vanth-MWL is delivered as one hard block, ``vanth_mwl``, for each of the twelve
shader clusters. It sits between the cluster's sixteen shader cores on its west
edge and the raster setup unit on its east edge, and it is programmed over APB3
from the north. These notes list what the chip must provide around it. The
ports, registers and protocol rules are in the Vanth-MWL interface
specification, and the floorplan and budgets behind these figures are in the
Vanth-MWL design specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - relation
     - requirement
   * - ``clk``
     - 800 MHz functional, 100 MHz in scan shift
     - core clock of the cluster
     - must also clock the shader cores' write, completion and launch logic and
       the raster setup unit's input stage
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``
     - no phase relation is assumed, and every crossing is inside the block

The block is timed with 30 ps of setup and 10 ps of hold uncertainty on both
clocks. The external delays that the chip must meet at each interface are the
ones in the port budget table of the design specification, with minimum delays
of 0. Every port is registered inside the block or close to it, so the chip
can place its own registers at the cores and at raster without a pipeline
stage in between as long as the wire delay fits the external budget.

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

``presetn`` may be asserted alone. The block then keeps its work in flight,
returns its registers to their reset values, and resumes launching once the
control set has been sent again.

Scan
----

The block has 8 scan chains with full scan and clock gating.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 6
     - ``clk``
     - about 1,015 flops each (estimate until synthesis)
   * - 7
     - ``pclk``
     - about 220 flops (estimate until synthesis)

In shift mode ``scan_en`` and ``scan_mode`` are both 1 and both clocks run at
100 MHz. In scan mode the reset synchronizers pass ``rst_n`` and ``presetn``
straight through, so the tester controls both resets directly. Every scan
flop has only an inverted output, so each chain inverts at every stage, and
the pattern generator must take the chain's inversion parity from the scan
definition that the flow writes. In functional operation ``scan_en`` and
``scan_mode`` must be tied or driven to 0.

Pins
----

All signal pins are on M4 and M6 on the west and east edges and on M5 on the
north edge. Supply pins are M7 straps over the whole block. M8 and M9 are
free for the chip.

.. list-table::
   :header-rows: 1

   * - edge
     - from north to south, or from west to east on the north edge
   * - west
     - write and completion port 0, then ports 1 to 7, each port's write and
       completion pins together, then the task port and the launch port at the
       south end
   * - east
     - raster primitive stream beside the primitive banks in the north half,
       raster vertex stream centered on the edge
   * - north
     - APB3, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in`` and ``scan_out``

Write port p and completion port p serve shader cores 2p and 2p+1, so the
chip routes each pair of cores to one group of west pins. The exact pin
coordinates are in the LEF view that the build writes.

Power
-----

The block's static IR drop limit of 2.5% per rail (15.75 mV at 0.63 V) covers
only the drop inside the block, from its M7 supply pins down to the cells and
macros. The chip grid above the M7 pins has its own budget at chip level, and
the two drops add. The block analysis feeds each supply net at the points
where the chip's M8 straps cross the block's M7 pins. It assumes M8 straps of
each net every 20 um in y over the whole block, which with the M7 pins every
10.8 um gives 187 feed points per net. The chip grid must cross the block with
M8 straps of each net at a pitch of 20 um or less and connect to every M7 pin
it crosses. The block draws about 108 mA from the macros alone at the slow
corner (68 mW), plus the standard cells' power at the workload activity.

Hand-off
--------

The build writes the block's GDS, LEF, Liberty, netlist, SPEF and SDC views.
The Liberty and every timing figure through an SRAM macro rest on a
typical-only macro model with a 10% derate, so they are estimates.

What the chip team must do
--------------------------

1. Reset the shader cores of the cluster with ``rst_n``, so that their launched
   work is dropped in the same reset.
2. Keep ``clk`` and ``pclk`` running during their resets and for three cycles
   after.
3. Meet the external delays at each interface, with ``clk`` delivered to the
   cores and raster from the same tree as the block.
4. Route write and completion port p to cores 2p and 2p+1.
5. Run M8 straps of each supply net across the block at 20 um or closer,
   connected to every M7 pin they cross, and budget the chip grid's own drop
   at chip level.
6. Drive ``scan_en`` and ``scan_mode`` to 0 in functional operation, and take
   each chain's inversion into account in test patterns.

No register set-up is needed before use, because the block comes out of reset
enabled, with all 16 cores and 4 slots each.
