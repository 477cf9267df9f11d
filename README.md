# Vanth-MWL

Vanth-MWL is the mesh-shader workgroup launcher of one shader cluster in a
desktop GPU's geometry front end. It takes task words, launches one workgroup
per cycle to sixteen shader cores, buffers the vertices and primitives that the
cores write in a 32 KB vertex ring and a 1,024-entry primitive ring, and streams
each workgroup to the raster setup unit in submission order. It is one flat
block, `vanth_mwl`, on the ASAP7 kit at an 800 MHz core clock, with 24 SRAM
macros: eighteen 256x64, four 256x32 and two 64x28. The withdrawn 256x128 macro
is in no library, netlist or view.

<img src="runs/p21/final_layout.png" alt="Routed layout of run p21, release 1.2" width="260">

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | c2fec87 | p14, from a clean checkout on an empty build folder | **SIGNOFF PASS** from `make signoff RECORD=--record` and from `signoff run --release`; every own script passed |
| 1.1 | fbec4c2 (flow of e26ab02) | p17, recording build, then the release build from a clean checkout on an empty build folder | **SIGNOFF PASS** from `make signoff RECORD=--record` in both builds and from `signoff run --release` in the release build; every own script passed |
| 1.2 | d7972e5 (ECO of layout revision 2) | p21, recording build F, then the release build from a clean checkout on an empty build folder (start U of the base) | **SIGNOFF PASS** from `make rev2-signoff RECORD=--record` and from `signoff run --release` in the release build; every own script passed. The ECO builds of runs p18 to p20 were not signed off (`runs/index.rst`) |

Release 1.2 is layout revision 2, an ECO on release 1.1's final database
(run p18). Out-of-range primitive writes are dropped and ID reads
0x4D574C02. The ID change uses four spare gates, and the drop is an all-layer
part of 36 new cells in free sites, with no base cell moved or resized
(`doc/plan.rst`, ECO).

`make signoff` builds and signs off release 1.1, from its own commit or from
this one, whose frozen flow is the same. `make base` followed by
`make rev2-signoff` builds and signs off release 1.2.

Release 1.1 keeps release 1.0's RTL (commit 79ff9de), outline, constraints
and limits, and rebuilds the clock tree, the hold repair and the ECO, with
spare gates added. Its measurements and trials are in `runs/p15.rst`, its
first flow run in `runs/p16.rst`, its release run in `runs/p17.rst`, and the
design in `doc/plan.rst` (Clock tree, Flow margins) and
`doc/design_review.rst` (D16 to D27).

## Targets

Release 1.0's figures come from run p14 (commit c2fec87), release 1.1's from
the release build of run p17 (commit fbec4c2), release 1.2's from the
release build of run p21 (commit d7972e5). Slacks are at SS unless a
corner is named. The full tables are in `runs/p14.rst`, `runs/p17.rst` and `runs/p21.rst`.

| target | specification | release 1.0 (run p14) | release 1.1 (run p17) | release 1.2 (run p21) |
|---|---|---|---|---|
| setup and hold, every mode and corner | no violation | +14.8 ps (SS), +7.1 ps (FF) | +10.6 ps (SS), +6.1 ps (FF) | +12.3 ps (SS), +6.1 ps (FF) |
| port registers from the mean clock arrival | at most 62.5 ps | 43.2 ps at SS | 41.2 ps at SS | 40.9 ps at SS (run p20, same clock wiring) |
| clock pin slew at TT | at most 60 ps | 44.956 ps | 43.2 ps | 43.2 ps (run p20, same clock wiring) |
| static IR drop | at most 2.5% per rail | 1.93% | 1.93% | 1.93% |
| DRC, LVS, routing rules | clean | clean | clean | clean |
| size | about 48,000 cells | 49,834 synthesized, 57,456 placed | 49,834 synthesized, 57,426 placed with 700 spare cells | 50,052 synthesized from the patched RTL; 57,462 placed: base cells unchanged, 36 new cells |
| outline | at most 45,373 um2 | 194.724 x 233.010 um | the same | the same (`frozen`) |
| power | | 135.8 mW | 136.2 mW | 136.2 mW |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | 126 | 126 |
| retirement latency | 5 cycles | 5 | 5 | 5 |

Recovery aims, which are not limits of the specification:

| aim | release 1.0 (run p14) | release 1.1 (run p17) |
|---|---|---|
| register clock pins spread at SS, at most 150 ps | 127.4 ps (289.8 with the SRAMs) | 123.8 ps (219.9 with the SRAMs): met |
| hold buffers, at most 2,200 | 4,417 | 3,594: missed |
| ECO, at most 200 changed cells, changed nets routed again | 426 cells, every net, 4,314 s | 46 cells, 771 nets: met |
| no clock pin over 50 ps at TT before the ECO's clock step | 5 pins | none: met |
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
- Release 1.2, signed off in run p21 with and without the release bars,
  with `frozen`, `equiv` and `rtl` against the patched RTL, the patched
  testbench (it fails on release 1.1's RTL through the drop checks) and every
  own script passing.
- The base of release 1.2: `make base` rebuilt run p17's placement in eight
  of eight starts and its final database in the three starts that ran to the
  end (runs p18, p19 and start U of run p21), every stage equal in start U.
- The ECO stage: the new cells sit clear of held wiring (D40), and the corner
  spacing that the router does not check against held nets is found and
  mended after the route (D41, `eco/corners.py`, `eco/mend.sh`).
- The ECO logic check, seen to fail on three wired-in faults (D35), and the
  feasibility study (`make rev2-study`, `doc/plan.rst`, ECO).
- Run p20's control survivors 107 and 109 are equivalent (`runs/p21.rst`).
- Release 1.1: the clock tree with SRAM chains, the global-route clock slew
  step, spare gates and the incremental ECO, signed off in run p17.
- CI (`make ci`) from a clean clone with an empty HOME passed all seven
  steps on commit d7972e5 in 1,144 s at 8 threads (`runs/p21.rst`); the
  later commits change documents and run records only.

Open:

- Hold buffers: 3,594 against the aim of 2,200. The write inputs take 2,123,
  since each has a minimum input delay of 0 from a reference register and the
  5% derates alone put its capture some 22 ps after its launch at FF. The
  write-port advance that cut them was dropped (design review D17).
- Base repeatability: start T of run p19 gave another global-route
  database (33 bytes differ, every table read by `scripts/compare_odb.py`
  is equal; design review D39), and its cause is not confirmed. Starts S
  and U matched run p17 at every stage, and start R (run p20) through
  detailed route.
- Run p21's recording build did not run `make rev2-signoff` in one piece:
  its sign-off was killed for memory and ran again by itself. The proof of
  mutant 107's equivalence was run outside the repository.
- The SRAM read bound of 150 ps holds at the tree stage only (175.7 ps
  routed on `g_vertex[3]`); read hold passes.
- The SRAM timing views are typical-only, so every figure through a macro is
  an estimate.
- The placement stage's two outcomes came from `optimize_mirroring`'s
  address-ordered ties with ten threads. `make base` runs that stage
  single-threaded at fixed addresses and gave run p17's hash in eight of eight
  starts (`runs/p18.rst` to `runs/p21.rst`).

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
| `make base` | release 1.1's base with its own flow, checked against run p17's hashes |
| `make rev2` | release 1.2: the ECO on the base, with its GDS and SPEF in `build/vanth_mwl_rev2/` |
| `make rev2-signoff` | release 1.2's views and release 1.1's, `signoff run signoff/vanth_mwl_rev2.toml`, the project's scripts, the LEF compare, the fault check and the study |
| `make rev2-study` | timing of the changed and tapped paths on the base and on revision 2, one corner a session |
| `make rev2-faults` | the ECO logic check, run on three wired-in faults, each of which it must catch |

A stage runs again only when the content of its inputs or settings changes,
and `build/` may be a link to a cache folder. Run records are in `runs/`
(`runs/index.rst` lists them).
