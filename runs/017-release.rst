Run 017: release 1.0 sign-off
=============================

Run 017 is the release run of commit b3c258a: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on a clean clone, with
``FLOW_THREADS`` 4 and ``ROUTE_THREADS`` 12 (the defaults), started at
21:17 on a new machine with an empty build folder. Its flow is the flow of
run 015 (commit 381731d) with only documents changed since, so it is also
the test of whether run 015's figures, which came from a build whose
stages changed while it ran, repeat from one commit.

Stages
------

Every stage so far repeats run 015 exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 017
     - Run 015
   * - global route stage, demand and setup at SS
     - 1,649,955 (16.83%), no overflow, +40.7 ps, TNS 0
     - the same
   * - first route, markers, setup and hold at SS
     - 2, -68.2 ps, -74.0 ps
     - the same
   * - ECO sessions, hold buffers (func, shift and capture at SS, then at FF)
     - 2,103, 160, 1,087, 995, 25 and 172 (4,542)
     - the same

The ECO route's global route also ended without overflow. The run was
in the ECO route's detailed route when this record was written, about
five hours after it started, with the threshold voltage ECO, the finish
stage, the GDS, the full sign-off, the shift IR run, the hand-off and the
own checks still ahead of it. The machine's session ends before they can
finish, and its end stops the run, so release 1.0 has no sign-off verdict
yet. Since every stage so far repeated run 015 to the figure, run 015's
sign-off (``SIGNOFF FAIL``: slack, electrical; routing, drc, lvs and
clocks open) is the expected result, but it is not the release's figure.

Not run
-------

Everything from the ECO route's detailed route on. A release run needs
about seven hours from an empty build folder on this machine: some 50
minutes to the hold stages, an hour for the global route stage and the
first route each, an hour for the six ECO sessions, and the ECO route,
the sign-off and the hand-off after them. It has to start at the
beginning of a session.
