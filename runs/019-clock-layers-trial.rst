Run 019: clock nets on M6 and M7, trial to global route
=======================================================

Run 018 traced the latest registers of each group to clock nets that the
global route sends far around the spine centre on M4 and M5. Run 019 ran
the global route stage of commit bb10bb9 on the release build's last hold
stage database (run 017, commit b3c258a) with the clock nets' lowest
routing layer raised from M4 to M6, so that they share their layers only
with the long signal nets and the upper straps. The setting was changed in
a copy of the working tree and not committed. The stage ran on three
threads and took 55 minutes; the control is run 017's own global route
stage on the same database.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Control, clock nets on M4 to M7
     - Clock nets on M6 and M7
   * - first route, demand
     - 1,651,001 (16.84%), no overflow
     - 1,667,285 (17.01%), no overflow after 28 iterations
   * - setup at SS before repair round 1
     - -230.9 ps, TNS -13.44 ns
     - -214.7 ps, TNS -10.57 ns
   * - setup at SS at the end
     - +40.7 ps, TNS 0
     - +40.7 ps, TNS 0
   * - design area
     - 41,649 um2
     - 41,666 um2
   * - subtrees more than 5 ps off at FF
     - 56 of 73 (deviation 17.4 ps)
     - 54 of 73 (deviation 19.7 ps)
   * - group skew at FF, groups 0 to 3 and ring
     - 124.4, 112.5, 78.5, 52.9, 49.1 ps
     - 69.5, 73.0, 127.1, 61.4, 54.4 ps
   * - hold at FF in func, shift and capture
     - -87.4 ps at 719, -77.4 ps at 128, -87.4 ps at 749 endpoints
     - -104.0 ps at 889, -104.0 ps at 126, -104.0 ps at 943 endpoints

The upper layers take the detours out of groups 0 and 1, whose skew
falls by 40 to 55 ps, but group 2 gets a new late branch: the 129
registers below ``delaybuf_15_core_clk`` reach up to 434.7 ps, and three
subtrees topped by the clock tree stage's delay buffers arrive 44 to 47 ps
late, since the tree was balanced for M4 and M5 wires. Hold at FF is worse
in func and capture. The change is not landed. Raising the clock layers
would have to go together with a clock tree stage that estimates its wires
on the same layers, which is a change to the clock structure and needs its
own review and a full run.

Figures from ``scripts/report_subtrees.tcl``, ``scripts/compare_subtrees.py``
and ``scripts/report_route_hold.tcl``. ``scripts/report_clock_detours.tcl``
counts 44 of 262 clock nets with guides over twice their spread, against
33, but on M6 every register pin adds guides on M4 and M5 for its via
stack, so that count does not compare with the control's.

Not run
-------

No detailed route, ECO or sign-off, and no clock tree stage with the
higher layers.
