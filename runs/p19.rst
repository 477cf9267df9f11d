p19: layout revision 2, the cause of the ECO route's faults
==========================================================

Run p19 builds release 1.1's base again with ``make base`` from a clean clone
of commit d454f56 on an empty build folder (start S), finds why run p18's ECO
route left shorts and spacing faults, and runs the ECO stage again with the
fix (commits 220c106, 4bd29c6 and 381eeea). It is not a release run, and
release 1.2 is not signed off (see Open below).

Base repeatability
------------------

Two starts ran in this session. Start S ran ``make base`` as committed. Start
T, a clean clone of 220c106 on an empty build folder, ran the first three
commands of the ``base`` recipe (``make spare``, ``make place`` under
``setarch x86_64 -R`` at one thread, ``make grt``) and stopped before detailed
route, since two detailed routes do not fit in memory together. Start T ran
its early stages while start S was in detailed route, so both ran on a loaded
machine at their pinned thread counts.

=====  ===========================  ================  ================  ================  ================
start  what ran                     ``placed.odb``    ``cts.odb``       ``grt.odb``       ``final.odb``
=====  ===========================  ================  ================  ================  ================
S      ``make base``, d454f56       c40c82374f250099  19af8c817afc2130  f946245a27d00495  fb4629cf7ede6827
T      ``base`` recipe through grt  c40c82374f250099  19af8c817afc2130  3549a91b8879b888  not built
=====  ===========================  ================  ================  ================  ================

Start S gave run p17's placement and final hashes, and ``make base-check``
passed. With run p18's starts, six of six starts gave run p17's placement and
two of two that ran to the end gave its final database. Start T's global
route database differs from start S's, from the same ``cts.odb``, while every
report of the stage (``route_groute_summary.txt``, ``route_before_repair.txt``,
``route_clock_slew.txt``, ``route_electrical.txt``, ``route_congestion.rpt``)
is byte-identical between the two. What differs inside ``grt.odb`` was not
found, and start T was not routed, so whether it would reach run p17's final
hash is not known. This is listed under Open.

Start S's stage times, with start T or the ECO running beside it: clock tree
658 s, global route 1,488 s, detailed route 5,438 s, ECO 4,465 s. Run p18's
unloaded start took 256, 719, 2,263 and 2,284 s.

Cause of the ECO route's faults
-------------------------------

The route stage holds every unchanged net by making its wiring special wiring
in a scratch session. It read each net's shapes with ``dbWirePathItr`` and
kept the ``dbWirePathShape.shape`` objects in a list before making the
special boxes. That object is one member of the iterator's step, which each
step overwrites, so the list held the net's last shape many times over: run
p18's scratch session held one shape of each net, and the router saw almost
none of the held wiring. It reported no violations because it saw nothing to
violate. ``dbWirePathItr`` also skips RECT patches, so even a correct copy
leaves out the router's patches. ``eco/wires.py`` now copies each step's
values at once and reads the patches from the wire's opcodes. This session's
scratch route holds 58,496 nets as 1,266,445 special shapes and 109,343
patches.

With the held wiring in place, the router's violations fell from 1,438 after
the first pass to 28 after the fourth, and stayed at 7 from the 17th pass to
the last. ``make rev2`` took 71 min 42 s, most of it in that route (run p18's
took 206 s against one shape a net), and stopped, as it must, on the router's
report (``runs/p19/eco_route_violations.txt``). All seven are M2 shorts at
the new cells (x 34 to 41 um, y 124 to 135 um), each between a changed net
and a held one: ``eco_port7_address_good_out`` and ``net7498``,
``eco_lane3_keep1_out`` and ``net9147``, ``eco_port4_address_good_out`` and
``net7462``, ``net7372`` and ``net7462``, ``net7368`` and ``net7401``,
``eco_lane0_drop0_out`` and ``_20446_``, ``net7384`` and ``net7504``. The
base's router ran M2 wires over filler sites, which had no pins, and those
wires are held over the new cells' M1 pins, so the new cells' pins and the
taps next to them have no free M2 access. Nothing was spliced or signed off.

Two fixes follow from this. The site choice should count
held M2 wiring over a candidate site's pin columns and take sites where the
pins keep M2 access. Where none is near enough, the six held nets above
(``net7498``, ``net9147``, ``net7462``, ``net7401``, ``_20446_``,
``net7504``; no clock net) should be routed again with the changed nets and
listed in the ECO record as unchanged nets whose wiring changed, which is
allowed for non-clock nets.

The second was written (commit 381eeea): ``eco/change.py`` lists as
released every held net with M1, V1 or M2 wiring over a new cell and stops
on a clock net, ``eco/route.py`` and ``eco/splice.py`` route and take the
released nets with the changed ones, and ``eco/report.py`` accepts a
released non-clock net whose wiring changed. Run on start S's base,
``eco/change.py`` stopped after 9 minutes with ``clock net
clknet_leaf_151_clk_regs has wiring over a new cell``, so the new cells'
sites must also keep clear of clock wiring before any net is released; that
was not done. ``eco/report.py`` was run on start S's ``final.def`` against a
copy with one point of ``net7498`` moved: it passed with ``net7498`` listed
as released, failed with it not listed, and failed with ``clknet_0_clk``
listed as released.

The new-cell placement now refuses a site with another net's M1 wiring over
a filler within M1 spacing. On the base, no net has M1 wiring over a filler,
so this changes no site. The ECO placed the 36 new cells in sites freed by
159 fillers and added 28 one-site fillers.

Logic check
-----------

``eco/change.py`` now checks the new logic against values taken apart from
the nets that it chose: each port's grant of a lane from the lane's data
multiplexer with that port's data forced, and the lane gate's pins as they
were in the base (design review D35). In the base every grant drives the
lane gate's A2 high, but A2 is not the OR of the grants: on random register
values it is also high with a request and no grant (937 of 2,048 samples on
lane 0), so the check takes the grants into A2 by inclusion only. Run on
release 1.1's routed database (placement replaced by a no-op, since that
database has no fillers), the check passed on the change and failed on each
fault that ``--fault`` wires in:

===================  ============================================================
fault                message
===================  ============================================================
``hold-as-request``  lane 0: the gated request is not the lane gate's A2 in the base
``grant-pair``       lane 0: the valid register's next value is not the specified one
``id-bit0``          prdata[0] does not lose the ID term
===================  ============================================================

``make rev2-faults`` runs the same three on the base's final database. It
was not run in this session.

Feasibility study
-----------------

``eco/study.tcl`` times, one corner a session, the changed paths' endpoints
and the worst path through each net that the change taps, on the base's
final database and its extracted parasitics (``constraints/func.sdc``); ``make
rev2-study`` runs it on the base and on revision 2 and ``eco/study.py``
tabulates both. On start S's base, with the 63 tapped nets of this session's
ECO record:

=======================================  ============  ============
endpoint or net                          setup at SS   hold at FF
=======================================  ============  ============
``prdata[0]`` D                          5,331.4 ps    36.6 ps
``prdata[1]`` D                          5,477.5 ps    27.0 ps
lane valid registers' D (lanes 0 to 3)   509.1 ps      79.4 ps
worst path through a tapped net          245.0 ps      9.5 ps
=======================================  ============  ============

The worst setup through a tapped net is through ``_23428_`` and the worst
hold through ``_04916_``. A spare input and its wire only slow the tapped
net, which takes setup slack from the paths through it and adds to their
hold slack. The revision 2 half of the table needs a routed revision 2 and
was not made.

Open
----

- The ECO route stopped at 7 M2 shorts between new cells' nets and held
  wiring over them; nothing was spliced or signed off in this session. With
  the nets over new cells released, ``make rev2`` stops earlier, on clock
  wiring over a new cell; the site choice must avoid clock wiring first.
- Start T's global route database differs from start S's with identical
  reports; its cause and its effect on the final hash are unknown.
- ``make rev2-faults`` and ``make rev2-study`` were not run in one piece
  on a revision 2 database.
- No ``--record`` row for the ECO configuration, and no release build from
  a clean checkout.
- No layout picture: no revision 2 database was routed in this run. A
  window of the unrouted ECO database around the new cells was drawn, but
  it showed cell outlines without wires and was not kept. The last layout
  pictures are run p17's (release 1.1) and run p18's.

Files in ``runs/p19/``: the router's violation report of the ECO route, and
the study's base tables at SS and FF (each with a header line naming its
run; ``eco/study.py`` reads the build's copies, not these).

CI (``.ci/run`` with an empty HOME, 8 threads) passed all seven steps on a
clean clone of d69afa8, while the ECO route ran beside it: ci-tests 45 s,
ci-netlist 116 s, ci-flow 429 s, ci-floorplan 82 s, ci-early 125 s, ci-eco
349 s, and ci-function 269 s beside them. It passed all seven again on a
clean clone of 1479c0f, with nothing else running: ci-tests 51 s, ci-netlist
114 s, ci-flow 474 s, ci-floorplan 69 s, ci-early 142 s, ci-eco 342 s, and
ci-function 276 s beside them.
