LPM engine integration notes
============================

``lpm_engine`` is a flat hardened block. The forwarding ASIC places eight of them, one in each 400GbE pipeline, each between that pipeline's parser and its action block. The parser offers one lookup a cycle on the west edge, the result leaves on the east edge ten cycles later, and the pipeline's 560-bit header bus passes through the block from west to east with two register stages. All eight engines sit on one control ring with the ring master, which loads their tables. The ports, formats and behaviour are in "LPM engine interface", and the floorplan and budgets in "LPM engine specification".

What the block needs from the chip
----------------------------------

Clocks
~~~~~~

=============== ================= =============================================================
Pin             Frequency         Notes
=============== ================= =============================================================
``core_clk``    1.0 GHz           also in scan test, where four cycles make one 4 ns frame
``ring_clk``    125 MHz           asynchronous to ``core_clk``, shared by all engines on the ring
=============== ================= =============================================================

Both clocks enter on the north edge. Port budgets count from the mean arrival of the clock at the block's registers, so the chip balances each clock to the block with the insertion delay in the Liberty view.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low. Each asserts at once and is released inside the block two edges of its own clock after the pin rises, so the chip needs no timing relation between a reset pin and a clock, but the clock must run for the release to take effect. The two can be asserted apart, in either order and for any length of time.

- After every core reset the block clears all its tables, which takes 2,048 cycles with ``req_ready`` low, and its status register is zero. The ring master must load the tables again before the lookups mean anything.
- After a ring reset the engine answers frames busy for a short time and passes on the bytes of a frame that was passing as data, with the frame marker low. Frames that were in the block when the reset asserted are lost.
- With ``test_mode`` high the synchronizers pass both reset pins straight through, so the tester controls reset directly.

Parser and action block
~~~~~~~~~~~~~~~~~~~~~~~

The parser must honour ``req_ready``, which drops for one cycle for each table access of a command, for the 2,048 cycles of the clear after a core reset, and for the whole BIST run (about 20,500 cycles). With writes streaming in, at least 62 requests are taken in every 64 cycles. The result port has no ready, and the action block must take every result on the cycle in which ``res_valid`` is high.

The chip side of each budget is its share of the cycle, counted from the clock at the block's registers:

==================== ============================================================
Ports                Chip side
==================== ============================================================
``req_*`` in         the parser delivers them within 450 ps
``req_ready`` out    the parser has 400 ps from the block's pin
``res_*`` out        the action block has 400 ps
``bus_in``           the parser delivers it within 500 ps
``bus_out``          the action block has 500 ps
==================== ============================================================

``bus_in`` is passed to ``bus_out`` two cycles later in every state of the block, also during either reset and while the tables are cleared. It has no reset. In scan test its registers are in the chains.

Ring
~~~~

Each engine forwards every ring byte through one register, so the ring adds one ``ring_clk`` cycle a hop. The master addresses an engine by the hop count in the frame header: hop count 0 reaches the first engine after the master, 1 the second, and so on up to 7 for eight engines. An engine that executes a frame sends it on with hop count 15. The master must take every frame off the ring when it returns, because a frame left on the ring would reach hop count zero 15 engines later and run again.

The ring budgets are 3.2 ns outside each port. Block sign-off shows only that each port's own path fits beside that, so the chip times each hop from one engine's ``ring_out_*`` to the next engine's ``ring_in_*`` with the Liberty views. The outputs come from a register through one gate and the inputs go to one register, so a hop is short.

Scan test
~~~~~~~~~

The tester holds ``test_mode`` high for the whole scan test and runs ``core_clk`` at 1.0 ns. A rising edge of ``test_frame``, sampled by ``core_clk``, starts the 4 ns frame. The tester may pulse it once at the start of the test or at the start of every frame. ``scan_en`` is synchronized inside and takes effect at a frame boundary, and the frame after each change of ``scan_en`` has no pulse in any group, which the patterns must allow for. The pulse times of the four groups are in "LPM engine interface" (Test mode).

There are 16 chains, four in each group, from ``scan_in[4g+c]`` to ``scan_out[4g+c]`` for chain c of group g. Their budgets of 2.0 ns in and out count from the pulse of their own group, so a tester drives and strobes each group's pins at that group's time. The kit's scan flops have only an inverting output, so every flop in a chain inverts, and a chain of odd length returns its input inverted. The chain description, written by the flow from the stitched netlist, gives for each chain its group, its ports, its length, whether it inverts, and its flops in shift order.

The macros are disabled while the block shifts, and scan does not test them. They are tested by the memory BIST, which the ring master starts with the BIST command and reads back with STATUS. The reset and crossing synchronizers and the test clock unit are not in the chains.

Power
~~~~~

The block takes VDD and VSS from bumps at a 50 um pitch over its area, alternating VDD and VSS, on its M8 and M9 mesh. The chip's bump map must put a bump of the right net over each pad position of the block's grid. Signals use M1 to M7 and the block fills M8 and M9 with its mesh, so the chip routes nothing over it.

Static IR drop is limited to 3% of the supply on each rail at 1.25 times each mode's workload, which is 2.4% at the workload. In a hierarchy this limit is shared between the levels, because their drops add. This block takes the whole 3% at 1.25 times, measured from its bumps, so none of it is left for the chip. The package and bump drop above the block's bumps must have a budget of its own at chip level.

The SRAM figures of the power views are estimates, taken from the requirements (17.0 mW in ``func`` and 2.8 mW in ``shift`` for the 14 macros). The logic power comes from the workload runs on the final netlist.

Hand-off views
--------------

``make handoff``, which is ``make views``, builds these in ``build/flow/views/`` from the final routed database:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Files
     - Contents
   * - GDS
     - ``lpm_engine.gds``
     - the layout, in which the SRAMs are empty cells because the kit has no layout for them
   * - LEF
     - ``lpm_engine.lef``
     - outline, pins with their layers and positions, supply pins on the M9 straps, obstructions
   * - Liberty
     - ``lpm_engine_slow.lib``, ``lpm_engine_fast.lib``
     - timing at SS and at FF, without the ports' driving cell, which the integrating level adds
   * - netlist
     - ``lpm_engine.v``
     - the final netlist with scan stitched, without tap, filler and decap cells
   * - chain description
     - ``lpm_engine_chains.json``
     - the 16 chains as described above, from the same netlist
   * - SPEF
     - ``lpm_engine_slow.spef``, ``lpm_engine_fast.spef``
     - parasitics extracted from the final layout, for SS and for FF
   * - SDC
     - ``lpm_engine_func.sdc``, ``lpm_engine_shift.sdc``, ``lpm_engine_capture.sdc``
     - one for each mode, as read on the routed database

The kit has one set of extraction rules, so the two SPEF files carry the same parasitics. There is no Liberty view at TT. The SRAMs have only typical timing views, so every SRAM arc in the Liberty views is an estimate at every corner. Until the block is signed off, the views come from its best routed database, and the targets table of "LPM engine specification" shows what is met.
