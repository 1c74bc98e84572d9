Run 025: subtree balance on the clock plan's route (trial)
=========================================================

Run 025 adds a clock balance stage between the last hold stage and the
clock plan stage and builds it, the clock plan stage and the global route
stage with make (``FLOW_THREADS=4``, commit dd82106) on run 024's
databases up to the last hold stage. Run 024's global route stage is the
control. It is a trial to the global route: the first route was not run.

The stage
---------

The clock tree stage balances the subtree means below each group root and
the ring root on the placement estimate, which differs from the routed
tree by 6.6 ps a subtree and by up to 28 ps (run 024). Since run 023 the
clock nets are routed alone in the clock plan stage and the detailed
route keeps that plan, so we balance again on that route. Each round of
``4_6_clock_balance.odb``:

#. routes the clock nets alone with the clock plan's own proc, now shared
   in the clock plan procs;
#. estimates parasitics from that route and takes the fast-corner
   register arrivals in func;
#. runs the clock tree stage's ``balance_round``, a delay buffer
   (BUFx2, 12.9 ps at FF) at a time;
#. legalizes the new buffers with ``detailed_placement``.

It stops when a round moves nothing. A late subtree with no delay buffer
to take out raises the core target to its mean less the 5 ps tolerance,
by 20 ps at most. The clock plan and global route stages read the new
database.

The stage's first route reproduced run 024's global route exactly (group
skew at FF 38.0, 31.8, 70.8 and 64.5 ps, ring 33.1 ps). One subtree of 39
registers behind ``u_leaf_0.u_gate_word.u_cell`` raised the target, and
the balance settled in round 3:

.. code-block:: text

   clock balance round 0: core target 344.5 ps, offsets -25.9 to +14.6 ps, group skew 38.0 31.8 70.8 64.5 ring 33.1 ps
   clock balance round 0: core target 354.1 ps, 9.6 ps above the register mean, for u_leaf_0.u_gate_word.u_cell
   clock balance round 0: delay buffer 12.9 ps, 0 taken out, 51 put in
   clock balance round 1: core target 354.1 ps, offsets -10.4 to +10.5 ps, group skew 45.7 20.7 75.7 46.3 ring 24.7 ps
   clock balance round 1: core target 352.0 ps, 7.5 ps above the register mean, for u_leaf_0.u_gate_word.u_cell
   clock balance round 1: delay buffer 12.9 ps, 2 taken out, 2 put in
   clock balance round 2: core target 352.0 ps, offsets -6.4 to +10.5 ps, group skew 45.7 20.7 66.6 46.3 ring 24.7 ps
   clock balance round 2: core target 352.0 ps, 7.5 ps above the register mean, for u_leaf_0.u_gate_word.u_cell
   clock balance round 2: delay buffer 12.9 ps, 1 taken out, 0 put in
   clock balance round 3: core target 352.0 ps, offsets -6.4 to +10.5 ps, group skew 45.7 20.7 66.6 46.3 ring 24.7 ps
   clock balance round 3: core target 352.0 ps, 7.5 ps above the register mean, for u_leaf_0.u_gate_word.u_cell
   clock balance round 3: delay buffer 12.9 ps, 0 taken out, 0 put in
   clock balance: 53 delay buffers put in, 3 taken out, 51 of this stage in the tree

Global route
------------

Hold and subtrees were measured on ``5_1_global_route.odb`` with
``scripts/report_route_hold.tcl`` (func, shift and capture) and
``scripts/report_subtrees.tcl`` (``SUBTREE_SOURCE=global_route``), and
compared with ``scripts/compare_subtrees.py`` against run 024's report.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Run 024
     - Run 025
   * - clock plan, nets and the tracks held
     - 1,461 nets, 13,087 wires (28,039 um)
     - 1,511 nets, 13,148 wires (28,079 um)
   * - demand, overflow
     - 1,575,120 (16.11%), none
     - 1,593,460 (16.30%), none
   * - design area
     - 41,788 um2
     - 41,820 um2
   * - setup at SS, stage plan and merged plan
     - +40.9 ps, +7.4 ps
     - +37.5 ps, +30.7 ps
   * - hold at FF, func
     - -8.7 ps at 36 endpoints
     - -13.8 ps at 302 endpoints
   * - hold at FF, shift
     - -7.3 ps at 13 endpoints
     - -17.5 ps at 121 endpoints
   * - hold at FF, capture
     - -8.7 ps at 72 endpoints
     - -21.7 ps at 305 endpoints
   * - subtrees more than 5 ps off, offset deviation, range
     - 41 of 70, 8.2 ps, -25.8 to +14.6 ps
     - 15 of 70, 3.7 ps, -7.0 to +8.6 ps
   * - group skew at FF, groups 0 to 3 (limit 30 ps)
     - 38.0, 31.8, 70.8, 64.5 ps
     - 45.7, 20.7, 66.5, 46.2 ps
   * - ring skew at FF (limit 30 ps)
     - 33.1 ps
     - 24.7 ps

The subtree means now agree within 3.7 ps, and group 1 and the ring meet
the limit. Groups 0, 2 and 3 do not, because their skew lies inside single
subtrees, which a buffer at the top moves as a whole:

.. code-block:: text

   u_test_clock.u_group_gate_0.u_cell u_key.u_gate_access.u_cell 272 349.0 322.2 360.2 -3.17
   u_test_clock.u_group_gate_0.u_cell subtree_delay_plan_0 815 353.9 343.6 367.9 +1.68
   u_test_clock.u_group_gate_2.u_cell delaybuf_35_core_clk 193 347.0 337.8 404.3 -5.18
   u_test_clock.u_group_gate_3.u_cell delaybuf_121_core_clk 559 357.6 342.8 380.8 +5.41

Group 0 got worse: the raised target put a buffer in front of its
815-register subtree, whose latest register moved from 355.4 to 367.9 ps,
while the earliest register of the key access subtree stays at 322.2 ps.
Hold at FF on the global route fails at eight times as many endpoints in
func as run 024, since the hold stages repaired on the arrivals before
the balance. Setup at SS on the merged plan gained 23.3 ps.

Not run
-------

- the first route, the ECO sessions and sign-off: hold and group 0's
  skew are worse, so the global route figures are not clearly better;
- the clock checks at SS and in the test modes, the macro lead and the
  stagger gaps, which the raised target (7.5 ps) and the new buffers
  change;
- a trial without the target rise, which would show how much of group
  0's loss it caused. The stage ran with the rise held at 0 ps, outside
  make, and took 10 buffers out and put 16 in in round 0. The router then
  stopped round 1's first route with ``[ERROR GRT-0229] Vertical edge
  usage exceeds the maximum allowed. (330, 280) usage=65535 limit=3400``.
  The router of the session is kept from round to round, and run 025's
  own rounds took out only two buffers and one, so a stage that takes out
  many buffers can stop here. We have not found the cause.

After the trial
---------------

The stage is not part of the flow: from the commit that lands this
record, the clock plan and global route stages read the last hold stage
again, and ``make clock-balance`` builds the stage on its own. The clock
plan's route of the clock nets alone stays a shared proc, which the clock
plan stage calls.
