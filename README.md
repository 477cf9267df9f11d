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

<img src="runs/p14/final_layout_small.png" alt="Routed layout of run p14, release 1.0" width="320">

## Release 1.0

Release 1.0 is commit c2fec87, tagged `v1.0`. Run p14 (`runs/p14.rst`) built
it from a clean checkout on an empty build folder:

| command | verdict |
|---|---|
| `make grt NUM_THREADS=10`, then `make signoff RECORD=--record NUM_THREADS=12` | **SIGNOFF PASS**: 29 passed; `frozen`, `antenna`, `rebuilt`, `levels` and `record` not applicable; every own script passed; `make` returned 0 |
| `signoff run signoff/vanth_mwl.toml --release -j 6 --out <own folder>`, from a second clean checkout of the same commit on the same build folder | **SIGNOFF PASS** with the release bars: 30 passed, `record` among them; `frozen`, `antenna`, `rebuilt` and `levels` not applicable |

Open at release 1.0, each with its figure:

- **Tree-stage clock slew**: the tree stage has no slew check of its own. It
  leaves 5 register clock pins at 62.751 ps at TT (limit 60 ps) on a leaf net
  whose far sinks lie 45 um from its buffer (measured in run p11; run p14's
  tree database is identical). The ECO's clock step buffers such pins on the
  extracted wires (one buffer for those 5 pins in run p14), so the routed
  block meets the limit at 44.956 ps.
- **ECO size**: run p14's ECO changed 426 cells, above the aim of 200. Of
  these, 335 hold buffers and most of the 89 slew buffers come from its 10 ps
  and 20% margins, since the routed database before the ECO missed on only 2
  hold endpoints, 2 slew pins and 5 clock pins (run p11).
- **Run time**: the ECO routes every net again, since an incremental route of
  the changed nets stopped on DRT-1231 in run p11. In run p14 the detailed
  route took 56 minutes and the ECO 72, and the flow from an empty build
  folder to the end of `make signoff` took 3 hours 25 minutes at 10 and 12
  threads.
- **SRAM models**: the macros have typical-only timing with a 10% derate at
  every corner, so every timing figure through a macro, and the macros' share
  of the power, is an estimate until characterised models replace them.

## Targets and results

The figures come from run p14, the release run of commit c2fec87, whose
`make signoff RECORD=--record` gave SIGNOFF PASS. The RTL is that of commit 79ff9de. Slacks
are at the slow corner (SS) unless a corner is named. The run table is
`runs/index.rst`, and `runs/signoff.csv` holds the figures that run p14's
sign-off recorded.

| target | specification | measured in run p14 | from |
|---|---|---|---|
| setup after placement, the tree and global route | >= 0, with the flow's 35 ps margin | +35.7, +29.9 and +3.3 ps | stage reports |
| hold after the tree and global route, SS, TT and FF | >= 0, with the flow's 10 ps margin | +8.5 and +10.0 ps | stage reports |
| global-route overflow | 0 | 0 | global route |
| detailed-route violations | 0 | 0 after 7 iterations; 0 after the ECO's route (8 iterations) | route and ECO logs |
| setup, routed, every mode and corner | no violation | +14.8 ps (func, SS) | sign-off |
| hold, routed, every mode and corner | no violation | +7.1 ps (FF, func and shift) | sign-off |
| slew and capacitance | Liberty's and the SDC's limits | met | sign-off |
| port registers from the mean clock arrival | at most 62.5 ps | 43.2 ps at SS | sign-off |
| clock pin slew at TT | at most 60 ps | 44.956 ps | sign-off |
| clock insertion, `core_clk` | | mean 364.3 ps, spread 289.8 ps at SS | `scripts/clock_tree.tcl` |
| static IR drop | at most 2.5% per rail | 1.93% (12.1 mV) | sign-off |
| DRC, LVS, routing rules | clean | passed, 0 DRC violations | sign-off |
| size | about 48,000 cells | 49,834 synthesized (sign-off's count), 57,456 placed | sign-off |
| macros | 24, no 256x128 | 18 x 256x64, 4 x 256x32, 2 x 64x28 | `scripts/check_no_256x128.py` |
| outline | die at most 45,373 um2 | 194.724 x 233.010 um (45,372.6 um2) | sign-off |
| utilization | 48% at the start | 48% at floorplan, 52.6% routed | floorplan, sign-off |
| SLVT share | at most 28% of cells | 0.68% | `scripts/slvt_share.py` |
| power | | 135.8 mW, the command's figure | sign-off |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | bench, test=workload |
| retirement latency | 5 cycles | 5 | bench, test=latency |
| vertex capacity | 32,768 bytes | 32,768 | bench, test=capacity |
| launch bubbles | 0 | 0 | bench, test=burst |

## Status

The block is **signed off and released** as release 1.0 by run p14: both of
its commands gave SIGNOFF PASS (above), and every own script of `make signoff`
passed. `signoff/pending` is empty. The RTL is frozen at commit 79ff9de.

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst` with the clock tree's
  plan and the flow's margins as built), integration notes with run p14's
  figures, bank map and the design review table (D1 to D15), with Murphi
  models (`make model`) and a Python reference model with 44 tests.
- Full-size RTL and a self-checking bench of twelve runs that passes on it.
  Coverage passes, and the mutants check catches 18 of 20 control mutants.
  The two survivors are equivalent mutants: survivor 106 writes a task-intake
  skid entry that is never read after that write, and survivor 108 drops the
  reset term from the clock gate of a data-only write buffer entry, which has
  no reset value.
- Constraints for the `func` and `shift` modes, and the early sign-off check.
- Flow stages from synthesis to GDS under make, with content stamps, and the
  hand-off views, each read back by `scripts/check_views.py` (passed on run
  p14's views).
- Sign-off of run p14's final database: every check of the command, with and
  without the release bars, and the project's own scripts (withdrawn macro,
  four-state reset simulation, scan shift through all eight chains, SLVT
  share, floorplan and scan, ECO record, clock tree and interface timing at
  SS, TT and FF).
- Repeatability: run p14 from an empty build folder gave every stage output
  of runs p11 and p13 through global route, and run p12's routed and final
  databases and netlist, byte for byte (`runs/p14.rst`).
- `make ci` from a clean clone with an empty HOME and environment passed all
  six steps on commit c2fec87, the release commit, in 491 s at 8 threads, and
  on commit 1d97cb9, which adds run p14's record and the documents, in 528 s.
  The later commits change only the README.

Open: the four items listed under Release 1.0 above, each with its figure.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout's Python module, GNU make, jq and Python 3 with pytest. `make model`
also needs Rumur, from Debian's `rumur` package. `scripts/run_excerpts.sh` needs
ImageMagick's `convert` for the small layout picture. The ASAP7 platform files are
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
| `scripts/run_excerpts.sh RUN BUILD LOG [RELEASE_LOG RELEASE_OUT]` | a run record's report excerpts under `runs/RUN/`, from its build folder and the logs of its `make signoff` and `signoff run --release` |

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
