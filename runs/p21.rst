p21: release 1.2, corner spacing mended, the recording build and the release build
===================================================================================

Run p21 mends the corner-spacing faults that the ECO route left at the changed
nets in run p20, records release 1.2's sign-off figures on an ECO build, and
builds release 1.2 from a clean checkout on an empty build folder.

Corner spacing at the changed nets
----------------------------------

Run p20's build E failed ``routing`` on 129 corner-spacing faults (46 on M2,
82 on M3, 1 on M4) and ``drc`` on 117 corner-to-corner markers, all between a
changed net and a held one. Each is a line end of a changed net next to a held
line end on the adjacent track, 0 to 8 nm along the track from it and 18 nm
(24 nm on M4) across, where the rule asks for 20 nm (40 nm on M4) in one of
the two axes. Most of the changed line ends are small patches that the router
adds at a via's enclosure. The router checks no corner spacing against the
held nets, which the route session gives it as special wiring, and the
keep-out squares of run p20 did not change its route: the route of this run,
without them, gave the same 129 faults at the same places.

``eco/corners.py`` (commit 70abf47) now reads the spliced DEF, finds each
convex corner of a changed net within the corner spacing of another net's
corner in both axes, and extends the changed line end past the other one by
half the layer's width. A patch stands only if it keeps every spacing and the
end-to-end spacing, and makes no new corner fault. A net that no patch can
mend is routed again by ``eco/route.py`` with a block over the held line end's
zone, its wiring is spliced in again, and the next round patches what that
route left (``eco/mend.sh``). The finished database is checked once more, and
the stage fails on any fault. On build E's database the check reported the
same 129 faults, at the same places, as sign-off's ``routing``.

Build F, the recording build
----------------------------

Build F is build E's clone of run p20 moved to commit 70abf47, on start S's
base as hard links (run p17's hashes, ``make base-check`` passed). ``make
rev2 NUM_THREADS=12`` took 2,134 s, of which the ECO stage 1,570 s. The first
route gave build E's 129 faults, 128 were patched (46 on M2, 81 on M3, 1 on
M4, each 18 to 24 nm long), ``_23428_`` was routed again with one block, the
second round patched the one fault that route left, and the check on the
final database found none (``runs/p21/F/corners.txt``). A first ``signoff
run --only routing,drc,frozen -j 4`` passed all three (2,807 s).

``make rev2-signoff RECORD=--record NUM_THREADS=10`` at 52d8064 was run
beside the release build's detailed route, and the kernel killed its
``signoff run`` for lack of memory after ``frozen``. The project's scripts
in the same make all passed (LEF compare, ``eco/report.py``,
``check_no_256x128``, ``reset_x_sim``, ``scan_shift_sim``, ``slvt_share``,
``check_floorplan``, ``check_spares``, the three wired-in faults and the
study). ``signoff run signoff/vanth_mwl_rev2.toml -j 4 --record`` was then
run by itself on the same build and gave **SIGNOFF PASS** (28 passed, 4,094
s; ``lock`` N/A, since the build lies outside the project's place). Its 17
figures were committed as d7972e5. ``runs/p21/F/signoff_summary.txt`` holds
that run's lines followed by those of the make.

Release build
-------------

A clean clone of 1ec2bbf under the project's place on an empty build folder
ran ``make base`` (start U, thread counts 10, 1, 10 and 12). Its checkout was
then moved to d7972e5, which differs from 1ec2bbf in the ECO stage, the
testbench patch, documents and ``runs/signoff.csv``, none of them an input
of the base. ``make rev2 NUM_THREADS=12`` followed (1,652 s, ECO stage 1,291
s). ``make rev2-signoff RECORD=--record NUM_THREADS=8`` and, from a second
clean clone of d7972e5 whose ``build`` linked to the same folder, ``signoff
run signoff/vanth_mwl_rev2.toml --release -j 6 --out`` to a folder of its own
ran side by side. The builds overlapped with build F's sign-off and with CI,
so the stage times include waits.

=====  ================  ================  ================  ================  ================
start  ``placed.odb``    ``cts.odb``       ``grt.odb``       ``routed.odb``    ``final.odb``
=====  ================  ================  ================  ================  ================
S      c40c82374f250099  19af8c817afc2130  f946245a27d00495  611ae401a26ede44  fb4629cf7ede6827
U      c40c82374f250099  19af8c817afc2130  f946245a27d00495  611ae401a26ede44  fb4629cf7ede6827
=====  ================  ================  ================  ================  ================

Start U's stage times: synthesis 53 s, floorplan 29 s, grid 88 s, global
placement 248 s, placement 162 s, clock tree 722 s, global route 1,980 s,
detailed route 6,875 s, ECO 5,393 s (15,577 s in all). Revision 2's
``final.odb`` and ``final.def`` of the release build are byte-identical to
build F's (sha256 c38d7e85c2c5ae35 and ccbb58aeb8d8d3d3).

.. list-table::
   :header-rows: 1

   * - build and command
     - verdict
   * - release build, ``make rev2-signoff RECORD=--record NUM_THREADS=8``
     - **SIGNOFF PASS**: 29 passed, ``lock`` passed, ``record`` wrote 17
       figures equal to the committed ones (the checkout stayed clean).
       Every own script passed, the three wired-in faults were caught, and
       ``make`` returned 0 (3,584 s).
   * - release build, ``signoff run signoff/vanth_mwl_rev2.toml --release``
     - **SIGNOFF PASS**: 30 passed, ``record`` 19 of 19 against
       ``runs/signoff.csv``, report ``release true`` (3,194 s).

``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge in
both. The excerpts of the release build are in ``runs/p21/``, those of build
F in ``runs/p21/F/``, written by ``scripts/rev2_excerpts.sh``.

Before and after
----------------

===========================================  ========================  ===========================
figure                                       release 1.1 (run p17)     release 1.2 (run p21)
===========================================  ========================  ===========================
worst setup, func, SS / TT / FF              +10.6 / +201.8 / +298.7   +12.3 / +202.4 / +299.9 ps
worst hold, func, SS / TT / FF               +22.9 / +14.0 / +6.1      +22.8 / +14.0 / +6.1 ps
worst setup, shift, SS                       +700.7 ps                 +700.8 ps
worst changed or tapped path (study)         245.0 ps SS, 9.5 ps FF    238.6 ps SS, 16.3 ps FF
spares used                                  none                      4 (cluster 18), 596 left
new cells                                    none                      36, in free sites
nets changed and routed again                none                      105, one of them twice
corner patches                               none                      129 (M2 47, M3 81, M4 1)
wire length                                  702,165 um                703,227 um
power (workload)                             136.2 mW                  136.2 mW
static IR drop                               1.93%                     1.93%
ECO time                                     2,106 s (flow's ECO)      1,291 s (release build)
flow time, base and ECO                      not comparable            start U 15,577 s, rev2 1,652 s
sign-off                                     SIGNOFF PASS              SIGNOFF PASS, with --release
===========================================  ========================  ===========================

``frozen`` passed with ``cells_added`` 36 against the all-layer part and 0
removed, moved or resized. The layout picture is ``runs/p21/final_layout.png``.

Mutant survivors
----------------

Run p20's two control survivors are equivalent. Mutant 107 loads the task
intake's skid entry 1 whenever the write pointer is 1, taken or not. The skid
is full for one cycle at a time and its head leaves at that edge, so the extra
load is never read. The testbench patch now has a refill phase at the end of
the capacity run (also ``+test=refill``) that fills the task store through a
port idle 40% of cycles and drains it; it reaches the full skid with entry 1
at its head and the port idle in 12 cycles, where the bench reached it once
before, and the bench passes with the mutant applied by hand. A k-induction
proof (SymbiYosys) of the intake against a mutated copy, with the macros' read
data shared, passed in 28 s; its harness is not in the repository. Mutant 109
drops the reset term from a write port's tail-entry clock gate; the entry has
no reset value and is read only after a write loads it. Build F's and the
release build's ``mutants`` pass with the bench figures unchanged.

CI
--

``.ci/run`` with an empty HOME, at 8 threads, on a clean clone of d7972e5
passed all seven steps in 1,144 s, beside the release build's sign-off.

Open
----

- Start T of run p19 gave another global-route database (D39), whose cause
  is not confirmed. Starts S and U reached run p17's hashes at every stage.
- Build F's ``make rev2-signoff`` did not run its sign-off in one piece
  (killed for memory); the sign-off ran again by itself.
- The proof of mutant 107's equivalence was run outside the repository.
