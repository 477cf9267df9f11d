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

![Placed layout of run p7](runs/p7/layout.png)

## Targets and results

The figures come from run p7 (`runs/p7.rst`) on the RTL of commit 79ff9de,
with the flow of commit 01e2ffb up to global routing and repair and the
detailed-route stage of commit 6e75565, and from the bench on that RTL. The
run table is `runs/index.rst`; pictures and the M6 crossing excerpt are in
`runs/p7/`. Slacks are at
the slow corner (SS, 0.63 V, 100 C) with the specification's derates and
uncertainty. No routed database has reached sign-off yet, so no figure below
is from extracted parasitics.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, placed (ideal clocks) | 1.25 ns, WNS >= 0 | +3.4 ps, TNS 0 | p7 placement |
| setup and hold after the clock tree, SS and FF | >= 0 | -2.0 ps (TNS -3.1 ps) setup, +8.9 ps hold, placement parasitics | p7 clock tree (open) |
| setup and hold after repair at global route | >= 0 | -15.3 ps (TNS -50.9 ps) setup, -9.1 ps hold | p7 global route (open) |
| global-route overflow | 0 | 0 | p7 |
| M6 crossing of a macro column (D8) | within the plan's 80% | 72% in the busiest column | p7 |
| detailed-route violations | 0 | 2 | p7 (open) |
| size | about 48,000 cells | 49,858 synthesized | p7 |
| macros | 24, no 256x128 | 18 x 256x64, 4 x 256x32, 2 x 64x28, no 256x128 | p7, `scripts/check_no_256x128.py` |
| starting utilization | 48% | 48% at floorplan, 51% placed | p7 |
| outline | about 1.2 times as tall as wide | core 190.4 x 228.7 um (1.20) | p7 |
| SLVT share | at most 28% of cells | 0.00% placed, 0.58% after repair at global route | p7, `scripts/slvt_share.py` |
| drain of 64 vertices and 126 primitives | 126 cycles | 126 | bench, test=workload |
| retirement latency, also with the last write in the completion's cycle | 5 cycles | 5 | bench, test=latency |
| vertex capacity | 32,768 bytes | 32,768 | bench, test=capacity |
| launch bubbles, also with retirements inside the burst | 0 | 0 | bench, test=burst |
| static IR drop | at most 2.5% per rail | not run | open |
| setup and hold at SS and FF in both modes, routed | no violation | not run | open |

## Status

The block is **not signed off**. The RTL is frozen at commit 79ff9de, which
took the last changes that a review of the plan asked for (D11 to D15 in
`doc/design_review.rst`). Later RTL changes need a reason from a report, a
review or a failing test. At 48% starting utilization this RTL gives a die of
194.724 x 233.010 um (45,372.6 um2) with a core of 190.404 x 228.690 um.
No level other than `vanth_mwl` exists, so flat timing across levels does not
apply.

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
- Four-state reset simulation (no control output unknown after reset) on the
  synthesized netlist, and the SLVT, withdrawn-macro, floorplan and scan checks.
- Constraints for the `func` and `shift` modes, and the early sign-off check
  on the stitched database.
- Flow stages from synthesis to detailed routing and GDS, with the clock tree
  of run p6: SRAM clock pins tapped ahead of their launching registers, scan
  chains kept within one clock net, clocks on M4 to M7. The tree needs 1,206
  hold buffers, where run p4 needed 5,690.
- `make ci` from a clean clone with an empty HOME passed all six steps in
  598 s on commit e697b25, beside a detailed route on 14 threads.

Open:

- **Routed database.** The first detailed route of the final RTL (run p7) came
  down to 2 violations, but the stage stopped at filler placement (DPL-0050:
  no fillers for the SLVT cells that repair had swapped in) before it wrote
  any database. The stage now saves the routed database before filling and
  fills every flavour's rows. Run again from the saved global route at 14
  threads, the detailed route took 65 minutes and left 2 router
  violations; with global-route parasitics after routing, setup reads
  -15.3 ps and hold -9.1 ps. The `gds` target that followed found its global-route stamp changed by the Makefile fix of commit e697b25 and began to rebuild the global route, so it was stopped; no GDS was written.
- **Sign-off.** GDS, the hand-off views and a full `signoff run` in both modes
  have not run on a routed database, and `make signoff` has not reached a
  verdict. `runs/signoff.csv` holds only the four bench figures, recorded by
  `signoff run --only lock,design,bench,coverage --record` on commit d4540d0.
- **Timing.** After repair at global route, setup misses by 15.3 ps and hold
  by 9.1 ps. About 100 ps of skew remains between the gated and free branches
  of the register tree, and the port-register skew limit (5% of the period or
  30 ps of the mean) has not yet been judged.
- Gate-level simulation of the final netlist, equivalence, crossings and
  structure on the routed database, power and IR drop, DRC and LVS.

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
| `make place`, `make cts`, `make route`, `make gds` | the flow up to placement repair, the clock tree, the routed database (`build/vanth_mwl/final.odb` and `final.def`) and the GDS |
| `make groute` | global route of the placed design, with timing, congestion and layout pictures |
| `make views` | the hand-off views in `build/vanth_mwl/views/`: GDS, abstract LEF, netlist, SPEF and Liberty for SS, TT and FF, and the `func` and `shift` SDC |
| `make signoff` | the views, then `signoff run` with every check, then the project's own scripts: withdrawn macro, four-state reset simulation, scan shift through every chain, SLVT share, floorplan and scan, and insertion delay and skew at SS and FF (`RECORD=--record` also writes `runs/signoff.csv`) |
| `make model` | the Murphi models (about five minutes, outside CI) |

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
