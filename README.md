# Vanth-MWL

Vanth-MWL is the mesh-shader workgroup launcher of one shader cluster in a
desktop GPU's geometry front end. It takes task words, launches one workgroup
per cycle to sixteen shader cores, buffers the vertices and primitives that
the cores write in a 32 KB vertex ring and a 1,024-entry primitive ring, and
streams each workgroup to the raster setup unit in submission order. It is one
flat block, top module `vanth_mwl`, on the ASAP7 kit at an 800 MHz core clock,
with 24 single-port SRAM macros: sixteen 256x64 for the vertex ring (each
logical 256x128 bank is two of them side by side), two 256x64 for the task
store, four 256x32 for the primitive ring and two 64x28 for the descriptor
table. The withdrawn 256x128 macro is in no library or netlist of the project.

![Routed layout of run p8](runs/p8/final_layout.png)

## Targets and results

The figures come from run p8 (`runs/p8.rst`): `make signoff
RECORD=--record NUM_THREADS=14` from a fresh clone of commit 1259bd1 (RTL of
commit 79ff9de, the ECO stage of commit 9d06de1), with `signoff run` on its
final database, and from the bench on that RTL. The ECO stage of that run
stopped and fell back, so the final database is the detailed route with fill
and no repair on extracted wires. The run table is
`runs/index.rst`; pictures and report excerpts are in `runs/p8/`, and the
sign-off figures in `runs/signoff.csv`. Slacks are at the slow corner (SS,
0.63 V, 100 C) with the specification's derates and uncertainty, unless a
corner is named.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, placed (ideal clocks) | 1.25 ns, WNS >= 0 | +2.2 ps | p8 placement |
| setup and hold after the clock tree, SS and FF | >= 0 | +1.9 ps setup, +3.5 ps hold, placement parasitics | p8 clock tree |
| setup and hold after repair at global route | >= 0 | -4.7 ps (TNS -13.8 ps) setup, +0.7 ps hold | p8 global route (open) |
| global-route overflow | 0 | 0 | p8 |
| M6 crossing of a macro column (D8) | within the plan's 80% | 75% in the busiest column | p8, `make groute` |
| detailed-route violations | 0 | 0 after 6 iterations | p8 |
| setup at SS, TT and FF, both modes, routed | no violation | -36.1 ps at SS in `func`, 30 endpoints | p8 sign-off (open) |
| hold at SS, TT and FF, both modes, routed | no violation | -27.3 ps at FF in `func` (974 endpoints), -38.2 ps at FF in `shift` | p8 sign-off (open) |
| slew and capacitance | Liberty's and the SDC's limits | 123 pins over 320 ps at SS (worst 1.027 ns), 4 over 23.04 fF | p8 sign-off (open) |
| clock pin slew at TT | at most 60 ps | 102.6 ps, 16 of 9,385 pins | p8 sign-off (open) |
| port registers from the mean clock arrival | at most 62.5 ps | 81.4 ps at SS, 66.4 ps at FF | p8 sign-off (open) |
| static IR drop | at most 2.5% per rail | passed on VDD and VSS | p8 sign-off |
| DRC, LVS (metal traced to the cells' pins), routing rules | clean | passed | p8 sign-off |
| size | about 48,000 cells | 49,834 synthesized (sign-off's count) | p8 |
| macros | 24, no 256x128 | 18 x 256x64, 4 x 256x32, 2 x 64x28, no 256x128 | p8, `scripts/check_no_256x128.py` |
| starting utilization | 48% | 48% at floorplan, 51% placed, 52.5% final | p8 |
| outline | about 1.2 times as tall as wide | core 190.4 x 228.7 um (1.20) | p8 |
| SLVT share | at most 28% of cells | 0.73% (435 of 59,266) | p8, `scripts/slvt_share.py` |
| power | | 135.9 mW, the command's figure | p8 sign-off |
| clock insertion delay and skew, `core_clk` | | 194 to 572 ps, skew 377.5 ps at SS; 112 to 391 ps, skew 279.9 ps at FF | p8, `scripts/clock_tree.tcl` |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | bench, test=workload |
| retirement latency, also with the last write in the completion's cycle | 5 cycles | 5 | bench, test=latency |
| vertex capacity | 32,768 bytes | 32,768 | bench, test=capacity |
| launch bubbles, also with retirements inside the burst | 0 | 0 | bench, test=burst |

## Status

The block is **not signed off**. `make signoff` from a clean clone reached a
verdict (run p8): **SIGNOFF FAIL**, with 26 checks passed and `slack`,
`clocks` and `electrical` failed. Each miss stands in `signoff/pending` with
its figure and cause.
The RTL is frozen at commit 79ff9de, which took the last changes that a review
of the plan asked for (D11 to D15 in `doc/design_review.rst`). Later RTL
changes need a reason from a report, a review or a failing test. At 48%
starting utilization this RTL gives a die of 194.724 x 233.010 um
(45,372.6 um2) with a core of 190.404 x 228.690 um. No level other than
`vanth_mwl` exists, so flat timing across levels does not apply.

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), integration notes,
  bank map and the design review table (D1 to D15), with Murphi models of the
  message protocol and of the write, completion and retirement pipeline (four
  models pass and ten broken variants give counterexamples, `make model`, 289 s
  on commit 09cf728), and a Python reference model with 44 tests.
- Full-size RTL and a self-checking bench of twelve runs (16 items) that passes
  on it. Coverage passes (at least 90% of lines and branches), and the mutants
  check passes with 18 of 20 control mutants caught. The two survivors are
  equivalent mutants, so no test can catch them:
  - survivor 106 writes a task-intake skid entry that is never read after that
    write;
  - survivor 108 drops the reset term from the clock gate of a data-only write
    buffer entry, which has no reset value.
- Constraints for the `func` and `shift` modes, and the early sign-off check
  on the stitched database.
- Flow stages from synthesis to GDS under make, each with a content stamp: a
  grid of its own over each macro, descriptor macros on the chip's feed rows,
  eight scan chains stitched by placement, the clock tree with SRAM taps,
  global route and repair, detailed route to 0 violations, an ECO stage on the
  routed database, fill, GDS, and the hand-off views (`make views`: GDS, LEF,
  netlist, SPEF and Liberty at SS, TT and FF, and both SDCs).
- In `signoff run` of run p8: lock, size, structure, design, bench, coverage,
  crossings, equiv, mutants, placement, gatesim, rtl, grid, macros, lvs,
  power, parasitics, corners, drc, routing, ir, exceptions, constrained, sdc,
  goals and faults passed.
- The project's own scripts in `make signoff`, all passed on run p8's final
  database: no `fakeram_256x128` in any netlist or library, the four-state
  reset simulation of the final netlist (no control output unknown after
  reset), shift through all eight chains of the routed netlist, the SLVT
  share, the floorplan and scan check with utilization, and insertion delay
  and skew at SS and FF.
- `make ci` from a clean clone with an empty HOME passed all six steps in
  647 s on commit 565cc84, with nothing else running (852 s on commit
  40b2f08, beside an ECO route on 10 threads).

Open:

- **Timing and electrical (run p8).** The ECO stage, which repairs with the
  extracted wires, stopped on a fault of its own script (STA-0126), and its
  fallback sent the routed database, filled, to sign-off unrepaired. Setup
  misses by 36.1 ps, hold by up to 38.2 ps at FF, and 123 pins break the slew
  limit. The flow also read its SDC before the wires, so it counted the port
  budgets from another register than sign-off, and read hold as met. Both
  faults are mended (commits 97fc59f and a10c38c). Run p9 ran the mended
  stage on run p8's routed database: the flow then read -39.4 ps of hold,
  as sign-off does, and repair reached +0.9 ps setup and +5.0 ps hold
  (estimated) with 611 hold buffers and 129 slew buffers; but the route of
  the changed nets stopped in its third iteration with DRT-1231 on an
  unchanged register's scan input, and the stage fell back. Its retry on
  that error did not start, as the raised error carries only the message's
  number; the retry now reads the pin from the route's output (commit
  7d21af6), tried with a stand-in for the route, not on a real one. No
  repaired database has reached sign-off.
- **Clock tree.** Port registers spread up to 81.4 ps from the mean at SS
  (limit 62.5 ps), and 16 clock pins have more than 60 ps of slew at TT
  (102.6 ps).
- The ECO stage falls back to the routed database, filled, when it stops,
  and says so in `reports/eco_changes.txt`; a run whose ECO fell back is not
  a clean result, and the run record must say so.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout's Python module, GNU make, jq and Python 3 with pytest. `make model`
also needs Rumur, from Debian's `rumur` package. The ASAP7 platform files are
read in place from `$FLOW_HOME/platforms/asap7`; the flow builds its run-time
library under `build/` and copies nothing into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: pytest on the reference model and the own checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, the withdrawn-macro and four-state reset checks on the netlist, the floorplan and scan check, and `signoff run --early` on the stitched database |
| `make place`, `make cts`, `make grt` | the flow up to placement repair, the clock tree, and global route with repair |
| `make route`, `make eco`, `make gds` | the detailed route (`build/vanth_mwl/routed.odb`), the ECO stage that repairs with the extracted wires and fills (`final.odb`, `final.def`, `final.v`), and the GDS |
| `make groute` | global route of the placed design, with timing, congestion and layout pictures |
| `make views` | the hand-off views in `build/vanth_mwl/views/`: GDS, abstract LEF, netlist, SPEF and Liberty for SS, TT and FF, and the `func` and `shift` SDC |
| `make signoff` | the views, then `signoff run` with every check, then the project's own scripts: withdrawn macro, four-state reset simulation, scan shift through every chain, SLVT share, floorplan and scan, and insertion delay and skew at SS and FF (`RECORD=--record` also writes `runs/signoff.csv`) |
| `make model` | the Murphi models (about five minutes, outside CI) |
| `make bank-map RUN=name` | the macro origin table of the bank map, from the floorplan database |

A stage runs again only when the content of its inputs or settings changes.
`build/` may be a link to a cache folder; CI starts from an empty one.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the model of the 64x28 SRAM |
| `constraints/` | `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `flow/` | OpenROAD Tcl stages, OpenDB Python scripts and `config.mk` |
| `scripts/` | the project's own checks and `ci.sh` |
| `signoff/` | the sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, integration notes, bank map, review table |
| `model/` | Murphi models and the Python reference model |
| `tests/` | pytest tests and their cases |
| `runs/` | run table, run records, pictures and report excerpts |
