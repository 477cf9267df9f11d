# Vanth-MWL

Vanth-MWL is the mesh-shader workgroup launcher of one shader cluster in a
desktop GPU's geometry front end. It takes task words, launches one workgroup
per cycle to sixteen shader cores, buffers the vertices and primitives that the
cores write in a 32 KB vertex ring and a 1,024-entry primitive ring, and streams
each workgroup to the raster setup unit in submission order. It is one flat
block, `vanth_mwl`, on the ASAP7 kit at an 800 MHz core clock, with 24 SRAM
macros: eighteen 256x64, four 256x32 and two 64x28. The withdrawn 256x128 macro
is in no library, netlist or view.

<img src="runs/p22/final_layout.png" alt="Routed layout of run p22, release 1.3" width="260">

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | c2fec87 | p14, from a clean checkout on an empty build folder | **SIGNOFF PASS** from `make signoff RECORD=--record` and from `signoff run --release`; every own script passed |
| 1.1 | fbec4c2 (flow of e26ab02) | p17, recording build, then the release build from a clean checkout on an empty build folder | **SIGNOFF PASS** from `make signoff RECORD=--record` in both builds and from `signoff run --release` in the release build; every own script passed |
| 1.2 | d7972e5 (ECO of layout revision 2) | p21, recording build F, then the release build from a clean checkout on an empty build folder (start U of the base) | **SIGNOFF PASS** from `make rev2-signoff RECORD=--record` and from `signoff run --release` in the release build; every own script passed. The ECO builds of runs p18 to p20 were not signed off (`runs/index.rst`) |
| 1.3 | 8003f7c (RTL, bench and flow of 3aa4f23, final ECO of f83fe57) | p22, one build from committed files | **SIGNOFF PASS** from `make rev3-signoff RECORD=--record`, every own script passing, and from `signoff run --release` on a clean clone of 8003f7c over the same build (31 passed, record 19 of 19) |

Release 1.2 is layout revision 2, an ECO on release 1.1's final database
(run p18). Out-of-range primitive writes are dropped and ID reads
0x4D574C02. The ID change uses four spare gates, and the drop is an all-layer
part of 36 new cells in free sites, with no base cell moved or resized
(`doc/plan.rst`, ECO).

Release 1.3 is layout revision 3, a new layout with release 1.1's flow of the
RTL of release 1.2 with a third descriptor prefetch register
(`eco/rev3_rtl.patch`), so that each empty workgroup adds at most one idle
cycle to each raster stream (interface specification, Timing figures). The
bench gains a phase that fails on release 1.2 (`eco/rev3_tb.patch`). The
outline, ports, pins and pin order are release 1.1's (`frozen`), the ID still
reads 0x4D574C02, and a final ECO moves the core reset synchronizer's clock
leaf onto the branch beside it (`eco/rev3_skew.tcl`, `runs/p22.rst`).
`make rev3-signoff` builds and signs it off from committed files.

`make signoff` builds and signs off release 1.1. Release 1.2's ECO scripts
(`make base`, the `rev2` targets and the scripts they run in `eco/`) are no
longer part of the build or CI; they stay in the tree and build and sign off
release 1.2 at commit d7972e5.

Release 1.1 keeps release 1.0's RTL (commit 79ff9de), outline, constraints
and limits, and rebuilds the clock tree, the hold repair and the ECO, with
spare gates added. Its measurements and trials are in `runs/p15.rst`, its
first flow run in `runs/p16.rst`, its release run in `runs/p17.rst`, and the
design in `doc/plan.rst` (Clock tree, Flow margins) and
`doc/design_review.rst` (D16 to D27).

## Targets

Release 1.0's figures come from run p14 (commit c2fec87), release 1.1's from
the release build of run p17 (commit fbec4c2), release 1.2's from the
release build of run p21 (commit d7972e5), release 1.3's from run p22
(commit 8003f7c). Slacks are at SS unless a corner is named. The full tables
are in `runs/p14.rst`, `runs/p17.rst`, `runs/p21.rst` and `runs/p22.rst`.

| target | specification | release 1.0 (run p14) | release 1.1 (run p17) | release 1.2 (run p21) | release 1.3 (run p22) |
|---|---|---|---|---|---|
| setup and hold, every mode and corner | no violation | +14.8 ps (SS), +7.1 ps (FF) | +10.6 ps (SS), +6.1 ps (FF) | +12.3 ps (SS), +6.1 ps (FF) | +5.4 ps (SS), +5.8 ps (FF) |
| port registers from the mean clock arrival | at most 62.5 ps | 43.2 ps at SS | 41.2 ps at SS | 40.9 ps at SS | 59.3 ps at SS |
| clock pin slew at TT | at most 60 ps | 44.956 ps | 43.2 ps | 43.2 ps | 28.3 ps |
| static IR drop | at most 2.5% per rail | 1.93% | 1.93% | 1.93% | 1.93% |
| DRC, LVS, routing rules | clean | clean | clean | clean | clean |
| size | about 48,000 cells | 49,834 synthesized, 57,456 placed | 49,834 synthesized, 57,426 placed with 700 spare cells | 50,052 synthesized from the patched RTL; 57,462 placed: base cells unchanged, 36 new cells | 49,728 synthesized from the patched RTL, 57,137 placed with 700 spare cells |
| outline | at most 45,373 um2 | 194.724 x 233.010 um | the same | the same (`frozen`) | the same (`frozen`, against release 1.1's floorplan) |
| power | | 135.8 mW | 136.2 mW | 136.2 mW | 136.2 mW |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | 126 | 126 | 126 |
| retirement latency | 5 cycles | 5 | 5 | 5 | 5 |
| idle cycles on each stream for 1 to 4 empty workgroups in a row | at most 1 to 4 | not measured | not measured | 3, 4, 7, 8 | 1, 2, 3, 4 |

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

- Release 1.3, signed off in run p22 by `make rev3-signoff RECORD=--record`
  (30 passed, `frozen`, `equiv` and `rtl` against the patched RTL) and by
  `signoff run --release` (31 passed), with every own script passing. The empties phase of the patched bench fails on release
  1.2's RTL (26 of 32 cases over the bound) and passes on release 1.3's.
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
- CI (`make ci`, which checks revision 3) from a clean clone with an empty
  HOME passed all seven steps on commit f83fe57 in 663 s at 8 threads
  (`runs/p22.rst`); the later commits change run records and documents only.

Open:

- Release 1.3 was built once, from committed files in this project's build
  folder, and not again from a clean checkout on an empty build folder. The
  release bars were run from a clean clone over that build.
- Release 1.3's port registers are within the 62.5 ps limit by 3.2 ps (the
  core reset synchronizer, 59.3 ps early at SS). The flow's clock tree stage
  leaves the reset synchronizers out of its own port-register balance, and
  the final ECO names this layout's cells, so a layout that differs would
  stop that stage at its database check.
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
| `make ci` | the test command: pytest, and on revision 3 `signoff run --only lock,design,bench,coverage,mutants`, the flow to the spare gates with its checks, and `signoff run --early` |
| `make grt` | synthesis, floorplan, scan, spare gates, placement, clock tree and global route |
| `make signoff` | detailed route, ECO, GDS, the views, `signoff run` and the project's own scripts; `RECORD=--record` writes `runs/signoff.csv` |
| `make views` | the hand-off views in `build/vanth_mwl/views/`, each read back |
| `make model` | the Murphi models (about five minutes) |
| `make rev3` | release 1.3's layout from the patched RTL in `build/vanth_mwl_rev3/`, with its final ECO |
| `make rev3-signoff` | release 1.3's views, `signoff run signoff/vanth_mwl_rev3.toml` and the project's scripts; `RECORD=--record` writes `runs/signoff.csv` |
| `make rev3-TARGET` | any flow or CI target on revision 3, such as `make rev3-grt` |
| `make base` | release 1.1's base with its own flow, checked against run p17's hashes (at commit d7972e5) |
| `make rev2` | release 1.2: the ECO on the base, with its GDS and SPEF in `build/vanth_mwl_rev2/` |
| `make rev2-signoff` | release 1.2's views and release 1.1's, `signoff run signoff/vanth_mwl_rev2.toml`, the project's scripts, the LEF compare, the fault check and the study |
| `make rev2-study` | timing of the changed and tapped paths on the base and on revision 2, one corner a session |
| `make rev2-faults` | the ECO logic check, run on three wired-in faults, each of which it must catch |

A stage runs again only when the content of its inputs or settings changes,
and `build/` may be a link to a cache folder. Run records are in `runs/`
(`runs/index.rst` lists them).
