Vanth-MWL documents
===================

Vanth-MWL is a mesh-shader workgroup launcher with ordered output buffering
for one shader cluster of sixteen cores, built as one flat block on ASAP7 at
800 MHz. Its documents are listed below, and each cites the others by title
and section.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - document
     - contents
   * - Vanth-MWL design specification
     - the design, its units, memories, pipelines and latency, clocks, resets
       and scan, the floorplan, the derived sizes and budgets, and the model
       checking of the protocol and the write and retirement pipeline
   * - Vanth-MWL interface specification
     - everything seen at the ports and registers, from which the testbench
       and the reference model are written
   * - Vanth-MWL integration notes
     - what the chip must provide around the block: clocks, resets, pins,
       power grid feed points and scan
   * - Vanth-MWL bank map
     - the macro instance behind every logical bank, its address mapping and
       its place in the floorplan
   * - Vanth-MWL design review
     - the faults found in the plan, their fixes and what covers each one
