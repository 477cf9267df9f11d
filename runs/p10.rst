p10: clock tree variants on run p8's placement
==============================================

Run p8 failed the port skew limit (81.4 ps at SS against 62.5 ps) and the
clock pin slew limit (102.6 ps at TT against 60 ps), and its tree stage had
read 50.2 ps and 85.9 ps for the same figures. This record traces where the
difference came from and compares three trees built on run p8's placed
database, each by ``flow/cts.tcl`` at 4 threads with the corners of run p8 (SS
and FF), measured by ``scripts/clock_tree.tcl`` on the flow's wire estimate.
The measurement now takes arrivals midway between early and late and holds
port registers to the mean of the registers, as the limit reads them; on run
p8's routed database it gives 81.4 ps at SS and 66.4 ps at FF, equal to the
sign-off lines. (The density map of run p8, ``p8/density.txt``, took late
arrivals and so read 6.9% high; it scaled the limit by the same factor.)

Cause
-----

Each register's clock path was traced at SS on the tree stage's estimate and
on run p8's extracted wires (the lines are kept in ``p10/``). Every branch
below a net of under 50 um came 14 to 31 ps earlier routed than estimated.
Every branch below ``clknet_1_1_0_clk`` came 36 to 104 ps later. That net is
the branch net of the gated tree's right half, a ``BUFx12`` driving eight leaf
buffers spread over 158 x 77 um of the west band, and the builder left it
unbuffered. Routed, it ran 409 um on M4 to M7 (7.35 kohm, 65.9 fF), in an
order that put the nearest leaf buffers at the far end of the wire:

.. code-block:: text

   sink                     estimate arrival/slew (ps)   routed arrival/slew (ps)
   delaybuf_2_core_clk/A    211.7 /  82.9                284.7 / 346.4
   clkbuf_leaf_2_clk/A      211.5 /  82.6                284.9 / 347.0
   clkbuf_leaf_5_clk/A      235.7 / 125.5                262.6 / 289.0
   clkbuf_leaf_8_clk/A      227.4 / 108.9                270.5 / 309.4

The write ports 3 and 4, whose registers are the latest port registers in the
sign-off lines, and the bank write registers behind ``clkbuf_leaf_2_clk`` hang
below it. The same net also accounts for the late capture clock of the 974 hold
misses at FF (``wr_data`` into port 4).

Variants
--------

E0 is run p8's own tree. E1 cuts every clock net over 50 um once the tree is
built (``repair_clock_nets -max_wire_length 50``, 34 buffers on 16 nets). E2
adds a buffer ahead of each clock gate whose port registers come more than
15 ps ahead of the register mean (6 gates in the first pass, none in the
second), and taps no SRAM from a net that clocks a port register, since a
tap's load delays that net's registers (E1's latest port registers, 49 ps
late, were on ``clknet_leaf_224_clk_regs``, which fed two SRAM taps). A tap
may still load a leaf of the gated tree, whose sinks are clock gates, and
that load comes after the gates are balanced.

.. list-table::
   :header-rows: 1

   * - variant
     - port deviation SS / FF (ps)
     - clock pin slew SS / FF (ps)
     - register spread SS / FF (ps)
     - mean insertion SS (ps)
     - hold buffers
     - setup / hold (ps)
     - time
   * - E0 (run p8)
     - 50.2 / 32.7
     - 85.9 / 80.0
     - 307.7 / 195.4
     - 390.9
     - 4,121
     - +1.9 / +3.5
     - 278 s at 14 threads
   * - E1
     - 48.3 / 29.4
     - 44.1 / 33.4
     - 327.3 / 201.5
     - 370.2
     - 4,159
     - 0.0 / +6.9
     - 307 s
   * - E2
     - 39.6 / 25.4
     - 42.3 / 33.4
     - 278.9 / 166.6
     - 372.7
     - 3,811
     - 0.0 / +6.9
     - 353 s
   * - run p8 routed (E0)
     - 81.4 / 66.4
     - 110.0 / 100.0
     - 350.7 / 260.8
     - 403.8
     -
     - -36.1 / -27.3 (sign-off)
     -

E2 meets every tree-stage target of the design specification's clock tree
section (45 ps of port deviation and 45 ps of slew at SS, 300 ps of register
spread, 400 ps of mean insertion), and it became the flow's tree stage
(commits 8eb282a and 9f20438). Setup reads 0.0 ps in E1 and E2 because their
stage repaired to the 0 ps margin of the time; the flow now repairs with
35 ps.

Not checked
-----------

None of the three trees was routed here. The claim that cutting the long nets
removes most of the estimate's error rests on run p8's traced branches, and
the routed database of the next full run is its test. E1 and E2 were built
with SS and FF only, where the flow now builds with SS, TT and FF.
