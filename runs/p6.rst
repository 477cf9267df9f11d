p6: clock tree for global routing
=================================

Run p5 stopped in detailed routing with 5,690 hold buffers in the database.
This run took the same frozen RTL (commit a95fb27) through the clock tree
again, with four changes to the tree stage and one to scan stitching, each
judged on the tree's hold repair and on global routing of the result. Every
step below is a full clock-tree stage on the same placement, at 8 threads.

SRAM clock pins
---------------

The SRAM clock pins were hung on the net feeding the nearest leaf buffer of
the register tree, and the extra buffer and wire made them about 120 ps later
than the leaf registers and 260 ps later than the gated bank registers that
drive their inputs::

     354.05 source latency g_prim[0].u_bank.write_row[3]$_DFF_P_/CLK ^
    -614.61 target latency g_prim[0].u_bank.u_sram.u_macro/clk ^

The stage now traces each SRAM input back to its launching registers and taps
the clock tree at the point whose predicted arrival is 20 ps ahead of the
earliest of them (``build/vanth_mwl/reports/cts_sram_taps.txt``). The 50 ps
SRAM hold time then no longer needs hold buffers. The number of hold buffers
still rose, because the chains were the larger part.

Scan chains
-----------

A count of where the hold buffers end showed that most of them served scan
data inputs (``SI``)::

    7969 hold buffers: 4485 end at SI, 2222 at logic, 974 at D and logic, 245 at D

Chains were ordered by location alone, so neighbouring flops on different
gated clock nets were chained, and each such hop needs the skew between two
subtrees covered. Stitching now keeps the flops of each clock net together,
in loop order, and orders the nets along the loop. The seven core chains grew
from 2,100 to 3,200 um of wire each to 3,400 to 4,600 um.

Global routing of the tree
--------------------------

With placement parasitics the tree met setup and hold, but global routing of
it read -231.7 ps setup and -204.2 ps hold. Some leaf buffers received the
clock 200 ps late with a 275 ps slew. Their parents had been placed at the
west edge of the first macro column, about 100 um from the leaves, and the
nets crossing the macro field were routed largely on M2 and M3::

    clkbuf_5_12_0_clk_regs at (48,34) -> 23 sinks x 146-172 y 23-44
      guides um by layer {'M1': 22, 'M2': 153, 'M3': 107, 'M6': 27}

Clock nets are now routed on M4 to M7, and the tree builder places a buffer at
least every 40 um of wire.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold buffers
     - setup / hold after the tree (ps)
     - setup / hold at global route (ps)
   * - flow of commit 7e6c15b (p4)
     - 5,690
     - +1.1 / +7.5
     - not measured
   * - SRAM clock taps by launch arrival
     - 7,969
     - -21.5 / +8.1
     - not measured
   * - and chains kept within one clock net
     - 3,659
     - +3.0 / +7.3
     - -231.7 / -204.2
   * - and clocks on M4 to M7
     - 3,659
     - +3.0 / +7.3
     - -203.8 / -172.3
   * - and a tree buffer every 40 um (commit 1ffe3a8)
     - 1,685
     - +9.3 / +9.8
     - -90.6 / -110.5

Slacks are at the slow corner with placement parasitics after the tree and
global-route parasitics after global routing, before any repair there. The
tree builder's own obstruction option changed nothing. A placement at a
target density of 0.45 with routability-driven placement, tried on the same
netlist, left the west-band hot spot of the congestion map in place and added
wire (M2 and M3 demand 37.6% and 41.6% against 33.2% and 36.3%), so the
density stays at 0.60.

Not run: the remaining skew between gated and free branches (about 100 ps
across the register tree after global routing) is left to repair at global
route; the port-register skew limit is not yet judged.
