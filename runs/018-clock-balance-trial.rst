Run 018: clock subtree balance on the global route, trial to global route
=========================================================================

Run 018 tried a clock balance stage on the release build's last hold
stage database (run 017, commit b3c258a), and ran the global route stage
of the changed flow after it. Its control is run 017's own global route
stage on the same database. The stage and its review (V17) are described
in the design review note, Review of the clock subtree balance on the
global route. Both stages ran with the scripts of commit ac476b2, the
balance stage on four threads and the global route stage on three, so
that the release's detailed route kept its twelve.

The clock tree stage
--------------------

With review V17-7's fix, a subtree moves only by whole buffers that bring
it nearer its target. On the release build's detailed placement the clock
tree stage's rounds settle after two instead of still moving in the
fourth:

.. code-block:: text

   before:  round 0: 7 taken out, 37 put in   round 1: 4, 9   round 2: 1, 3   round 3: 3, 1
   V17-7:   round 0: 7 taken out, 36 put in   round 1: 0, 3   round 2: 0, 0

Before the fix, the refactored stage wrote a ``4_cts.odb`` identical to
the release build's (same md5), which is the check of the refactor.

The balance stage
-----------------

The stage's own global route of the hold stages' database ends without
overflow (demand 1,644,643, 16.78%). It took 29.5 minutes, most of them in
pin access and 23 overflow iterations. Four rounds ran and the last moved
nothing:

.. code-block:: text

   global route subtree balance round 0: target 331.8 ps at the fast corner, delay buffer 14.1 ps, 28 taken out, 27 put in, 3 held by a macro feed
   global route subtree balance round 1: target 331.8 ps at the fast corner, delay buffer 14.0 ps, 3 taken out, 25 put in, 3 held by a macro feed
   global route subtree balance round 2: target 331.8 ps at the fast corner, delay buffer 13.5 ps, 9 taken out, 11 put in, 3 held by a macro feed
   global route subtree balance round 3: target 331.8 ps at the fast corner, delay buffer 13.6 ps, 0 taken out, 0 put in, 3 held by a macro feed

The three held subtrees carry the feeds of leaf banks 0 and 6 and of
root /56 (review V17-2); they have 759, 734 and 15 registers and stay
12 to 24 ps early. 24 subtrees end more than 5 ps from the target, most
of them late under a clock gate that has no delay buffer to give up
(V17-6).

.. list-table::
   :header-rows: 1

   * - At FF in func, on the stage's route
     - Before the balance
     - After the balance
   * - group means, groups 0 to 3
     - 323.5, 346.6, 342.8, 317.0 ps (29.6 ps apart)
     - 324.9, 329.3, 333.6, 325.2 ps (8.7 ps apart)
   * - group skew, groups 0 to 3 and ring (limit 30 ps)
     - 88.1, 114.3, 68.4, 83.9, 47.8 ps
     - 99.2, 114.3, 29.8, 93.5, 27.8 ps
   * - hold, worst and total
     - -85.7 ps, -5.07 ns at 283 endpoints
     - -71.9 ps, -2.54 ns at 250 endpoints

The balance brings the groups together and halves the hold total, but the
group skew of groups 0, 1 and 3 is set by a few registers far behind their
subtree's mean, which a move of the whole subtree cannot reach (V17-5).
Only ten registers of the core groups arrive after 375 ps:

.. code-block:: text

   subtree_delay_route_56  u_result.read_flags[0], [1]          421.3 ps
   subtree_delay_route_0   u_key.access_table[3], access_write  400.2 ps
   subtree_delay_route_58  u_result.word[32], [35], [37], [38]  384.0 ps
   subtree_delay_route_19  u_result.read_raw[37], [39]          383.4 ps

Each of them hangs on a clock net that the global route sends far around
its pins, across the spine centre:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins span
     - Global route length
     - Worst load slew at FF
   * - ``clknet_2_2__leaf_u_result.clock_word``
     - 31 um (x = 145 to 176 um)
     - 183 um (M3 74, M5 74, M6 25, M2 and M4 11)
     - 194.7 ps at ``u_result.word[35]``
   * - ``clknet_2_2_0_u_result.clock_data``
     - 80 um by 21 um
     - 288 um (M4 71, M5 195, M6 22)
     - 275.4 ps at ``clkbuf_leaf_21_u_result.clock_data``
   * - ``clknet_2_2__leaf_u_key.clock_access``
     - 90 um by 10 um
     - 259 um (M4 40, M5 161, M6 58)
     - 197.5 ps at ``clkbuf_leaf_26_u_key.clock_access``

The ``u_result.word`` registers are the ones behind sign-off's clock pin
slew miss of run 015 (304.3 ps at TT, worst ``u_result.word[34]``). The
cause is the route of a handful of clock nets, not the tree's balance,
and the next change to the clock tree is to route those nets without the
detour: planned ahead of the signal nets, or with the tree builder's
spacing rule kept on the nets that cross the spine.

Global route stage after the balance
------------------------------------

The global route stage of the changed flow on the balanced database took
64 minutes on three threads. It ends without overflow and meets setup
at SS as the control does:

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Control (run 017, b3c258a)
     - After the balance
   * - first route, demand
     - 1,651,001 (16.84%), no overflow
     - 1,657,258 (16.91%), no overflow
   * - setup at SS before repair round 1
     - -230.9 ps, TNS -13.44 ns
     - -216.6 ps, TNS -16.89 ns
   * - setup at SS at the end
     - +40.7 ps, TNS 0
     - +40.2 ps, TNS 0
   * - design area
     - 41,649 um2
     - 41,652 um2
   * - subtrees more than 5 ps off at FF
     - 56 of 73 (deviation 17.4 ps, -31.1 to +47.1 ps)
     - 39 of 73 (deviation 13.6 ps, -28.0 to +53.9 ps)
   * - group skew at FF, groups 0 to 3 and ring
     - 124.4, 112.5, 78.5, 52.9, 49.1 ps
     - 140.9, 115.5, 84.5, 68.0, 36.5 ps
   * - hold in func at FF
     - -87.4 ps, TNS -11.73 ns at 719 endpoints
     - -111.4 ps, TNS -25.84 ns at 1,465 endpoints
   * - hold in shift at FF
     - -77.4 ps, TNS -2.45 ns at 128 endpoints
     - -97.1 ps, TNS -4.06 ns at 183 endpoints
   * - hold in capture at FF
     - -87.4 ps, TNS -12.08 ns at 749 endpoints
     - -111.4 ps, TNS -23.40 ns at 1,188 endpoints

The stage's second full route plans the clock nets again, and the offsets
it gives correlate with those of the balance stage's route by only 0.64
(deviation 15.9 ps, worst +50.3 ps), against 0.97 between a global route
and the detailed route of the same plan in run 016. The subtrees are
better placed on average, but the group skew of every core group and the
hold at FF in every mode are worse than without the balance, because the moves
were made for detours that the new route does not repeat while the hold
stages' buffers were placed for the tree before the moves. The stage was
therefore taken out of the flow again. The figures come from
``scripts/report_subtrees.tcl``, ``scripts/compare_subtrees.py`` and
``scripts/report_route_hold.tcl`` on the databases of both stages.

``scripts/report_clock_detours.tcl`` compares each clock net's pin
spread with the length of its guides on M4 and above. On both routes
about 33 of the 260 clock nets spread over more than 20 um have guides
over twice their spread, but they are not the same nets, and single nets
change length by over 100 um from one route to the other:

.. code-block:: text

   net                                      spread   balance stage   global route stage
   u_bist.clk                               53.1 um      70.1 um         225.1 um
   clknet_0_u_root_32.clk_regs              59.5 um      69.5 um         183.0 um
   clknet_2_1__leaf_u_result.clock_word     37.9 um      82.7 um         193.8 um
   clknet_2_2__leaf_u_key.clock_access      99.6 um     275.9 um         384.2 um
   clknet_0_u_bist.clk                      41.0 um     173.8 um          62.1 um

What a next attempt needs: the clock nets' routes must stay put between
the route that the balance measures and the one that is detailed-routed.
Two ways remain open. The balance can run after the global route stage on
its saved plan, routing only the few changed nets (the installed router
plans those on an empty grid, review V16-1, which matters little for
nets of a few micrometres). Or the long clock nets can be kept from
detouring, by their spacing rule or by buffering them where they cross
the spine centre, so that any two routes give them about the same delay.

Not run
-------

No detailed route, ECO or sign-off of the balanced database, so no
routed figure of this run exists. The stage's hold figures are in func
at FF only; shift and capture, and SS, were not timed on its route
(V17-1, V17-4). The ring registers' test-mode alignment was not
measured (V17-3). The failing cases of V17-9 (overflow, a subtree
without an arrival) were not run.
