p3: placement and global route with the registered write-port head
===================================================================

Commit a95fb27 registers the head entry of every write-port buffer, its
one-hot bank request and the arbiters' pair order, which p2 showed was the
path that broke after global routing. Synthesis gave 50,444 cells, of which
5,933 were buffers, so the change cost 5,423 cells (12%) and 490 um2 of
cell area. The floorplan grew with it to a core of 190.7 x 229.0 um.

.. list-table::
   :header-rows: 1

   * - figure
     - p2
     - p3
   * - synthesized cells
     - 45,021
     - 50,444
   * - placed WNS (ps)
     - +6.0
     - +18.2
   * - placed hold WNS (ps)
     - +12.4
     - +12.3
   * - global-route WNS (ps)
     - -220.2
     - -47.5
   * - global-route TNS (ps)
     - -35,573
     - -5,634
   * - global-route overflow
     - 0
     - 0
   * - M6 use over the busiest macro column
     - not measured
     - 74%

The write crossbar no longer appears among the worst paths. The ten worst
after global route now run from a completion holding register's descriptor
index to the per-descriptor vertex counts in the completion unit, through the
descriptor decode and the shared done-write port::

    Startpoint: u_completion.hold_desc[19]$_DFFE_PP_
    Endpoint: u_completion.vert_count[109]$_DFFE_PP_
       INV -> BUF -> AND3 -> OA31 -> OR4 -> AO22 -> OA211 -> AO21 -> AND4
       -> AO222 -> AOI21 -> AND4 -> INV -> BUF -> OA22 -> OA211 -> NAND2
       -> BUF -> BUF (137.6 ps, wire) -> BUF -> AO21
                            1238.8   data arrival time
                            1191.2   data required time
                            -47.5    slack (VIOLATED)

The last 250 ps are buffers carrying the decoded write enable to the count
registers of all 64 descriptors. Registering the decoded one-hot descriptor
select of the done-write port cuts this path in two; repair after the clock
tree can also absorb a miss of this size.

The M6 crossing of D8, measured on the global route by
``flow/crossing_report.py``::

         column x (um)   wires  tracks    use  peak gcell
        50.3 to   67.0    2112    2841    74%        100%
        81.1 to   97.8    1616    2841    57%        100%
        97.8 to  114.5    1616    2841    57%        100%
       128.5 to  145.2    1283    2841    45%        100%

The first column carries most of the bank write buses leaving the west band.
Its 74% is within the 80% that the plan allowed, and no layer overflows.

Placement kept the SLVT share at 0% (51,078 placed instances, all LVT), a
utilization of 50.1% after repair, and the floorplan and scan check passed
(8 chains, 9,493 scan flops). One slew violation remained at placement, on a
wire into a primitive-bank data pin (424 ps against 320 ps).

Pictures: ``p3/layout.png``, ``p3/congestion.png``, ``p3/congestion_M6.png``.

Not run: the clock tree, detailed routing and every sign-off check after
placement.
