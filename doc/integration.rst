LPM engine integration notes
============================

``lpm_engine`` is a flat hardened block. The forwarding ASIC places eight of them, one in each 400GbE pipeline, between that pipeline's parser and its action block. The parser offers one lookup a cycle on the west edge, and the result leaves on the east edge ten cycles later. The pipeline's 560-bit header bus passes through the block from west to east with two register stages. All eight engines sit on one control ring with the ring master, which loads their tables. The ports, formats and behaviour are given in "LPM engine interface", and the floorplan and budgets in "LPM engine specification".

Hand-off views
--------------

``make handoff`` writes every view into ``build/flow/views/``. It reads the final database (``build/flow/final.odb`` with its GDS and the chain description written at stitching) and the two sign-off runs of that database, which are the full run and the IR run on the ``shift`` workload. Each OpenROAD session loads one corner.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - Files
     - Made by
     - Used at chip level for
   * - GDS
     - ``lpm_engine.gds``
     - KLayout, streamed from the final DEF (a copy of ``final.gds``)
     - the chip's layout merge. The SRAMs are empty cells, because the kit has no layout for them.
   * - LEF
     - ``lpm_engine.lef``
     - ``write_abstract_lef``, in the SS session of ``flow/views.tcl``
     - floorplanning and routing: outline, pins, the supply grid as pins, obstructions on M1 to M9
   * - Liberty
     - ``lpm_engine_slow.lib`` (SS), ``lpm_engine_fast.lib`` (FF)
     - ``write_timing_model``, one session a corner, with the ``func`` constraints and the extracted parasitics
     - timing the chip with the block as one cell, in ``func``
   * - netlist
     - ``lpm_engine.v``
     - ``write_verilog`` without tap, filler and decap cells
     - flat timing, gate-level simulation, test pattern generation, chip LVS
   * - chain description
     - ``lpm_engine_chains.json``
     - ``flow/scan_chains.tcl`` at stitching
     - test pattern generation (see Scan test)
   * - SPEF
     - ``lpm_engine_slow.spef``, ``lpm_engine_fast.spef``
     - ``extract_parasitics`` with the kit's rules, in each corner's session of ``flow/views.tcl``
     - flat timing with the netlist
   * - SDC
     - ``lpm_engine_func.sdc``, ``lpm_engine_shift.sdc``, ``lpm_engine_capture.sdc``
     - ``write_sdc`` of each mode's constraints as read on the final database at SS (``flow/timing_modes.tcl``)
     - clocks, case analysis, port budgets and exceptions of each mode for flat timing
   * - timing reports
     - ``timing/MODE_CORNER.rpt``, six files
     - ``flow/timing_modes.tcl``, one session for each mode and corner, on the SPEF above
     - the block's setup and hold in each mode at SS and FF: worst slack, total negative slack and failing endpoints first, then the worst paths
   * - IR reports
     - ``ir/MODE_NET.log``, ``ir/MODE_NET.voltage.csv.gz``, ``ir/summary.txt``
     - sign-off ``ir``, the full run for ``func`` and the run on the ``shift`` workload for ``shift``
     - the block's share of the IR budget (see Power)

``manifest.txt`` lists every file with its size, its SHA-256 and what made it. It is written by ``flow/manifest.py``, which fails the target in these cases:

- a view or report is missing or empty
- a session's log holds an error or stops short of its last line
- a timing report was not timed on the SPEF of the views
- an IR run judged another database

Notes on the views:

- Corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C). There is no TT view.
- The SRAMs have typical views only (0.7 V, 25 C). They are read at both corners with the 10% derate of the constraints, so every SRAM arc in the Liberty views and the timing reports is an estimate.
- Each corner has its own session. With two corners loaded in one session, ``write_timing_model`` gives the fast view the slow clock-to-output, which would hide hold misses at the chip.
- The model session reads the ``func`` constraints with ``set_driving_cell`` left out, and the chip adds its own drivers. This is because ``write_timing_model`` counts the ports' driving cell into every arc, and OpenSTA keeps a driving cell over a later ``set_drive``. The views of run 006 were first written with the driver in place, which added 37 to 54 ps to the arcs at SS and 10 to 18 ps at FF. The mode SDC files keep the driver and the 10 fF load that the block is signed off with.
- The kit has one set of extraction rules, so both SPEF files carry the same parasitics. The views extract their own, and on run 006 they match the sign-off's ``parasitics/SS.spef`` and ``FF.spef`` line for line apart from the date.
- Each timing session reads the SPEF before the constraints, so that the port budgets count from the mean clock arrival on the extracted tree, and again after them, as sign-off does. On run 006 the mode SDC files name the same reference registers as the sign-off's, and the six reports give the sign-off's worst slack and failing endpoint count for setup and hold in every mode and corner. The block is still signed off by the sign-off command's own timing.
- Only ``func`` has a Liberty view. The chip times ``shift`` and ``capture`` flat, with the netlist, the SPEF and the mode's SDC.

Until the block is signed off, the views come from its best routed database, and the targets table of the README shows what is met.

Pins and edges
--------------

The die is 325.512 x 251.37 um, the fixed outline of every run from run 007 on. Signals use M1 to M7, and M8 and M9 carry the block's power mesh only. The LEF obstructs every layer up to M9, so the chip routes nothing over the block.

===== ========================================================== ====== ==========================================================
Edge  Ports                                                      Layer  Placement
===== ========================================================== ====== ==========================================================
west  ``req_valid``, ``req_ready``, ``req_key``, ``req_tag``     M4     spread along the spine, next to the request registers
west  ``bus_in[559:0]``                                          M4, M6 even bits on M4, odd bits on M6, above and below the spine
east  ``res_*``                                                  M4     spread along the spine, next to the result registers
east  ``bus_out[559:0]``                                         M4, M6 bit i at the same y and layer as ``bus_in[i]``
north ``scan_in``, ``scan_out``                                  M5     over their group's stripe (group 0 in the west)
north ``ring_*``                                                 M5     over group 1, which holds the ring node
north clocks, resets, ``test_mode``, ``test_frame``, ``scan_en`` M5     at the centre, in the gaps between the root macros
===== ========================================================== ====== ==========================================================

Bus bit i leaves at the height where it enters, so the parser and the action block can line their bus pins up with the block's.

Clocks
------

=============== ================= =============================================================
Pin             Frequency         Notes
=============== ================= =============================================================
``core_clk``    1.0 GHz           also in scan test, where four cycles make one 4 ns frame
``ring_clk``    125 MHz           asynchronous to ``core_clk``, shared by all engines on the ring
=============== ================= =============================================================

Both clocks enter on the north edge. Port budgets count from the mean arrival of the clock at the block's registers, so the chip balances each clock to the block with the insertion delay that the Liberty view gives at each corner (``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock pin). The shift and capture clocks are generated inside from ``core_clk``.

Port budgets
------------

The chip side of each budget is its share of the cycle, counted from the clock at the block's registers. The block's constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

======================== =============== ============================================================
Ports                    Modes           Chip side
======================== =============== ============================================================
``req_*`` in             func, capture   the parser delivers them within 450 ps
``req_ready`` out        func, capture   the parser has 400 ps from the block's pin
``res_*`` out            func, capture   the action block has 400 ps
``bus_in``               func, capture   the parser delivers it within 500 ps
``bus_out``              func, capture   the action block has 500 ps
``ring_in_*``            func, capture   the previous engine or the master delivers them within 3.2 ns
``ring_out_*``           func, capture   the next engine or the master has 3.2 ns
``scan_in``              shift, capture  the tester delivers each within 2.0 ns of its group's pulse
``scan_out``             shift, capture  the tester has 2.0 ns before its group's next pulse
``test_frame``           shift, capture  the tester delivers it within 450 ps
======================== =============== ============================================================

``core_rst_n``, ``ring_rst_n`` and ``scan_en`` are asynchronous and are synchronized inside. ``test_mode`` is static. In ``func``, ``test_mode``, ``scan_en`` and ``test_frame`` must be held low, because the ``func`` constraints and views take them as constant.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each asserts at once and is released inside the block two edges of its own clock after the pin rises. The chip therefore needs no timing relation between a reset pin and a clock, but the clock must run for the release to take effect. Either clock may be stopped while its reset is low. The two resets can be asserted apart, in either order and for any length of time.

- After every core reset the block clears all its tables, which takes 2,048 cycles with ``req_ready`` low, and its status register is zero. The ring master must load the tables again before the lookups mean anything.
- After a ring reset the engine answers frames busy for a few ``ring_clk`` cycles ("LPM engine interface", Control ring) and passes on the bytes of a frame that was passing as data, with the frame marker low. Frames that were in the block when the reset asserted are lost.
- With ``test_mode`` high the synchronizers pass both reset pins straight through, so the tester controls reset directly.

Parser and action block
-----------------------

The parser must honour ``req_ready``. It drops for one cycle for each table access of a command, for the 2,048 cycles of the clear after a core reset, and for the whole BIST run (about 20,500 cycles). With writes streaming in, at least 62 requests are taken in every 64 cycles. The result port has no ready, and the action block must take every result in the cycle in which ``res_valid`` is high.

``bus_in`` is passed to ``bus_out`` two cycles later in every state of the block, including either reset and the table clear. The bus has no reset, and in scan test its registers are in the chains.

Ring
----

Each engine forwards every ring byte through one register, so the ring adds one ``ring_clk`` cycle a hop. The master addresses an engine by the hop count in the frame header: hop count 0 reaches the first engine after the master, 1 the second, and so on up to 7 for eight engines. An engine that executes a frame sends it on with hop count 15, and each later engine counts it down by one. The master must take every frame off the ring when it returns, because a frame left on the ring would arrive with hop count zero at the 16th engine after the one that ran it and run again.

Block sign-off shows only that each port's own path fits beside its 3.2 ns. The chip therefore times each hop from one engine's ``ring_out_*`` to the next engine's ``ring_in_*`` with the Liberty views. The outputs come from a register through one gate and the inputs go to one register, so a hop is short.

Scan test
---------

The tester holds ``test_mode`` high for the whole scan test and runs ``core_clk`` at 1.0 ns. A rising edge of ``test_frame``, sampled by ``core_clk``, starts the 4 ns frame. The tester may pulse it once at the start of the test or at the start of every frame. Each of the four groups pulses once a frame, 0.5 ns apart in shift and all together in capture (times in "LPM engine interface", Test mode). ``scan_en`` is synchronized inside and takes effect at a frame boundary. The frame after each change of ``scan_en`` has no pulse in any group, which the patterns must allow for.

There are 16 chains, four in each group, from ``scan_in[4g+c]`` to ``scan_out[4g+c]`` for chain c of group g. The groups are vertical stripes of equal register count, with group 0 in the west. Each group is cut into four columns. Each chain runs south through the west half of its column and back north through the east half, so both of its ends lie near its pins on the north edge. No chain leaves its group, so there is no lockup latch. In run 006 the chains hold 7,974 flops, 498 or 499 each, and in run 009 the longest again holds 499.

The kit's scan flop (``SDFH``) has only the inverting output ``QN``, and each flop's ``SI`` takes the previous flop's ``QN``, so every flop inverts. Number the flops of a chain of length L from 0 at ``scan_in`` to L - 1 at ``scan_out``:

- A bit shifted in at ``scan_in`` is held by flop k inverted k times, so to load the value v into flop k the tester shifts in v XOR (k mod 2).
- A value captured by flop k reaches ``scan_out`` after L - 1 - k more shift pulses, inverted L - k times.
- A bit passes the whole chain inverted when L is odd. This is the description's ``inverted``.

The chain description is a JSON file. It names its generator and the database it was written from, and for each chain gives ``index``, ``scan_in``, ``scan_out``, ``group``, ``length``, ``inverted`` and ``flops``, the instance names in shift order from ``scan_in``. ``scripts/check_chains.py`` traces every chain through buffers and inverters in the final database and compares it with the description. In runs 009 and 010 all 16 chains matched, and a simulation of the final netlist shifted, captured and shifted again through every chain (2,002 frames).

The macros are disabled while the block shifts, and scan does not test them. They are tested by the memory BIST, which the ring master starts with the BIST command and reads back with STATUS. The reset and crossing synchronizers and the test clock unit are not in the chains.

Power
-----

The block takes VDD and VSS from bumps over its area on its M8 and M9 mesh. The bumps are 50 um apart in both directions, alternating VDD and VSS, with the first 25 um from the die's lower left corner. VDD sits at (25 + 50i, 25 + 50j) um where i + j is even, and VSS where it is odd. The die has 35 such sites, 18 for VDD and 17 for VSS.

Sign-off feeds the grid at points on the M9 straps under each bump's 16 um pad, 4 um apart along each strap's centre line (``flow/bump_sources.tcl`` writes them from the power grid into ``signoff/power_sources.toml``). The M8 and M9 straps are 1.6 um wide at a 10 um pitch, in VSS and VDD pairs that straddle the bump rows on M8 and the bump columns on M9, VSS 2.5 um south or west of a bump's centre line and VDD 2.5 um north or east of it. Every pad therefore covers two M9 straps of its own net, VSS at -2.5 and +7.5 um and VDD at -7.5 and +2.5 um from the centre line. The exception is the east column (x = 325 um), where the core ends 1.65 um short of the centre line and each of the five pads covers one strap of its net. With four points a strap, that gives 132 VDD points at 18 bumps and 128 VSS points at 17 bumps. The chip's bump map must therefore put a bump of the right net, with a pad of at least 16 um centred on the site, on each of the 35 sites.

Static IR drop is limited to 3% of the supply on each rail at 1.25 times each mode's workload, which is 2.4% at the workload. The chip's drop from the package through its own grid and bumps down to the feed points adds to the block's, so the 2.4% is shared between the two levels. The block's analysis starts from ideal supplies at its feed points and measures its own share only. The chip has what the block leaves.

========= =================== ================================ ==============================================
Mode      Power, run 006 (mW) Block drop, VDD and VSS          Left for the chip at the workload, VDD and VSS
========= =================== ================================ ==============================================
``func``  89.0                1.14%, 1.96% (run 024)           1.26%, 0.44% (8.8 mV and 3.1 mV)
``shift`` 32.4                0.64%, 0.67% (run 024)           1.76%, 1.73%
========= =================== ================================ ==============================================

The drops are run 024's, the first on the mesh as it now lies under the bumps, whose VDD feed points grew from 60 to 132. Its record gives no power, so the power and its split below are run 006's. All are at the typical corner (0.7 V, 25 C). The ``func`` workload is one lookup a cycle with random keys and the bus toggling at 50%, and the ``shift`` workload is 250 MHz shift with random fill, the activity of each coming from the testbench's run on the final netlist without cell delays. ``capture`` has no power run.

The SRAM views are typical only, so the power and the drops are estimates. They also count the SRAMs twice, because sign-off adds the requirements' estimate of each macro's power (17.0 mW in ``func``, 2.8 mW in ``shift``) to what the kit's Liberty views give the same macros (39.7 mW and 11.2 mW).

Of the 89.0 mW in ``func``, the logic takes 32.3 mW and the macros 56.7 mW, and of the 32.4 mW in ``shift``, 18.4 mW and 14.0 mW. With the requirements' SRAM estimates alone the modes would draw about 49 mW and 21 mW, so the drops above are high rather than low.
