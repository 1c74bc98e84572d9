Run 016: the ECO on the first route's plan, and the clock subtrees on three parasitic sources
=============================================================================================

Run 016 is two studies on run 015's databases, with no new build: a trial
of ECO sessions that keep the first route's global route plan (review
V15-1), and a comparison of the clock subtree arrivals that the clock tree
stage balances on with those of the global route and of the routed
database. Neither led to a detailed route.

ECO on the first route's plan (trial, not landed)
-------------------------------------------------

Run 015's ECO route planned every signal net again and lost 318 ps of setup
against the ECO sessions' own view. The trial changed the ECO sessions so
that the first one takes every wire off, each session loads the plan from
the guides that the database keeps, repairs between
``global_route -start_incremental`` and ``-end_incremental``, and times on
the first route's SPEF, with the nets of earlier sessions estimated again.
The ECO route was to detailed-route on the saved guides alone. The change
ran on run 015's first route (``5_2_route.odb``) in two forms.

.. list-table::
   :header-rows: 1

   * - Form
     - What happened
   * - plan loaded, then ``-start_incremental``
     - four sessions ran (func SS, shift SS, capture SS, func FF); the final
       congestion report of the func SS session counts a demand of 102,900
       (1.05%) against 1,649,955 (16.83%) at the global route stage, so the
       changed nets were planned across an empty grid
   * - ``-start_incremental``, then the plan loaded
     - the plan's demand is counted (1,649,954, the same test with nothing
       changed), but ``repair_design`` stopped at once with
       ``[ERROR GRT-0183] Net _04869_: heap underflow during 3D maze routing.``

Review V16-1 (design review note, Review of the kept-plan ECO trial) traces the cause in the router's source:
loading guides from the database raises only the layer (3D) usage, while
the planner routes on its flat (2D) grid, and ``-start_incremental`` on a
router that has not routed in the session sets it up afresh and drops what
was loaded. The installed OpenROAD therefore cannot plan a few nets
around a plan that it did not make in the same session. GRT-0183 is also
listed upstream as a fault of incremental routing (OpenROAD issue 10273,
closed by a later change that the installed version does not have). The
change was not committed.

The first form's sessions inserted far fewer hold buffers than run 015's:

.. list-table::
   :header-rows: 1

   * - Session
     - Trial, first form
     - Run 015
   * - func SS
     - 836 hold and 340 slew buffers
     - 2,103 cells new or resized
   * - capture SS
     - 76 hold buffers
     - 1,087 cells
   * - func FF
     - 280 hold buffers
     - 995 cells

Run 015's sessions extract the database that they read, where the nets
changed by an earlier session have no wires and so no wire parasitics,
which makes their hold paths look faster than they are. The trial's
sessions gave those nets an estimate. Whether the smaller count closes hold
after a detailed route was not measured.

Clock subtrees on three parasitic sources
-----------------------------------------

``scripts/report_subtrees.tcl`` lists the mean register clock arrival at
FF of each of the 73 subtrees below the four group roots and the ring root,
and its offset from the core register mean (the ring's subtrees from the
ring's mean), which is what the clock tree stage balances to within 5 ps.
It ran on run 015's last hold stage with the placement estimate, on its
global route stage with the global route's parasitics, and on its first
route with that route's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement estimate
     - global route
     - first route, extracted
   * - subtrees more than 5 ps off
     - 36 of 73
     - 56 of 73
     - 59 of 73
   * - subtree offsets, spread (standard deviation)
     - 7.7 ps
     - 17.4 ps
     - 20.8 ps
   * - subtree offsets, range
     - -12.9 to +22.6 ps
     - -31.1 to +47.1 ps
     - -34.9 to +59.7 ps
   * - correlation of the offsets with the extracted ones
     - 0.23
     - 0.97
     - 1

The latest subtrees on the routed database are the tops
``subtree_delay_22``, ``_24``, ``_26`` and ``_28`` (39 to 241 registers
each, +57.0 to +59.7 ps), which the placement estimate put within 5.4 ps
of the mean; ``subtree_delay_28`` is the branch behind the worst hold
paths of run 015's first route. The global route's offsets differ from the
extracted ones by a common 10.9 ps and a scatter of 6.0 ps (worst 22.8 ps).
The subtree balance of the clock tree stage therefore corrects an error
that routing does not make and misses the one that it does, and the global
route predicts the routed tree well enough to balance on.

Balancing on the global route is a change to the clock structure and needs
its review before a run. One question for it: the hold stages time on the
placement estimate, so after a balance on the global route they would see
a tree that looks unbalanced and repair hold for skews that the route does
not have.

Not run
-------

No detailed route of either ECO form, no sign-off and no own check. The
trial's shift FF and capture FF sessions did not run. The clock figures are
at FF in func only.
