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

<img src="runs/p11/final_layout_small.png" alt="Routed layout of run p11" width="320">

## Targets and results

The figures come from run p11 (`runs/p11.rst`): a fresh clone of commit
a4e5cc1 (RTL of commit 79ff9de) taken from an empty build folder through the
detailed route by `make grt` and `make signoff RECORD=--record
NUM_THREADS=12`. Its ECO stage did not finish (see Status), so its routed
database was filled and judged by `signoff run --only slack,clocks,electrical`
on its own output folder. The checks that this partial run did not make come
from run p8 (`runs/p8.rst`), the last full `make signoff` (commit 1259bd1).
Slacks are at the slow corner (SS) unless a corner is named. The run table is
`runs/index.rst`, and `runs/signoff.csv` holds the figures that run p8's
sign-off recorded.

| target | specification | measured | from |
|---|---|---|---|
| setup after placement, the tree and global route | >= 0, with the flow's 35 ps margin | +35.7, +29.9 and +3.3 ps | p11 |
| hold after the tree and global route, SS, TT and FF | >= 0, with the flow's 10 ps margin | +8.5 and +10.0 ps | p11 |
| global-route overflow | 0 | 0 | p11 |
| detailed-route violations | 0 | 0 after 7 iterations | p11 |
| setup, routed, every mode and corner | no violation | met | p11 sign-off, no ECO |
| hold, routed | no violation | -5.6 ps at FF, 2 endpoints (open) | p11 sign-off, no ECO |
| slew and capacitance | Liberty's and the SDC's limits | 2 pins over 320 ps at SS, worst 341.2 ps (open); capacitance met | p11 sign-off, no ECO |
| port registers from the mean clock arrival | at most 62.5 ps | met; 42.9, 36.1 and 33.3 ps at SS, TT and FF | p11 sign-off, no ECO; figures by `scripts/clock_tree.tcl` |
| clock pin slew at TT | at most 60 ps | 62.8 ps, 5 of 9,385 pins, all on one leaf net (open) | p11 sign-off, no ECO |
| clock insertion, `core_clk` | | mean 364.6 ps, spread 289.8 ps at SS | p11, `scripts/clock_tree.tcl` |
| static IR drop | at most 2.5% per rail | passed | p8 sign-off |
| DRC, LVS, routing rules | clean | passed | p8 sign-off |
| size | about 48,000 cells | 49,834 synthesized (sign-off's count) | p8 |
| macros | 24, no 256x128 | 18 x 256x64, 4 x 256x32, 2 x 64x28 | p8, `scripts/check_no_256x128.py` |
| outline | die at most 45,373 um2 | 194.724 x 233.010 um (45,372.6 um2) | RTL freeze |
| starting utilization | 48% | 48% at floorplan, 52% after global route | p11 |
| SLVT share | at most 28% of cells | 0.73% | p8, `scripts/slvt_share.py` |
| power | | 135.9 mW, the command's figure | p8 sign-off |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | bench, test=workload |
| retirement latency | 5 cycles | 5 | bench, test=latency |
| vertex capacity | 32,768 bytes | 32,768 | bench, test=capacity |
| launch bubbles | 0 | 0 | bench, test=burst |

## Status

The block is **not signed off**, and release 1.0 has not been made. The last
full `make signoff` (run p8) gave **SIGNOFF FAIL** with `slack`, `clocks` and
`electrical` failed. Run p11 rebuilt the clock tree and the repair margins and
reached a routed database on which the partial sign-off found setup and port
skew met, and left two hold endpoints, two slew pins and one clock net's slew.
Each open item stands in `signoff/pending` with its figure and cause. The RTL
is frozen at commit 79ff9de.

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
  hand-off views, each read back by `scripts/check_views.py`.
- Setup and port skew on run p11's routed database, and in run p8's full
  sign-off: lock, size, structure, design, bench, coverage, crossings, equiv,
  mutants, placement, gatesim, rtl, grid, macros, lvs, power, parasitics,
  corners, drc, routing, ir, exceptions, constrained, sdc, goals and faults.
- `make ci` from a clean clone with an empty HOME passed all six steps on
  commit a4e5cc1 (733 s, at 4 threads beside a global route; the full-thread
  run of commit 565cc84 took 647 s).

Open:

- **ECO route.** The ECO stage of run p11 changed 109 cells and 206 nets, but
  its route stopped on a pin without access point (DRT-1231) on a different
  unchanged register in each of its three attempts, and the stage fell back.
  No repaired database and no full sign-off of run p11 exists.
- **Hold** (-5.6 ps at FF, 2 endpoints) and **slew** (2 pins, worst
  341.2 ps at SS) on run p11's routed database, which the ECO repairs.
- **Clock pin slew at TT**: 62.8 ps on 5 pins of one leaf net of bank 6's
  gated clock.
- **Release 1.0** (views and integration notes from the release run, and
  `signoff run --release`) has not been run; the integration notes carry run
  p8's figures.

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
