Vanth-MWL bank map
==================

Every memory of the block is built from single-port macros behind the
project's wrappers, and each wrapper instance below holds exactly one macro.
The origins of the placed macros are in the generated table at the end of
this document, taken from the floorplan database.
``MY`` macros face east and ``R0`` macros face west, so each pair has its pins
on the channel between them.

Vertex ring
-----------

Logical bank b is ``g_vertex[b].u_bank``, a 256 x 128 bank of two
``fakeram_256x64``. ``u_sram_lo`` holds bits 63:0 of each word and
``u_sram_hi`` holds bits 127:64, with shared address and enables. Vertex word
w (11 bits) lies in bank w[2:0] at row w[10:3]. Vertex v (10 bits) is words 2v
and 2v+1, which lie in banks 2(v mod 4) and 2(v mod 4)+1 at row v[9:2], so one
raster beat reads one row of a bank pair. ``ras_vtx_data`` bits 127:0 come from
the even bank and bits 255:128 from the odd bank.

Even banks lie in column pair A and odd banks in column pair B, and banks 2k
and 2k+1 share macro row k. The bank write registers and read multiplexers of
a column pair sit in its 14 um channel (x 66.72 to 80.73 for A, 114.19 to
128.20 for B in run p8). Row 0 is the north row.

.. list-table::
   :header-rows: 1

   * - bank b
     - row
     - column pair
   * - 0
     - 0
     - A
   * - 1
     - 0
     - B
   * - 2
     - 1
     - A
   * - 3
     - 1
     - B
   * - 4
     - 2
     - A
   * - 5
     - 2
     - B
   * - 6
     - 3
     - A
   * - 7
     - 3
     - B

Primitive ring
--------------

Lane k is ``g_prim[k].u_bank.u_sram``, one ``fakeram7_256x32``. Primitive entry
e (10 bits) lies in lane e[1:0] at row e[9:2], so a quad-row write to row r
writes row r of all four lanes, entry 4r+k in lane k. The four macros stand as
two facing pairs at the south-east corner of the east band, lanes 0 and 1 above
lanes 2 and 3 with 2 um between the rows, and their bank write registers lie
in the 14 um channel between x 170.14 and 184.19 (run p8).

Task store
----------

The 512-entry task FIFO is two ``fakeram_256x64``. Task slot i lies in
``u_task_intake.u_store_even`` when i is even and in
``u_task_intake.u_store_odd`` when i is odd, at row i[8:1]. When a store write
and a prefetch read fall on one macro in the same cycle, the read goes first.
The pair faces a channel in the south strip.

Descriptor table
----------------

Descriptor d lies in ``u_desc_table.u_sram_even`` when d is even and in
``u_desc_table.u_sram_odd`` when d is odd, at address d[5:1], so addresses 32
to 63 of each macro are not used. Each word holds the fields below, and bits
27:19 are written as 0. The ring bases are not stored, since retirement
rebuilds them from the reservations of the workgroups retired before.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - maximum vertices
   * - 14:7
     - maximum primitives
   * - 18:15
     - core

Macro origins
-------------

.. include:: bank_map_origins.rst
