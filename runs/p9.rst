p9: the mended ECO stage on run p8's routed database
====================================================

The ECO stage of commit a10c38c (padding through the placer's own call, and
the SDC read after the extracted wires) was run by ``make eco
NUM_THREADS=10`` on a copy of run p8's build folder, so that only the ECO
stage was redone (its stamp changed; every earlier stamp was equal). The
lines are in ``p9/eco_log.txt`` and ``p9/eco_changes.txt``.

Timing before the repair
------------------------

With the SDC read after the wires, the routed database read -36.1 ps of setup
slack (TNS -253.7 ps), as before, and -39.4 ps of hold slack (TNS
-16,357.9 ps), where run p8's stage, which read the SDC first, had read
+3.5 ps. Sign-off had found -38.2 ps at FF on the same database, so the flow
now sees the hold misses that sign-off sees.

Repair
------

Repair with the extracted wires (and estimates for new nets) inserted 129
buffers on 163 nets and resized 34 cells for 175 slew and 1 capacitance
violations; resized 8 cells for setup (11 endpoints, to +0.9 ps); and
inserted 611 hold buffers for 1,097 endpoints, to +5.0 ps with the stage's
5 ps margin. In all, 780 cells were new, resized or moved, and the wires of
1,547 nets were destroyed for the route.

Route
-----

The route of the changed nets went from 5,449 violations after the first
iteration to 680 after the second, in 27 and 28 minutes, and stopped in the
third with ``DRT-1231 Pin g_port[0].u_write_port.g_tail.g_entry[1].prim$_DFF_P_/SI
does not have access point``, a scan input of a register that the ECO had not
changed. The stage's retry on that error did not start, because the error that
the route raises carries only the message's number, and the pin is printed in
the log only. The stage fell back to the routed database, filled (5,170 s in
all), so this run gives no repaired database and was not sent to sign-off.

The retry now reads the pin from the route's output, kept by ``tee``
(commit 7d21af6). It was tried with the route replaced by a stand-in that
raises the same error through the logger: a stop on a known pin led to a
second route after that cell's nets were cleared, a second stop or an unknown
pin ended the stage. It has not been tried on a real route. The route peaked
at 30.8 GB at 10 threads, so a full ECO route with its retry takes about two
hours on this machine.
