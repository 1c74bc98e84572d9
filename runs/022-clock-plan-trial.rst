Run 022: clock nets planned alone, trial to the first route
===========================================================

Runs 018 to 021 traced the skew of the routed clock tree to a few dozen
clock nets that the global route sends two to six times their span around
the spine centre. Run 021 showed that their layer range is not the cause.
Run 022 asked what the tree looks like when the clock nets are planned on
their own, and then made that the clock nets' plan.

Clock nets routed alone
-----------------------

A global route of the 1,456 clock nets alone (same layers, M4 to M7, and
the same capacity adjustments) on the release build's last hold stage
database (run 017, commit b3c258a) has a demand of 40,328 and no overflow.
On its parasitics the subtree offsets at FF agree with the placement
estimate that the clock tree stage balances on:

.. code-block:: text

   alone against placement: 73 subtrees in common, mean arrival correlation 0.97, difference mean -1.4 ps, deviation 4.4 ps
   ctl against alone:       73 subtrees in common, mean arrival correlation 0.72, difference mean -13.8 ps, deviation 15.4 ps

The clock tree stage's balance is therefore sound. What skews the routed
tree is the full route, whose overflow iterations move clock nets as
freely as signal nets.

The stage change
----------------

At the end of the global route stage, after its repairs and its own
report, the clock nets are routed alone and take that plan, while every
other net keeps the stage's plan. The stage writes both plans as route
segments, merges them, reads the merged plan back for its last estimate
(review V22-3), and checks net by net that the clock route left every
other net's guides alone and routed every clock net. That check stopped
the first form of the stage: ``set_nets_to_route`` had missed 110 clock
nets whose names hold escaped brackets (``u_key.g_stage\[0\].u_gate.gated_clk``
among them), so the stage now hands the database's nets to the router
directly. The make rule checks the overflow of both routes (V22-4). The
reviews of the first trial script are in the design review note, Review of
the clock plan in the global route stage.

The stage section ran on run 017's global route stage database, which is
what the changed stage computes up to that point, since the stage is
unchanged before it. It ran in a session of its own rather than after the
repairs in the stage's session.

.. code-block:: text

   worst slack max 40.68
   clock plan: 1456 clock nets routed alone
   Total          9798239         44609            0.46%             0 /  0 /  0
   clock plan: 1456 clock nets replaced in a plan of 47520 nets
   worst slack max 18.61

.. list-table::
   :header-rows: 1

   * - On the global route stage's database, global route parasitics
     - Run 017, stage plan
     - Clock nets planned alone
   * - group skew at FF, groups 0 to 3 and ring (limit 30 ps)
     - 124.4, 112.5, 78.5, 52.9, 49.1 ps
     - 48.0, 36.1, 30.6, 47.0, 41.1 ps
   * - subtrees more than 5 ps off at FF
     - 56 of 73 (deviation 17.4 ps)
     - 43 of 73 (deviation 8.5 ps)
   * - hold at FF in func
     - -87.4 ps at 719 endpoints (TNS -11.73 ns)
     - -14.0 ps at 23 endpoints (TNS -0.06 ns)
   * - hold at FF in shift
     - -77.4 ps at 128 endpoints (TNS -2.45 ns)
     - -14.0 ps at 17 endpoints (TNS -0.06 ns)
   * - hold at FF in capture
     - -87.4 ps at 749 endpoints (TNS -12.08 ns)
     - -14.0 ps at 49 endpoints (TNS -0.14 ns)
   * - setup at SS in func
     - +40.7 ps
     - +18.6 ps

Setup loses 22 ps, since the stage repaired with the detoured clocks, some
of which arrived late at capture registers (V22-2). Figures from
``scripts/report_subtrees.tcl``, ``scripts/compare_subtrees.py`` and
``scripts/report_route_hold.tcl`` in new sessions on the saved database;
the setup figure of the new session agrees with the stage's own.

First route
-----------

The first route (``flow/route.tcl`` of commit 8da39f3, unchanged) ran on
that database on ten threads beside the release run's ECO sessions, and
took 100 minutes. Its control is run 017's first route of the stage's own
plan.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20477.
   [INFO DRT-0199]   Number of violations = 6376.
   [INFO DRT-0199]   Number of violations = 5517.
   [INFO DRT-0199]   Number of violations = 530.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 52.
   router markers: 52

.. list-table::
   :header-rows: 1

   * - First route, on its extraction
     - Run 017
     - Clock nets planned alone
   * - router markers
     - 2
     - 52, all at x = 159 to 176 um, y = 173 to 203 um
   * - setup at SS in func
     - -68.2 ps (TNS -1.15 ns)
     - -83.5 ps (TNS -0.67 ns)
   * - hold at SS in func
     - -74.0 ps (TNS -5.29 ns)
     - -16.4 ps (TNS -0.05 ns)
   * - hold at FF in func
     - -78.0 ps at 565 endpoints (TNS -7.21 ns)
     - -16.8 ps at 238 endpoints (TNS -0.75 ns)
   * - hold at FF in capture
     - -78.0 ps at 569 endpoints (TNS -7.51 ns)
     - -16.8 ps at 102 endpoints (TNS -0.37 ns)
   * - hold at FF in shift
     - -78.0 ps at 143 endpoints (TNS -2.47 ns)
     - -16.8 ps at 24 endpoints (TNS -0.10 ns)
   * - group skew at FF, groups 0 to 3 and ring (own clock tree check, limit 30 ps)
     - 108.3, 105.1, 100.6, 52.1, 48.4 ps
     - 47.5, 41.9, 40.0, 49.7, 51.2 ps
   * - macro lead at SS (window 45 to 75 ps)
     - 45.4 to 119.2 ps
     - 48.5 to 99.2 ps
   * - total wire length
     - 949,652 um
     - 948,035 um

The routed tree keeps the plan: its subtree offsets at FF correlate with
those of the merged global route by 0.92 (deviation 6.7 ps), and hold at
SS is nearly met before any ECO. The clock tree check still fails, by 10
to 21 ps of group skew, by the ring, and by two macro feeds whose lead is
too long. Review V22-1 and V22-2 hold. The clock shortcuts cross the foot
of the centre root channel, where the 52 markers lie (6 of them name a
clock net, most name read pins of root /32 and their neighbours), and
setup at SS is 15 ps worse than run 017's, though with half its total.
The markers need a fix before this stage goes into a release: the next
candidate reserves the clock route's tracks before the signal nets are
planned, so that the signal plan makes room for the clock shortcuts.

ECO sessions
------------

The six ECO sessions of the flow (``flow/eco.tcl`` of commit 8da39f3) ran
on that first route on three threads, one after another, as the ECO
stages chain them:

.. list-table::
   :header-rows: 1

   * - Session (func, shift, capture at SS, then at FF)
     - Run 017
     - Clock nets planned alone
   * - cells new or resized
     - 2,419, 160, 1,094, 995, 25, 172 (4,865)
     - 806, 77, 253, 581, 17, 86 (1,820)
   * - hold buffers
     - 4,542
     - 572, 77, 232, 581, 17, 86 (1,565)

The last session's own view ends with hold met at its 5 ps margin. Far
fewer changed nets reach the ECO route, which is where run 015's markers,
shorts and setup loss arose (review V15-1).

Not run
-------

The merged plan's overflow (the router gives no figure for a plan that it
reads back, V22-1), hold at SS on the global route and in shift and
capture at SS on the first route, the stagger (V22-8), the ECO route and
the sign-off. The changed stage has not run in a build of its own.
