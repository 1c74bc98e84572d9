Run 024: layout of the reset and answer repairs and the moved mesh
==================================================================

Run 024 lays the design out from synthesis of the RTL repaired for the
reset crossings and the torn answers (review rows V24-1 and V24-2, RTL
frozen again at commit d883b6f), with the moved M8 and M9 mesh (V24-4)
and the scan enable bound in a constraint file of its own (V24-3). After
the power grid the flow is release 1.0's with run 023's global route stage
(the clock plan routed first and its tracks held). It ran with make in a
worktree of the integration branch, from an empty build folder, with
``FLOW_THREADS`` 8 and ``ROUTE_THREADS`` 8 for the first route. Every
stage's inputs are those of commit aec0c3f. The ECO stages and the
sign-off then ran as ``make signoff FLOW_THREADS=8 ROUTE_THREADS=10
SIGNOFF_CORES=12`` in the same folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 024
     - Run 020 (release 1.0)
   * - synthesis, cells with macros
     - 32,570
     - not recorded
   * - hold stages, hold buffers (func SS and FF, shift FF, capture SS and FF)
     - 2,923, 2,207, 70, 140 and 720 (6,060)
     - not recorded
   * - clock plan, nets and the tracks held
     - 1,461 clock nets, 13,087 wires (28,039 um)
     - run 023: 1,453 nets, 12,678 wires (25,439 um)
   * - global route stage, demand, setup at SS
     - 1,575,120 (16.11%), no overflow; +40.9 ps on the stage plan, +7.4 ps on the merged plan, 699 clock nets replanned
     - 1,680,327 (17.14%), no overflow, +40.4 ps
   * - hold at FF on the global route, func, shift and capture
     - -8.7 ps at 36, -7.3 ps at 13, -8.7 ps at 72 endpoints
     - -91.7 ps at 1,498, -91.3 ps at 140, -98.2 ps at 1,203 (run 023's control)
   * - first route, markers, setup and hold at SS
     - 13, -84.0 ps (TNS -0.81 ns), -10.1 ps (TNS -0.02 ns)
     - 14, -39.6 ps (TNS -0.36 ns), -110.5 ps (TNS -31.72 ns)

The synthesized netlist is 32,570 cells, macros included. The ring copy of
the status and read-back registers adds 290 flip-flops and a clock gate. Hold at FF on the
global route and the first route's hold repeat run 023's gain on the
changed RTL: 36 failing endpoints in func against about 1,500, and hold at
SS after the first route -10.1 ps against -110.5 ps. Setup at SS on the
merged plan is again some 33 ps below the stage's own plan (V22-2), and
the first route misses by 84.0 ps, 44 ps worse than the release's first
route.

The own checks on the first route (its own extraction, one SPEF for both
corners, since the kit has one set of extraction rules):

.. list-table::
   :header-rows: 1

   * - Check on the first route
     - Run 024
     - Run 020, final database
   * - group skew at FF, groups 0 to 3 and ring (limit 30 ps)
     - 47.2, 37.8, 69.9, 58.9 ps; ring 38.6 ps
     - 34.8, 121.4, 150.6, 80.1 ps; ring 55.9 ps
   * - macro lead at SS (window 45 to 75 ps)
     - -18.3 to 139.1 ps
     - 17.0 to 121.9 ps
   * - shift gaps at SS, groups 0 to 1, 1 to 2, 2 to 3 (at least 440 ps)
     - 474.3, 421.2, 411.4 ps
     - 475.9, 330.0, 254.4 ps
   * - group means in func at SS and FF (within 30 ps)
     - 40.6 ps (group 0 early), 13.3 ps
     - 116.5 ps at SS
   * - hold buffers (under 10% of cell area)
     - 6,060, 5.51% of 8,018.4 um2
     - 15,420, 12.82%

``make check-clock-tree``, ``make check-hold-buffers`` and ``make
check-stagger`` ran with ``CHECK_DATABASE`` or ``STAGGER_DATABASE`` set to
the first route and its SPEF. The clock tree and stagger checks fail, the
hold buffer check passes. The stagger gaps from group 1 to 2 and from
group 2 to 3 miss by 19 and 29 ps at SS, where the release missed by 110
and 186 ps: the group skews, not the group offsets, take the margin.
Group 0's registers see their edge about 40 ps before the other groups'
at SS, which alone breaks the 30 ps limit on the group means in func and
capture there.

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - ECO session (mode, corner)
     - before, setup and hold
     - cells new or resized (hold buffers)
     - after, before the ECO route
   * - func SS (slew, setup and hold)
     - -84.0 ps, -10.1 ps
     - 882 (660)
     - +40.2 ps, +30.0 ps
   * - shift SS
     - +144.4 ps, -19.2 ps
     - 71 (71)
     - +144.4 ps, +30.0 ps
   * - capture SS
     - +22.7 ps, -26.0 ps
     - 289 (288)
     - +48.8 ps, +30.0 ps
   * - func FF
     - +237.5 ps, -8.1 ps
     - 155 (155)
     - +237.5 ps, +5.0 ps
   * - shift FF
     - +312.7 ps, -4.0 ps
     - 12 (12)
     - +312.7 ps, +5.0 ps
   * - capture FF
     - +266.6 ps, -9.2 ps
     - 51 (51)
     - +266.6 ps, +5.0 ps

The six sessions changed 1,460 cells, 1,237 of them new hold buffers,
against 10,054 in the release run and 4,865 in run 017. Most of the
release's hold work came from the detours of its routed clock nets, which
the clock plan removes (runs 022 and 023).

ECO route and threshold voltage ECO
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 024
     - Run 020 (release 1.0)
   * - ECO route, markers, setup and hold at SS on its extraction
     - 15, -123.1 ps (TNS -3.21 ns), +23.6 ps
     - 3,981, -250.7 ps (TNS -6.73 ns), +8.4 ps
   * - threshold voltage ECO, func
     - 218 cells in six rounds, 1 endpoint left at -35.9 ps
     - 349 cells, 9 endpoints left at -123.7 ps (TNS -0.25 ns)
   * - threshold voltage ECO, capture
     - none needed (+27.4 ps)
     - 23 cells (+27.2 ps)
   * - SLVT cells
     - 8,802 of 49,753 (17.69%)
     - not recorded

The ECO route ended with 15 markers, where the release's ended with
3,981: with 1,460 ECO cells against 10,054 the foot of the centre root
channel no longer fills up (review V15-1). It still lost 163 ps of setup
at SS against the sessions' own view (+40.2 ps), as the release's ECO
route lost 290 ps, because it plans every signal net again. The endpoint
left after the threshold voltage ECO is ``u_root_24.pointer[0]`` from
``u_key.key_3[57]``: its last gate, an OAI21x1, drives 21.3 fF with a
235 ps slew, and a buffer before it drives 40.1 fF with 172.5 ps. A
flavor swap cannot resize either (report on the final database with the
ECO route's SPEF at SS in func).

Sign-off
--------

``make signoff FLOW_THREADS=8 ROUTE_THREADS=10 SIGNOFF_CORES=12`` ran the
full sign-off (``signoff run signoff/lpm_engine.toml -j 12``, without
``--record``) on the final database after the finish and GDS stages. It
took 101 minutes and ended::

   SIGNOFF FAIL lpm_engine-func (not signed off): 20 passed; failed:
   crossings, slack, constrained, record; open: routing, drc, lvs, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Record fails because the run did not record: ``runs/signoff.csv`` still
holds the release run's figures, and the bench's four new busy figures
are not in it yet. Constrained found paths from core_clk into the scan
input of ``u_ring.command_data[254]`` with no bound in func, a miss that
the release run did not have (read and repaired below, Sign-off at commit
00d2550).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 024
     - Run 020 (release 1.0)
   * - setup at SS in func
     - -35.9 ps at 1 of 18,576 endpoints, u_key.key_3[57] to u_root_24.pointer[0]
     - -123.7 ps at 9 of 18,007 (TNS -0.25 ns)
   * - hold, and output hold at FF in capture
     - met in every mode and corner
     - FF func -19.1 ps at 32 endpoints; output hold -4.7 ps at 219 outputs
   * - slew and capacitance
     - slew at 482 pins at SS (worst 0.79 ns against 0.32 ns), 53 at TT, 30 at FF; capacitance at 1 pin (51.9 fF against 46.1 fF)
     - 806 pins; 4 pins
   * - DRC on the deck's sampled windows
     - 4 markers of M4.AUX.3 near (159, 187) um
     - 357 in nine rules
   * - LVS
     - 4 shorts
     - 172 shorts
   * - static IR in func and in shift (``make ir-shift``)
     - func VDD 1.14%, VSS 1.96%; shift VDD 0.64%, VSS 0.67% (132 and 128 feed points); ``ir`` passes in both
     - run 015: func 1.97% and 1.94%, shift 0.80% and 0.59%
   * - routing check
     - 15 rule misses (V4 cut spacing 2, M2 end-of-line 3, M2 and M3 spacing 3, shorts 7)
     - 4,014 rule misses and 1,218 shorts
   * - clocks
     - port registers up to 67.1 ps from the mean at func SS (185 of 1,241 over 50 ps), group enable registers 68.9 ps early in shift and capture, clock pin slew 131.0 ps at TT at 46 pins
     - 106.0 ps (845 over 50 ps), 76.5 ps, 136.0 ps at 6 pins
   * - gate level and logic
     - gatesim 24 of 24, equiv, rtl, placement, grid, power, corners, macros, parasitics, sdc, exceptions and goals pass; crossings failed on 3 unlisted crossings
     - the same pass, crossings too

Lines from the run::

   FAIL  slack        62 of 65 items passed
        fail setup/func/SS: -0.035906 ns (at least 0), u_key.key_3[57]$_DFF_P_/QN to u_root_24.pointer[0]$_DFF_P_/D; 1 of 18576 endpoints miss
   OPEN  lvs          6 of 7 items passed
   OPEN  drc          3 of 4 items passed
        fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (159.20, 187.10) in lpm_engine, (159.30, 187.10) in lpm_engine, (153.80, 193.58) in lpm_engine and 1 more
   PASS  ir           2 of 2 items passed

The slack check also failed the pending rows for hold and output hold,
under which nothing failed any more; they are removed. Crossings failed on
three crossings that the repair made and that had no entry: each domain's
synchronized reset now reaches the other domain's level synchronizers
through the gating, and chain 7 now ends on a ring register
(``u_ring.readback_copy[149]`` to ``scan_out[7]``, a port cut in func).
With an entry for each (commit c0de9b3), ``signoff run ... --only
crossings`` on the same final netlist passes 12 of 12.

The own checks on the final database with its SPEF: hold buffers 7,297,
6.550% (passes); clock tree fails (group skew at FF 45.5, 35.4, 71.2 and
59.0 ps, ring 37.9 ps; macro lead at SS -18.9 to 141.5 ps); stagger fails
(gaps at SS 481.4, 421.6 and 407.3 ps; group means in func within 42.1 ps
at SS and 14.3 ps at FF).

Where the clock skew comes from
-------------------------------

The subtree report (``scripts/report_subtrees.tcl``) on the last hold
stage's placement estimate, the global route and the first route's SPEF,
set side by side with ``scripts/compare_subtrees.py``, shows two causes of
the group skew at FF:

- subtree means that the clock tree stage leaves off its target. Its last
  balance round ends with subtrees of group 0 up to 24.8 ps late
  (``u_leaf_0.u_gate_word``, ``u_leaf_1.u_gate_word``,
  ``u_direct.u_gate_raw``, ``delaybuf_13_core_clk``), since a late subtree
  without a delay buffer of its own cannot be moved, and key stage 7's gate
  26.3 ps early on the hold stage database. On the first route the subtree
  means lie from -29.0 to +16.7 ps around their target (deviation 8.7 ps),
  and they follow the global route's (correlation 0.96, deviation 5.9 ps)
  more closely than the placement estimate's (0.94, 6.6 ps), on which the
  stage balances;
- a few sinks far from the rest of their subtree: in group 2 the subtree
  of ``delaybuf_35_core_clk`` (193 registers) holds ``u_bus.bus_out[9]``
  at 383.2 ps and the BIST compare registers of leaf banks 5 and 6 at 356.5
  and 361.7 ps, while 99.5% of the group lies within 317.7 to 348.9 ps. The
  key stage gates of group 3 spread their 80 registers over 33 to 40 ps.

Balancing the subtree means on the clock plan's global route, and a late
target for subtrees that cannot be sped up, are the next candidates; the
far sinks need their own branches.

The routed database by unit (``make layout-units LAYOUT_RUN=024`` on the final database) is ``runs/024-routed.png``.

Sign-off at commit 00d2550
--------------------------

The constrained miss came from ``scan_in[4]``, not from a register: its
chain's first register is ``u_ring.command_data[254]``, a ring register of
group 1, and in func every scan port counted from ``core_clk``, so the
port's full false path in func cut a ``core_clk`` to ``ring_clk`` path, a
crossing without a bound. ``scan_out[7]`` was the same case at the other
end (``u_ring.readback_copy[149]``). The func constraints now count each
stitched scan port from the clock of the register at its end of the chain
(commit c60bda1), and the crossing entry that named the ring register to
``scan_out`` path, which then matches nothing, is gone (9c8171a). The new
``check_scan_ports`` reads the chain ends and the port delays: on this
run's detailed placement and final database, 30 ends on ``core_clk`` and 2
on ``ring_clk``, each port on its end's clock and cut; with every port on
``core_clk`` again (``tests/cases/scan_ports_core_reference.tcl``) it fails
on ``scan_in[4]`` and ``scan_out[7]``. CI on a clean clone of c60bda1 passed
9 of 9 steps.

The layout was not run again. In a worktree of commit 00d2550 with this
run's build folder, the steps of ``make signoff`` after the GDS ran on the
final database with make told not to remake the layout files (``-o``
for the final database, GDS, DEF, netlist, chain description, power grid
and detailed placement), since the changed constraints make every stage from
the floorplan on out of date: ``signoff run signoff/lpm_engine.toml --record
-j 7`` (92 minutes), ``make ir-shift`` (``SIGNOFF_CORES=4``), ``make views
timing-modes handoff handoff-case``, ``make backend-checks``,
``check-pdn-mesh``, ``check-stagger``, ``shift-edges``,
``check-stagger-selftest``, ``xcheck``, ``xcheck-selftest`` and
``check-targets-selftest``. The full sign-off ended::

   SIGNOFF FAIL lpm_engine-func (not signed off): 21 passed; failed:
   constrained; open: routing, drc, lvs, slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Constrained passed 26 of its 27 items: ``crossings/func``, ``/shift`` and
``/capture`` each read "every path between clocks is timed or bounded"; the
27th is the pending row for the old miss, under which nothing failed, and
the row is removed (00d2550). ``signoff run signoff/lpm_engine.toml
--only constrained -j 6`` at 00d2550 on the same database then passed 26 of
26 items (69 minutes). Crossings passed 11 of 11. Every other figure
is that of the first sign-off above (same database): setup at SS in func
-35.9 ps at 1 endpoint, slew at 482, 53 and 30 pins, capacitance at 1 pin,
15 routing rule misses with 7 shorts, 4 DRC markers, 4 LVS shorts, port skew
67.1 ps and clock slew 131.0 ps at 46 pins, func IR VDD 1.14% and VSS
1.96%. The record was written (25 figures) in the worktree, and not
committed: ``runs/signoff.csv`` keeps the release run's figures.

The shift IR run: VDD 0.637%, VSS 0.669%, 32.92 mW; ``ir`` passes.

Hand-off (``make handoff``): manifest of 26 files. Timing by mode on the
views' SPEF:

======== ====== ============ ===========
Mode     Corner Setup        Hold
======== ====== ============ ===========
func     SS     -35.9 ps (1) +23.5 ps
func     FF     +212.9 ps    +0.3 ps
shift    SS     +143.5 ps    +26.3 ps
shift    FF     +302.9 ps    +2.7 ps
capture  SS     +27.4 ps     +22.6 ps
capture  FF     +279.9 ps    +0.1 ps
======== ====== ============ ===========

``handoff-case`` rejected its broken folder.

Back-end checks on the final database with the views' SPEF:

- scan enable, SS: earliest change least margin 325.9 ps (group 3,
  ``u_key.tag_5[3]`` SE), latest 1,625.8 ps (group 0); ``scan_en`` arrives
  at its synchronizer in 106.1 ps against 1,000 ps; pass. FF: earliest
  394.0 ps (group 3, ``u_root_48`` ``ce_in``), latest 2,274.4 ps,
  ``scan_en`` 61.1 ps; pass. Every count as expected: 8,260 scan flop SE
  pins, 65 clock gate SE pins, 14 macro ``ce_in`` pins;
- scan ports: pass (above);
- chains: 16 of 16 traced and matching the description, four a group,
  8,260 scan flops; the scan shift simulation of the final netlist passes,
  chains of 516 and 517 flops, 2,074 frames, three scan enable changes each
  followed by a closed frame;
- hold buffers 7,297, 6.550% (pass); SLVT 17.69% (pass);
- clock tree fails as before (group skew at FF 45.5, 35.4, 71.2 and 59.0
  ps, ring 37.9 ps; macro lead at SS -18.9 to 141.5 ps), so
  ``backend-checks`` fails;
- stagger fails as before (gaps at SS 481.4, 421.6 and 407.3 ps against
  440 ps; func group means within 42.1 ps at SS);
- shift edge estimate: group 0's pulse 33.81 pJ a frame, 31.1% of 108.82 pJ
  with the macros, 3.22 times less than every group on one edge;
- power grid straps under the bumps, the four-state check and the failing
  cases of the stagger, target and four-state checks: pass.
