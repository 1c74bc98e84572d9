Run 027: route repair of the spacing faults at short edges
==========================================================

Run 027 built the layout with ``make gds FLOW_THREADS=8 ROUTE_THREADS=8``
at commit 08a2467 from an empty build folder, started at 04:24 on
2026-12-26. Its stage logs give run 024's figures: first route 13 router
markers, ECO route 15, 49,753 cells and 17.69% SLVT. The final GDS of that
layout broke the kit's M2 and M3 spacing at three places, and sign-off's
``drc`` reported none of them. The route repair stage and the M2 and M3
spacing check were written for these faults.

Faults
------

``check_metal_spacing`` measures every gap on M2 and M3 of the whole GDS
against 18 nm, the least spacing of the kit's M2 and M3 rules. On the
layout before the repair::

   FAIL M2_spacing: 1 gaps under 18 nm, 1 of them at an edge of 36 nm or less (of 794014 M2 shapes)
   FAIL M3_spacing: 4 gaps under 18 nm, 2 of them at an edge of 36 nm or less (of 763477 M3 shapes)
   PLACE M3 3 nm at (126.898, 183.330) um
   PLACE M2 8 nm at (153.639, 193.779) um
   PLACE M3 15 nm at (191.513, 178.740) um

(The check counted edge pairs then, and counts places now.) These are the
three ``Metal Spacing`` markers that the ECO route ended with, at line ends:

=========== ================================== ==========================
Layer       Router marker box (um)             Nets
=========== ================================== ==========================
M3          126.897 183.313 126.900 183.347    ``_02347_`` and VDD
M2          153.635 193.770 153.643 193.788    ``_02184_`` and ``net1611``
M3          191.505 178.723 191.520 178.757    ``_17869_`` and VSS
=========== ================================== ==========================

``signoff run --only drc --seed 1`` on that GDS drew 172 of the die's 858
windows, and its markers of other rules (``V2.M3.AUX.2``, ``V4.M5.AUX.2``
and the M4 bends) lie around all three places, so the deck read them. It
reported no M2 or M3 spacing rule there; it failed only on the 4 markers of
``M4.AUX.3`` that stand in the pending list. The deck's M2.S.1 and M3.S.1
rules drop each marker that touches an edge of 36 nm or less, and the rules
for shorter edges drop each marker that touches a longer one, so a gap at a
line end, which touches both, is reported by none. This is a fault of the
sign-off command, so it stands as a ``tool:`` row in the pending list, and
``check_metal_spacing`` stands in for those rules, on the whole die.

The ``tool:`` row was tried again in the session of 2026-12-26 at commit
4f86f08 with the same ``signoff`` 1.6d: the finish stage and the GDS were
made again from this run's threshold voltage ECO database in a folder of
their own, ``check_metal_spacing`` found the same three places on that GDS,
and ``signoff run --only drc --seed 1`` drew the same 172 windows. Windows 0
and 20 hold the M2 place, window 9 the M3 place at (126.90, 183.33) and
window 3 the one at (191.51, 178.74); their reports name no M2.S or M3.S
rule, and the run failed on the 4 ``M4.AUX.3`` markers alone, with the note
that nothing fails under the row. The row stays.

Route repair stage
------------------

The first trial took the wires off the four signal nets of the spacing
markers and ran the detailed router for six passes. The router stopped in
its first pass with ``DRT-1231`` (pin ``u_root_40.raw[111]$_DFF_P_/SE``
without an access point), on a net that it had not been given, at the
``V4`` cut spacing marker of root /40; the stage now takes the wires off
such a pin's net (``net4143``, 54 pins, a scan enable branch) and starts
the router again. Routed whole, the two long nets ``_02184_`` and
``_17869_`` crossed the spine and shorted along x = 154 um: 118 markers
after the first pass and 39 after the sixth. That trial was dropped.

The stage as committed keeps every net's wires and runs the router on the
routed database for up to 31 passes, each of which rips up and routes only
the wires around a marker. With the same ``DRT-1231`` start again
(``net4143``), the passes gave::

   pass 0: 38, pass 1: 29, pass 3: 27, pass 5: 13, passes 6 to 30: 13

The stage took about 30 minutes at 8 threads, at up to 30 GB, and setup at SS in func
on its own extraction is -35.2 ps. The 13 markers that the router lists at
its end still name the M2 and M3 spacing markers at ``(153.635, 193.770)``
and ``(191.505, 178.723)``, with the same boxes as before, but the wires
there moved: ``_17869_``'s M3 wire at x = 191.529 um now ends at
y = 178.551 um, below the box. The own check finds no gap on M2 or M3 of the
final GDS.

Result
------

The full sign-off, ``make flow-signoff SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` on the repaired layout with the route repair stage
of commit cb37e16, ran from 08:15 to 09:34::

   FAIL  routing      5 of 7 items passed, 4612 s
           fail pending/rules/*: nothing fails under the pending row lpm_engine:routing:rules/*: remove the row
           fail pending/shorts: nothing fails under the pending row lpm_engine:routing:shorts: remove the row
   FAIL  drc          3 of 4 items passed, 1902 s
           fail pending/rule/*: nothing fails under the pending row lpm_engine:drc:rule/*: remove the row
   FAIL  lvs          7 of 8 items passed, 1487 s
           fail pending/shorts: nothing fails under the pending row lpm_engine:lvs:shorts: remove the row
   SIGNOFF FAIL lpm_engine-func (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

Sign-off's own routing check on the final database finds no rule miss and
no short, its deck no marker beyond a stock block's on its sampled windows,
and its LVS no short, so the four pending rows of those misses are removed.
Setup at SS in func is -35.2 ps at 1 endpoint (``u_key.key_3[57]`` to
``u_root_24.pointer[0]``); slew, capacitance and the clock misses have run
024's figures. Hold, IR, crossings, constrained and the gate-level checks
pass. The figures are in ``runs/signoff.csv``. The block is not signed off.

``check_metal_spacing`` on the final GDS::

   PASS M2_spacing: 0 places with gaps under 18 nm, 0 edge pairs, 0 of them with an edge of 36 nm or less (of 794059 M2 shapes)
   PASS M3_spacing: 0 places with gaps under 18 nm, 0 edge pairs, 0 of them with an edge of 36 nm or less (of 763581 M3 shapes)

The routed layout is in ``027-routed.png``.

Before and after
----------------

=================================== ========================== ==========================
Figure                              Before the route repair    After
=================================== ========================== ==========================
M2 and M3 gaps under 18 nm          3 places                   0
router markers (router's own list)  15                         13
sign-off routing rule misses        15, 7 of them shorts       0 (run 024 before)
DRC markers beyond a stock block's  4 of M4.AUX.3              0 (run 024 before)
LVS shorts                          4                          0 (run 024 before)
setup at SS in func                 -35.9 ps at 1 endpoint     -35.2 ps at 1 endpoint
=================================== ========================== ==========================

The column before gives run 024's sign-off figures, whose layout run 027's
stage logs repeat; only the gaps were measured on run 027's own layout
before the repair.

Not run on this layout: the shift IR run, the hand-off views and timing by
mode, the back-end checks other than ``check_metal_spacing``, the stagger
check and the shift edge estimate.
