Run 023: the clock plan first, its tracks held while every net is planned
=========================================================================

Run 023 builds the changed global route stage of this branch with make,
on the release run's hold stage database (run 020, commit 8da39f3; the
flow before the global route stage is the same at this commit), and
compares it with the release run's own global route stage as the
control. It is a trial to the global route: the first route of the new
plan has not run.

The change
----------

Run 022's first route had 52 markers against 2 where the clock nets'
shortcuts crossed g-cells that the signal plan had filled (review V22-1).
The stage now works in four sessions:

#. the clock plan stage routes the clock nets alone on an empty grid;
#. the global route stage holds the clock plan's wires, one track wide,
   as the shapes of a special net, routes every net around them (the clock
   nets too, so their demand counts twice there), repairs setup in two
   rounds on that route and saves its plan;
#. a clock plan session routes the clock nets alone again on that stage's
   database, whose repairs moved and resized some clock cells, and saves
   the clock nets' guides;
#. the merge session reads the merged plan into a fresh router, checks it
   and times it.

Three faults were found on the way and fixed before the figures below:

- without the clocks read, the router found no clock net, routed the
  clock nets on the signal layers and did not type four nets of the clock
  paths (among them the source of shift group 3) that the global route
  stage's router types as clock nets. The stage's check stopped on
  ``clock net u_test_clock.group_source_3 has no clock plan``. The clock
  plan session now reads the func clocks and routes twice;
- a clock plan made before the repairs did not cover pin A of
  ``subtree_delay_33``, which the repair's legalizer had moved
  (``GRT-0263``), hence the third session;
- ``read_global_route_segments`` in a fresh router does not write guides,
  which the merge check caught (720 of 720 replanned clock nets kept their
  guides). The clock plan session's own route writes them.

The legalizer's check also failed while the reservation's shapes stood
(``DPL-0010``, 1,764 blocked pins), so they go right after the first
route; the router keeps the reduced capacity for the incremental routes of
the repairs.

Global route stage
------------------

.. list-table::
   :header-rows: 1

   * - Global route stage, on the release run's hold stage database
     - Run 020 (control, stage of 8da39f3)
     - Run 023
   * - routing resources after adjustments
     - 9,802,070
     - 9,777,266 (the reservation: 12,678 wires, 25,439 um)
   * - demand at the stage's last route, overflow
     - 1,680,327 (17.14%), none
     - 1,681,693 (17.20%, clock demand counted twice), none
   * - clock plan: clock nets, demand, overflow
     - none
     - 1,453, 44,629, none; on the repaired database 687 clock nets replanned
   * - setup at SS in func, stage's own plan
     - +40.4 ps
     - +40.6 ps
   * - setup at SS in func, merged plan (merge session)
     - none
     - +6.2 ps, TNS 0
   * - hold at FF in func, shift, capture (global route parasitics)
     - -91.7 ps at 1,498, -91.3 ps at 140, -98.2 ps at 1,203 endpoints
     - -22.2 ps at 23, -22.2 ps at 14, -25.8 ps at 63 endpoints
   * - group skew at FF, groups 0 to 3 and ring (limit 30 ps)
     - 38.4, 106.5, 120.7, 80.9, 48.0 ps
     - 37.9, 44.0, 22.1, 66.3, 40.1 ps
   * - subtree offsets at FF, deviation and range
     - 29.8 ps, -45.3 to +82.5 ps
     - 8.0 ps, -18.0 to +15.9 ps

Figures of the stage, clock plan and merge logs, and of
``scripts/report_route_hold.tcl``, ``scripts/report_subtrees.tcl`` and
``scripts/compare_subtrees.py`` in new sessions on each saved database.

The clock plan carries the same gains as in run 022 on this database:
group skew falls in groups 1 to 3 and the ring, and FF hold failures fall
from about 1,500 endpoints to 63 or fewer. Group 3 (66.3 ps) and group 1
(44.0 ps) stay above the 30 ps limit. Setup on the merged plan is +6.2 ps,
34 ps below the stage's own plan and its 40 ps margin: review V22-2 holds
(the repairs still run on the stage's own clock routes). The first route
(below) shows the reservation removing run 022's 52 markers.

``make global-route-merge-case`` rejected both bad merged plans (signal
net ``_00000_`` with one segment removed, clock net ``core_clk`` with the
stage's plan restored), and ``make clock-plan-selftest`` rejected the
short segment line.

First route
-----------

The first route of this plan ran after the record above was written:
``make route ROUTE_THREADS=8`` on the merged database, with the route
stage of commit 55d1ada (unchanged since run 022). The figures below were
read from its route log (markers after the last detailed route pass, and
the stage's own extraction and timing at SS in func). The log and the
database were on a machine that has since been replaced, so they cannot
be read again.

.. list-table::
   :header-rows: 1

   * - First route
     - Run 020 (release)
     - Run 022 (clock plan, no reservation)
     - Run 023
   * - router markers
     - 14
     - 52
     - 7
   * - setup at SS in func
     - -39.6 ps (TNS -0.36 ns)
     - -83.5 ps (TNS -0.68 ns)
     - -59.0 ps (TNS -0.47 ns)
   * - hold at SS in func
     - -110.5 ps (TNS -31.72 ns)
     - -16.4 ps
     - -18.5 ps (TNS -0.03 ns)

The reservation answers V22-1 at the first route: the markers at the foot
of the centre root channel are gone (7 against 52), and hold stays near
run 022's. Setup is 19 ps worse than the release's first route, as the
merged plan's +6.2 ps predicted (V22-2).

Not run
-------

The ECO sessions, the ECO route and the sign-off of the new plan, and the
stagger and macro lead reports on it (V22-7, V22-8).
Session 2 (the global route and its repairs) ran with the form of the
stage script before the third and fourth sessions were split off; the
script's later change only moved the writing of the merged plan into the
merge session. Sessions 3 and 4 ran by hand with the make rule's commands
on session 2's output, and the stage's hash was then brought up to date.
