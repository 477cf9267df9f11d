p5: first detailed route
========================

The flow of commit 7e6c15b, from a clean build folder on the frozen RTL
(commit a95fb27), was taken through the clock tree and into detailed routing
with 8 threads. Up to the clock tree it repeated p3 and p4: placed WNS
+18.2 ps, no global-route overflow, and setup +1.1 ps and hold +7.5 ps after
the tree with 5,690 hold buffers.

The first pass of the detailed router was stopped after 40 minutes, at about
25 GB of memory, with 29,981 violations. Most were M2 end-of-line spacing
errors and shorts in the dense west band, where the write ports, crossbar and
completion logic sit. No routed database or GDS was written.

The next run needs less M2 crowding in the west band (a lower placement
density there, or a routing-layer adjustment on M2 that the placer also reads)
and more time for the router, judged first at global route.

Not run: the rest of detailed routing, extraction, GDS and every sign-off check
after it.
