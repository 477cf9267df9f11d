p1: first placement of the full RTL
===================================

The first full-size RTL (commit 5346521, ``WBUF_DEPTH`` 2, 43,438 cells) was
taken through synthesis, floorplan, grid, scan swap, global placement, scan
stitching, repair and global route. Placed timing at the slow corner missed by
909 ps.

Every one of the worst paths started at a completion holding register and
ended on the open bits of the descriptor table's done logic, through about 60
cells::

    Startpoint: u_completion.hold_desc[1]$_DFFE_PP_
    Endpoint: u_completion.open[55]$_SDFF_PN0_
       ... 60 cells, OR5/OR4/AO222 in a repeating chain ...
                            2098.1   data arrival time
                            1188.8   data required time
                            -909.3   slack (VIOLATED)

The repeating group is one stage for each completion port. Each port's check
of a descriptor against the open bits used the bits as already updated by the
ports before it, so the eight ports formed a serial chain inside one cycle.

The fix was in the RTL (commit 12d6990). A descriptor's completion is legal
on one port only, the one that serves its core, so the ports are checked in
parallel against the registered open bits, and the done bits and counts are
written through one port a cycle, served round robin. The counter increments
were also registered. The bench passed unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
   * - placed WNS (ps)
     - -909.3
     - +6.0
   * - placed TNS (ps)
     - -86,940
     - 0
   * - logic levels on the worst path
     - about 60
     - 17 cells

Not recorded for this run: the global-route overflow, whose log was replaced by
the next run.
