Write-buffer sizing
===================

The plan leaves ``WBUF_DEPTH`` at 2 or 3 entries, to be set after the first
synthesis so that the block comes nearest the planned 48,000 cells. Both depths
were synthesized with the flow's synthesis stage (slow corner, LVT, 1,250 ps
target) on the RTL of commit 4ccfb4d.

.. list-table::
   :header-rows: 1

   * - ``WBUF_DEPTH``
     - cells
     - buffers
     - cells without buffers
   * - 2
     - 43,542
     - 4,837
     - 38,705
   * - 3
     - 45,262
     - 4,903
     - 40,359

Three entries come nearest 48,000, so ``WBUF_DEPTH`` is 3. The third entry
adds about 1,700 cells, nearly all of them the 140-bit entry and its read
multiplexer on each of the eight ports. It also lets a port ride out a
two-cycle bank conflict without dropping ``wr_ready``. The bench passed all
twelve runs at depth 3 with the same four figures (drain 126, retirement
latency 5, vertex capacity 32,768 bytes, launch bubbles 0).

The remaining gap to 48,000 (about 6%) is within the planned size, so the
planned size is not corrected. Placement, repair and the clock tree add cells
on top of these counts.
