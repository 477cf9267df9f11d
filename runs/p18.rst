p18: layout revision 2, an ECO on release 1.1
=============================================

Run p18 builds release 1.1's base with ``make base`` from a clean clone of
commit 3be7a37 on an empty build folder, runs the ECO of layout revision 2
(``make rev2``) on it, and runs the sign-off command on the ECO's own
configuration. It is not a release run. The release build from a clean
checkout was not started, and the testbench change is missing, so release
1.2 is not signed off (see Open below).

Base repeatability
------------------

The placement stage gave two results from one ``spared.odb`` (SHA-256
14cbc264eae09ba3) at ten threads. ``optimize_mirroring`` in OpenROAD 26Q2
collects the net boxes in a ``std::unordered_map`` keyed by ``odb::dbNet``
pointers and sorts them by HPWL alone, so nets of equal HPWL are taken in an
order that follows their addresses. With ten threads the heap's layout
depends on thread timing, so the order, and with it the mirrored cells,
changes from run to run. The stage was run alone on that ``spared.odb``
(``make place`` in copies of the build folder), with these results:

=========================  ====  ================
threads and setting        runs  ``placed.odb``
=========================  ====  ================
10                         3     5a1560dee691d2f8 twice, c40c82374f250099 once
1                          2     c40c82374f250099 both
10 under ``setarch -R``    1     c40c82374f250099
=========================  ====  ================

With one thread the allocation order is fixed, and the result is run p17's.
``make base`` therefore runs the placement stage single-threaded under
``setarch x86_64 -R`` (fixed addresses), keeps ten threads for every other
stage through global route and twelve for detailed route and the ECO, and
edits none of the frozen flow's scripts. The stage takes 70 to 98 s instead
of about 60 s. ``make base-check`` compares ``placed.odb`` and ``final.odb``
with run p17's hashes and stops the ECO on any difference. No target retries.

Every start of this session:

=====  =========================================  ================  ================  ================
start  what ran                                   ``spared.odb``    ``placed.odb``    ``final.odb``
=====  =========================================  ================  ================  ================
A      ``make base``, clean clone of 3be7a37      14cbc264eae09ba3  c40c82374f250099  fb4629cf7ede6827
P1     ``make base`` recipe through placement     14cbc264eae09ba3  c40c82374f250099  not built
P2     ``make base`` recipe through placement     14cbc264eae09ba3  c40c82374f250099  not built
P3     ``make base`` recipe through placement     14cbc264eae09ba3  c40c82374f250099  not built
=====  =========================================  ================  ================  ================

Start A's stage times: synthesis 28 s, global placement 96 s, placement 69 s,
clock tree 256 s, global route 719 s, detailed route 2,263 s, ECO 2,284 s.
Only start A ran to the final database, so the final hash is shown by one
start of this recipe. Earlier starts whose build folders were lost are not counted here.

ECO
---

The logic change is mapped onto release 1.1's netlist by function
(``eco/change.py``): each net is given a Boolean signature from the Liberty
functions over random samples of the registers and ports, and the nets that
the change needs are found by signature. The ID change uses four spare gates
of cluster 18 (INVx1, AOI21x1, INVx2, AO22x1) beside the ``prdata[0]`` and
``prdata[1]`` registers. The drop of out-of-range writes needs 32 terms of a
granted port and an address outside the ring, more NOR-type gates than the
spare clusters within reach hold (doc/plan.rst, ECO), so it is an all-layer
part of 36 new cells in free filler sites: eight AND3x1 for the address
checks, and per lane four OAI22x1, two NOR2x1 and one AND3x1. No base cell is
moved or resized.

The first ECO attempt failed in sign-off: every new cell had the name of its
output net, and Yosys refuses a Verilog netlist in which a cell and a net
share a name::

  ERROR: Cannot add cell `\eco_lane0_drop0' because a signal with the same
  name was already created

The new nets now end in ``_out``.

ECO results (start A, second attempt):

==================================  ============================
item                                start A
==================================  ============================
spare gates used                    4 (cluster 18)
new cells                           36
fillers removed and added           160 and 30
nets changed                        105
wire of the changed nets            3,177.7 um to 3,826.6 um (+648.9 um)
unchanged nets with changed wiring  0, no clock net
layers with changed wires           M1 to M7 and every via layer
ECO run time (``make rev2``)        206 s, route at 12 threads
==================================  ============================

``eco/report.py`` fails on an unchanged net whose wiring changed: on a copy
of the revision 2 DEF with one point of net ``_22898_`` moved by 54 database
units it printed ``FAIL eco record: an unchanged net's wiring changed or a
net is missing`` and exited 1, and on the real DEF it passed
(``runs/p18/eco_report.txt``).

Worst slack before and after, from the flow's own extraction and then the
sign-off command:

==========================  ==================  ==================
figure                      run p17 (release)   run p18 (ECO)
==========================  ==================  ==================
setup, func, SS (sign-off)  +10.6 ps            +10.6 ps
hold, FF (sign-off)         +6.1 ps             +6.2 ps
setup SS, flow extraction   +27.2 ps            +27.2 ps
hold SS / TT / FF, flow     22.4 / 14.1 / 6.1   22.4 / 14.1 / 6.1
power (sign-off)            136.2 mW            136.23 mW
==========================  ==================  ==================

The worst paths are the base's, so the changed paths are not among them. Their
own slack was not reported path by path, which the ECO record still lacks.

Sign-off
--------

``make rev2-signoff`` ran on start A's ECO database at commit 7171a52. Make
read the list of patches when it started, before the testbench patch was
added, so this run's copy held release 1.1's testbench
(``runs/p18/signoff_summary.txt``, ``runs/p18/signoff_failures.txt``)::

  SIGNOFF FAIL vanth_mwl_rev2 (not signed off): 22 passed; failed: bench,
  coverage, mutants, gatesim, routing, drc, lvs, record

``frozen`` (6 of 6), ``equiv`` (6 of 6) against the patched RTL resynthesised
by the frozen script, ``rtl`` (6 of 6), ``goals``, timing, ``grid``,
``power`` and ``ir`` passed. The same configuration's function items, run
again with the testbench patch applied (commit b92dbe2), passed
(``runs/p18/signoff_function.txt``)::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed

The patched testbench fails on release 1.1's RTL through the drop checks as
well as ID, in the errors run::

  ERROR cycle 5003: primitive 4 of workgroup 20 (entry 496) carries d62cd514691e, expected d58bd3348d2f
  ERROR cycle 5019: primitive 20 of workgroup 20 (entry 512) carries db44d464b12d, expected d21ed4e48536

and ``scripts/eco_mutants.py`` caught its eight mutants (no_drop,
inverted_drop, bit_8_only, bit_10_only, bits_9_8_only, port_0_only,
lanes_0_1_only, old_id). CI (``make ci`` from a clean clone of b92dbe2 with
an empty HOME) passed all seven steps in 660 s, with ``ci-eco`` in 221 s.

The ECO route is not clean. The scratch route reported no violations, but
sign-off finds the new wires too close to held ones: LVS shorts between five
groups of nets (among them ``net10224`` to ``spare_18_low``), 139 M2 and 87
M3 corner-spacing faults, 141 V2 cut shorts, and 72 M2.S.6 and 33 M3.S.6
DRC markers, all around the lane logic (x 18 to 48 um, y 119 to 154 um).
The held nets are special wiring in the scratch session, and the router
evidently does not keep its own spacing rules to them. This was not
diagnosed further. ``record`` fails because ``runs/signoff.csv`` has no row
for the ECO configuration, which was not recorded since the run failed.

Open
----

- The ECO route leaves shorts and spacing faults against held wires, so
  ``lvs``, ``drc`` and ``routing`` fail and release 1.2 is not signed off.
- ``make rev2-signoff`` has not run in one piece with the testbench patch.
- The release build of 1.2 from a clean checkout was not run.
- The feasibility study's figures in doc/plan.rst (ECO) were timed on a
  base with run p17's hashes by a script that is not committed.
- The Murphi models hold the primitive write path and were not changed.
- ``eco/change.py`` checks the new logic against the nets that it chose
  (design review D35).
- The patched testbench was not seen to fail on the faulty workgroup's own
  other rows with release 1.1's RTL, since its errors run stops at 40 errors
  first.
- The hand-off views of revision 2 were built by ``make rev2-views`` inside
  ``make rev2-signoff`` and read back by ``scripts/check_views.py``, which
  passed. Their LEF was not compared with release 1.1's.
