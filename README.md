# Vanth-MWL

Vanth-MWL is the mesh-shader workgroup launcher of one shader cluster in a
desktop GPU's geometry front end. It takes task words, launches one workgroup
per cycle to sixteen shader cores, buffers the vertices and primitives that the
cores write in a 32 KB vertex ring and a 1,024-entry primitive ring, and streams
each workgroup to the raster setup unit in submission order. It is one flat
block, `vanth_mwl`, on the ASAP7 kit at an 800 MHz core clock, with 24 SRAM
macros: eighteen 256x64, four 256x32 and two 64x28. The withdrawn 256x128 macro
is in no library, netlist or view.

<img src="runs/p16/final_layout_small.png" alt="Routed layout of run p16" width="260">

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | c2fec87 | p14, from a clean checkout on an empty build folder | **SIGNOFF PASS** from `make signoff RECORD=--record` and from `signoff run --release`; every own script passed |
| 1.1 | not made yet | p16 (the flow of commit 625b498, from an empty build folder in three invocations of make; not a release run) | **SIGNOFF PASS** from `make signoff RECORD=--record`; every own script passed |

Release 1.1 keeps release 1.0's RTL (commit 79ff9de), outline, constraints
and limits, and rebuilds the clock tree, the hold repair and the ECO, with
spare gates added. Its measurements and trials are in `runs/p15.rst`, its
flow run in `runs/p16.rst`, and the design in `doc/plan.rst` (Clock tree,
Flow margins) and `doc/design_review.rst` (D16 to D26).

## Targets

Release 1.0's figures come from run p14 (commit c2fec87), run p16's from the
flow of commit 625b498. Slacks are at SS unless a corner is named. The full
tables are in `runs/p14.rst` and `runs/p16.rst`.

| target | specification | run p14 (release 1.0) | run p16 |
|---|---|---|---|
| setup and hold, every mode and corner | no violation | +14.8 ps (SS), +7.1 ps (FF) | +17.0 ps (SS), +5.6 ps (FF) |
| port registers from the mean clock arrival | at most 62.5 ps | 43.2 ps at SS | 42.8 ps at SS |
| clock pin slew at TT | at most 60 ps | 44.956 ps | 40.6 ps |
| static IR drop | at most 2.5% per rail | 1.93% | 1.93% |
| DRC, LVS, routing rules | clean | clean | clean |
| size | about 48,000 cells | 49,834 synthesized, 57,456 placed | 49,834 synthesized, 57,421 placed with 700 spare cells |
| outline | at most 45,373 um2 | 194.724 x 233.010 um | the same |
| power | | 135.8 mW | 136.2 mW |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | 126 |
| retirement latency | 5 cycles | 5 | 5 |

Recovery aims, which are not limits of the specification:

| aim | run p14 | run p16 |
|---|---|---|
| register clock pins spread at SS, at most 150 ps | 127.4 ps (289.8 with the SRAMs) | 126.4 ps (222.3 with the SRAMs): met |
| hold buffers, at most 2,200 | 4,417 | 3,590: missed |
| ECO, at most 200 changed cells, changed nets routed again | 426 cells, every net, 4,314 s | 45 cells, 778 nets, 1,797 s: met |
| no clock pin over 50 ps at TT before the ECO's clock step | 5 pins | 4 pins: missed |
| spare gates, about 1% | none | 600 gates, 1.2% |

## Status

Closed:

- The specification, integration notes, bank map and design review (`doc/`),
  with Murphi models and a Python reference model.
- The RTL and its self-checking bench. Coverage passes, and the mutants check
  catches 18 of 20 control mutants. The two survivors are equivalent: 106
  writes a skid entry that is never read afterwards, and 108 drops the reset
  term from the clock gate of a data-only buffer entry, which has no reset
  value.
- Release 1.0: the flow from synthesis to GDS, the hand-off views and the
  sign-off of run p14.
- The recovered flow (clock tree with SRAM chains, spare gates, incremental
  ECO): SIGNOFF PASS and every own script in run p16.
- CI (`make ci`) from a clean clone with an empty HOME passed all six steps on commit 8205277 (run p16's record and documents) in 391 s at 8 threads.

Open:

- Release 1.1 itself: a run of one commit from a clean checkout on an empty
  build folder, with `make signoff RECORD=--record` and `signoff run --release`.
  `runs/signoff.csv` holds run p16's figures.
- Hold buffers: 3,590 against the aim of 2,200. The write inputs take 2,120,
  since each has a minimum input delay of 0 from a reference register and the
  5% derates alone put its capture some 22 ps after its launch at FF. The
  write-port advance that cut them was dropped (design review D17).
- Clock pin slew: two pins of a leaf net into the vertex field routed at
  114.9 ps at TT, four times the estimate's delay, so the ECO's clock step
  still buffers pins.
- The SRAM timing views are typical-only, so every figure through a macro is
  an estimate.
- `scripts/check_spares.py` treats a used spare as a failure.

## Tools

The installed `signoff` command is the project's sign-off. The flow needs
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout's
Python module, GNU make, jq and Python 3 with pytest, and `make model` needs
Rumur. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: pytest, `signoff run --only lock,design,bench,coverage,mutants`, the flow to the spare gates with its checks, and `signoff run --early` |
| `make grt` | synthesis, floorplan, scan, spare gates, placement, clock tree and global route |
| `make signoff` | detailed route, ECO, GDS, the views, `signoff run` and the project's own scripts; `RECORD=--record` writes `runs/signoff.csv` |
| `make views` | the hand-off views in `build/vanth_mwl/views/`, each read back |
| `make model` | the Murphi models (about five minutes) |

A stage runs again only when the content of its inputs or settings changes,
and `build/` may be a link to a cache folder. Run records are in `runs/`
(`runs/index.rst` lists them).
