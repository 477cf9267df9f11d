Runs
====

Every run of the flow that decided something, newest last. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps of
setup uncertainty, with ideal clocks before the clock tree. Area is the
standard-cell area that the flow reports after placement repair, with
utilization of cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - :doc:`p1`
     - 5346521
     - global route
     - -909.3 placed, -964.9 global route
     - -86,940 placed, -126,647 global route
     - +10.7
     - not recorded
     - not routed
     - 21,190 um2, 51%
   * - :doc:`p2`
     - f962c54
     - global route
     - +6.0 placed, -220.2 global route
     - 0 placed, -35,573 global route
     - +12.4
     - 0
     - not routed
     - 21,685 um2, 51%
   * - :doc:`p3`
     - a95fb27
     - global route
     - +18.2 placed, -47.5 global route
     - 0 placed, -5,634 global route
     - +12.3
     - 0
     - not routed
     - 22,108 um2, 51%
   * - :doc:`p4`
     - 7e6c15b
     - clock tree
     - +1.1 after the tree
     - 0
     - +7.5
     - not routed
     - not routed
     - 23,573 um2, 54%
   * - :doc:`p5`
     - 7e6c15b
     - detailed route, first pass stopped
     - +1.1 after the tree
     - 0
     - +7.5
     - 0 at global route
     - 29,981 router violations after 40 minutes
     - 23,573 um2, 54%
   * - :doc:`p6`
     - 1ffe3a8
     - clock tree, then global route and repair
     - +9.3 after the tree, -90.6 at global route, -9.5 after repair there
     - 0 after the tree, -9.5 after repair at global route
     - +9.8 after the tree, -41.2 after repair at global route
     - no overflow reported
     - not routed
     - 22,968 um2, 53% after the tree; 23,118 um2 after repair
   * - :doc:`p7`
     - 79ff9de RTL, 01e2ffb flow
     - detailed route, routed database written at the second attempt; its
       ``signoff run``: SIGNOFF FAIL, 7 checks failed
     - +3.4 placed, -2.0 after the tree, -15.3 after repair at global route
     - 0 placed, -3.1 after the tree, -50.9 after repair at global route
     - +12.4 placed, +8.9 after the tree, -9.1 after repair at global route
     - 0
     - 2 router violations after 64 iterations, in both attempts
     - 22,012 um2, 51% placed; 22,990 um2, 53% after repair at global route
   * - :doc:`p8`
     - 79ff9de RTL, 1259bd1 flow, 9d06de1 ECO stage
     - ``make signoff`` from a clean clone: SIGNOFF FAIL (slack, clocks,
       electrical); the ECO stage fell back to the routed database
     - +2.2 placed, +1.9 after the tree, -4.7 after repair at global route,
       -36.1 in sign-off
     - 0 placed, -13.8 after repair at global route, -253.7 on the routed
       wires (flow SDC)
     - +12.3 placed, +3.5 after the tree, +0.7 after repair at global route,
       -38.2 in sign-off (FF, ``shift``)
     - 0
     - 0 router violations after 6 iterations; sign-off DRC and routing
       passed
     - 21,998 um2, 51% placed; 23,081 um2, 53% after repair at global route;
       22,853 um2 (8,633 of cells), 52.5% in the final database by the
       floorplan check, which counts cells differently
   * - :doc:`p9`
     - a10c38c ECO stage on run p8's routed database
     - ECO repair, then its route stopped (DRT-1231); fell back, not sent to
       sign-off
     - -36.1 on the routed wires, +0.9 estimated after repair
     - -253.7 on the routed wires (flow SDC)
     - -39.4 on the routed wires, +5.0 estimated after 611 hold buffers
     - not reported
     - 680 after the second ECO iteration, when the route stopped
     - not measured
   * - :doc:`p10`
     - 8eb282a and 9f20438 tree stage on run p8's placement, three variants
     - clock tree only, at 4 threads
     - 0.0 after the tree (E1, E2), +1.9 (E0)
     - 0
     - +6.9 (E1, E2), +3.5 (E0)
     - not routed
     - not routed
     - 22,789 um2, 52% after the tree (E2)
   * - :doc:`p11`
     - a4e5cc1
     - ``make signoff`` from a clean clone: detailed route to 0 violations,
       ECO route stopped on DRT-1231 in all three attempts and fell back;
       partial sign-off (slack, clocks, electrical) of the routed database:
       failed slack (hold) and clocks (slew), electrical open
     - +35.7 placed, +29.9 after the tree, +3.3 after repair at global
       route, met in sign-off (no ECO)
     - 0 placed, after the tree and at global route
     - +12.3 placed, +8.5 after the tree, +10.0 at global route, -5.6 in
       sign-off (FF, 2 endpoints, no ECO)
     - 0
     - 0 router violations after 7 iterations
     - 22,748 um2, 52% after the tree; 22,852 um2, 52% after repair at
       global route
   * - :doc:`p12`
     - de8186f (stages to the detailed route from run p11, a4e5cc1)
     - ``make signoff``: ECO with one clock buffer, 89 slew and 335 hold
       buffers and a new detailed route of every net (0 violations after 8
       iterations); SIGNOFF PASS, and every own script passed
     - +14.8 in sign-off (func, SS)
     - 0
     - +7.1 in sign-off (FF, func and shift)
     - 0
     - 0 (sign-off ``drc``), 0 router violations
     - 22,666 um2 (cells 8,446, macros 14,220), 52.6% in sign-off
   * - :doc:`p13`
     - a0c9633
     - ``make grt NUM_THREADS=10`` from an empty build folder: every stage
       output from synthesis to global route identical to run p11's
     - as run p11
     - as run p11
     - as run p11
     - 0
     - not routed
     - as run p11
   * - :doc:`p14`
     - c2fec87 (release 1.0, tag ``v1.0``)
     - release run from an empty build folder: ``make grt NUM_THREADS=10``,
       then ``make signoff RECORD=--record NUM_THREADS=12``, SIGNOFF PASS and
       every own script passed; ``signoff run --release`` SIGNOFF PASS;
       routed and final databases identical to run p12's
     - +14.8 in sign-off (func, SS)
     - 0
     - +7.1 in sign-off (FF, func and shift)
     - 0
     - 0 (sign-off ``drc``), 0 router violations
     - 22,666 um2 (cells 8,446, macros 14,220), 52.6% in sign-off

   * - :doc:`p15`
     - 8636319
     - release 1.0's flow rebuilt to global route (``make grt
       NUM_THREADS=10``), every stage output equal to run p14's; hold buffers
       by class, clock arrivals by branch, slack correlation and the cause of
       DRT-1231 measured on run p14's databases; tree stage trials T0 to T14
     - +3.3 global route
     - 0
     - +10.0 global route
     - not recorded
     - not routed
     - 22,852 um2, 52%

   * - :doc:`p16`
     - 15e812e, then 625b498
     - the recovered flow from an empty build folder in three invocations
       (``make grt NUM_THREADS=10``, ``make route`` and ``make signoff
       RECORD=--record`` at 12 threads): SIGNOFF PASS and every own script
       passed; not a release run
     - +17.0 in sign-off (func, SS)
     - 0
     - +5.6 in sign-off (FF)
     - 0
     - 0 (sign-off ``drc``), 0 router violations
     - 22,672 um2 (cells 8,451, macros 14,220), 52.6% in sign-off

   * - :doc:`p17`
     - e26ab02 (flow), fbec4c2 (figures)
     - release 1.1: a recording build of the flow with the global-route clock
       slew step (``make signoff RECORD=--record``), then the release build
       from a clean checkout of fbec4c2 on an empty build folder with
       ``signoff run --release``
     - +10.6 in sign-off (func, SS)
     - 0
     - +6.1 in sign-off (FF)
     - 0
     - 0 (sign-off ``drc``), 0 router violations
     - 22,672 um2 (cells 8,452, macros 14,220), 52.6% in sign-off

   * - :doc:`p18`
     - 3be7a37 (base), 7171a52 (ECO and sign-off), b92dbe2 (bench)
     - layout revision 2: ``make base`` from a clean clone, the ECO
       (``make rev2``) and ``signoff run`` of the ECO configuration; not a
       release run
     - +10.6 in sign-off (func, SS)
     - 0
     - +6.2 in sign-off (FF)
     - 0 (changed nets routed with the others held)
     - 105 markers in 3 rules (sign-off ``drc``), 5 LVS shorts, 0 router
       violations reported by the ECO route
     - base cells unchanged, 36 new cells, 52.1% in the floorplan check

   * - :doc:`p19`
     - d454f56 (base), 4bd29c6 (ECO)
     - layout revision 2: ``make base`` from a clean clone, and the ECO
       stage with the held wiring whole; no sign-off
     - not timed (no routed revision 2)
     - not timed
     - not timed
     - 0 (changed nets routed with the others held)
     - 7 M2 shorts left by the ECO route, not signed off
     - 36 new cells placed, not routed to the end
   * - :doc:`p20`
     - 5a198f9 (ECO build E on start S's base), 4a29d96 (start R)
     - layout revision 2 routed and signed off (not a release run): new
       cells clear of held wiring, corner keep-outs in the route session
     - +12.3 (sign-off, SS)
     - 0
     - +6.1 (FF)
     - 0 (changed nets routed with the others held)
     - SIGNOFF FAIL: 129 routing and 117 DRC corner-spacing faults at the
       ECO nets
     - 57,462 cells placed (36 new), 8,456.9 um2
   * - :doc:`p21`
     - d7972e5 (release 1.2), 70abf47 (ECO build F)
     - release 1.2: corner spacing at the ECO nets mended, recording build
       and release build from a clean checkout (start U)
     - +12.3 (sign-off, SS)
     - 0
     - +6.1 (FF)
     - 0 (changed nets routed with the others held)
     - SIGNOFF PASS, with and without the release bars
     - 57,462 cells placed (36 new), 8,456.9 um2

   * - :doc:`p22`
     - 3aa4f23 (RTL, bench and flow), f83fe57 (final ECO), 8003f7c (record)
     - release 1.3: a new layout of revision 3's RTL (third descriptor
       prefetch register), final ECO on the reset synchronizer's clock,
       ``make rev3-signoff RECORD=--record``
     - +5.4 (sign-off, SS)
     - 0
     - +5.8 (FF)
     - 0 after global route's extra iterations
     - SIGNOFF PASS
     - 57,137 cells placed, 8,412.1 um2, 52.5%

The write-buffer sizing that preceded these runs is in :doc:`sizing`.
