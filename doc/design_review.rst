LPM engine design review
========================

The plan was read by working concrete cases through the requirements and the plan. Each finding below is a fault shown by a failing case and checked against the plan, the kit's macro views and the sign-off notes. The plan was then fixed, and the specification and "LPM engine interface" are the fixed plan. Later changes to the architecture were read in the same way.

Bench runs are named by their plusargs, and sign-off runs them on the final netlist too. Our own checks and flow stages are named by their make target. "Pass" means the sign-off ``bench`` check on the frozen RTL (commit 9765d32) with the bench of commit 616d7a8. Run 006 ran the gate-level runs on the final netlist, the full sign-off and our own checks on the routed database. Runs are named by number, and their records are:

- run 001, "Run 001: first synthesis and placement of the full RTL"
- run 002, "Run 002: placement with four ways per root bucket"
- run 003, "Run 003: early sign-off passes, placed timing met"
- run 004, "Run 004: clock tree, routing and the first full sign-off"
- run 005, "Run 005: routed database and the first full sign-off"
- run 006, "Run 006: root channel, ring root and scan enable"
- run 007, "Run 007: fixed outline, read registers and the clock tree"
- run 008, "Run 008: repair on run 007's routed database, and a rebuild cut off"
- run 009, "Run 009: macro feeds, unit clock gates and repair in the route stage"
- runs 010 and 011, "Run 010: ECO sessions on run 009's routed database"
- run 012, "Run 012: ECO route on the first route's guides, and FF sessions"
- run 013, "Run 013: release rebuild from a clean checkout"
- run 014, "Run 014: row-free band below the centre pair, trial to global route"
- run 015, "Run 015: repair within the global route, and a threshold voltage ECO"
- run 016, "Run 016: the ECO on the first route's plan, and the clock subtrees on three parasitic sources"
- run 017, "Run 017: release 1.0 sign-off"
- run 018, "Run 018: clock subtree balance on the global route, trial to global route"
- run 019, "Run 019: clock nets on M6 and M7, trial to global route"
- run 020, "Run 020: release 1.0 sign-off of commit 8da39f3"
- run 021, "Run 021: clock nets on every signal layer, trial to global route"
- run 022, "Run 022: clock nets planned alone, trial to the first route"
- run 023, "Run 023: the clock plan first, its tracks held while every net is planned"
- run 024, "Run 024: layout of the reset and answer repairs and the moved mesh"

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's 2048x39 and 256x32 models OR a write into the old word (a next hop changed from 0x0005 to 0x000A reads 0x000F). A delete keeps the valid bit, and March C- fails at its second read of zero.
     - serious
     - Our own models of all three macro types, in which a write replaces the word and ``rd_out`` holds while ``ce`` is low. No file list has a kit model, and only the bank that was read is captured.
     - ``+test=updates`` (overwrite a leaf, delete a root) and ``+test=bist``: pass on the RTL, and on the final netlist of run 006 (sign-off ``gatesim``, ``make flow-signoff``).
   * - R2
     - A stripe holding both ring and root-slice registers has one mux and one gate, so one of them runs on the wrong clock in ``func``.
     - serious
     - The ring node stays whole in one group, which has a second root for ``ring_clk``.
     - ``make scan-groups``: 1,994, 1,993, 1,994 and 1,993 scan registers in groups 0 to 3, with the ring node's 376 in group 1 on its own root (run 005). Sign-off ``crossings`` in ``func`` (``make flow-signoff``): pass, 10 of 10 (run 006).
   * - R3
     - After one command both toggles are 1. A ring reset clears the ring toggle and the core runs the all-zero held data, and a core reset repeats the last command after the clear.
     - serious
     - First, each side reloaded its toggle from its copy of the other's. Replaced by the four-phase level handshake of S2.
     - ``+test=core_reset`` and ``+test=ring_reset``, each right after a completed write: no table word changes and the next command runs once. Pass.
   * - R4
     - With a synchronous reset, ``core_rst_n`` falling at 0.3 ns leaves ``req_ready`` high at the 1.0 ns edge, and the parser counts a request that the engine drops. The ring outputs keep their byte for up to 8 ns.
     - serious
     - The asynchronously asserted reset gates ``req_ready``, ``res_valid`` and the ring outputs.
     - ``+test=core_reset`` and ``+test=ring_reset``: reset between edges in mid-traffic, no handshake completes after the pin falls, and an access in the first cycle after reset. Pass.
   * - R5
     - Two flipped tag bits in a /32 way give misses with the uncorrectable flag. An insert into that row re-encodes the corrupted tag with fresh check bits, and the corrupted tag then hits with ``res_ecc`` clear.
     - serious
     - An uncorrectable bucket read cancels the write slot and is reported in status.
     - ``+test=ecc``: a double error in a root row, then INSERT and DELETE into that row, which stays unchanged with status result 2. Pass.
   * - R6
     - Engine 2 is reset while a frame for engine 5 passes through it. Engine 5 has taken the header and reads the zeros that follow as payload.
     - serious
     - ``ring_in_frame`` is high on every byte of a frame, and an engine runs only a frame of exactly its opcode's length.
     - ``+test=ring_reset``: a frame whose frame signal drops early is dropped and the tables are unchanged. Pass.
   * - R7
     - The free-running phase counter lets group 0 pulse at 0, 1, 2 or 3 ns of the tester's frame, so the scan budgets have no reference. A ``scan_en`` change that reaches group 3 before its pulse is never timed.
     - serious
     - First, the phase counter was held at zero while ``scan_en`` was low, with per-group budgets and a closed frame after each change. Amended by S1, S5 and S6.
     - ``+test=shift`` and ``+test=capture``: pass. Scan shift simulation (``make backend-checks``), shift, capture and shift through every chain: pass on the final netlist of run 006, 2,002 frames. Scan enable delay at SS against the closed 4 ns frame (``make backend-checks``): misses on the final database of run 006 (SE network left unbuffered by the placement stage), 2,033 ps of margin on the placement rebuilt with the fix. The check on the placement runs in CI.
   * - R8
     - The six always-read root macros draw about 0.93 W/mm2 over 292 x 47 um. Scaled from the sign-off notes, one feed point a bump gives about 4% at 1.25 times the workload, against 3%.
     - serious
     - Feed points over each bump's pad footprint on M9, the widest M8 and M9 straps over the band, and IR on the floorplan with the SRAM power first. Root pairs are interleaved with leaf banks if the band is still over 2.4% at the workload.
     - ``make ir-early`` (floorplan, SRAM power only): 0.63% on VDD and 0.72% on VSS (run 001). ``make ir-place`` (cells at an assumed activity of 0.2, run 001): 5.08% and 5.19% at one rail segment under group gate 0 before the tree, at most 1.1% and 1.8% elsewhere. Sign-off ``ir`` (``make flow-signoff``, ``make ir-shift``) on the routed database of run 006: ``func`` VDD 2.00% and VSS 2.15%, ``shift`` VDD 0.69% and VSS 0.61%, against 2.4%.
   * - R9
     - The north band has 292 um for 208 um of macros, so 30 um channels do not fit. Two full-size root slices need up to 137% of a 25 um channel with 1,042 macro pins at its edges.
     - serious
     - 25 um channels capped near 60% by a partial blockage, slices spilling into the spine below the ``rd_out`` pins, and the spine budgeted for them.
     - ``make global-route`` (fails on any overflow) and the congestion map at the channel mouths (``make congestion-place``). Open: overflow after hold repair was 1,953 in run 004, 184 in run 005 after the layer adjustments, and 140 in run 006 (centre channel at 31 um, 40% cap) at the mouth of the /32 and /40 channel. Router markers at those macros' ``ram_read`` pins were 516 in run 005 and 284, nearly all at /32, in run 006.
   * - R10
     - Flipped banks put the address pins 140 to 163 um from the spine, so the far bank is about 310 um from the spine centre, not 250. The 60 ps early macro clock comes off the same paths.
     - minor
     - Both long paths into macros (edges 0 to 1 and 5 to 6) are budgeted at 310 um with the 60 ps charged.
     - ``make timing-place`` at SS: at least 151 ps and 278 ps of slack on edges 0 to 1 and 5 to 6 before the 60 ps early clock is charged (run 003). Sign-off ``slack`` on the routed database of run 006 (``make flow-signoff``): ``func`` setup at SS misses by up to -228.7 ps at 239 endpoints, the worst in the result registers; the misses at the macro inputs are not broken out there.
   * - R11
     - Only the root tables scale with ``WAYS``, so the estimate gives 21,000 to 32,000 cells for 2 to 4 ways, and no count to compare was named. A commanded table clear held ``req_ready`` low for 2,048 cycles, against 62 lookups in 64 cycles.
     - minor
     - The synthesized netlist's standard-cell count is compared, ``WAYS`` is set at the first synthesis, and the planned size is corrected if 4 ways still falls short. The commanded clear was removed, and BIST is a test operation outside the guarantee.
     - ``make synth-count`` per unit (runs 001 and 002), and ``WAYS`` = 4 with the corrected size in the specification (Sizing). ``+test=stream``: ``bench_min_window_lookups`` = 62. Pass.

Second reading
--------------

The fixed plan was read again in the same way and six more cases were found (S1 to S6). S7 came up while the crossing was written into the specification, and S8 was found by sign-off on the final netlist of run 005. All are fixed in the specification and in "LPM engine interface".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The phase counter, held at zero while ``scan_en`` is low, stands still in capture. Each group's decode is then always or never true, so every group pulses each 1 ns or not at all.
     - serious
     - The frame counter runs in shift and capture and is held at zero only while ``test_mode`` is low. Capture pulses once a frame, at F + 1 ns.
     - ``+test=capture``: pass. Scan shift simulation (``make backend-checks``): pass on the final netlist of run 006.
   * - S2
     - A ring reset with a toggle change in flight reloads the ring toggle from a stale copy of the core toggle. The toggles differ again, the core runs the held data once more, and the change can circulate, inventing commands.
     - serious
     - A four-phase level handshake. The ring clears its request in reset and while it sees the core down, the core drops its ack when the request falls, and after its own reset the ring sends nothing until it has seen the reset echo or a core-down period.
     - ``+test=core_reset`` and ``+test=ring_reset``, with checks of the executed-command count. Pass.
   * - S3
     - A longer level's row is uncorrectable and does not hit, so the lookup returns a shorter level's route, possibly wrong. ``res_ecc`` showed only the words the result used, so the route came out unflagged.
     - serious
     - ``res_ecc`` is the OR over the direct word, all six root rows and the leaf word.
     - ``+test=ecc`` and ``+test=ecc_sweep``. Pass.
   * - S4
     - A ring reset released in mid-frame lets the node parse the rest of that frame, and its tail is taken as a header and run as a command.
     - serious
     - After a ring reset the node keeps ``ring_out_frame`` low and parses nothing until it has sampled ``ring_in_frame`` low.
     - ``+test=ring_reset``. Pass.
   * - S5
     - The scan ports ran on an internal divided clock whose phase could not be seen at the boundary, so a tester had no reference for their budgets.
     - serious
     - A north-edge input ``test_frame``, timed to ``core_clk``, starts the frame, and the scan port budgets count from each group's pulse.
     - ``+test=capture``: pass. Scan shift simulation on the final netlist (``make backend-checks``): pass. Sign-off ``slack`` in ``shift`` (``make flow-signoff``): scan port setup and hold met at SS, TT and FF (run 006).
   * - S6
     - The gates were closed for the frame after a ``scan_en`` change, but the change reached the SE pins at once, so it could land before group 3's pulse in the frame where it arrived.
     - serious
     - A registered internal scan enable that changes only after group 3's pulse drives the SE pins, the clock gates' test enables and the macro disable, and the next frame is closed.
     - ``+test=shift`` and ``+test=capture``, which check the closed frame after every ``scan_en`` change: pass. Scan enable delay against the closed frame (``make backend-checks``): misses on the final database of run 006 (SE network unbuffered), 2,033 ps of margin on the placement rebuilt with the fix. Scan shift simulation: pass on the final netlist of run 006.
   * - S7
     - With ``ring_down`` falling at the ring's release, the ring must sample the echo in the few nanoseconds before the core sees ``ring_down`` low and drops it. A ring-side synchronizer held in reset with the ring first samples 8 ns after the release and misses it, so the ring answers busy until the next core reset.
     - serious
     - ``ring_down`` is a ring register that stays high after the release until the ring has seen the echo or ``core_down`` high, a four-phase exchange with the echo.
     - ``+test=ring_reset``: a command after each ring reset must run exactly once. Pass.
   * - S8
     - After power-up the test clock unit's internal scan enable register is random until the first ``core_clk`` edge with ``test_mode`` low. Starting at 1, that edge shifts every scan flop instead of loading D, so the result fields are not zero at 1.5 ns in core reset, ``bus_out`` differs from ``bus_in`` two cycles earlier at 2.5 ns, and the final netlist's next states differ from the RTL's.
     - serious
     - The scan stage (``make scan``) drives the SE network through an AND of the register and ``test_mode``, so ``test_mode`` low holds every SE pin at 0. The frozen RTL is unchanged, because its ``scan_enable`` only reaches the macro enables and the clock gates' test enables, where a random start holds the macros idle and the gates open until the first edge.
     - Sign-off ``gatesim`` (every run from random starts 1 and 3 failed) and ``rtl`` (7,905 of 7,973 register next states different) in run 005. Both pass on the final netlist of run 006, where the AND left the SE network unbuffered because the placement stage's repair saw it constant. That stage is fixed and its scan enable check runs in CI.

Review of the fixed outline and the root read registers
--------------------------------------------------------

The change for run 007 fixes the outline at RTL freeze, holds the registers on each root's ``rd_out`` pins beside the pins, cuts the scan ports in ``func`` and adds the capture hold stages. It was read against the requirements and the specification by a reader who had no part in it. F1 to F3 were found on intermediate versions of the placement stage, before the run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The fences were filled at the floorplan, but the scan stage replaces every flop under its name, so all six fences were empty at placement (GPL-0306, then GPL-0304).
     - serious
     - Fences dropped (F2).
     - ``make place`` of run 007.
   * - F2
     - With the registers added at placement, the global placer counted 731 um2 of fixed area in a 294 um2 fence, set a density of -0.19 and diverged (GPL-0305).
     - serious
     - The placement stage places the 1,536 registers by script in pin order and fixes them, as it does the bus flops.
     - ``make place`` of run 007: 1,536 registers placed, and the floorplan check finds none off its pins.
   * - F3
     - Channel row segments start one site past the halo edge (61.560 against 61.547 um), so the script found no row beside the pins.
     - serious
     - A row counts when its end lies within twice the halo of the macro edge.
     - ``make place`` of run 007.
   * - F4
     - The first floorplan check could not fail (``getRegionInsts`` returned nothing), let a register stand 15 um out in a 25 um channel, and had no case for the outline.
     - moderate
     - The check finds each register by its ``rd_out`` net, bounds it by half the narrowest channel, and holds the die to the specification.
     - ``make check-floorplan-case`` with the case ``floorplan_read_register_moved``: the die and the moved register are both reported as misses.
   * - F5
     - Raw to corrected row (edges 2 to 3) already missed at SS in run 006 for /24 (-85.7 ps) and /16 (-83.7 ps), whose row registers sat in the spine centre. Registers held at the pins lengthen that path.
     - moderate
     - None in the floorplan. The placer places the decoder and the row registers, and the flow repairs the path.
     - Placed timing of run 007 (worst path at detailed placement -40.3 ps, into the leaf write data) and sign-off ``slack`` of run 007.
   * - F6
     - The specification still gave a 20 um region, 1 um pair gaps, a 34 um spine, north pins in the pair gaps and the 96,000-cell ceiling.
     - minor
     - Floorplan, Targets and Sizing sections updated.
     - The specification.
   * - F7
     - The new false paths on ``scan_in`` and ``scan_out`` in ``func`` are inside ``core_clk``, and no proof was named.
     - minor
     - Proof written in the specification (Timing exceptions in shift): sign-off ``rtl`` with ``test_mode``, ``scan_en`` and ``test_frame`` at 0.
     - Sign-off ``rtl`` of run 007.
   * - F8
     - In ``capture`` the ring inputs have 680 ps (4 ns less 3.2 ns less 120 ps). On run 006's hold database 13 ring registers and two handshake outputs missed setup at SS on the placement estimate, so the capture setup repair does more than the reset bypass.
     - minor
     - The stage comment names every path it repairs, and the capture port budgets are as the limits give them.
     - ``hold_capture_slow`` log of run 007.

Review of the clock tree changes
--------------------------------

The clock tree stage of run 007 keeps the port registers on their group's tree, balances each subtree of a group at the fast corner with delay buffers, and moves the inverters of group muxes 1 and 3 to their mux's A input net. The change was read in the same way, on a tree built with it and on the tree of the rebuilt run 006 placement, with estimated parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - In shift the gap from group 1's last register to group 2's first is 396.9 ps at SS and 431.3 ps at FF, against 440 ps. Group 1 spreads 91.1 ps at SS (the key pipeline's stage 2 gate and the result read gate are late), and the inverter move took away only the 140 ps above the root.
     - serious
     - Open. Each group's earliest and latest registers are to be balanced at both corners, not subtree means at FF.
     - ``make check-stagger`` on the final database of run 007.
   * - C2
     - Balancing at FF alone leaves the gated subtrees 25 to 31 ps after the ungated ones at SS, the group means 29 ps apart at SS, and 92 input and 37 output port registers more than 30 ps from the mean at SS (566 and 492 with the old port branches).
     - serious
     - Open. Each move is to be chosen against both corners.
     - Sign-off ``clocks`` of run 007.
   * - C3
     - The balance rounds stop with group 2's mean 13 ps late, because a late subtree topped by a clock gate has no delay buffer to give up.
     - moderate
     - The stage now names every subtree left outside its target. Moving such a top to an earlier net is open.
     - Clock tree log of run 007.
   * - C4
     - After the subtree step the macro feeds' taps are gone, and nine of 14 macros end outside 45 to 75 ps (u_leaf_5 at -2.7 ps), against three in the tree without the step.
     - serious
     - The stage names the feeds left outside the window, and the hold stages repair the macro inputs. Keeping tap nets out of the removal is open.
     - ``make check-targets`` (clock tree) and sign-off hold at the macro pins, run 007.
   * - C5
     - Without the port branch, 585 of 640 input port registers miss hold at SS on the tree (worst -62.8 ps at ``bus_in[448]``), against 304 with it.
     - moderate
     - Left to the hold stages. The hold buffer count is in the run record.
     - Hold stage logs and ``check_hold_buffers`` of run 007.
   * - C6
     - The inverter move's comment said each A input hangs three buffers below the root, but mux 3's hung on a delay chain.
     - minor
     - Comment corrected.
     - The clock tree stage.

Review of the run 009 clock tree and route stage changes
--------------------------------------------------------

Run 009 keeps macro feeds off the subtree delay buffers, gives the RTL's unit clock gates three times the drive, and repairs the routed database inside the route stage on its extracted parasitics. The commits (73cd37c, e99157f, 317e97b) were read against the requirements, the plan and the specification by a reader who had no part in them, from the code and the run records alone. No stage was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The route stage repairs hold at SS in ``func`` only. In run 008 an FF session after such a repair still found -36.3 ps at 1,033 endpoints, and capture has crossings that ``func`` does not time.
     - serious
     - The ECO stages repair func, shift and capture at SS, a session each (run 010). FF stays open (E2).
     - Sign-off ``slack`` of run 009.
   * - K2
     - Setup repair in the route stage may take out or shrink hold buffers that the shift, capture and FF hold stages put in.
     - moderate
     - Open.
     - Sign-off hold in shift and capture at FF, run 009.
   * - K3
     - Nets that the route stage's repair adds are timed without wire parasitics, and no repair follows the second extraction.
     - moderate
     - The repair moved to the ECO sessions, and the block is routed again and extracted before sign-off (run 010).
     - Route stage log and sign-off ``slack``, run 009.
   * - K4
     - An error after the first detailed route leaves no routed database, and no make rule finishes from the saved unrepaired one.
     - moderate
     - The route stage saves its database before any repair, and the ECO stages start from it (run 010).
     - None run.
   * - K5
     - Without the delay buffer nets, five of 14 macro feeds end outside the 50 to 70 ps window, root /24 at -66.9 ps (after its registers).
     - moderate
     - Open, with C4. Taps are to be chosen by the net's load and drive rather than its name.
     - Clock tree log and ``make check-targets`` (clock tree), run 009.
   * - K6
     - The route stage read its constraints before the SPEF, so the port budgets counted from a register chosen without wire delay.
     - minor
     - The constraints are read again after the SPEF (after run 009).
     - None run.
   * - K7
     - The route stage's own global route is never checked for overflow and runs no pin access step.
     - minor
     - Open.
     - Route stage log, run 009.
   * - K8
     - The hold buffer limit of each repair call counts instances, while the target is 10% of cell area over the flow.
     - minor
     - Open. ``check_hold_buffers`` measures the area on the final database.
     - ``make check-targets``, run 009.
   * - K9
     - The route stage's count of changed cells counted every cell that was not locked, macros and fixed registers among them.
     - minor
     - Counted against the cells before repair (after run 009).
     - None run.
   * - K10
     - The strap column code ran with no adjustment and printed a count, and its window reached within 0.36 um of the root macros.
     - minor
     - Skipped when off, and the window ends a g-cell below the macros (after run 009).
     - None run.
   * - K11
     - Every stage hashes the whole settings file, so a change for one stage reruns the flow from the floorplan. Run 009 was run past it with ``make -o``.
     - minor
     - Open. The run record names the stages that were not rebuilt.
     - Run record "Run 009: macro feeds, unit clock gates and repair in the route stage".
   * - K12
     - The comment on the feed exclusion named clock gates only, while delay buffers also stand in front of tree buffers.
     - minor
     - Comment corrected.
     - None needed.

The reader found no fault in the gate swap (same function, pins and threshold, with Liberty, LEF and Verilog views at every corner) and found that no feed can hang below a clock gate, since the feed search follows buffers and inverters only.

Review of the ECO stages
------------------------

Run 010 moves the repair after routing out of the route stage into ECO sessions, one a mode at SS, followed by an ECO route of the whole block. The commits (37dbd15, 8af6670) were read against the requirements, the plan and the run records by a reader who had no part in them, from the code alone; no stage was run for the review apart from GNU make on a copy of the tree with a stub in place of OpenROAD. Run 010 itself was built with the scripts of 8af6670, before the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO route's target variables (``ROUTE_IN``, ``ROUTE_OUT``) reached the first route stage through make's inheritance, so a clean rebuild (``make signoff``) would have routed a database that does not exist yet.
     - serious
     - The stage variables are private, and the first route stage names its own input and output (0274b60). The stub run then showed 5_2 reading 5_1.
     - Stub run of the make rules (not committed as a test).
   * - E2
     - No session repairs hold at FF after routing; the 30 ps margin at SS is meant to cover it, while run 008 found -36.3 ps at FF after an SS repair. Setup repair in func may also take out or speed up hold buffers of the FF hold stages (K2).
     - serious
     - Three sessions at FF (hold in func, shift and capture) follow the SS sessions (ad74f2a). Setup at SS after them is open (F12-1).
     - ECO logs and route stage, run 012.
   * - E3
     - The ECO sessions read the mode's constraints before the SPEF, so the port budgets counted from a register chosen without wire delay (as K6 before).
     - moderate
     - Constraints read after the SPEF (0274b60).
     - None run.
   * - E4
     - Hold repair in func had no setup margin and could spend the 40 ps that setup repair had just left.
     - moderate
     - Func hold repair keeps the setup margin (0274b60). In run 010 the repair's own view still showed +41.3 ps of setup after hold repair.
     - ECO func log, run 010.
   * - E5
     - The margins are smaller than the loss of run 009's route-stage repair they were derived from (51 ps of setup, about 35 ps of hold).
     - moderate
     - The settings say so; they are to be set from run 010's loss.
     - Run record "Run 010".
   * - E6
     - Nothing checks the ECO route's result (slack, overflow, markers), and func setup is not timed after the shift and capture sessions add hold buffers.
     - moderate
     - Open. Sign-off and ``make timing-modes`` time it.
     - Sign-off of run 010.
   * - E7
     - The ECO route takes the wires off every net, clock nets included, so the clock tree that the repairs were timed on is routed afresh.
     - serious
     - Seen in run 010: key stage 0's clock came 169 ps late and hold fell to -170.6 ps at SS. Keeping the clock nets' wires (run 011) stopped the detailed router with DRT-0206 on 59 clock nets. Every net that the ECO sessions left alone now keeps the guides of its first route (run 012).
     - Route stage of runs 010, 011 and 012.
   * - E8
     - The shift and capture sessions time the nets that func changed without any parasitics, which leans towards extra hold buffers.
     - moderate
     - Open; the script says so.
     - Hold buffer share, run 010.
   * - E9
     - Repair on a routed database with no global route in the session might stop on an incremental global router that was never started.
     - moderate
     - Not met in run 010: the three sessions ran to the end.
     - ECO logs, run 010.
   * - E10
     - Only PLACED cells are locked around legalization. A resized FIRM cell cannot move, and new buffers may move up to the flow's displacement limit.
     - minor
     - Open. ``check_placement`` passed in all three sessions of run 010; the largest move was 29.5 um.
     - ECO logs, run 010.
   * - E11
     - The ECO route overwrote the first route's log.
     - minor
     - The first route's log is kept as ``route_first.log`` (0274b60).
     - None run.
   * - E12
     - Comments cited a run record that was not yet written and a router behaviour that run 008's record described otherwise.
     - minor
     - Run 010's record gives the figures and corrects run 008's reading of the router.
     - Run record "Run 010".
   * - E13
     - The README still described the route stage's own repair.
     - minor
     - README updated with the ECO stages (0274b60).
     - None needed.

Review of the kept guides and the FF sessions
---------------------------------------------

Run 012 keeps the first route's guides in the ECO route, adds three ECO sessions at FF, and has the clock tree check read the views' SPEF. The commits (ad74f2a, 9986e28) were read against the requirements, the plan and the run records by a reader who had no part in them, from the code alone; nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F12-1
     - The FF sessions load no slow library, so their hold buffers can take setup at SS below zero in func or capture, and no session repairs setup after them.
     - serious
     - Partly. The threshold voltage ECO stage after the ECO route repairs setup at SS in func and in capture without a new route (e324c6a). In run 015 it took func from -278.1 to -109.1 ps and left 34 endpoints, and it does not time the fast corner (V15-2).
     - Run 015.
   * - F12-2
     - The new failing case of the clock tree check ran on the placed database, which stops at "no clock tree" before any SPEF is read, so ``check-targets-selftest`` could never pass.
     - moderate
     - Named SPEF files are checked before the tree (commit after 9986e28).
     - The check by hand on run 012's placed database: ``FAIL check_ran: no SPEF``.
   * - F12-3
     - The ECO route's global route planned every net and then lost its plans of the kept nets to the restored guides, so the new nets' guides were planned around routes that do not exist, and the stage's overflow figure describes the discarded plan.
     - moderate
     - The global route runs before the wires come off (54c11ad). The router leaves a net that has wires and its guides alone and counts the wires against the capacity. On run 012's last ECO database it kept the guides of all 45,866 wired nets and planned the rest with an overflow of 3.
     - Global route trial on run 012's last ECO database; the ECO route of the release run.
   * - F12-4
     - A register that an ECO session resizes or swaps to another threshold voltage loses the wires of its clock net, which is then planned afresh, the case of run 010.
     - moderate
     - Not met in run 012: all 1,403 clock nets came into the ECO route with their wires. Open for a run that resizes a register.
     - Count on run 012's last ECO database.
   * - F12-5
     - The hold buffer limit of each repair call counts instances and ignores the buffers already in the design, and a call that reaches it does not stop the flow.
     - moderate
     - Open, as K8. ``check_hold_buffers`` measures the share on the final database.
     - ``make backend-checks``.
   * - F12-6
     - The FF sessions time every net that the SS sessions changed without wire parasitics, the hold buffers' own outputs among them, so padded paths look fast and are padded again.
     - moderate
     - Open, as E8.
     - Buffer counts in the ECO logs, run 012.
   * - F12-7
     - The FF hold margin (5 ps) is smaller than a new route has moved hold before (run 009: from +20 to -14.8 ps at SS), and it is written in the script, not in the settings.
     - moderate
     - Open. The settings file is hashed by every stage (K11), so the value moves there with the next change of the settings.
     - FF hold after the ECO route, run 012.
   * - F12-8
     - The clock tree check does not confirm that the SPEF belongs to the database, and without a named SPEF it still times a routed database on a placement estimate.
     - moderate
     - Open. ``make backend-checks`` names the views' SPEF of the final database.
     - None run.
   * - F12-9
     - The guide save and restore first runs after every earlier stage.
     - minor
     - It ran once, in run 012's stopped ECO route (45,866 nets, 1,403 of them clock nets), and is gone with the fix of F12-3.
     - Route stage of run 012.
   * - F12-10
     - The README, the ECO script's comments and review rows E2 and E7 described the old ECO route.
     - minor
     - Corrected. The settings file's comment on the margins waits for the next change of the settings (K11).
     - None needed.
   * - F12-11
     - The first route and the ECO route share one stage hash, so a change for the ECO route rebuilds the first route too, and run 010's ECO route database could be read by a check that takes the newest database.
     - minor
     - Accepted. Run 012's build folder started without run 010's ECO files.
     - Run 012.
   * - F12-12
     - Run 011's lost clock pins were not explained. If a pin changed unseen, the detailed router would stretch the kept guides to it and make a detour without a message.
     - minor
     - Open. Nothing in the ECO script was found to change a pin unseen.
     - None run.

Review of the row-free band below the centre pair
-------------------------------------------------

The floorplan stage cuts the top 24 rows below roots /32 and /40 over the centre channel's width. This changes the floorplan's rows at a channel mouth, so the commit (c503db8) was read against the requirements, the plan and the specification by a reader who had no part in it, from the code and the logs of a trial build (placement and clock tree with the change, against the release build without it); no stage was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A13-1
     - The cut changes the placement and clock tree well outside the band: placed setup WNS -20.7 to -29.0 ps and wire length +1.1% with ideal clocks, 23 subtrees off their balance target against 13, and the worst setup after the clock tree at the pointer registers of /32 and /40.
     - moderate
     - Open. Judged on the trial's global route against the release build's.
     - Trial build through global route.
   * - A13-2
     - No check held the band, so rows or cells could come back with CI green.
     - moderate
     - The floorplan check counts rows and placed cells in the band, and a failing case moves one register into it; CI runs the case.
     - ``make check-floorplan check-floorplan-case``.
   * - A13-3
     - The band was given in um and its foot lay 2 nm above a row edge, so 6.35 um would have cut 25 rows without an error.
     - moderate
     - The band is given in rows (24) from the macros' lower edge, and the stage fails unless exactly that many abutting rows are cut.
     - Floorplan stage log: 24 rows, y = 196.02 to 202.50 um.
   * - A13-4
     - The band's cells move to its borders, under the /32 and /40 corners and into the channel bottom, where earlier runs had markers, and ``ram_read`` nets to gates below the band now cross it.
     - moderate
     - Measured in run 015: the first route ended with 2 markers (run 013 without the band: 311), and the control build on the old global route stage with 14. The ECO route's 515 markers lie at the channel's foot above the band, where the ECO sessions put 701 hold buffers.
     - Run 015.
   * - A13-5
     - The specification did not describe the band.
     - moderate
     - Specification, Floorplan and Power grid and IR, describe it.
     - None needed.
   * - A13-6
     - Clock buffers can be placed and tuned in the band before legalization moves them out (largest move 28.3 um against 13.8 um).
     - minor
     - None, unless a macro feed ends outside its window.
     - Clock tree check on the next routed run.
   * - A13-7
     - The strap column window reached into the band, which has no stacks.
     - minor
     - The window ends at the band's foot (the adjustment stays off).
     - None needed.
   * - A13-8
     - The floorplan stage overwrote the ``site_width`` setting with a value in database units.
     - minor
     - Local name.
     - None needed.
   * - A13-9
     - ``max_displacement`` is read in um, not in sites and rows as its comment said.
     - minor
     - Comment corrected.
     - Legalization logs (DPL-0005).

Review of the run 015 flow changes
----------------------------------

Commits 1c5712e, 14bc481, e324c6a and 381731d change the global route stage (repair within the existing route), the first route (on the saved guides), the ECO route (every signal net planned again around the clock nets) and add the threshold voltage ECO stage. A reader who had no part in them read them against the requirements, the plan, the specification and run record 015, with the stage scripts and the logs of run 015; no stage was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V15-1
     - The ECO route plans every signal net again, so the ECO sessions' repairs were timed on wires that no longer exist: func setup at SS went from +40.2 ps in the sessions' view to -278.1 ps, and the markers from 2 to 515.
     - serious
     - Open. A first attempt, sessions that load the first plan from the saved guides, does not work with the installed router (V16-1, run 016).
     - Run 016; next run's ECO route against the last session's view.
   * - V15-2
     - The threshold voltage stage guards hold at SS in the repaired mode only, while the FF sessions left +5 ps; sign-off found hold at FF -3.6 ps at 14 endpoints in func and capture, which no stage timed after the ECO route.
     - serious
     - Open. A timing session at FF and in the other modes after the swaps, with the swaps on failing hold paths undone.
     - Sign-off slack, run 015.
   * - V15-3
     - Nothing repairs slew or capacitance after the ECO route (1,130 slew misses at SS), and the worst pin lies on a cell that the stage swapped twice, timed far outside its table.
     - serious
     - Open, with V15-1.
     - Sign-off electrical, run 015.
   * - V15-4
     - Within a round each swap drops the parasitics of its nets until the extraction is read again, and later hold guards of the round read that state.
     - moderate
     - Open. Read every candidate's hold slack before the round's first swap.
     - Stage log with each swap's slack before and after.
   * - V15-5
     - The ECO route writes its SPEF after it saves its database, and the SPEF is not a make target, so a stage killed during extraction leaves a new database with an old SPEF, which the threshold voltage stage would read.
     - moderate
     - Open.
     - A case with a stale SPEF that must stop the stage.
   * - V15-6
     - The global route estimate does not get the signal wire scale, and the 40 ps margin is below every measured first-route loss (41.8, 60.9, 70.0 and 108.9 ps).
     - moderate
     - Open. Scale the layer RC by the measured ratio, then set the margin from the loss that remains.
     - Next run's first route against its global route stage.
   * - V15-7
     - The global route stage's setup repair may remove buffers and speed up paths after the hold stages, and the stage reports no hold.
     - moderate
     - Open (K2).
     - Hold buffer counts of the stage databases.
   * - V15-8
     - The global route stage read its input and output from the shell, which make did not set.
     - moderate
     - The make rule sets them.
     - None run.
   * - V15-9
     - The ECO sessions also save an extracted database and lose the router's patch shapes, which is harmless only while the ECO route takes every wire off.
     - minor
     - Open. Run record corrected.
     - Patch counts of 5_2 and 5_3.
   * - V15-10
     - Comments in the ECO and threshold voltage scripts and the settings describe the old ECO route and a hold guard after the swap.
     - minor
     - Open. These files are stage inputs, and the comments change with their next change of substance.
     - None needed.
   * - V15-11
     - The run record credited the ECO route to the wrong commit and had no runs table row.
     - minor
     - Corrected.
     - None needed.

Review of the kept-plan ECO trial
---------------------------------

The trial of run 016 changed the ECO sessions so that they keep the first route's global route plan (V15-1); it was not committed, and its code is described in run record 016. A reader who had no part in it read the changed scripts against the requirements, the plan, the review above and run record 015, with the logs of both trial forms and the router's public source; no stage was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V16-1
     - The changed nets are not planned around the kept plan. Loaded guides raise only the router's layer (3D) usage, not the flat grid that it plans on, and ``-start_incremental`` sets up a router that has not routed in the session afresh. Plan loaded first: demand 102,900 against 1,649,955. Incremental mode first: GRT-0183 in ``repair_design``.
     - serious
     - Not landed. The installed router cannot plan a few nets around a plan made in another session. Next candidate: keep the first route's wires through the sessions, so that the router counts them as obstructions and the repair sees the detour of each changed net (run 013's model, inside each repair).
     - Run 016, both forms.
   * - V16-2
     - Nets changed by an earlier session are timed on a Steiner estimate with the scaled wire RC, and nets changed in the session on the global route's estimate with the unscaled one.
     - moderate
     - Not landed. One estimate, one scale, for every changed net.
     - None run.
   * - V16-3
     - The session's closing figures are read before legalization and the final plan, with no new estimate.
     - moderate
     - Not landed. Estimate again after ``-end_incremental`` and report on that.
     - None run.
   * - V16-4
     - No ECO session checks global route overflow, and ``-allow_congestion`` at ``-end_incremental`` turns off the rip-up of nets over a congested spot.
     - moderate
     - Not landed. The global route rule's overflow check on every session.
     - None run.
   * - V16-5
     - The first route's SPEF and the list of changed nets are not tracked by make, and a missing list passes without a message.
     - moderate
     - Not landed. Both become targets, and a session stops on a missing list.
     - None run.
   * - V16-6
     - The list of changed nets is wider than the nets whose plan changed, and a net not found only lowers a count.
     - minor
     - Not landed.
     - None run.
   * - V16-7
     - The first route and the ECO route share one stage hash, so a change to the ECO route's part rebuilds the first route.
     - minor
     - Open (also F12-11).
     - None run.
   * - V16-8
     - The trial's comments and README line describe a plan that the code does not keep.
     - minor
     - The change was not committed.
     - None needed.

Review of the clock subtree balance on the global route
-------------------------------------------------------

A clock balance stage was to balance the subtrees below the group and ring roots a second time, at FF on a global route of the whole block, between the last hold stage and the global route stage, since run 016 found the global route's subtree offsets close to the routed ones and the placement estimate's not. The clock tree stage's balance became shared procs for it. A reader who had no part in the change read the requirements, the plan, run records 015 and 016 and the changed scripts before the stage ran, and ran a Tcl model of the old and new balance loops on random trees; no flow stage was run for the review. The stage ran in run 018 with the fixes below (commit ac476b2). The global route stage after it planned the clock nets again and undid much of the balance, so the stage was taken out of the flow, and only V17-7's fix remains in the clock tree stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V17-1
     - The hold stages repair on the placement estimate before the balance, and nothing times hold again before the first route. A scan link out of a subtree that the estimate put 22 ps late was given no buffer and loses that margin when the balance moves the subtree.
     - serious
     - The stage reported hold in func at FF on its route before and after the balance. The stage is out of the flow.
     - Run 018: on the global route stage's route after the balance, hold in func at FF -111.4 ps at 1,465 endpoints, against -87.4 ps at 719 without it.
   * - V17-2
     - A macro feed that hangs below a subtree's top moves with the subtree by a whole buffer (12 to 14 ps at FF, about 20 ps at SS), and the stage cannot tune the feed's lead at SS again.
     - serious
     - A subtree with a macro feed below its top was held and named in the log. The stage is out of the flow.
     - Run 018, stage log (three subtrees held).
   * - V17-3
     - The stage reads func, where the ring registers take ring_clk. Their alignment with the core registers in shift and capture is not measured on the route.
     - moderate
     - None. The stage is out of the flow.
     - None run.
   * - V17-4
     - The balance is made at FF alone, while the project's clock checks also judge SS (open finding C2).
     - moderate
     - None. The stage is out of the flow.
     - None run.
   * - V17-5
     - Balanced subtree means do not bound the group skew that the clock tree check measures (earliest to latest register).
     - moderate
     - Each root's skew was printed before and after the balance. The fault stands: the late registers sit on clock nets that the route detours.
     - Run 018: group skew at FF 88.1, 114.3, 68.4 and 83.9 ps before the balance, 99.2, 114.3, 29.8 and 93.5 ps after it, on the stage's route.
   * - V17-6
     - A late subtree whose top is a clock gate or tree buffer cannot come earlier, so the fixed target leaves it late while buffers go to the rest (open finding C3).
     - moderate
     - None. The subtrees left outside were listed.
     - Run 018, stage log (24 subtrees left outside).
   * - V17-7
     - A subtree whose error lies between the tolerance and half a buffer step flips sign every round, since every subtree outside the tolerance moves by at least one buffer.
     - minor
     - A subtree moves only by whole buffers that bring it nearer its target. Kept in the clock tree stage.
     - Run 018: the clock tree stage's rounds settle after two.
   * - V17-8
     - The global route stage plans every net again, so the balanced plan is not the one that is routed.
     - moderate
     - None found that works with this stage. The stage is out of the flow.
     - Run 018: the offsets of the two routes correlate by 0.64, worst difference 50.3 ps.
   * - V17-9
     - Overflow of the stage's route, a subtree without a clock arrival and rounds that end with moves all passed silently.
     - moderate
     - The make rule failed on overflow, a subtree without an arrival stopped the stage, and an unsettled balance and the subtrees left outside were printed. The stage is out of the flow.
     - None run for the failing cases.
   * - V17-10
     - A comment said that the clock tree stage also times the fast corner alone; it loads both corners.
     - minor
     - Corrected.
     - None needed.
   * - V17-11
     - The stage ignored ``CONGESTION_ITERATIONS``, which the global route stage reads and hashes.
     - minor
     - Read and hashed as in the global route stage. The stage is out of the flow.
     - None needed.
   * - V17-12
     - The stage opened with a summary of its steps and figures, and repeated the clock rule removal and the list of roots.
     - minor
     - Shortened. The rule removal and the list of roots became procs, which stay.
     - None needed.
   * - V17-13
     - README, runs table and review table did not name the stage.
     - minor
     - Run 018's record, the runs table and the README.
     - None needed.
   * - V17-14
     - On a database that already holds the stage's buffers, a new buffer's name clashes and the stage stops without a cause.
     - minor
     - Numbering started above the highest existing suffix. The stage is out of the flow.
     - None run.

Review of the clock plan in the global route stage
--------------------------------------------------

The global route stage now replaces the clock nets' plan with a global route of the clock nets alone, after its repairs, and keeps every other net's plan (run 022). A reader who had no part in the change read the requirements, the plan, the reviews above, run records 015 to 019, the flow scripts and the first trial script, with the figures of the first trial, and read the global router's public source for route storage, guide saving and RC estimation. No stage was run for the review. The findings were made on the first trial script, and the stage was written after them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V22-1
     - Nothing measures the overflow of the merged plan. The clock shortcuts cross g-cells that the signal plan filled around the old detours, so the detailed router must push clock or signal wires aside there.
     - serious
     - Since run 023 the clock plan is routed first, in a stage of its own, and the global route stage holds its tracks as wires of a special net while it plans every net, so that the signal plan leaves room for the clock shortcuts. The clock nets are routed in that plan as well, so their demand counts twice there. The installed router still gives no usage figure for the merged plan that it reads back, so the first route's markers remain the measure.
     - Run 022, first route (52 markers without the reservation); run 023.
   * - V22-2
     - The stage's setup repair ran on the old clock plan. Without the detours, some capture clocks arrive earlier, and setup at SS falls from +40.7 ps to +18.6 ps, below the stage's 40 ps margin.
     - serious
     - Open. A repair on the merged plan would need the router to plan changed nets around a plan that it read back (V16-1). The ECO sessions repair setup at SS on the routed database.
     - Run 022, first route setup at SS.
   * - V22-3
     - After the clock route the router holds only the clock nets' routes, so an estimate in that session times every signal net without wires.
     - serious
     - The stage reports its own plan and labels that report. A merge session of its own reads the stage's database and the merged plan into a fresh router and times the merged plan there.
     - Run 022: the stage's last estimate (+18.61 ps) and an estimate in a new session on its database agree; run 023's merge session.
   * - V22-4
     - The make rule read the last line starting with ``Total``, which became the clock route's and also matches the legalizer's count.
     - moderate
     - The rule reads the last congestion total before the ``stage plan:`` label, which follows the closing report, fails when the total or the label is missing and fails on overflow. The clock plan stage's own route is in another log.
     - The rule's commands on run 020's stage log, which has no label: the rule fails.
   * - V22-5
     - The ECO route plans the signal nets around the first route's clock wires and then routes the clock nets again on their guides. A clock net whose wires an ECO session took off is planned with the signal nets and can take its detour again.
     - moderate
     - Open.
     - Next ECO route: routed length of each clock net against the first route.
   * - V22-6
     - Hold was given in func and capture at FF only.
     - moderate
     - Shift at FF added. Hold at SS on the global route not measured.
     - Run 022.
   * - V22-7
     - The macro feeds' lead against the 45 to 75 ps window was not measured on the merged plan.
     - moderate
     - Open.
     - The clock tree check on the next routed database.
   * - V22-8
     - The stagger at SS and the group means in func and capture were not measured.
     - moderate
     - Open. The stagger check reads a SPEF.
     - The stagger check on the next routed database.
   * - V22-9
     - The clock route alone and the merged plan gave different group skews for the same clock guides.
     - moderate
     - They were two databases: the last hold stage's and the global route stage's, whose repairs changed the tree's loads. The run record names the database of each figure.
     - Run 022 record.
   * - V22-10
     - The first trial script was not the stage (no pin access, other RC reading, fixed iteration count), so its database is not a stage output.
     - moderate
     - The replacement is part of the stage, under the stage's hash. The first route trial ran on the stage section's output for run 017's global route database, and the record says so. Since then the clock plan is a make stage with its own hash, and the merge session and the shared procedures are in the global route stage's hash.
     - Run 022; run 023 built both stages with make.
   * - V22-11
     - The restore was checked by guide counts only, so a clock net that the clock route missed would keep its detoured plan silently.
     - minor
     - The clock plan stage stops when a clock net with two or more pins has no plan. The merge session checks the merged plan against both source plans net by net before it reads it, then that the router holds exactly the merged plan, that no other net's guides changed, and that every clock net whose plan changed has new guides. The first form's check caught 110 clock nets with escaped brackets in their names that ``set_nets_to_route`` had missed (it looks names up as patterns); the nets are now handed over directly.
     - Run 022; ``make global-route-merge-case`` (a signal segment removed, a clock net's stage plan restored), run 023.
   * - V22-12
     - The figures did not give both routes' totals, the clock demand or every mode.
     - minor
     - Run record 022.
     - None needed.

Resets across the two domains, answers, the scan enable change and the mesh
---------------------------------------------------------------------------

Four faults were shown on the design of release 1.0 by cases worked through the requirements, the interface and the integration notes. Items 1 and 2 are RTL faults, items 3 and 4 a check, a constraint and a flow setting weaker than the specification. The RTL was changed after the RTL freeze for items 1 and 2, and run 024 lays the changed design out from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V24-1
     - A reset of one domain reached the other only at an edge of its own clock. With ``core_clk`` stopped in reset the ring answered 0x01 and took a WRITE that was then dropped. At power-up with ``ring_clk`` late the core ran a command from unreset ring registers. With the ring held in reset and its clock stopped, a core reset made the core run the crossed command a second time.
     - serious
     - ``core_down``, ``command_ack`` and ``ring_reset_echo`` are the core registers gated by the asserted core reset, and ``command_request`` and ``ring_down`` the ring registers gated by the asserted ring reset. Each register holds its reset value when its reset releases, so the gating adds no glitch (specification, Command crossing).
     - Bench runs ``core_reset`` (core reset with ``core_clk`` stopped and frames during it; the ring held in reset with ``ring_clk`` stopped while a command crosses, then a core reset) and ``ring_reset`` (power-up from a random start with ``ring_clk`` starting after the clear). Each failed on the RTL of release 1.0 and passes on the mended RTL.
   * - V24-2
     - A core reset under a STATUS or READBACK answer tore it: the ring read the core registers one byte a cycle while the reset zeroed them, so an answer mixed values from before and after the reset.
     - moderate
     - The ring node answers from a copy that it loads at the acknowledge and on leaving recovery, and answers busy for three ring cycles after each load so that a copy torn by a reset on the load is never answered. The crossing entry names the copy and gives that reason.
     - Bench run ``core_reset``: a core reset at every byte of STATUS and READBACK answers. It failed on the RTL of release 1.0 and passes on the mended RTL. A tear of the copy itself needs metastability and is not simulated.
   * - V24-3
     - The scan enable check timed only the latest arrival of the internal scan enable's change, so a short branch that let SE fall before a group's last shift edge of the frame was never timed, and ``scan_en`` had no bound into its synchronizer.
     - moderate
     - The check times the earliest change at every SE pin, functional clock gate test enable and macro ``ce_in`` against its own group's last shift edge, at SS and at FF, and times ``scan_en`` into its synchronizer's first stage against a 1,000 ps bound. The bound stands in a constraint file that only the check reads, because every mode holds ``scan_en`` by case analysis and sign-off fails an exception that matches no path.
     - ``make check-scan-enable`` and its cases ``check-scan-enable-min-case``, ``check-scan-enable-count-case`` and ``check-scan-enable-bound-case`` (CI step ``scan-enable``). On run 024's last hold stage database (placement parasitics, clocks propagated) the least minimum margin is group 3's, 291.9 ps at SS and 320.6 ps at FF.
   * - V24-4
     - The M8 and M9 mesh sat 0.8 um west of its design, so each VDD pad covered one VDD strap, each VSS pad two, and the three VDD sites of the east column none (60 VDD feed points at 15 bumps against 128 VSS points at 17).
     - moderate
     - The mesh offset is derived from the bump grid and the core origin. Every site over the core now covers two straps of its own net, and the five sites of the east column one, since the core ends 1.65 um short of that column (132 VDD feed points at 18 bumps).
     - ``make check-pdn-mesh`` and its cases (CI step ``pdn-mesh``); the early IR run on the floorplan; ``ir`` passes in both IR runs of run 024 (func VDD 1.14% and VSS 1.96%, shift 0.64% and 0.67%).

Subtree balance on the clock plan
---------------------------------

The clock balance stage of run 025 balances the subtree means a second time, at FF on a route of the clock nets alone, between the last hold stage and the clock plan stage, and raises the core target to a late subtree that has no delay buffer to take out. The faults below were found in the change (commit dd82106) against the stage log and the global route figures of run 025, and in the earlier findings V17-1 to V17-14 on the stage of run 018. No stage was run for them beyond run 025.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V25-1
     - The hold stages repair on the arrivals before the balance, and nothing times hold again before the first route (as V17-1).
     - serious
     - None. The stage stays on its branch. A balance ahead of the hold stages, or a hold session at FF in every mode after it, would be needed.
     - Run 025: hold at FF on the global route in func -13.8 ps at 302 endpoints, shift -17.5 ps at 121, capture -21.7 ps at 305, against -8.7 ps at 36, -7.3 ps at 13 and -8.7 ps at 72 in run 024.
   * - V25-2
     - Balanced subtree means do not bound the group skew (as V17-5). Most of groups 0, 2 and 3's skew lies inside single subtrees, and a buffer in front of a wide subtree widens its group.
     - moderate
     - None. The stage prints each root's skew every round.
     - Run 025: group 2's ``delaybuf_35_core_clk`` spans 337.8 to 404.3 ps. Group 0 went from 38.0 to 45.7 ps when its 815-register subtree took a buffer.
   * - V25-3
     - The target rise delays every core register, by 7.5 ps in run 025 for a subtree of 39 registers, against the macro feeds that the clock tree stage tuned at SS, the ring's alignment in the test modes and the port budgets. The stage measures none of them.
     - moderate
     - None. The rise and the subtree that asks for it are printed, and the rise is held at 20 ps.
     - None run.
   * - V25-4
     - A buffer put in front of a subtree's top moves any macro feed below it by 12.9 ps at FF, and the lead at SS is not tuned again (as V17-2).
     - moderate
     - None.
     - None run.
   * - V25-5
     - The stage balances in func at FF alone. SS and the ring in shift and capture are not measured (as V17-3 and V17-4).
     - moderate
     - None.
     - None run.
   * - V25-6
     - The rise is taken afresh every round from the late subtree's current mean, so the target moved by 2.1 ps after round 0 and two buffers went back out.
     - minor
     - None.
     - Run 025, stage log.
   * - V25-7
     - The stage's own route allows congestion and nothing checks its overflow, and a balance that still moves in its last round is not named (as V17-9).
     - minor
     - None. Run 025 settled in round 3 of 4.
     - None run for a failing case.
   * - V25-8
     - The stage's buffers are numbered from 0, so a run on a database that already holds them would clash (as V17-14).
     - minor
     - None. The stage reads only the last hold stage's database.
     - None run.
   * - V25-9
     - The stage keeps one router for every round and hands it the new nets only. With the target rise held at 0 ps, round 0 took 10 buffers out and put 16 in, and round 1's route stopped on GRT-0229 with an edge usage of 65,535 (an unsigned wrap).
     - moderate
     - None. A fresh router for every round would need its pin access run again, about 4 minutes at 4 threads.
     - Run 025, the trial without the rise (run record, Not run).
