# Vanth-MWL

Vanth-MWL is the mesh-shader workgroup launcher of one shader cluster in a
desktop GPU's geometry front end. It takes task words, launches one workgroup
per cycle to sixteen shader cores, buffers the vertices and primitives that
the cores write in a 32 KB vertex ring and a 1,024-entry primitive ring, and
streams each workgroup to the raster setup unit in submission order. It is one
flat block, top module `vanth_mwl`, on the ASAP7 kit at an 800 MHz core clock,
with 24 single-port SRAM macros: eighteen 256x64 (the vertex ring, in pairs
that form each logical 256x128 bank, and the task store), four 256x32 for the
primitive ring and two 64x28 for the descriptor table. The withdrawn 256x128
macro is in no library, netlist or view of the project.

<img src="runs/p12/final_layout_small.png" alt="Routed layout of run p12" width="320">

## Targets and results

The figures come from run p12 (`runs/p12.rst`), whose `make signoff
RECORD=--record NUM_THREADS=12` gave **SIGNOFF PASS**. Run p12 is the ECO and
sign-off of commit de8186f on the build folder of run p11 (`runs/p11.rst`), a
fresh clone of commit a4e5cc1 taken from an empty build folder through the
detailed route; no input of the stages up to the detailed route differs
between the two commits, so their content stamps held. The RTL is that of
commit 79ff9de. Slacks are at the slow corner (SS) unless a corner is named.
The run table is `runs/index.rst`, and `runs/signoff.csv` holds the figures
that run p12's sign-off recorded.

| target | specification | measured | from |
|---|---|---|---|
| setup after placement, the tree and global route | >= 0, with the flow's 35 ps margin | +35.7, +29.9 and +3.3 ps | p11 |
| hold after the tree and global route, SS, TT and FF | >= 0, with the flow's 10 ps margin | +8.5 and +10.0 ps | p11 |
| global-route overflow | 0 | 0 | p11 |
| detailed-route violations | 0 | 0 after 7 iterations; 0 after the ECO's route (8 iterations) | p11, p12 |
| setup, routed, every mode and corner | no violation | +14.8 ps (func, SS) | p12 sign-off |
| hold, routed, every mode and corner | no violation | +7.1 ps (FF, func and shift) | p12 sign-off |
| slew and capacitance | Liberty's and the SDC's limits | met | p12 sign-off |
| port registers from the mean clock arrival | at most 62.5 ps | 43.2 ps at SS | p12 sign-off |
| clock pin slew at TT | at most 60 ps | 44.956 ps | p12 sign-off |
| clock insertion, `core_clk` | | mean 364.3 ps, spread 289.8 ps at SS | p12, `scripts/clock_tree.tcl` |
| static IR drop | at most 2.5% per rail | 1.93% (12.1 mV) | p12 sign-off |
| DRC, LVS, routing rules | clean | passed, 0 DRC violations | p12 sign-off |
| size | about 48,000 cells | 49,834 synthesized (sign-off's count), 57,456 placed | p12 sign-off |
| macros | 24, no 256x128 | 18 x 256x64, 4 x 256x32, 2 x 64x28 | p12, `scripts/check_no_256x128.py` |
| outline | die at most 45,373 um2 | 194.724 x 233.010 um (45,372.6 um2) | p12 sign-off |
| utilization | 48% at the start | 48% at floorplan, 52.6% routed | p11, p12 sign-off |
| SLVT share | at most 28% of cells | 0.68% | p12, `scripts/slvt_share.py` |
| power | | 135.8 mW, the command's figure | p12 sign-off |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | bench, test=workload |
| retirement latency | 5 cycles | 5 | bench, test=latency |
| vertex capacity | 32,768 bytes | 32,768 | bench, test=capacity |
| launch bubbles | 0 | 0 | bench, test=burst |

## Status

The block is **signed off** by run p12: SIGNOFF PASS, 29 checks passed and 5
had nothing to judge (`frozen`, `antenna`, `rebuilt`, `levels`, `record`), and
every own script of `make signoff` passed. `signoff/pending` is empty. Release
1.0 has not been made: its run must start from an empty build folder, and the
whole flow now takes about five hours at 12 threads. The RTL is frozen at
commit 79ff9de.

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst` with the clock tree's
  plan and the flow's margins), integration notes, bank map and the design
  review table (D1 to D15), with Murphi models (`make model`) and a Python
  reference model with 44 tests.
- Full-size RTL and a self-checking bench of twelve runs that passes on it.
  Coverage passes, and the mutants check catches 18 of 20 control mutants.
  The two survivors are equivalent mutants: survivor 106 writes a task-intake
  skid entry that is never read after that write, and survivor 108 drops the
  reset term from the clock gate of a data-only write buffer entry, which has
  no reset value.
- Constraints for the `func` and `shift` modes, and the early sign-off check.
- Flow stages from synthesis to GDS under make, with content stamps, and the
  hand-off views, each read back by `scripts/check_views.py` (passed on run
  p12's views).
- Sign-off of run p12's final database: every check of the command, and the
  project's own scripts (withdrawn macro, four-state reset simulation, scan
  shift through all eight chains, SLVT share, floorplan and scan, ECO record,
  clock tree at SS and FF).
- `make ci` from a clean clone with an empty HOME and environment passed all
  six steps on commit 3c1eee4 in 677 s at 8 threads. The later commits change
  only run records and the README.

Open:

- **Release 1.0**: the release run from an empty build folder, `signoff run
  --release`, the integration notes' figures from that run, and the tag.
- **Tree-stage clock slew**: the tree stage has no slew check of its own. Run
  p11's tree left 5 register clock pins at 62.751 ps at TT on a leaf net whose
  far sinks lay 45 um from its buffer; the ECO's clock step now buffers such
  pins on the extracted wires (one buffer in run p12).
- **Run time**: the ECO routes every net again, which took 88 minutes in run
  p12, since an incremental route of the changed nets stopped on DRT-1231 in
  run p11.
- **ECO size**: run p12's ECO changed 426 cells, above the aim of 200. Of
  these, 335 hold buffers and most of the 89 slew buffers come from its 10 ps
  and 20% margins, since run p11 missed on only 2 hold endpoints, 2 slew pins
  and 5 clock pins.

## Release 1.0

Release 1.0 has not been made. It needs `make signoff RECORD=--record` from a
clean checkout of the release commit on an empty build folder, then `signoff
run signoff/vanth_mwl.toml --release` with an output folder of its own, and
the tag `v1.0`. The flow takes about 4.7 hours for this at 12 threads on the
build machine (synthesis to global route 43 minutes, detailed route 83, ECO
109, sign-off and the own scripts about 46). Run p13 repeated run p11's
stages from an empty build folder byte for byte through global route at 10
threads (`runs/p13.rst`), and the release bars, tried on run p12's build, gave
SIGNOFF PASS with 30 checks passed (`runs/p12/release_bars_trial.txt`), and
`signoff/pending` is empty.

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
| `make route`, `make eco`, `make gds` | the detailed route, the ECO stage that buffers slow clock pins, repairs with the extracted wires, routes every net again from its guides and fills, and the GDS |
| `make views` | the hand-off views in `build/vanth_mwl/views/` (GDS, abstract LEF, netlist, SPEF and Liberty for SS, TT and FF, and the `func` and `shift` SDC), each read back by `scripts/check_views.py` |
| `make signoff` | the views, then `signoff run` with every check, then the project's own scripts: withdrawn macro, four-state reset simulation, scan shift through every chain, SLVT share, floorplan and scan, the ECO record, and the clock tree and the interface timing per port group at SS, TT and FF (`RECORD=--record` also writes `runs/signoff.csv`) |
| `make groute` | global route of the placed design, with congestion pictures and the M6 crossing of the macro columns |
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
| `scripts/` | the project's own checks, measurements and `ci.sh` |
| `signoff/` | the sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, integration notes, bank map, review table |
| `model/` | Murphi models and the Python reference model |
| `tests/` | pytest tests and their cases |
| `runs/` | run table, run records, pictures and report excerpts |
