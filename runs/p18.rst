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
start of this recipe. An earlier try on a replaced machine ran further
starts whose folders are lost, and none of them is counted here.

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

ECO_RESULTS

Sign-off
--------

SIGNOFF_RESULTS

Open
----

- The testbench patch for revision 2 (bad writes aimed at other workgroups'
  rows, the drop checks, ID 0x4D574C02) is not written, so the command's
  ``bench``, ``coverage`` and ``mutants`` on the ECO configuration run
  release 1.1's testbench on the patched RTL and fail on the ID check and on
  the rows that the bad writes no longer write. The mutants of the new logic
  are not in CI.
- The release build of 1.2 from a clean checkout was not run.
- The feasibility study's figures in doc/plan.rst (ECO) were timed in an
  earlier try on a base with run p17's hashes. Its script is not committed.
- The Murphi models hold the primitive write path and were not changed.
- ``scripts/check_spares.py`` has no ``--used`` option yet, so it fails on
  the four used spares.
- No independent review of the study, patches and ECO stage was made.
