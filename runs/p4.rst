p4: clock tree on the frozen RTL
================================

The frozen RTL (commit a95fb27) was taken from a clean build folder through
the clock-tree stage of commit 7e6c15b, which builds the tree at the slow and
fast corners together and then repairs setup and hold.

The tree has a macro branch (``clk``, 45 sinks, among them the 24 SRAM clock
pins) and a register branch (``clk_regs``, 3,444 sinks), with a subtree
under each clock gate (139 sinks for each bank write register, 43 for each
primitive lane). Before repair, hold missed at 9,223 endpoints by up to
158 ps, most of them SRAM data and address pins, whose 50 ps hold time meets a
clock that reaches the SRAMs about 260 ps after the registers that drive them::

    Clock core_clk
     354.05 source latency g_prim[0].u_bank.write_row[3]$_DFF_P_/CLK ^
    -614.61 target latency g_prim[0].u_bank.u_sram.u_macro/clk ^

Repair inserted 5,690 hold buffers, and the stage ended with::

    worst slack max 1.1
    tns max 0.0
    worst slack min 7.5
    tns min 0.0
    Design area 23573 um^2 54% utilization.

These slacks use placement parasitics and propagated clocks. The stage took
559 s on 6 threads. The hold buffers are the larger part of the 1,465 um2
that the area grew by over placement. Balancing the macro branch closer to the
registers, as the sign-off guide suggests (the SRAM clock pins hung on the
register tree after it is built), would remove most of them.

Detailed routing of this database was started and then stopped after pin
access, to leave memory for a routing run of the same flow that was already
further along (each took about 20 GB). Not run: detailed routing, extraction
and every sign-off check after it.
