p14: release 1.0, from a clean checkout on an empty build folder
================================================================

Run p14 is the release run of release 1.0, commit c2fec87 (tag ``v1.0``). A
clean clone of that commit was given an empty build folder and built in two
invocations of make, with the commands and thread counts of runs p11 and p12:

1. ``make grt NUM_THREADS=10``: synthesis to global route, 32 minutes;
2. ``make signoff RECORD=--record NUM_THREADS=12``: the detailed route (3,338
   s), the ECO (4,314 s), the GDS (56 s), then ``make views`` beside ``signoff
   run signoff/vanth_mwl.toml -j 12 --record`` (about 32 minutes), then the
   project's own scripts; 2 hours 53 minutes in all, and ``make`` returned 0.

The whole flow from an empty build folder took 3 hours 25 minutes. Once
``make views`` inside ``make signoff`` had read its views back, a second clean
clone of the same commit, whose ``build`` linked to the same build folder, ran
``signoff run signoff/vanth_mwl.toml --release -j 6`` with an output folder of
its own (35 minutes, beside the first clone's sign-off). Its ``record`` check
compared the run's figures with ``runs/signoff.csv`` as committed at the
release commit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - excerpt
   * - ``make signoff RECORD=--record NUM_THREADS=12``
     - **SIGNOFF PASS**: 29 checks passed, and ``frozen``, ``antenna``,
       ``rebuilt``, ``levels`` and ``record`` had nothing to judge (``record``
       wrote 17 figures to ``runs/signoff.csv``); every own script passed, and
       ``make`` returned 0
     - ``p14/signoff_summary.txt``
   * - ``signoff run signoff/vanth_mwl.toml --release -j 6 --out <own folder>``
     - **SIGNOFF PASS** with the release bars: 30 checks passed, ``record``
       among them (19 figures within their bounds); ``frozen``, ``antenna``,
       ``rebuilt`` and ``levels`` had nothing to judge; ``report.json`` gives
       verdict PASS and release true
     - ``p14/release_bars.txt``

The own scripts of ``make signoff`` that passed: no ``fakeram_256x128`` in 67
files, the four-state reset simulation of the routed netlist, the scan shift
through all eight chains, SLVT share 0.68%, the floorplan and scan check, the
ECO record (426 cells, 0 router violations after the ECO), and the clock tree
and the interface timing per port group at SS, TT and FF. ``make views``
built every view and ``scripts/check_views.py`` passed on them
(``p14/views_readback.txt``).

Repeatability
-------------

Every stage output from synthesis to global route has the SHA-256 of runs p11
and p13 (``p13.rst`` lists them): ``synth.v`` 0f9f9d9ca3c5409d, ``grt.odb``
c52eb8592dbc96b0 and each stage between. The detailed route, the ECO and the
netlist match run p12, whose hashes were read from its build folder before
that folder was removed: ``routed.odb`` 2dd80fecf19111aa, ``final.odb``
ff89d02ae1535b36, ``final.v`` aba1a3a6f742e99e. The router's violation counts
per iteration were the same as well: 20,863, 3,096, 2,464, 52, 2, 2, 0 in the
detailed route and 21,040, 3,298, 2,630, 69, 7, 4, 4, 0 in the ECO's route.

Against the files committed under ``runs/p12/``, run p14's ECO record, ECO
clock step, clock tree reports at SS and FF, interface timing at SS, TT and
FF and views read-back are identical byte for byte, and the figures that
``--record`` wrote left ``runs/signoff.csv`` unchanged. The GDS was not
compared with run p12's, which is no longer kept; it is written from
``final.odb``, which is identical.

The stage times are shorter than those of runs p11 and p12 at the same
thread counts (detailed route 3,338 s against 5,319 s in run p11, ECO 4,314 s
against 6,562 s in run p12, global route 1,119 s against 1,492 s); nothing
else ran on the machine during the route and the ECO of this run.

Sign-off figures
----------------

From the sign-off command's ``report.json`` (``p14/figures.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - run p14
     - limit
   * - setup, worst
     - +14.8 ps (func, SS)
     - >= 0
   * - hold, worst
     - +7.1 ps (FF, func and shift)
     - >= 0
   * - port registers from the mean clock arrival at SS
     - 43.2 ps
     - 62.5 ps
   * - clock pin slew at TT
     - 44.956 ps
     - 60 ps
   * - mean clock arrival of ``core_clk``
     - 364.5 ps at SS, 272.9 ps at TT, 221.2 ps at FF
     -
   * - static IR drop
     - 1.93% (12.1 mV)
     - 2.5% per rail
   * - DRC
     - 0 violations
     - 0
   * - cells
     - 49,834 synthesized, 57,456 placed, 9,385 registers
     - about 48,000
   * - utilization
     - 52.6% (cells 8,446 um2, macros 14,220 um2)
     -
   * - power at the workload
     - 135.8 mW: macros 123.0, combinational 4.3, registers 4.3, clock 4.2;
       leakage 4.0
     -
   * - wire length
     - 694,233 um, 698,917 vias
     -

The four worst paths of each timing report are in ``p14/worst_paths.txt``,
the clock tree at SS, TT and FF in ``p14/clock_tree_*.txt``, the interface
timing per port group in ``p14/interface_timing_*.txt``, the LEF read-out in
``p14/lef_readout.txt`` and the layout in ``p14/final_layout.png``. These
excerpts were written by ``scripts/run_excerpts.sh`` from the build folder
and the two logs.

What this run does not show
---------------------------

- The flow ran in two invocations of make, not one; the second began from the
  stages that the first left, by their content stamps.
- The release bars ran beside ``make signoff``'s own sign-off command, on the
  same build folder, each with its own output folder; a release run alone on
  the machine was not made.
- The tree stage still leaves the 5 slow clock pins of run p11 (62.751 ps at
  TT), which the ECO's clock step mends; the ECO changes 426 cells, above the
  aim of 200.
- The SRAM macros have typical-only models with a 10% derate at every corner,
  so every timing figure through a macro, and the macros' share of the power,
  is an estimate.
