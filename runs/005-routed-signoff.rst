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
