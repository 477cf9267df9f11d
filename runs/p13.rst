p13: synthesis to global route again from an empty build folder
===============================================================

A fresh clone of commit a0c9633 was taken from an empty build folder through
``make grt NUM_THREADS=10``, the command and thread count that built run p11's
stages. It checks that the flow repeats itself, because the release run must
start from an empty build folder and is expected to give run p12's result.

Every stage output was compared by SHA-256 with run p11's (commit a4e5cc1),
and every one was identical:

.. list-table::
   :header-rows: 1

   * - output
     - SHA-256, first 16 digits, runs p11 and p13
     - stage time in run p13
   * - ``synth.v``
     - 0f9f9d9ca3c5409d
     - 61 s
   * - ``floorplan.odb``
     - 83f42c151cdedd61
     - 27 s
   * - ``pdn.odb``
     - 5f24554fe0f74223
     - 99 s
   * - ``scan.odb``
     - 1b2deea225d61b1e
     - 3 s
   * - ``gplace.odb``
     - 6fdcecc0cf15b2f6
     - 276 s
   * - ``stitched.odb``
     - ee2920fa684d5b5b
     - 4 s
   * - ``placed.odb``
     - 611913bc6633f15f
     - 145 s
   * - ``cts.odb``
     - 05e7839046a14011
     - 626 s
   * - ``grt.odb``
     - c52eb8592dbc96b0
     - 1,596 s

The stage content stamps of the two runs were identical as well. The stage
times are longer than run p11's (cts 528 s, grt 1,492 s), because a
``signoff run --release`` shared the machine for the first 35 minutes. The
detailed route, the ECO and the sign-off were not repeated here, so their
repeatability at 12 threads is not shown by this run.
