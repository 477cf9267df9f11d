Vanth-MWL bank map
==================

Every memory of the block is built from single-port macros behind the
project's wrappers, and each wrapper instance below holds exactly one macro.
Origins are the lower-left corners of the placed macros in core coordinates,
in um, before the floorplan script snaps them to the 0.054 x 0.27 um site grid.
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
a column pair sit in its 14 um channel (x 60.72 to 74.72 for A, 116.28 to
130.28 for B).

.. list-table::
   :header-rows: 1

   * - bank b
     - row
     - ``u_sram_lo`` (``MY``)
     - ``u_sram_hi`` (``R0``)
   * - 0
     - 0
     - 44.00, 45.50
     - 74.72, 45.50
   * - 1
     - 0
     - 99.56, 45.50
     - 130.28, 45.50
   * - 2
     - 1
     - 44.00, 90.50
     - 74.72, 90.50
   * - 3
     - 1
     - 99.56, 90.50
     - 130.28, 90.50
   * - 4
     - 2
     - 44.00, 135.50
     - 74.72, 135.50
   * - 5
     - 2
     - 99.56, 135.50
     - 130.28, 135.50
   * - 6
     - 3
     - 44.00, 180.50
     - 74.72, 180.50
   * - 7
     - 3
     - 99.56, 180.50
     - 130.28, 180.50

Primitive ring
--------------

Lane k is ``g_prim[k].u_bank.u_sram``, one ``fakeram7_256x32``. Primitive entry
e (10 bits) lies in lane e[1:0] at row e[9:2], so a quad-row write to row r
writes row r of all four lanes, entry 4r+k in lane k. The four macros stand as
a facing pair in the north half of the east band, with their bank write
registers in the 8 um channel between x 158.36 and 166.36.

.. list-table::
   :header-rows: 1

   * - lane k
     - origin
     - orientation
   * - 0
     - 150.00, 180.50
     - ``MY``
   * - 1
     - 166.36, 180.50
     - ``R0``
   * - 2
     - 150.00, 135.50
     - ``MY``
   * - 3
     - 166.36, 135.50
     - ``R0``

Task store
----------

The 512-entry task FIFO is two ``fakeram_256x64``. Task slot i lies in
``u_task_intake.u_store_even`` when i is even and in
``u_task_intake.u_store_odd`` when i is odd, at row i[8:1]. When a store write
and a prefetch read fall on one macro in the same cycle, the read goes first.
The pair faces a channel in the south strip.

.. list-table::
   :header-rows: 1

   * - instance
     - origin
     - orientation
   * - ``u_task_intake.u_store_even``
     - 50.00, 1.00
     - ``MY``
   * - ``u_task_intake.u_store_odd``
     - 80.72, 1.00
     - ``R0``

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

.. list-table::
   :header-rows: 1

   * - instance
     - origin
     - orientation
   * - ``u_desc_table.u_sram_even``
     - 126.00, 4.00
     - ``R0``
   * - ``u_desc_table.u_sram_odd``
     - 126.00, 14.00
     - ``R0``
