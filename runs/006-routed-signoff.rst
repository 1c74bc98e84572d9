Run 006: root channel, ring root and scan enable
================================================

The frozen RTL (commit 9765d32) went from synthesis to GDS again with the
flow of commit f9cf31b, after the misses of run 005 had been traced to
their causes. Stages ran with ``make gds ALLOW_OVERFLOW=1 FLOW_THREADS=8``
on a rebuilt build folder (12 threads for the detailed router). The full
sign-off then ran on the routed database with the constraints of commit
6d5da22, and the IR check ran with both workloads. The SRAM views are
typical only, so the macro figures are estimates.

What changed, and why
---------------------

Each change answers a miss of run 005 whose cause was read from its
reports:

- Root channel (review R9). Every detailed-route marker of run 005 lay at
  the ``ram_read`` pins of /32 and /40, at the mouth of the centre root
  channel, where the bus, the read-back chain and the level select cross.
  The north band had 9.15 um left over in three 3.05 um gaps between the
  root pairs, which no cell can use. The centre channel takes 6 um of it
  (31 um, the outer two stay at 25 um, gaps of 1.05 um) and its cell cap
  falls from 60% to 40%.
- Ring root in the test modes. The tree builder follows ``core_clk``
  through the ring mux's second input into the ring tree and balanced it
  as a child of group 1's tree with 36 delay buffers (about 600 ps) ahead
  of the mux. In ``func`` that input is cut, but in ``shift`` and
  ``capture`` the ring registers took their pulse that much late: the worst
  hold misses of run 005 in both modes (-779 ps at SS in capture, -363 ps
  at the ring gate's enable in shift). The clock tree stage now takes that
  chain back until the ring's test-mode arrival, estimated from ``func``
  arrivals, is nearest the register mean.
- Group mux select. ``capture`` left the group mux select register free, so
  the timer brought ``core_clk`` through the register's clock-to-Q arc and
  the select into the clock of groups 1 and 3. Its capture edge came up to
  800 ps late and 2,771 endpoints missed hold at FF. The register follows
  the internal scan enable and is held with it, so every mode holds it by
  case analysis now. Timed by sign-off on the run 005 database with the
  constraints of commit 903fbe2 (this change, and the port references
  measured once), capture hold misses at FF fell from 2,771 to 769, about
  the ``func`` misses (745) plus the ring node's. That run was stopped
  before its remaining checks had reported.
- Scan enable at power-up (review S8). The scan stage drives the SE network
  through an AND of the internal scan enable register and ``test_mode``, so
  ``test_mode`` low holds every SE pin at 0 from the start. The frozen RTL
  is unchanged.
- VSS drop. The run 005 map of the VSS drop showed one hot row, at
  y = 201.4 um under the root macros (4.9%), against about 1% around it.
  That row's top rail was VSS and had no via to the M5 straps: the core
  grid stopped at the macro grid's halo of 2 um, 0.05 um short of the rail.
  The macro grid's halo is now 1 um (the placement halo stays 2 um), and
  the rail has its vias.
- Shift timing. Each ``shift`` timing session of run 005 took over
  100 minutes, and the flow could not read the ``shift`` constraints at
  all once the tree was built. Two causes: every port budget measured the
  tree again after the previous port delay had reset the timing, and the
  false paths from the scan clocks to some 10,000 D, enable and macro pins
  made every path tag carry that pin list (the time went into OpenSTA's
  ``Tag::to_string``, as a stack sample of the session showed). The
  references are now measured once before any port delay is set, the D and
  enable checks are disabled on the cells instead, and the false paths that
  remain have short pin lists. On the run 005 database the flow read the
  ``shift`` constraints in 211 s after the tree.
- A hold stage in ``shift`` at FF follows the two ``func`` stages.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Cell area (um2, with macros)
   * - detailed placement, ideal clocks
     - +6.1
     - +10.3
     - 40,526 (51%)
   * - clock tree, setup repaired
     - TNS -1.9
     - not read
     - 40,906 (51%)
   * - hold: func SS, func FF, shift FF (2,688, 2,765 and 171 buffers)
     - not read
     - SS -101.1 to +14.8, FF -25.3 to +3.5, shift FF -81.6 to +4.4
     - not read
   * - global route, repaired and routed again
     - -90.9
     - SS -24.3
     - 41,475 (52%)

The clock tree stage took 35 of the ring root's delay buffers back: the
ring registers' estimated test-mode arrival fell from 1,146.3 to 561.0 ps,
against a register mean of 576.2 ps (382 ring registers). The reset
synchronizers' clock took 16 delay buffers (282.4 to 584.1 ps). The root
channels hold 22.8%, 19.5% and 14.5% of their area in cells at detailed
placement (caps 60%, 40% and 60%), so the cap binds nowhere; the crowding
is at the channels' mouths, not inside them.

Hold repair took more buffers than in run 005 (5,624 against 3,521 in the
final database), 5.3% of the standard cell area (limit 10%).

Congestion
----------

The global route overflowed by 152 before repair (run 005: 205) and by 140
after it (run 005: 184), again at x = 140 to 220 um and y = 160 to 200 um,
the spine under the centre root pair, and at the tops of the leaf channels
(``runs/006-congestion.png``, magenta).

.. image:: 006-congestion.png

Detailed routing
----------------

Six passes on 12 threads took 1 hour 55 minutes (28.7 GB at peak):

============ ========== ==========
Pass         Markers    Minutes
============ ========== ==========
0            19,848     41
1            4,396      45
2            4,231      16
3            629        9
4            364        3
5            284        3
============ ========== ==========

Run 005 left 516 after the same six passes. The 284 that remain lie at
x = 151 to 183 um and y = 190 to 206 um, the mouth of the centre channel,
and 252 of their references are ``ram_read`` pins of /32, 9 of /40:
end-of-line keep-out 135, shorts 81, cut spacing 23, end-of-line spacing
21, metal spacing 19, cut shorts 5. The wider channel and the lower cap
halved the markers but did not clear the spot: the ``rd_out`` pins of /32
sit in the bottom 12 um of its pin edge, right where the spine's traffic
turns into the channel. The last passes took three minutes each and still
cleared markers, so more passes (the ECO stage's router runs up to 40)
would go further; the ECO stage has not run.

Fill, the database, the DEF and the netlist followed. The make run that
built them stopped after the finish stage without starting the GDS step
and without an error in its log; ``make build/flow/final.gds -o
build/flow/final.odb`` then wrote the GDS from the same database, and the
layout picture was drawn from it.

.. image:: 006-routed.png

Sign-off
--------

``signoff run signoff/lpm_engine.toml -j 8 --out build/signoff/full`` ran
on the routed database and its GDS with the constraints of commit 6d5da22.
Those constraints differ from the ones the database was built with (commit
f9cf31b) only in ``shift``: the registers that the functional inputs reach
keep their D check there, cut by a false path from the inputs and the scan
clocks. The flow's stages time ``func`` alone, except the ``shift`` hold
stage, for which both versions leave the same paths timed for hold. The IR
check ran a second time on the ``shift`` workload with idle SRAMs
(``signoff run ... -D ir=shift -D workload=shift -D window=shift --only
power,ir``). ``crossings`` ran again without the entry for a chain that
ended in the ring node in run 005 (``--only crossings``): no chain ends
there in this layout, and the entry matched nothing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, coverage, placement, equiv, grid, power, macros, mutants, parasitics, corners
     - pass
   * - gatesim
     - every bench run passes on the final netlist from the random starts and from all ones; the check fails only because ``signoff/pending`` still held the row of run 005 (review S8 closed)
   * - rtl
     - every output, register next state and macro input matches the RTL; fails only on the three pending rows of run 005, now removed (review S8 closed)
   * - ir, ``func``
     - 89.0 mW; VDD 2.00%, VSS 2.15% (limit 2.4%): pass, and the pending row of run 005 is removed
   * - crossings
     - failed on the stale entry above; 10 of 10 once it was removed
   * - electrical
     - fail, 0 of 19 items: slew at 9,182 pins at SS, worst 309.6 ns at the SE pins, whose network the placement stage left unbuffered (see below); 4 pins over their capacitance limit in every mode, worst ``u_root_56.row[209]`` QN 54.2 fF against 46.1 fF; and ``test_frame`` meets logic with no port buffer, since the placement stage buffers only ``test_mode`` and ``scan_en`` among the inputs held by case analysis
   * - slack
     - fail, 52 of 64 items: the table below
   * - power and ir, ``shift`` (own run)
     - 32.4 mW; VDD 0.69%, VSS 0.61%: pass; fails only on the pending row of run 005, now removed
   * - constrained, exceptions
     - pass (the cut of the macro inputs in ``shift`` is a false path inside one clock; its testbench assertion is named in the specification, Timing exceptions in shift)
   * - clocks
     - fail, 24 of 33 items: port registers up to 85.3 ps from the mean at ``func`` SS (the ``bus_west`` registers, early on their own branch; 565 of 1,268 over 50 ps), the test clock unit's frame registers 77.0 ps early in ``shift`` and ``capture``, and clock pin slew of 131.5 ps at TT at 43 pins (limit 60 ps)
   * - sdc
     - fail, 28 of 30 items: in ``func`` the scan ports carry the request and result budgets, where the specification gives scan ports none; they are to be cut as idle in ``func``, as the functional inputs are in ``shift``
   * - routing
     - fail, 3 of 34 items: the 284 router markers in 31 rules, all at the ``ram_read`` pins of /32; no open net, nothing outside the die, nothing above M7
   * - drc
     - fail (listed): 25 markers in four rules (M4.S.2 12, M5.S.2 6, V4.S.1-2-3 5, V5.S.1-2-3 2), all near (152, 203) um at the /32 pins, in the 172 of 858 windows the deck ran; run 005 had 49 in seven rules
   * - lvs
     - fail (listed): 20 shorts at the same pins, one of them ``u_root_40.ram_read[214]`` to VDD; no open net, every port labelled; run 005 had 49 shorts
   * - goals
     - pass
   * - record
     - error: ``runs/signoff.csv`` has no row; a run with ``--record`` is due once this pass's figures settle (listed)

The verdict: SIGNOFF FAIL, 17 checks passed; failed gatesim, rtl, crossings
and ir only on rows of run 005 that this run cleared, and routing, slack,
clocks, electrical, sdc and record; drc and lvs open on their listed rows.

The VSS drop fell from 4.92% to 2.15% at the ``func`` workload: the hot
row under the root macros is gone with its vias. Run 005 had 87.8 mW and
32.1 mW.

Timing
~~~~~~

Worst slack and failing endpoints by mode and corner, as sign-off timed
them on the extracted routed database, against run 005 (same check):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), failing endpoints
     - Hold WNS (ps), failing endpoints
     - Run 005 setup / hold (ps)
     - Worst hold endpoint
   * - func SS
     - -228.7, 239
     - -34.4, 43
     - -284.2 / -98.5
     - ``u_root_32.row[174]/SI``
   * - func TT
     - +113.5, 0
     - -34.0, 163
     - not finished
     - ``u_root_24.row[189]/D``
   * - func FF
     - +262.2, 0
     - -41.0, 627
     - +219.6 / -72.7
     - ``u_result.bank_read_7[5]/SI``
   * - shift SS
     - +204.1, 0
     - -34.4, 11
     - not finished
     - ``u_root_32.row[174]/SI``
   * - shift TT
     - +290.7, 0
     - -33.9, 68
     - +300.0 / -441.3
     - ``u_root_32.row[174]/SI``
   * - shift FF
     - +342.8, 0
     - -41.0, 193
     - +351.6 / -363.5
     - ``u_result.bank_read_7[5]/SI``
   * - capture SS
     - +434.4 (outputs), res_valid -18.9 from ``core_rst_n``
     - -141.9, 113
     - -32.0 / -779.3
     - ``u_update.u_ring_down_sync.u_stage_1/D``
   * - capture TT
     - +167.7, 0
     - -113.4, 244
     - +170.7 / -564.8
     - ``u_update.u_ring_down_sync.u_stage_1/D``
   * - capture FF
     - +268.9, 0
     - -99.6, 714
     - +283.1 / -416.0
     - ``u_update.u_ring_down_sync.u_stage_1/D``

Output hold is met in every mode (run 005: -190.5 ps at ``scan_out`` in
``capture``). The worst setup path at SS runs from ``u_key.access_table``
through the level select into ``u_result.read_data``; its last NAND2x1
drives a long wire unbuffered, the kind of miss the ECO stage's repair
addresses. The hold misses that remain are tens of picoseconds in ``func``
and ``shift`` (SI paths and short paths that the routed parasitics moved
after the hold stages), and up to 142 ps in ``capture``, where the ring
node's ``ring_down`` enters the update engine's synchronizer (84 of the 113
endpoints at SS are in the update engine). The ``shift`` sessions each
finished in well under an hour, against over 100 minutes in run 005.

Own checks on the final database
--------------------------------

Each ran on ``build/flow/final.odb`` and its netlist (the steps of ``make
backend-checks``; the make run stopped after the failing clock tree check,
and the chain, scan simulation and scan enable steps were then run one by
one).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``check_vt_mix``)
     - pass: 17.2% of 45,737 standard cells (limit 35%)
   * - hold buffer area (``check_hold_buffers``)
     - pass: 5,624 buffers, 5.3% of 7,704.5 um2 of standard cells (limit 10%)
   * - clock tree (``check_clock_tree``)
     - fail: group skew at FF 59.2, 77.4, 82.0 and 122.2 ps and ring 100.6 ps (limit 30 ps); macro lead at SS -76.5 to 95.0 ps (window 45 to 75 ps)
   * - chains (``check_chains.py``)
     - pass: 16 chains, four a group, 498 or 499 flops (0.20% spread)
   * - scan shift simulation, shift, capture, shift (``scan_shift_sim.py``)
     - pass: 2,002 frames through every chain of the final netlist, three scan enable changes, each followed by a closed frame
   * - scan enable delay at SS against the closed 4 ns frame (``check_scan_enable.tcl``)
     - fail: the 7,974 SE pins hang on the scan enable driver alone, 104 ns late (margin -130,094 ps); clock gate SE pins 3,343 ps and macro enables 3,339 ps of margin

The scan enable miss, and the slew misses of ``electrical``, come from the
S8 fix. The scan stage now drives the SE network through an AND with
``test_mode``. The placement stage buffers that network with its case
analysis lifted, but ``func`` also holds ``test_mode`` at 0, which keeps
the AND's output constant, and repair skips a constant net. The placement
stage now lifts ``test_mode``'s case analysis too (commit f322152): rebuilt
with it, the detailed placement buffers the network (4,473 repair buffers
against 4,274) and the scan enable check passes with 2,033 ps of margin.
The check on the placement, with its failing case, now runs in CI, where it
would have stopped this run. The routed database of this record still has
the unbuffered network.

Hand-off views
--------------

``make views`` (run with ``-o`` on the final database, so that make did not
rebuild the stages for the constraints change) wrote the LEF, the netlist,
Liberty and SPEF at SS and FF, each corner in a session of its own, and the
``func``, ``capture`` and ``shift`` SDC. The ``shift`` SDC session took 15
minutes; in run 005 it was not written. The GDS and the chain description
were copied beside them.

Next
----

- The ECO stage on this database: repair_design for the SE network and the
  four capacitance misses, setup at SS, hold at both corners, and up to 40
  router passes for the 284 markers. Or the whole flow again from the
  placement, with the scan enable fix.
- The 284 markers at the /32 ``ram_read`` pins: the pins' escape into the
  spine centre, where the traffic turns into the channel. Turning the centre
  pair's pins away from the spine, or a routing blockage below the pins,
  are candidates; the wider channel alone halved the markers.
- A port buffer on ``test_frame`` in the placement stage, and the scan ports cut as idle in ``func``.
- Group skew and macro lead of the clock tree.
- The capture hold misses at the update engine's ring-side synchronizer.
