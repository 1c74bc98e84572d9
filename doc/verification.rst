LPM engine verification
=======================

The engine is verified at its ports by one self-checking testbench, ``lpm_engine_tb``, written from "LPM engine interface" and not from the RTL. A reference model, the package ``lpm_model``, holds the tables, the row hash, the error-correcting code, the status and read-back registers, and the effect and slot count of every command. The sign-off command runs the bench on the RTL and on the netlists, measures coverage and draws mutants. Our own scripts cover what the command does not measure.

Testbench
---------

The bench drives ``core_clk`` at the run's ``+period_ns`` (1.0 ns) and ``ring_clk`` at 8.0 ns. The ring clock is offset by 2.37 ns plus a fraction that depends on the seed, so no ring edge meets a core edge. Core inputs change a quarter of a core cycle (0.25 ns) after their clock edge, and ring inputs 1 ns after theirs. A test can stop either clock low and start it again on its own grid, and it can move the ring edges against the core edges by stretching one ring cycle.

These checks run in every test:

- Every result is compared with the model (tag, next hop, level and ECC flags), sampled exactly ten cycles after its request.
- A result without a request, or a missing result, fails the run. Result fields must hold while ``res_valid`` is low and be zero after a core reset.
- ``bus_out`` must equal ``bus_in`` of two cycles earlier in every cycle, during resets too.
- Every low cycle of ``req_ready`` must be the core reset, the table clear, BIST or one slot of the command in flight, and slots must be at least 32 cycles apart. The model applies each write at its last slot, and lookups aimed at the word being written check the old and new ordering.
- After every core reset ``req_ready`` must first be high at the 2,054th ``core_clk`` edge after ``core_rst_n`` rises. It goes high just after the 2,053rd.
- No handshake may complete after a reset pin falls. ``req_ready`` and ``res_valid`` must fall within 10 ps of ``core_rst_n``, and the ring outputs within 10 ps of ``ring_rst_n``.
- Every ring byte must be passed on exactly, except the hop rewrite, the status byte and the read-back and status replies, which are compared with the model. A frame answered busy, or not answered after a reset, is sent again.
- From ``core_rst_n`` falling to the end of the clear, a frame may be answered 0x01 only if its header reaches the engine at one of the first two ``ring_clk`` edges after the fall, and its command is then lost. A STATUS or READBACK reply whose status byte went out before the fall must carry the registers from before it. One given after the fall may carry them from before or after it, but whole.
- A frame must not be answered busy while the engine is idle: no command or BIST in flight, no core reset or clear, and the busy times after the clear, the release of ``ring_rst_n`` and the last slot (Busy times below) have passed. After a command without a slot the bench cannot see when the core ran it, so it accepts busy answers until a frame is answered 0x01.
- A run that offers a lookup every cycle must complete at least 62 lookups in every 64-cycle window of its steady part.

========================= ====================================================================================================
Run                       What it checks
========================= ====================================================================================================
``workload``              Tables programmed through the ring, with roots at /8 to /56, a full row at every root level and /0
                          leaves. Then 2,500 cycles with a lookup every cycle on random keys that reach every level, and
                          ``bus_in`` toggling at 50%. Prints the latency, throughput and window figures and the steady window
                          used for power. The throughput is the results of the steady window over its cycles, rounded down,
                          and must be at least 1,000 M lookups/s.
``stream``, seeds 1 and 2 64 frames at the ring's full rate (WRITE, WRITE_RAW, INSERT, DELETE, READ, READBACK, STATUS and
                          refused commands) with a lookup every cycle aimed at the word in flight.
``updates``               Leaf overwrite 0x0005 then 0x000A, insert into a full bucket, delete of a missing root, duplicate
                          insert, insert into a freed way, stored pointers 112 and above, bad table, address and level, READ
                          and READBACK of each table type, unknown opcodes, frames for other engines, and the command count.
                          Then the busy time after the last slot of a WRITE, an INSERT and a READ (see below).
``ecc``                   Single, double, parity-bit and check-bit errors injected by WRITE_RAW into direct, root and leaf
                          words, errors in root rows that do not win, and INSERT and DELETE into a row with a double error.
``ecc_sweep``             A single-bit error at every position of one full row per root level, of a direct word and of one
                          leaf word per bank, with lookups on that word.
``core_reset``            Core reset 0.3 ns after an edge in mid-traffic and right after a completed write, frames answered
                          busy during reset and clear, a STATUS and a lookup in the first cycle after release, a reset that
                          cuts a write still crossing, and a one-cycle reset with results in flight. A core reset with
                          ``core_clk`` stopped before its next edge, during which STATUS, WRITE and READBACK frames must be
                          answered busy, with nothing done once the clock runs again. Sixteen resets with a STATUS or WRITE
                          header at the second or third ring edge after the fall, and the busy time after each clear. A core
                          reset after each byte of a STATUS answer (count, result and BIST done set) and of a READBACK
                          answer (no byte zero), whose reply must be the registers from before the reset.
``ring_reset``            Starts from a random register state with ``ring_clk`` stopped until 3 us after the clear, and
                          STATUS and READBACK must then read zero with no slot before. Ring reset right after a completed
                          write, then the next command counted exactly once, release in the middle of a frame whose tail
                          looks like a BIST frame, a reset pulse between two ring edges, a ring reset inside a core reset and
                          during the clear, and frames cut short or too long. A WRITE or an INSERT caught by a ring reset
                          with ``ring_clk`` stopped, then a core reset: no slot may follow the clear, and the word stays zero
                          and uncounted. Then the busy time after ``ring_rst_n`` rises.
``bist``                  BIST during traffic: lookups taken before it complete, ``req_ready`` stays low, frames are answered
                          busy, then fail bits zero, done set and tables zero. A ring reset and a core reset during BIST.
``bist_shift``            Ten shift frames in the middle of BIST, in March C- element 1 at addresses below 64. The macros are
                          disabled in shift, so every macro misses some of its w1 writes. Where the registers load their
                          functional inputs in shift (RTL and synthesized netlist), BIST must finish with all 14 fail bits and
                          the done bit set. On the final netlist the chains scramble the state, so the run resets the engine
                          instead. Either way a clean BIST follows and must clear the fail bits.
``shift``                 Random lookups over seven keys whose direct word, root rows and leaf word hold random data, then
                          test mode with ``test_frame`` pulsed and 500 shift frames. Port outputs must move only at the group
                          pulses, and the frame after each ``scan_en`` change must be closed. The first 100 shift frames are the
                          shift window for power (``shift_from_ns`` to ``shift_to_ns``).
``capture``               Registers clocked once a frame at F + 1 ns, with lookups checked frame by frame against the model
                          after the table clear, then shift, capture and shift again, each ``scan_en`` change followed by one
                          closed frame. ``test_frame`` held high for nine cycles restarts the frame count once. While
                          ``scan_out`` has never moved (RTL and synthesized netlist), the ring and result outputs must move in
                          every shift frame.
========================= ====================================================================================================

The ``ring_reset`` run is given ``+verilator+rand+reset+2``, so on RTL every register and SRAM word of the design starts from a random value drawn from the run's seed. That is one two-state start a run, without metastability. The option comes after the sign-off's own on the command line. The mutant runs of ``ring_reset``, which the sign-off starts from all ones, therefore start from random values, and its netlist runs will lose their all-ones start in the same way if they order the options alike (not run for this note).

Busy times
~~~~~~~~~~

Three runs measure how long the ring node answers busy. They send STATUS frames cut after the status byte, so a header reaches the engine at every third ``ring_clk`` edge, and repeat each measurement at every phase of those headers and at four offsets of the ring edges against the core edges, 0.25 ns apart. The longest time is printed as a figure in ``ring_clk`` cycles and must not exceed its bound.

======================================== ====================================================== ============== =====
Figure                                   Counted                                                Run            Bound
======================================== ====================================================== ============== =====
``busy_after_clear_ring_cycles``         from the rise of ``req_ready`` that ends the clear to  ``core_reset`` 6
                                         the last header answered busy
``busy_after_ring_release_ring_cycles``  from the rise of ``ring_rst_n`` to the last header     ``ring_reset`` 10
                                         answered busy
``busy_after_slot_ring_cycles``          from the last slot of a WRITE, an INSERT or a READ to  ``updates``    8
                                         the last header answered busy
``taken_after_core_reset_ring_cycles``   from the fall of ``core_rst_n`` to the last header     ``core_reset`` 2
                                         answered 0x01
======================================== ====================================================== ============== =====

Sign-off checks of the function
-------------------------------

``signoff run signoff/lpm_engine.toml --only design,bench,coverage,mutants`` runs the bench, coverage and mutants. Gate-level runs of the same bench on the synthesized and final netlists are part of the full sign-off run.

Own checks
----------

========================================= ================================================ ===================================================
Check                                     What it holds                                    Its failing case
========================================= ================================================ ===================================================
``tests/xcheck/run.sh`` (``make xcheck``) no control output unknown after reset, Icarus    the resets never asserted (``make xcheck-selftest``)
``scripts/check_floorplan.tcl``           utilization, halos, pin sides, macro             a rotated macro and a misplaced port
                                          orientation, bus alignment, routing layers
``scripts/check_chains.py``               16 chains, four a group, lengths within 5%       one SI reconnected
``scripts/scan_shift_sim.py``             shift, capture and shift through every chain     two chain flops swapped in the description, and
                                          on a netlist                                     the closed frame removed
``scripts/check_scan_enable.tcl``         scan enable change at every endpoint kind, at SS an unbuffered scan enable net, group 3's clock
                                          and FF, after its group's last shift edge of the behind a buffer chain, the clock gates' test
                                          frame and within the closed frame, and the       enables taken off the network, ``scan_en``
                                          ``scan_en`` bound                                behind a buffer chain
``scripts/check_vt_mix.tcl``              SLVT at most 35% of cells                        an SLVT-heavy netlist
``scripts/check_hold_buffers.tcl``        hold buffers under 10% of cell area              excess hold buffers
``scripts/check_clock_tree.tcl``          skew and insertion per group root, SRAM clock    a database without a clock tree
                                          lead
``scripts/check_stagger.tcl``             group arrivals at SS and FF, shift offsets,      group 1 inverted onto group 2's edge, a SPEF
                                          group skew, one edge in func and capture         with one net, no SPEF, no database
``scripts/shift_edges.py``                shift energy on each group's pulse (estimate)    a power table with a broken line
========================================= ================================================ ===================================================

Known gaps
----------

- The RTL ties ``scan_out`` low, so the chains are seen only in the netlist simulation. A mutant that holds a functional clock gate's test pin low cannot be seen at the RTL's ports.
- No port can put a fault into a macro. The BIST compare and fail bits are checked only through the writes that shift skips in ``bist_shift``, which needs registers that load their functional inputs in shift. On the final netlist that run checks only that the engine recovers and that a clean BIST passes, so the fail bits are never seen set at gate level with chains.
- The mutant draws with the current bench give these counts:

  ==================== ============== =====================
  Draw                 All (bar 26)   Control logic (bar 14)
  ==================== ============== =====================
  default              28 of 30       19 of 20
  ``--seed 2``         28 of 30       16 of 20
  ``--seed 3``         28 of 30       17 of 20
  ==================== ============== =====================

- These survivors cannot be killed at the ports:

  - A test pin of a functional clock gate held low (default and ``--seed 2``), as in the first gap above.
  - ``table_command`` of the ring node stuck at 1 (``--seed 3``). The held table, address and data fields are then also loaded from INSERT, DELETE, READBACK and STATUS frames. Every command that uses a field loads it from its own frame first, and fields are loaded only while the ring node is idle, so no port sees the change.
  - The test bypass of a reset synchronizer that also passes its second stage in test mode (``--seed 2`` and ``--seed 3``). The bypass then gives the pin OR the second stage. The pin forces the second stage low whenever it is low, so this equals the pin. The proof cuts out the kit flops and stays undecided.
  - ``shift_select`` taken one edge later (``--seed 3``, control). Both edges fall inside the closed frame that follows a ``scan_en`` change, so no group pulses while the mux moves.
  - The ring node reaching RECOVER from RELEASE on a core reset one ring cycle late, through IDLE or through REQUEST (``--seed 3``, control). It answers busy in each of these states, because the core is down.
  - ``ring_in_frame`` stuck at 1 in the ring node's ``answering`` (default). It only holds the node in RECOVER for the cycle after an answer ends, and the node reaches RECOVER during an answer only through a core reset, whose clear lasts far longer.
  - ``take`` of the update engine outside IDLE (default, control). The command copy is then loaded again while a command runs, from held fields that do not change while ``command_request`` is high.
  - ``copy_settled`` of the ring node inverted (``--seed 3``, control). The node then answers from its copy without the three ring cycles of busy after each load. Those cycles guard against a core reset that lands on the load, which the RTL cannot tear, and a shorter busy time breaks no rule. The busy times after the clear and after ``ring_rst_n`` rises drop to 3 and 7 ring cycles.

- The four control survivors of the ``--seed 2`` draw (a macro wrapper's stage write stuck at 1, the direct word clock gate always enabled, the insert bucket loaded in every cycle, and a root read that ignores the write flag) have not been analysed. The draw meets its bar.
- A ring reset that lands while a command is crossing to the core may either run or lose the command, and the bench accepts both.
- A core reset after the third byte of a STATUS answer cannot show a tear, because the BIST fail bits in the last byte are zero before and after the reset.
- The busy times are measured at four offsets of the ring edges against the core edges, 0.25 ns apart, in a simulation without metastability. A longer busy time at an offset between them would not be seen.

Shift workload for power
------------------------

The static IR check of the ``shift`` mode takes its activity from the ``shift`` run on the final netlist, between the printed ``shift_from_ns`` and ``shift_to_ns`` (100 frames of 4 ns). Before test mode is entered, the last lookups read root rows, direct words and leaf words that hold random data, and the last commands leave random data in the command, slot read and insert registers. The core reset of the test mode entry clears only the registers that have a reset, and the data registers keep their values, so the chains start from a mixed state. In the window the request, bus and ring inputs change once a frame, after the last group pulse.

The workload differs from random fill in these ways:

- The sign-off tool holds ``scan_in`` at zero, so every chain fills from its input end with a fixed pattern that no longer toggles (alternating, because every flop inverts). Four shift frames come before the window, so by its end the first 104 of the 498 or 499 flops of each chain hold that pattern, and over the window about 89% of the flops still shift the entry state (1 - 54/499).
- Control, status and result registers, and the unused top bits of the root rows, start from their reset or written value of zero, so the entry state has fewer ones than random fill.
- ``ring_in_data`` is inverted every frame, which toggles its eight bits more often than random data would.
- The RTL and the synthesized netlist have no chains, and their registers load functional inputs in shift, so the window means something only on the final netlist.

Staggered shift
---------------

In ``shift`` each group root passes one ``core_clk`` pulse a frame, groups 1 and 3 from the inverted clock, so the pulses of groups 0 to 3 leave the roots 0.5 ns apart. Two of our scripts check what the layout makes of that. ``scripts/check_stagger.tcl`` (``make check-stagger``) times the arrivals at the registers of each group, and ``scripts/shift_edges.py`` (``make shift-edges``) estimates how the shift edge current is shared between the four pulses. Both take the final database. The check adds its SPEF at SS and FF, and the estimate the per-instance table of the ``shift`` IR run (``make ir-shift``).

The check takes a group's registers from its four chains, traced from ``scan_in`` along SI. Each mode is timed at each corner in an OpenROAD session of its own, with the committed SDC of the mode and every clock propagated. An arrival is the late arrival of the rising edge at a register's clock pin, counted from the frame start, as in the clock tree check. The ring root's registers count in group 1, except in ``func``, where they run on ``ring_clk`` and are left out. The check has these targets.

============================================================ ==========================================
Target                                                       Limit
============================================================ ==========================================
``shift_offset_*``: first register of group g+1 after the    at least 440 ps (0.5 ns less 30 ps of
last one of group g, SS and FF                               skew in each group)
``shift_own_edges_*``: step between group mean arrivals in   at least 250 ps, half the stagger
``shift``, SS and FF
``group*_skew_fast``: skew inside each group in ``shift``    at most 30 ps, as in the clock tree check
``*_same_edge_*``: spread of the group means in ``func``     at most 30 ps
and ``capture``, SS and FF
``group_roots``, ``*_clocked_*``                             every chain flop below its own group's
                                                             root, and reached by one clock of the mode
SPEF                                                         every driver with a load annotated
============================================================ ==========================================

``make check-stagger-selftest`` times the failing case ``tests/cases/stagger_group_inverted.tcl`` in ``shift`` at FF and expects ``FAIL shift_own_edges_fast``. The case swaps the buffers below group 1's root for inverters, so group 1 takes the falling edge of its pulse, which comes with group 2's rising edge. The target also fails on a SPEF that keeps only its first net, a missing SPEF and a missing database.

The estimate puts the dynamic power (internal plus switching) of every instance on a pulse:

- A register, a macro clock pin and every cell of a group root's tree go to that group's pulse.
- A combinational cell goes to the groups of the registers in its fan-in cone, split equally where there are several. A ``scan_in`` port counts for its chain's group.
- The ``core_clk`` and ``ring_clk`` networks above the roots switch on every cycle of their clock, and so does the logic that only their registers reach. They are kept apart, as are cells that only other inputs, macro outputs or tie cells reach.

Leakage is on no pulse. The script stops on a line of the table that it cannot read or an instance that the database does not hold, and it fails when more than 5% of the dynamic power is on no pulse. It is an estimate from average power and says nothing of the current's shape within a pulse. Note that a pulse is 0.5 ns wide, so its falling edge comes with the next group's rising edge, and the falling half of a tree's energy is counted on the wrong pulse. The macros' clock pins carry a large part of the power from their views alone, so the shares are also given for the standard cells.

The results below and the findings that follow them are those of run 006. The later offsets, group skews and edge shares of run 009 are in the targets table of the README, without the arrivals of each group. In run 009 the offsets from group 1 to group 2 and from group 2 to group 3 both miss 440 ps at SS and FF.

Results on the run 006 database (``signoff_full`` SPEF, ``shift`` IR table):

===== ========================== ========================== ================== ================= =======================
Group ``shift`` SS, earliest     ``shift`` FF, earliest     Root in ``shift``, Mean in ``func``, Energy a frame, share,
      to latest (skew), ps       to latest (skew), ps       SS and FF, ps      SS and FF, ps     share of standard cells
===== ========================== ========================== ================== ================= =======================
0     1,483.6 to 1,593.3 (109.7) 1,299.0 to 1,365.0 (66.0)  1,168.7, 1,093.9   543.1, 330.4      28.1 pJ, 26.0%, 36.0%
1     2,144.1 to 2,302.8 (158.7) 1,869.3 to 1,979.7 (110.3) 1,919.8, 1,730.9   596.8, 352.0      30.1 pJ, 27.8%, 23.5%
2     2,553.6 to 2,658.1 (104.5) 2,324.1 to 2,409.3 (85.2)  2,293.7, 2,174.5   596.2, 354.8      25.0 pJ, 23.1%, 20.2%
3     3,139.6 to 3,288.9 (149.4) 2,868.4 to 2,964.6 (96.2)  2,881.1, 2,708.4   578.3, 340.6      25.1 pJ, 23.2%, 20.3%
===== ========================== ========================== ================== ================= =======================

The offsets from the last register of one group to the first of the next are 550.8, 250.8 and 481.5 ps at SS and 504.3, 344.4 and 459.1 ps at FF, so group 1 to group 2 misses 440 ps at both corners. The group means step by 689.9, 363.2 and 639.3 ps at SS and 592.3, 432.1 and 568.7 ps at FF.

Most of the miss lies above the roots. Counted from its own ``core_clk`` edge, group 1's root sees its pulse 419.8 ps late in ``shift`` at SS, against 293.7 ps for group 2 (230.9 and 174.5 ps at FF). The inverted clock runs through the inverter of the group mux. It adds 140.4 ps at SS and 72.7 ps at FF to what the same root sees in ``func``, and 157.1 and 82.9 ps for group 3.

Every group skew misses 30 ps at FF. These skews differ from the clock tree check's, which counts every register below a root and keeps the ring root apart. In ``func`` the group means lie within 53.7 ps at SS, which misses, and 24.4 ps at FF, and ``capture`` gives 53.1 and 24.4 ps.

With every group on one edge, that edge would carry all 108.3 pJ of a frame, 3.6 times the largest staggered edge (group 1). The standard cells alone give 70.5 pJ, 2.8 times their largest edge, which is group 0's. Group 0 holds the west bus stage, whose registers drive the bus repeaters across the block. Of the 27.7 mW of dynamic power, 9.4 mW are the macros' clock pins, 1.5 mW are split between groups, and 0.6 mW are on no pulse (0.28 mW ``core_clk``, 0.02 mW ``ring_clk`` and 0.30 mW from the inputs).
