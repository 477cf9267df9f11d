p12: the ECO of commit de8186f on run p11's routed database, and make signoff
=============================================================================

Run p11's build folder (a fresh clone of commit a4e5cc1 taken from an empty
build folder through the detailed route) was brought to commit de8186f, and
``make signoff RECORD=--record NUM_THREADS=12`` was run in it. The content
stamps of every stage up to the detailed route matched, since no input or
setting of those stages changed between the two commits, so the run began at
the ECO stage and reused run p11's routed database; the stages up to the
detailed route are those of run p11 (``runs/p11.rst``). Before the sign-off
command started, the checkout was moved on to commit 35a5d92, which empties
``signoff/pending`` and adds tests and a ``make signoff`` recipe that this run
had already read; no stage input differs between de8186f and 35a5d92. This is
not a release run: the release run starts from an empty build folder.

The ECO stage of commit de8186f differs from run p11's in three ways:

- register and macro clock pins whose slew at TT on the extracted wires is
  over 50 ps get a ``BUFx12_ASAP7_75t_L`` of their own, placed at their
  centre (``flow/eco_clock_slew.tcl``);
- its setup and hold margins are 10 ps, up from 5 ps;
- after the repair and the legalisation of new and resized cells, it destroys
  the wires of every signal and clock net and routes them all again from the
  guides, with new guides only for the nets that it changed, where run p11
  routed only the changed nets and stopped on DRT-1231 three times.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock pins over 50 ps at TT
     - 5 of 9,409, all on ``clknet_4_6_0_u_write_xbar.g_bank[6].bank_clk``
       (62.3 to 62.8 ps), 45 um north of their leaf buffer; one buffer,
       ``eco_clkbuf_016220``, at (70.12, 143.69) um
   * - slew and capacitance repair (20% and 10% margins)
     - 81 slew violations; 89 buffers in 80 nets, 1 cell resized
   * - setup repair (10 ps margin)
     - no endpoint under the margin
   * - hold repair (10 ps margin)
     - 332 endpoints under the margin, worst -5.634 ps
       (``g_prim[3].u_bank.u_sram.u_macro/wd_in[17]``); 335 hold buffers
   * - legalisation
     - 426 cells new, resized or moved, at most 9.8 um
   * - detailed route of every net
     - 58,772 nets from their guides (834 changed): 21,040 violations after
       the first iteration, 0 after the eighth, in 88 minutes at 12 threads,
       31.6 GB at peak
   * - stage total
     - 6,562 s, with two extractions

The ECO's own reading on the extracted wires of its result
(``reports/eco_after.txt``, the flow's SDC, SS, TT and FF together): setup
+14.8 ps, hold +7.1 ps, no slew or capacitance violator.

Sign-off
--------

``signoff run signoff/vanth_mwl.toml -j 12 --record`` gave **SIGNOFF PASS**:
29 checks passed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``record`` had nothing to judge (``record`` wrote 17 figures to
``runs/signoff.csv``). The command took about 40 minutes beside ``make views``.
The summary and the project's own scripts' verdicts are in
``p12/signoff_summary.txt``, and the worst paths of each timing report in
``p12/worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - run p12
     - run p11 (routed, no ECO)
     - limit
   * - setup, worst (func, SS)
     - +14.8 ps, ``g_vertex[0].u_bank.write_valid`` to
       ``u_completion.vert_count[52]``
     - met
     - >= 0
   * - hold, worst (FF, func and shift)
     - +7.1 ps, write port 6 tail to head
     - -5.6 ps, 2 endpoints
     - >= 0
   * - slew and capacitance
     - met (``electrical``, 13 items)
     - 2 pins over 320 ps
     - Liberty's and the SDC's
   * - clock pin slew at TT
     - 44.956 ps
     - 62.751 ps on 5 pins
     - 60 ps
   * - port registers from the mean clock arrival at SS
     - 43.2 ps (sign-off's ``port_skew_ns`` 0.0432)
     - 42.9 ps
     - 62.5 ps
   * - clock skew, sign-off's figure
     - 127.4 ps
     -
     -
   * - static IR drop
     - 1.93% (12.1 mV)
     -
     - 2.5% per rail
   * - DRC
     - 0 violations
     - not run
     - 0
   * - power, the command's figure
     - 135.8 mW
     -
     -
   * - wire length
     - 694,233 um
     -
     -

The tree at SS and FF, by ``scripts/clock_tree.tcl`` on the views' SPEF
(``p12/clock_tree_SS.txt``, ``p12/clock_tree_FF.txt``): ``core_clk`` 9,199
sinks, mean insertion 364.3 ps at SS and 221.1 ps at FF, spread 289.8 and
180.6 ps, port register deviation 43.2 and 32.7 ps.

The project's own scripts in ``make signoff`` all passed: no
``fakeram_256x128`` in 67 files, the four-state reset simulation of the routed
netlist (848 samples, no unknown control), the scan shift through all eight
chains (0 wrong bits), SLVT share 0.68%, the floorplan and scan check, the ECO
record (426 cells, 0 router violations after the ECO), and the clock tree at SS
and FF. ``scripts/check_views.py`` passed on the views
(``p12/views_readback.txt``). ``make signoff`` returned 0 after 156 minutes.

What this run does not show
---------------------------

- It is not a release run: the build folder was not empty, and its stages up
  to the detailed route are run p11's, made by commit a4e5cc1 with the same
  stage inputs.
- The ECO routes every net again, so it takes as long as the detailed route
  itself (88 minutes here); the full flow from an empty build folder is now
  about five hours at 12 threads on this machine.
- The tree stage still has no slew check of its own: the 5 slow clock pins of
  run p11 came from a leaf net whose far sinks lay 45 um from its buffer, and
  the ECO's clock step, not the tree stage, mends such pins.

Release bars, as a trial
------------------------

After ``make signoff``, ``signoff run signoff/vanth_mwl.toml --release -j 8``
was run in the same clone and build folder with an output folder of its own
(``p12/release_bars_trial.txt``). It gave **SIGNOFF PASS** with the release
bars: 30 checks passed, ``record`` among them (19 figures within their bounds
of ``runs/signoff.csv``), and ``frozen``, ``antenna``, ``rebuilt`` and
``levels`` had nothing to judge. The run took 42 minutes. It is a trial only:
release 1.0 needs the release run from an empty build folder.
