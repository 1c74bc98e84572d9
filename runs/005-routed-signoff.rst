Run 005: routed database and the first full sign-off
=====================================================

The frozen RTL (commit 9765d32) went from synthesis to GDS with the flow of
commit 98bcb55 on a rebuilt build folder, with ``make signoff
ALLOW_OVERFLOW=1`` stage by stage: 8 threads up to global route, 12 for the
detailed router. The full sign-off then ran on the routed database in all
three modes, and the IR check ran twice (``func`` and ``shift`` workloads).
Section by section below, what did not finish is said where it stands.
The SRAM views are typical only, so the macro figures are estimates.

Congestion
----------

Run 004 left an overflow of 1,953 in the centre of the block. A global
route of the placed cells alone showed the same picture (1,785 at five
overflow iterations), and its report gave the cause. The overflow is
horizontal (1,688 of 1,785) and lies at x = 120 to 200 um, over the channel
between root tables /32 and /40 and down the pin channel of leaf banks 2
and 3. M6 carried 39% of its derated capacity there while M5 used 11% and
M7 2%. The horizontal layers carry the 560-bit bus, the root rows' 256-bit
read-back chain from one root table to the next, and the raw rows of the
outer root tables, whose decode cones the placer pulls towards the level
select (2,238 nets over 60 um long are driven by long-wire buffers, 807 of
them from the ``raw`` registers of roots /16, /24, /48 and /56). Over a
macro only M6 is left for horizontal wires.

The platform's flat 25% adjustment held back a quarter of every layer.
The global route now keeps back 10% of M4 to M7, 20% of M3 and 25% of M2,
the pin layer. On the same placement the overflow fell from 1,785 to 90 at
five iterations (M6 708 to 44, M4 661 to 19, M2 319 to 15). Each overflow
iteration takes a minute or more at this size and the route runs twice, so
the stage now allows eight.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Iterations
   * - run 004, 25% on every layer, after repair
     - 1,953
     - 5
   * - placed cells, 25% on every layer
     - 1,785
     - 5
   * - placed cells, 25/20/10% (this run)
     - 90
     - 5
   * - after clock tree and hold (this run), before repair
     - 205
     - 8
   * - after repair (this run)
     - 184
     - 8

The 184 left lie at the mouth of the /32 and /40 channel and at the top of
leaf bank 3 (``runs/005-congestion.png``, magenta).

.. image:: 005-congestion.png

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Cell area (um2, with macros)
   * - detailed placement, ideal clocks
     - +20.3
     - not read
     - 40,528 (51%)
   * - clock tree, setup repaired
     - TNS -3.6, WNS not read
     - -95.1 / -32.3
     - 40,900 (51%)
   * - hold at SS, then at FF (1,591 and 1,930 buffers)
     - -45.5
     - +5.1 / +4.9
     - not read
   * - global route, repaired and routed again
     - -182.4
     - -49.1 / -62.1
     - 41,265 (52%)

The worst setup path at global route ends at ``u_result.read_data[60]``:
its last gate, a NAND2x1, drives 37.7 fF with a 605 ps slew after the
legalizer moved cells in the crowded centre. The worst hold paths end at
scan inputs in the root tables and the update engine.

Detailed routing
----------------

The detailed router on 12 threads left 20,704 markers after its first
pass (28 minutes, 23.5 GB), 5,717 after the second and 4,859 after the
third, then 1,051, 632, 461, 436, 433, 419, 392 and 327 after passes 4 to
12. From pass 10 on, each pass took 12 to 20 minutes, nearly all of it in
one worker. The report of pass 10 places every one of its 392 markers in
the channel between root tables /32 and /40 (x = 140 to 200 um, y = 180 to
220 um), mostly at the ``ram_read`` pins of the two macros (343 and 138
marker references): end-of-line keep-out (160), shorts (126), end-of-line
spacing (36), metal spacing (34) and cut spacing (31), on M2 to M6. The
same pins face each other across a 25 um channel in the other two root
pairs without a marker, so the spot is the centre of the block, where the
bus, the read-back chain and the level select's traffic cross the channel.

That run was stopped in pass 12. At 20 minutes a pass, the 28 passes left
would have taken the rest of the day, and the passes were clearing a few
dozen markers each. The router now stops after its pass with index 5 (six
passes, 90 minutes) and leaves what remains to the ECO stage and to
sign-off, where it is counted. The routed database of this record has 516
markers, all within x = 140 to 200 um and y = 160 to 220 um:

============================ =======
Router marker                Count
============================ =======
end-of-line keep-out         212
short                        158
cut spacing table            59
metal spacing                44
end-of-line spacing          37
cut short                    6
============================ =======

Fill, the database, the DEF, the netlist and the GDS followed (design area
41,265 um2, 52% of the core). The picture shows M4 to M7 of the GDS, where
the M6 and M7 straps of the grid cover most of the block.

.. image:: 005-routed.png

Next, the channel between /32 and /40 needs room for the pins to escape:
a wider channel (the other pairs keep 25 um), a lower cell density cap in
it than the 60% of the other channels, or the two macros turned so that
their pins face away from the centre.

Own checks on the final database
--------------------------------

Each ran on ``build/flow/final.odb`` and its netlist (``make
backend-checks`` split into its steps, the SPEF from ``make views``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``check_vt_mix``)
     - pass: 18.1% of 43,106 standard cells (limit 35%)
   * - hold buffer area (``check_hold_buffers``)
     - pass: 3,521 buffers, 3.4% of 7,497 um2 of standard cells (limit 10%)
   * - chains (``check_chains.py``)
     - pass: 16 chains, four a group, 498 or 499 flops (0.20% spread), all 7,974 scan flops
   * - scan shift simulation, shift, capture, shift (``scan_shift_sim.py``)
     - pass: 2,002 frames through every chain of the final netlist
   * - scan enable delay at SS against the closed 4 ns frame (``check_scan_enable.tcl``)
     - pass: worst margin 2,132 ps (7,974 SE pins, 64 clock-gate test enables, 14 macro enables)
   * - four-state reset check (``make xcheck``)
     - pass: no control output unknown after reset (RTL)
   * - clock tree (``check_clock_tree``)
     - fail: group skew at FF 86.2, 123.0, 99.9 and 113.1 ps and ring 96.6 ps (limit 30 ps); macro lead at SS -13.9 to 85.6 ps (window 45 to 75 ps)

The clock tree figures equal run 004's, since the tree stages did not
change. The skew comes from gated against free branches below each group
root, which the tree builder balances coarsely.

Sign-off
--------

``make flow-signoff`` (``signoff run signoff/lpm_engine.toml -j 10 --out
build/signoff/full``) ran on the routed database and its GDS. Its IR check
read feed points that the grid had left behind (the committed points dated
from an older grid and lay on no M9 strap), so the IR check ran again with
points written from the current grid, once with the ``func`` workload and
SRAM power and once with the ``shift`` workload and idle SRAMs (``signoff
run ... --only power,ir``, ``make ir-shift``). The crossings check ran again
once the crossings were listed in the configuration.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, mutants
     - pass (29,503 logic cells; mutant survivors 4 and 110 of the default draw)
   * - gatesim
     - fail: every run fails on the final netlist from random starts 1 and 3 (result fields not zero at 1.5 ns, ``bus_out`` at 2.5 ns), and passes from start 2 and all ones and on the synthesized netlist (review S8)
   * - rtl
     - fail: 5 of 608 outputs, 7,905 of 7,973 register next states and 1,156 of 2,004 macro inputs differ where the internal scan enable register is 1 (review S8)
   * - lvs
     - fail: 49 shorts, all at the ``ram_read`` pins of /32 and /40
   * - drc
     - fail: 49 markers in seven rules (M4, M5 and M6 spacing, M4 bend, V4 to V6 spacing) at the same pins; 172 of 858 windows run
   * - crossings
     - fail in the full run, before the crossings were listed (637 in ``func``, 529 in ``capture``); pass once listed (``--only crossings``, 11 of 11 items)
   * - power and ir, ``func``
     - 87.8 mW; VDD 2.38% (pass), VSS 4.92% at (121.2, 201.4) um (fail, limit 2.4%)
   * - power and ir, ``shift``
     - 32.1 mW; VDD 0.86% (pass), VSS 2.70% at (220.3, 201.4) um (fail)

The gate-level failures have one cause. The test clock unit clears its
internal scan enable register only at a ``core_clk`` edge with
``test_mode`` low. From a random start that register can be 1 until the
first edge, so that edge shifts every scan flop instead of loading D. The
bench sees it at 1.5 ns (result fields in reset) and at 2.5 ns (``bus_out``),
and the equivalence with the RTL fails wherever the register is 1. The fix,
an asynchronous hold of the scan enable by ``test_mode`` low, changes the
frozen RTL and is listed as review finding S8.

Both IR misses are on VSS, at y = 201 um, the lower edge of the root
tables, where the six root macros draw 12 mW between them.

Timing
~~~~~~

The ``shift`` session at SS and the ``func`` session at TT were still
reading their constraints (each shift port budget takes minutes once the
tree is built) when this record was written, so the full run had not
printed its verdict. The checks that read the timing sessions (slack,
clocks, electrical, sdc, constrained, exceptions) and the layout checks
(placement, macros, grid, routing, parasitics) had not reported either; the
figures below are read from the timing reports of the sessions that had
finished, and ``signoff/pending`` holds rows only for the misses seen.

Worst slack and the count of failing endpoints of each mode and corner, as
sign-off timed them on the extracted routed database (TT is timed too).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), failing endpoints
     - Hold WNS (ps), failing endpoints
     - Output setup and hold WNS (ps)
     - Worst hold endpoint
   * - func SS
     - -284.2, 245
     - -98.5, 239
     - -16.0 / +24.0
     - ``u_root_40.row[219]$_DFF_P_/SI``
   * - func FF
     - +219.6, 0
     - -72.7, 745
     - +244.9 / +8.4
     - ``u_leaf_0.u_ram.expected$_SDFF_PN0_/D``
   * - func TT
     - not finished when recorded
     -
     -
     -
   * - shift SS
     - not finished when recorded
     -
     -
     -
   * - shift FF
     - +351.6, 0
     - -363.5, 228
     - +1435.0 / +20.9
     - ``u_test_clock.u_ring_gate.u_cell/ENA``
   * - shift TT
     - +300.0, 0
     - -441.3, 91
     - +1326.9 / +31.3
     - ``u_test_clock.u_ring_gate.u_cell/ENA``
   * - capture SS
     - -32.0, 2
     - -779.3, 2484
     - -404.6 / -190.5
     - ``u_ring.command_data[0]$_DFF_P_/D``
   * - capture FF
     - +283.1, 0
     - -416.0, 2771
     - +143.8 / -36.5
     - ``u_ring.u_core_down_sync.u_stage_1/D``
   * - capture TT
     - +170.7, 0
     - -564.8, 2508
     - -93.9 / -132.1
     - ``u_ring.command_data[0]$_DFF_P_/D``

The setup misses at SS end at ``u_result.read_data``, where the leaf read
data meets a long wire from the crowded centre (the -182 ps of the global
route). Hold misses in ``func`` are scan inputs and short paths that the
routed parasitics moved after the hold stages. In ``capture`` the ring
node's registers take data from the ring ports and from core registers
across the ring root, and the misses run to hundreds of picoseconds. In
``shift`` the worst hold is the ring root gate's enable.

Hand-off views
--------------

``make views`` wrote the LEF, the netlist, Liberty and SPEF at SS and FF
and the ``func`` SDC from the final database (the chain description comes
from the scan chain stage). The ``capture`` SDC session had not finished
when this record was written. The ``shift`` SDC was not written in this run: with every clock
gate held open, each of its port budgets takes about ten minutes in the
flow's timer, and the session would have run past the end of the pass.
