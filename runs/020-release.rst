Run 020: release 1.0 sign-off of commit 8da39f3
===============================================

Run 020 is the release run of commit 8da39f3: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on a clean clone, with
``FLOW_THREADS`` 4 and ``ROUTE_THREADS`` 12 (the defaults), started at
03:18 on 2026-12-23 with an empty build folder. Its flow differs from run
017's (commit b3c258a) in the clock tree stage only, where a subtree moves
by whole buffers that bring it nearer its target (review V17-7), so its
figures are new and are not a repeat of run 015.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 020
     - Run 017 (b3c258a)
   * - global route stage, demand and setup at SS
     - 1,680,327 (17.14%), no overflow, +40.4 ps, TNS 0
     - 1,649,955 (16.83%), no overflow, +40.7 ps, TNS 0
   * - first route, markers, setup and hold at SS
     - 14, -39.6 ps (TNS -0.36 ns), -110.5 ps (TNS -31.72 ns)
     - 2, -68.2 ps, -74.0 ps
   * - ECO sessions, hold buffers
     - 5,023, 206, 2,043, 2,367, 45 and 370 cells new or resized (10,054)
     - 2,419, 160, 1,094, 995, 25 and 172 (4,865), 4,542 of them hold buffers

The clock tree stage's change made the routed tree's hold worse: the
first route missed hold at SS by 110.5 ps (TNS -31.7 ns) against 74.0 ps,
and the ECO sessions changed twice as many cells as run 017's. The run was
in the ECO route's global route when this record was written, five and a
half hours after it started, with the ECO route's detailed route, the
threshold voltage ECO, the finish stage, the GDS, the full sign-off, the
shift IR run, the hand-off and the own checks still ahead of it. At run
017's pace these need more than the two and a half hours left in the
session, so release 1.0 has no verdict yet.

Every stage hashes its inputs and writes its database only when it ends,
so ``make signoff`` in the same clone and build folder goes on from the
stage that was cut off and repeats none before it. The next session
resumes the run there if the build folder is still on the machine, and
starts it again from an empty folder if not.

Not run
-------

Everything from the ECO route's detailed route on.
