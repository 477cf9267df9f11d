# Vanth-MWL

Vanth-MWL is the mesh-shader workgroup launcher of one shader cluster in a
desktop GPU's geometry front end. It takes task words, launches one workgroup
per cycle to sixteen shader cores, buffers the vertices and primitives that the
cores write in a 32 KB vertex ring and a 1,024-entry primitive ring, and streams
each workgroup to the raster setup unit in submission order. It is one flat
block, `vanth_mwl`, on the ASAP7 kit at an 800 MHz core clock, with 24 SRAM
macros: eighteen 256x64, four 256x32 and two 64x28. The withdrawn 256x128 macro
is in no library, netlist or view.

<img src="runs/p17/final_layout_small.png" alt="Routed layout of run p17, release 1.1" width="260">

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | c2fec87 | p14, from a clean checkout on an empty build folder | **SIGNOFF PASS** from `make signoff RECORD=--record` and from `signoff run --release`; every own script passed |
| 1.1 | fbec4c2 (flow of e26ab02) | p17, recording build, then the release build from a clean checkout on an empty build folder | **SIGNOFF PASS** from `make signoff RECORD=--record` in both builds and from `signoff run --release` in the release build; every own script passed |
| 1.2 | b92dbe2 (ECO of layout revision 2) | p18, ECO build on a base from `make base`, not a release run | **SIGNOFF FAIL**: the ECO route leaves shorts and spacing faults (`lvs`, `drc`, `routing`); `frozen`, `equiv`, `rtl`, timing and, with the testbench patch, `bench`, `coverage`, `gatesim` and `mutants` pass |
| 1.2 | 4bd29c6 (route), 381eeea (stage as committed) | p19, ECO stage with the held wiring whole; not signed off | no verdict: at 4bd29c6 the ECO route stops at 7 M2 shorts between the new cells' nets and held wiring over them; at 381eeea the stage stops earlier, on clock wiring over a new cell; nothing was spliced or signed off |
| 1.2 | 5a198f9 (ECO build E on start S's base), 2212f62 (views fix) | p20, ECO build with `make rev2-signoff RECORD=--record`, not a release run | **SIGNOFF FAIL**: `routing` and `drc` fail on corner spacing between changed and held nets (129 routing faults, 117 DRC markers); `frozen`, `equiv`, `rtl`, `bench`, `gatesim`, `mutants`, `slack`, `electrical`, `lvs`, `power` and `ir` pass; `lock` N/A outside the project's place; views, LEF compare and the netlist scripts pass when run by hand after the views fix; no row committed to `runs/signoff.csv` |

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
the release build of run p17 (commit fbec4c2). Slacks are at SS unless a
corner is named. The full tables are in `runs/p14.rst` and `runs/p17.rst`. Release 1.2's figures are from run p20's ECO build E (commit 5a198f9, `runs/p20.rst`), which is not signed off.

| target | specification | release 1.0 (run p14) | release 1.1 (run p17) | release 1.2 (run p20, not signed off) |
|---|---|---|---|---|
| setup and hold, every mode and corner | no violation | +14.8 ps (SS), +7.1 ps (FF) | +10.6 ps (SS), +6.1 ps (FF) | +12.3 ps (SS), +6.1 ps (FF) |
| port registers from the mean clock arrival | at most 62.5 ps | 43.2 ps at SS | 41.2 ps at SS | 40.9 ps at SS |
| clock pin slew at TT | at most 60 ps | 44.956 ps | 43.2 ps | 43.2 ps |
| static IR drop | at most 2.5% per rail | 1.93% | 1.93% | 1.93% |
| DRC, LVS, routing rules | clean | clean | clean | **fail**: LVS clean; 117 DRC and 129 routing corner-spacing faults at the ECO nets |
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
- The base of release 1.2: `make base` rebuilt run p17's placement in seven of seven starts and its final database in the two starts that ran to the end (runs p18 and p19). One start's global-route database differed, see Open.
- The cause of run p18's ECO route faults: the held special wiring kept only each net's last shape and no patches (run p19, design review D37), fixed in `eco/wires.py`.
- The ECO logic check takes grants and the lane gate's old pins apart from the nets that it chose, and is seen to fail on three wired-in faults (design review D35, run p19).
- The feasibility study's timing script (`eco/study.tcl`, `make rev2-study`), whose figures on run p19's base are in `doc/plan.rst` (ECO).
- Release 1.2's specification, reference model, testbench patch and mutants: the patched testbench passes on the patched RTL and fails on release 1.1's through the drop checks.
- The two control survivors of run p20's `mutants` are equivalent. 107 loads
  skid entry 1 of the task intake in cycles with no task taken. The skid is
  full for one cycle at a time and its head leaves at that edge, so the extra
  load is never read. The capacity run reaches that state with the task port
  idle, and the bench passes with the mutant applied. 109 drops the reset term
  from the clock gate of a write port's tail entry, which has no reset value
  and is read only after a write has loaded it.
- Release 1.1: the clock tree with SRAM chains, the global-route clock slew
  step, spare gates and the incremental ECO, signed off in run p17.
- The ECO stage's site rule and route: the new cells sit clear of held M1, V1 and M2 wiring, no held net is released, the route of the changed nets reports no violation, and sign-off finds no short (run p20, design review D40). With AND3x4 address checks, `electrical` passes.
- On run p20's ECO build: `frozen`, `equiv` and `rtl` against the patched RTL, the bench, gate-level simulation, mutants, timing, LVS, power and IR drop pass in `make rev2-signoff`; `eco/report.py`, `check_spares.py` (596 spare gates left, four used in cluster 18) and the ECO logic check's three faults pass.
- CI (`make ci`) from a clean clone with an empty HOME passed all seven steps, with revision 2's bench and mutants, on commit 2212f62 in 968 s at 8 threads (`runs/p20.rst`); the later commits change documents and run records only.

Open:

- Hold buffers: 3,594 against the aim of 2,200. The write inputs take 2,123,
  since each has a minimum input delay of 0 from a reference register and the
  5% derates alone put its capture some 22 ps after its launch at FF. The
  write-port advance that cut them was dropped (design review D17).
- Release 1.2 is not signed off (run p20). The ECO route breaks the corner
  spacing between changed and held nets: 129 routing faults and 117 DRC
  markers (M2.S.6, M3.S.6). The router checks no corner spacing against
  held special wiring, and the keep-out squares made for it were not taken
  by the router (design review D41). Next: the keep-outs as routing
  obstructions or full-width segments, checked in the route session before
  the route. Nothing is recorded in `runs/signoff.csv` for the ECO
  configuration, no `signoff run --release` ran, and the release build from
  a clean checkout on an empty build folder was not run.
- Revision 2's views, LEF compare with release 1.1, `check_no_256x128.py`
  and `reset_x_sim.py` failed inside run p20's `make rev2-signoff`: two view
  builds side by side raced on a stamp. Fixed in 2212f62; run by hand
  afterwards in the same build, all passed (views read back, LEF outline,
  pins and obstructions equal release 1.1's), but the fixed recipe has not
  yet run in one piece.
- Base repeatability past global route: two starts gave the same `cts.odb`
  and different `grt.odb` (33 bytes differ, every table read by
  `scripts/compare_odb.py` is equal) with byte-identical stage reports (runs
  p19 and p20, design review D39). Start R of run p20 matched start S
  through detailed route; its ECO stage was killed for memory beside other
  jobs, so it did not reach a final database.
- The SRAM read bound of 150 ps holds at the tree stage only (175.7 ps
  routed on `g_vertex[3]`); read hold passes.
- The SRAM timing views are typical-only, so every figure through a macro is
  an estimate.
- The placement stage's two outcomes came from `optimize_mirroring`'s
  address-ordered ties with ten threads. `make base` runs that stage
  single-threaded at fixed addresses and gave run p17's hash in seven of seven
  starts (`runs/p18.rst`, `runs/p19.rst`, `runs/p20.rst`).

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
