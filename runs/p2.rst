p2: placement and global route after the completion fix
=======================================================

Commit f962c54: the completion fix of p1, ``WBUF_DEPTH`` 3 and the raster last
flags qualified by valid. Synthesis gave 45,021 cells, of which 4,876 were
buffers. The flow ran from a clean build folder with 6 threads, 10 minutes to
placement and 5 more for global route.

Placement met the period at the slow corner with ideal clocks::

    worst slack max 6.0
    tns max 0.0
    worst slack min 12.4
    Design area 21685 um^2 51% utilization.

One slew violation remained, on the wire from an inverter to a data pin of
primitive bank 1 (``_56871_/Y``, 445 ps against 320 ps). Repair after the
clock tree is expected to take it.

Global route
------------

Global routing on M2 to M7 converged with no overflow after the router's extra
iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              793150        224599           28.32%             0 /  0 /  0
    M3             1045550        346822           33.17%             0 /  0 /  0
    M4              800304        150654           18.82%             0 /  0 /  0
    M5              926519        179446           19.37%             0 /  0 /  0
    M6              793484        179666           22.64%             0 /  0 /  0
    M7              732566         47476            6.48%             0 /  0 /  0
    Total          5091573       1128663           22.17%             0 /  0 /  0

The M6 map (``congestion_M6.png``) shows the crossing that the design review
expected (D8). M6 is the only layer that crosses the macro columns from west
to east, and its usage over the columns is 60 to 80%, reaching 100% in a few
rows near the west band. It has no overflow, so the crossing holds with the
sparse M6 straps over the field.

With global-route parasitics the worst slack fell to -220 ps. The ten worst
paths all run from a write port's buffer read pointer through the bank
arbiters and data multiplexers to the bank write registers beside the
macros::

    g_port[2].u_write_port.read_ptr[0] -> NAND2 -> NOR2 -> OR4 -> OR5 -> AND5
      -> NAND2 -> AOI211 -> OR5 -> NOR2 -> AO21 -> AND2 -> BUF -> BUF -> AO222
      -> OR3 -> BUF -> bank_write_data[1009]
                            1394.1   data arrival time
                            1173.9   data required time
                            -220.2   slack (VIOLATED)

About a third of the delay is wire: the port buffers sit in the west band and
the bank write registers in the channels between the macros. The next step is
in the RTL: a registered head entry in each port buffer and registered bank
requests, so that the arbiters and the long data wires follow flops directly.

Pictures: ``p2/layout.png``, ``p2/congestion.png`` (all layers, macros shown as
blocked) and ``p2/congestion_M6.png``.

Not run: the clock tree, detailed routing and every sign-off check after
placement.
