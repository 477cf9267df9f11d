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

![Placed layout of run p3](runs/p3/layout.png)

## Targets and results

The figures come from commit a95fb27 (run p3 in `runs/`) and the bench on the
RTL of that commit. Slacks are at the slow corner with ideal clocks, since no
clock tree has been built yet.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, placed | 1.25 ns, WNS >= 0 | +18.2 ps, TNS 0 | p3 placement |
| core clock at SS, global route | 1.25 ns, WNS >= 0 | -47.5 ps, TNS -5.6 ns | p3 global route (open) |
| hold at SS, placed | >= 0 | +12.3 ps | p3 placement |
| setup and hold after the clock tree, SS and FF | >= 0 | +1.1 ps setup, +7.5 ps hold, placement parasitics | p4 (commit 7e6c15b) |
| global-route overflow | 0 | 0 | p3 |
| M6 crossing of a macro column (D8) | within the plan's 80% | 74% in the busiest column | p3 |
| size | about 48,000 cells | 50,444 synthesized, 51,078 placed | p3 |
| macros | 24, no 256x128 | 18 x 256x64, 4 x 256x32, 2 x 64x28, no 256x128 | p3, `scripts/check_no_256x128.py` |
| starting utilization | 48% | 48.0% at floorplan, 50.1% placed | p3 |
| outline | about 1.2 times as tall as wide | core 190.7 x 229.0 um (1.20) | p3 |
| SLVT share | at most 28% of cells | 0.0% | p3, `scripts/slvt_share.py` |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | bench, test=workload |
| retirement latency | 5 cycles | 5 | bench, test=latency |
| vertex capacity | 32,768 bytes | 32,768 | bench, test=capacity |
| launch bubbles | 0 | 0 | bench, test=burst |
| static IR drop | at most 2.5% per rail | not run | open |
| setup and hold at FF, shift mode, routed | no violation | not run | open |

## Status

The RTL is frozen at commit a95fb27: later RTL changes need a reason from a
report, a review or a failing test. The outline that 48% starting utilization
gave for it is a die of 195.048 x 233.280 um (45,501 um2) with a core of
190.728 x 228.960 um.

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), integration notes,
  bank map and the design review table, with Murphi models of the message
  protocol and the write, completion and retirement pipeline, and a Python
  reference model with its tests.
- Full-size RTL and a self-checking bench of twelve runs that passes on it,
  catches 30 of 30 drawn mutants and 20 of 20 in control logic, and covers
  100% of the RTL's lines and 99.6% of its branches (bench run of commit
  a850214). All twelve runs also pass on the synthesized netlist of the frozen
  RTL from three random starts and from all ones (the gatesim check's 12
  synthesis items; its final-netlist items wait for a routed database).
- Four-state reset simulation (no control output unknown after reset) and the
  SLVT, withdrawn-macro, floorplan and scan checks.
- Constraints for the `func` and `shift` modes, and the early sign-off check
  (lock, sdc, constrained, exceptions, taps) on the placed database.
- Flow through synthesis, floorplan, power grid, scan swap, global placement,
  scan stitching, placement repair and global route, with placed timing met at
  the slow corner and no global-route overflow.

Open:

- Timing after global route misses by 47.5 ps, on the completion unit's
  per-descriptor count writes (`runs/p3.rst`). Registering the decoded
  descriptor select of the done-write port is the next RTL step.
- The clock tree (run p4) needs 5,690 hold buffers, because the SRAM clock
  pins are reached about 260 ps after the registers that drive them.
- Detailed routing: the first pass of run p5 was stopped with 29,981
  violations, mostly on M2 in the west band (`runs/p5.rst`).
- GDS and a full `signoff run`; the block is not
  signed off. `runs/signoff.csv` holds only the four bench figures, recorded by
  `signoff run --only lock,design,bench,coverage --record` on commit d4540d0.
- Gate-level simulation of the final netlist, equivalence, crossings and
  structure on the routed database.
- The IR drop, power and every routed timing check.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
GNU make, jq and Python 3 with pytest. `make model` also needs Rumur, from
Debian's `rumur` package. The ASAP7 platform files are read in place from
`$FLOW_HOME/platforms/asap7`; the flow builds its run-time library under
`build/` and copies nothing into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: pytest on the reference model and the own checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, the withdrawn-macro and four-state reset checks on the netlist, the floorplan and scan check, and `signoff run --early` on the stitched database |
| `make place` | the flow through placement repair (`build/vanth_mwl/placed.odb`) |
| `make groute` | global route, with timing, congestion and layout pictures |
| `make model` | the Murphi models (about four minutes, outside CI) |

A dry run of `.ci/run` from a clean clone of commit 3b9353b, with an empty
HOME, passed all six steps in about 18 minutes. `make signoff` builds the
routed database, GDS and hand-off views and runs the whole sign-off; it has not
yet run to a verdict.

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
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, integration notes, bank map, review table |
| `model/` | Murphi models and the Python reference model |
| `tests/` | pytest tests and their cases |
| `runs/` | run table, run records, pictures and report excerpts |
