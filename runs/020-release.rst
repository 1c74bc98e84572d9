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
   * - ECO route, markers, setup and hold at SS on its extraction
     - 3,981, -250.7 ps (TNS -6.73 ns), +8.4 ps
     - 515 (run 015), -278.1 ps
   * - threshold voltage ECO, cells swapped, setup at SS after it
     - func 349 in six rounds (9 endpoints left, -123.7 ps, TNS -0.25 ns), capture 23 (+27.2 ps)
     - run 015: -109.1 ps at sign-off

The clock tree stage's change made the routed tree's hold worse: the
first route missed hold at SS by 110.5 ps (TNS -31.7 ns) against 74.0 ps,
and the ECO sessions changed twice as many cells as run 017's. The ECO
route, which plans every signal net again around the first route's clock
wires, stops after its sixth pass by design and left 3,981 markers where
run 015's left 515: the ECO sessions' cells crowd the foot of the centre
root channel (review V15-1).

The end of the previous session cut the run off in the ECO route at about
08:36 on 2026-12-23; it was resumed at 10:27 the same day in the same
clone and build folder with the same command. Make rebuilt no stage before the ECO route:
every earlier stage's hash and database were unchanged.

Sign-off
--------

The full sign-off (``signoff run ... --record -j 12``) gave::

   SIGNOFF FAIL lpm_engine-func (not signed off): 22 passed; failed: slack;
   open: routing, drc, lvs, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv`` (setup -0.1237 ns, hold
-0.0191 ns, power 91.2 mW, cell area 8,768.1 um2, wire length 1,015,338 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 020
     - Run 015
   * - setup at SS in func
     - -123.7 ps at 9 of 18,007 endpoints (TNS -0.25 ns), u_key.access_table[2] to u_result.read_data[35]
     - -109.1 ps at 34 (TNS -1.75 ns)
   * - hold
     - FF func -19.1 ps at 32 endpoints, capture -19.1 ps at 33, shift -14.6 ps at 7; TT -1.5 ps at 1 in each mode
     - FF func and capture -3.6 ps at 14
   * - output hold at FF in capture
     - -4.7 ps at 219 of 624 outputs (u_bus.bus_out[443]), a miss that run 015 did not have
     - met
   * - slew and capacitance (func SS)
     - slew at 806 pins (worst 0.97 ns against 0.32 ns), capacitance at 4 pins (61.2 fF against 46.1 fF)
     - 1,130 and 17
   * - routing (sign-off's check)
     - 4,014 rule misses and 1,218 shorts, around x = 157 to 177 um and x = 255 to 265 um, y = 180 to 215 um
     - 520 and 151
   * - DRC (deck's sampled windows)
     - 357 markers in nine rules
     - 41 in six
   * - LVS
     - 172 shorts
     - 70
   * - clocks
     - port registers 106.0 ps from the mean at func SS (845 of 1,241 over 50 ps); group enable registers 76.5 ps early in shift and capture; clock pin slew 136.0 ps at TT at 6 pins
     - 72.7 ps, 76.6 ps, 304.3 ps
   * - gatesim, equiv, rtl, crossings, mutants, grid, power, ir, sdc, corners, macros
     - pass
     - pass

The release is not signed off. It is worse than run 015 in routing,
DRC, LVS and hold, for the reason in the stage table: ten thousand ECO
cells at the two feet of the root channels, which the ECO route could not
place wires for in six passes. Run 015's figures stay in the README's
target table as the best full sign-off; the pending list keeps run 015's
rows, and run 020's figures are given beside them in the README.

Own checks
----------

After the full sign-off, ``make signoff`` ran its own steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - gds, views, shift-mode IR (``ir`` in shift), handoff, handoff-case
     - pass
   * - backend-checks
     - FAIL: hold buffers 15,420, 12.821% of standard cell area against under 10% (run 015: 7.451%); clock tree check group skew at FF 34.8, 121.4, 150.6 and 80.1 ps, ring 55.9 ps, macro lead at SS 17.0 to 121.9 ps; SLVT 14.30%, chains 16 of 16 and scan enable (1,982 ps of margin) pass
   * - check-stagger
     - FAIL: shift gaps at SS 475.9, 330.0 and 254.4 ps against 440 ps; group means in func and capture within 116.5 ps against 30 ps
   * - shift-edges, check-stagger-selftest, xcheck, xcheck-selftest, check-targets-selftest
     - pass

``make signoff`` ended with ``sign-off steps failed: flow-signoff
backend-checks check-stagger``. Every miss stands in the pending list.
