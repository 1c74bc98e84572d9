LPM engine specification
========================

``lpm_engine`` is the longest-prefix-match engine of one 400GbE forwarding pipeline. It takes a 64-bit key (the routed half of an IPv6 destination) with a 16-bit tag, and returns the tag with a 16-bit next-hop index, the matched level and two ECC flags. It accepts one lookup in every cycle of the 1.0 GHz core clock, which gives 1,000 M lookups/s against 595 Mpps for 400GbE at minimum frames. Every result comes ten cycles after its request, against the specification's limit of eleven. The ASIC holds eight engines, each with its own copy of the table.

The lookup follows the subtree scheme of "Scalable IP Routing Lookup in Next Generation Network" (section 3.2). The trie is cut into subtrees of height 8, and each subtree is stored expanded as 256 leaves that hold the best next hop. The paper keeps the subtree roots in a TCAM. We root subtrees only at /0 and every eight bits down to /56, so each root length can be an exact-match table, and a search of all root tables at once with a longest-level select replaces the TCAM and its priority encoder. The control software expands prefixes into the leaves as the paper describes.

The block is one flat hardened level in ASAP7. It also carries a neighbour's 560-bit header bus from west to east through two register stages. The word formats, hash, ECC, ring frames, status and ordering seen at the ports are given in "LPM engine interface".

Units and pipeline
------------------

The units are:

- key pipeline: request register, hash of the six root levels, and a delay line that carries key and tag to the result
- direct table: one 256x32 macro with the /0 leaves and the /8 roots
- six root tables, one per level from /16 to /56, each a 64x256 macro whose row is a bucket of ``WAYS`` ways under one SEC-DED code, with its own read, correct and compare stages
- level select: the longest level that hits, its pointer and the leaf address
- seven leaf banks of one 2048x39 macro each, two leaves a word, 112 subtrees in all
- leaf read: bank select, correction and the result register
- update engine: commands from the ring, slots in the lookup stream, read-modify-write of root buckets
- ring node and the command crossing to the core clock
- BIST controller and the post-reset clear
- test clock unit: group clock roots and the internal scan enable
- bus pipe: two register stages of the pass-through bus

A request is taken at rising edge 0. The registers below load at the edge given, and the consumer samples the result at edge 10. One spare cycle under the limit is kept for closure, and it is spent only if a timing report shows that a stage needs it.

==== =================================================================== ============ ===============================
Edge Register                                                            Unit         Place in the floorplan
==== =================================================================== ============ ===============================
0    request (key, tag)                                                  key pipeline west end of the spine
1    hashed row address, latched by the root macros and the direct macro root tables  north band (macro pins)
2    raw rows                                                            root tables  beside each root macro
3    corrected rows, error flags                                         root tables  beside each root macro
4    hit, pointer and flags of each level                                root tables  root channel, on the spine side
5    selected level, pointer, leaf address                               level select spine centre
6    leaf address, latched by the selected bank                          leaf banks   south band (macro pins)
7    leaf word                                                           leaf banks   beside each bank
8    selected word, syndrome                                             leaf read    spine east
9    result (output register)                                            leaf read    east strip
==== =================================================================== ============ ===============================

Read, correct and compare take one stage each (edges 2, 3 and 4), so no stage holds both a macro read and a 241-bit decode. Only the selected bank is enabled at edge 6, so one leaf macro reads per lookup. Only that bank's word is captured at edge 7, and ``rd_out`` of an idle macro is not used.

The bus pipe has one register stage in the west strip and one in the east strip. The bus has no reset and no clock gate, and its latency is two cycles in every state of the engine.

Memories
--------

============================= ================== ===== ================ ============
Table                         Macro              Count Size (um)        Area (um2)
============================= ================== ===== ================ ============
direct (/0 leaves, /8 roots)  fakeram7_256x32    1     8.36 x 42.0      351
root, levels /16 to /56       fakeram7_64x256    6     33.25 x 46.8     9,337
leaf banks                    fakeram7_2048x39   7     20.33 x 166.6    23,709
total                                            14                     33,397
============================= ================== ===== ================ ============

The word formats, the row hash, the pointer and leaf addressing and the ECC code are given in "LPM engine interface" (sections Direct table, Root tables, Leaf banks and Error correction code). Four ways use 241 of the 256 bits of a root row, and three would use 183.

Every macro type is simulated with our own model, in which a write replaces the word and ``rd_out`` holds its last value while ``ce`` is low. The kit's models OR a write into the old word, and the 64x256 macro has only a black-box stub, so no file list contains a kit model. SRAM timing rests on the kit's typical-only abstract views, and every SRAM figure in this note is an estimate.

Lookup and level select
-----------------------

Between edges 0 and 1 each root table hashes the registered key into its row index. At edge 1 every root macro and the direct macro read. Each root table corrects its row, compares the ``WAYS`` tags with the prefix of its level and registers a hit and a pointer at edge 4. An uncorrectable row does not hit. The level select takes the highest level that hits, or the direct word's /8 root, or else level 0, and forms the bank and word address of the leaf. The rules for the result and for ``res_ecc`` are given in "LPM engine interface" (Result).

``res_ecc`` is the OR of the flags of the direct word, all six root rows and the leaf word. Because a longer level whose row is uncorrectable does not hit, the lookup may return a shorter level's route, which can be wrong. The flag of the failed row ensures that such a route is never returned unflagged.

Update engine and slots
-----------------------

The update engine executes one command at a time, and each access to a table takes a slot. For a slot the update engine drops ``req_ready`` for one cycle, and the access travels down the pipeline in place of a lookup. It reaches the root and direct macros at edge 1 and the leaf banks at edge 6, where a lookup taken in the same cycle would read them. A lookup taken before the slot sees the old word and one taken after it sees the new word, with no bypass.

Slots are at least 32 cycles apart. A window of 64 consecutive cycles spans 63 cycles from its first to its last, and three slots need at least 64. At most two slots therefore fall in any window, and at least 62 lookups complete in it. This holds for any mix of commands, because an INSERT or DELETE takes its read and write as two separate slots. The ring cannot bring a command that takes a slot faster than one per five-byte frame (40 ns), so in practice the spacing binds only between the two slots of an INSERT or DELETE.

INSERT and DELETE read the bucket in their first slot and get the corrected row back from the pipeline. The update engine then places or clears the way, computes fresh check bits and writes the row in the second slot. An uncorrectable bucket read cancels the write slot and is reported in status, because writing the row back with fresh check bits would turn a detected error into a silent wrong route.

The post-reset clear and BIST are not slots. They hold ``req_ready`` low for their whole run and fall outside the 62-in-64 guarantee.

Command crossing
----------------

A command crosses from the ring clock to the core clock as held data with a four-phase level handshake. The held data (opcode, table, address, data, level, prefix and pointer) stays in ring registers that change only while the handshake is idle. These registers have no reset, so a ring reset cannot change them under a request that the core still sees. Five levels cross, each through a two-flop synchronizer in the receiving domain.

================= ============ ==========================================================
Level             Direction    High while
================= ============ ==========================================================
command_request   ring to core the ring offers a command
command_ack       core to ring the core has executed the command and the request is still up
ring_down         ring to core the ring domain is in reset, and after release until the ring has seen the echo or ``core_down`` high
core_down         core to ring the core domain is in reset or runs its post-reset clear
ring_reset_echo   core to ring the core has seen ``ring_down`` and not yet finished with it
================= ============ ==========================================================

The normal sequence is request up, ack up, request down, ack down. The core takes a command when it sees the request high and its ack low, while it is idle and not down. It copies the held data, executes the command, updates the status and read-back registers and then raises the ack. It lowers the ack when it sees the request fall.

The status and read-back registers change only while the core executes a command or is down. The ring node answers READBACK and STATUS from its own copy of them, which it loads when the core is known to be idle: when it sees the ack in the request phase, and when it leaves recovery after a reset. The copy changes at no other time, so an answer carries one value of the registers, the one that stood when the answer was given, even when a core reset clears them during the answer. A core reset that lands on a load can tear the copy, but ``core_down`` then reaches the ring within three ``ring_clk`` cycles. The node therefore answers every frame busy until three cycles have passed after a load without ``core_down`` seen, and loads the copy again when it leaves the recovery that the reset starts.

Every level that crosses takes its reset value as soon as its own domain's reset asserts, without waiting for a clock edge. The core's three levels are its registers gated by the asserted core reset, and the ring's two are its registers gated by the asserted ring reset. Either clock may be stopped while its reset is low, and the other domain still sees the reset. Each register already holds its reset value when its domain's reset releases, so the gating adds no glitch.

Resets follow these rules:

- The ring clears its request while it is in reset and while it sees ``core_down``.
- The core raises ``ring_reset_echo`` when it sees ``ring_down``, and lowers it only when ``ring_down`` is low again, it is not executing, and its ack is low.
- After its own reset the ring sends nothing until it has seen ``ring_reset_echo`` or ``core_down`` rise and fall, and until ``core_down`` and the ack are low. At power-up both domains are in reset and the core-down period of the post-reset clear can stand in for the echo.
- ``ring_down`` is a ring register that stays high after the ring's release until the ring has seen ``ring_reset_echo`` or ``core_down`` high. If it fell at the release, the core could drop the echo before the ring had sampled it, and the ring would wait forever. Held this way, the exchange does not depend on the ratio of the two clocks.

The level handshake replaces the toggle handshake that was first planned. With toggles, a ring reset during a toggle change reloaded the ring toggle from a stale copy of the core toggle. The two toggles then differed again, the core ran the held data a second time, and the change could circulate. With levels a reset can only lower a request, and a command that the core has already taken completes and is acknowledged once.

The core-down period after a core reset lasts at least the 2,048 cycles of the clear, far longer than the two ``ring_clk`` cycles (16 ns) that the ring needs to see ``core_down``. With ``ring_clk`` running, the ring has therefore dropped any old request before the core looks at the request again. With ``ring_clk`` stopped, the request is already low, because the ring's reset or its clear of the request has gated it.

Resets
------

Each domain has its own reset synchronizer, which asserts with the pin and releases two edges of its own clock after the pin rises. Ordinary logic uses its output as a synchronous reset, because the kit's scan flops have no asynchronous reset. The outputs that must fall with the pin (``req_ready``, ``res_valid``, ``ring_out_data`` and ``ring_out_frame``) are ANDed with the synchronizer output after their registers. The effect of each reset at the ports is given in "LPM engine interface" (Resets), and in brief:

- A core reset alone drops the lookups in flight, loses a command that the core had taken, zeroes the status register and clears all 14 macros. The ring node answers busy meanwhile and goes on forwarding bytes.
- A ring reset alone loses a command that has not reached the core and lets one that has reached it complete. The core goes on looking up. After release the ring node keeps ``ring_out_frame`` low and parses nothing until it has sampled ``ring_in_frame`` low, so the tail of a frame that was passing is not taken for a header.
- Neither reset touches the pass-through bus.

BIST and the post-reset clear
-----------------------------

BIST and the clear run from one 11-bit address counter and drive all 14 macros at once. Each macro takes part at the addresses below its depth. Each wrapper expands one pattern bit to the whole word and compares locally, so only the address, the enables, the pattern bit and 14 fail bits cross the block.

- The clear writes zero at every address, one address a cycle, so it takes 2,048 cycles. An all-zero word is a valid codeword, so a cleared table is an empty one.
- March C- has six elements: write 0, then read 0 and write 1, read 1 and write 0, both ascending, then the same two descending, then read 0. Its 10 operations an address take 10 passes of 2,048 cycles (20,480 cycles), plus a few cycles at start and end. BIST ends with zero in every word.

Clocks and scan
---------------

Every register is a scan flop except the reset synchronizers, the crossing synchronizers and the test clock unit. Clock gating uses the ICG wrapper on every pipeline stage, the update engine, BIST and the ring node. The kit's scan flops (``SDFHx*``, ``SDFLx*``) have only a ``QN`` output, so a chain inverts at every flop and a chain of odd length delivers its input inverted.

The registers are divided into four scan groups. Each group root is an ICG on ``core_clk``, and the roots of groups 1 and 3 have a clock mux ahead of the ICG that selects the inverted clock in shift. The flow connects every clock gate of a group below its root. The ring node is kept whole in group 1, which has a second root (the ring root) of a clock mux and an ICG that pass ``ring_clk`` in ``func`` and group 1's pulse in test mode. In ``func`` the test enables of the root ICGs hold every root open.

The four groups are vertical stripes of equal register count. The flow assigns registers to them after global placement, one clock-gate cluster at a time, and evens them out with ungated registers. Each group has four chains of equal length, stitched by location, which gives 16 chains (``scan_in[4g+c]`` to ``scan_out[4g+c]``). A chain does not leave its group, so no lockup latch is needed.

In test mode a frame counter on ``core_clk`` counts modulo four. The tester starts the frame with ``test_frame`` on the north edge, and the counter runs in shift and in capture alike. It is held at zero only while ``test_mode`` is low. Each group gate opens for one cycle a frame. In shift, groups 0 and 2 take ``core_clk`` and groups 1 and 3 the inverted clock, which gives the pulse times listed in "LPM engine interface" (Test mode). The offsets come from ``core_clk`` edges and so hold at every corner. In capture all four groups take ``core_clk`` and pulse at once.

A registered internal scan enable in the test clock unit drives the SE pins of the scan flops, the test enables of the clock gates and the macro disable. While it is high the macros are disabled (``ce`` forced low). It follows the synchronized ``scan_en`` and changes only after group 3's pulse, and no group pulses in the whole next frame. The internal scan enable therefore has at least one full 4 ns frame to settle before the next pulse, and a mux select also changes only while its gate is closed. No mode times a change of scan enable, so our scan enable check times it at SS and at FF. The change must reach every SE pin, clock gate test enable and macro ``ce_in`` after the last shift edge of its own group in the same frame (F + 1 + g/2 ns, so 500 ps before the change for group 3), and before the end of the closed 4 ns frame. The modes hold ``scan_en`` constant, so its bound into the synchronizer is set in a constraint file of its own, which only this check reads and times.

Modes
-----

=========== ========= =========== ====================================== =============================================================================
Mode        test_mode scan enable Group roots                            Clocks
=========== ========= =========== ====================================== =============================================================================
``func``    0         0           ``core_clk``, ring root ``ring_clk``   ``core_clk`` 1.0 ns, ``ring_clk`` 8.0 ns
``shift``   1         1           one pulse a frame, staggered by group  ``core_clk``, ``ring_clk``, generated ``shift_clk0`` to ``shift_clk3`` 4.0 ns
``capture`` 1         0           one pulse a frame, all groups together ``core_clk``, ``ring_clk``, generated ``capture_clk`` 4.0 ns
=========== ========= =========== ====================================== =============================================================================

Each mode holds ``test_mode`` and the internal scan enable constant by case analysis. In ``shift`` the scan flops take their SI inputs, so only the chains and the scan ports are timed on the group clocks. In ``shift`` and ``capture``, ``core_clk`` directly clocks only the test clock unit and the core-side synchronizers, and ``ring_clk`` only the ring-side synchronizers. The generated clocks sit on the outputs of the four group gates.

The specification's uncertainties, hold then setup:

================================= ======= ====== =======
Clock                             Hold    Setup  Modes
================================= ======= ====== =======
``core_clk``                      10 ps   30 ps  all
``ring_clk``                      10 ps   240 ps all
``shift_clk0`` to ``shift_clk3``  10 ps   120 ps shift
``capture_clk``                   10 ps   120 ps capture
================================= ======= ====== =======

Timing exceptions in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``shift`` constraints cut three groups of paths that end inside one clock. Each is false by the structure of the netlist while the internal scan enable is 1, as the case analysis of that mode holds it:

- The D input of every scan flop. The SDFH cell's output is ``SE ? SI : D``, so with SE at 1 the value at D never reaches the flop. Only the SI paths, which stay inside one group's chain, are timed.
- The enable of every functional clock gate. The ICG cell passes the clock when ``ENA | SE`` is latched high, so with SE at 1 the gate passes every pulse whatever ENA holds.
- The inputs of every macro. Each wrapper drives ``ce_in`` with ``ce && !scan_enable``, so with the scan enable at 1 no macro latches an address or data, and what arrives at its other inputs is never used.

In ``shift`` the D checks of the scan flops and the enable checks of the functional clock gates are disabled on those cells (``set_disable_timing``). Written as false paths from the scan clocks to some 10,000 pins, they made the timer carry the pin list in every path tag, and a ``shift`` timing session took over an hour (run 005).

Two groups keep a false path from the scan clocks instead, with short pin lists. One is the registers whose D the functional inputs reach, so that the inputs' paths are cut by the same false path (those inputs have no budget in ``shift``). The other is the plain synchronizer stages on the group clocks. Paths from ``ring_clk`` keep their crossing bound. The macro inputs and the functional outputs, which the tester ignores in ``shift``, are cut by their endpoints alone. The bench run ``+test=bist_shift`` is the testbench assertion for the macro inputs. In that run every macro misses its writes during the shift frames, and BIST ends with all 14 fail bits set. The scan shift simulation of the final netlist is the assertion for the D pins, and it shows every chain shifting SI through the frames.

The group mux select register follows the internal scan enable a frame later and is held with it, so ``shift`` and ``capture`` hold it by case analysis (1 in ``shift``, 0 otherwise). Left free, the timer also brought ``core_clk`` through the register's clock-to-Q arc and the select into the clock of groups 1 and 3, which made their capture edge up to 800 ps late in ``capture`` (run 005).

In ``func`` the scan ports keep the ``shift`` budget and are cut by false paths from ``scan_in`` and to ``scan_out``. Each stitched port counts from the functional clock of the register at its end of the chain, ``core_clk`` or ``ring_clk`` (a chain of group 1 can begin or end on a ring register), so that each cut stays inside one clock and no path between the two functional clocks loses its bound; the project's scan port check (``make check-scan-ports``) compares each port's clock with its chain end's. These paths are false by the netlist. Every SE pin is driven by the AND of the internal scan enable and ``test_mode``, which ``func`` holds at 0. Each ``scan_in`` reaches only the SI pin of its chain's first flop, so it never reaches a register, and the tester reads ``scan_out`` only in the scan modes. The scan ports have no budget in ``func``. The sign-off ``rtl`` check is the proof for ``scan_in``. With ``test_mode``, ``scan_en`` and ``test_frame`` held at 0, as its entry for the inserted scan ports states, every register's next state and every output of the final netlist matches the RTL, in which ``scan_in`` reaches nothing.

A change of the internal scan enable is followed by a frame without pulses (see Clocks and scan), so no capture edge sees it in between. The scan shift simulation of the final netlist shows the chains shifting through those cuts, and the testbench's ``capture`` run shows the closed frame after every change.

Port budgets
------------

Budgets are the specification's and count from the mean clock arrival at the registers. Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The scan ports count from their own group's pulse.

================================ =============== ======== ========= ========================
Ports                            Modes           Input    Output    Left inside, one period
================================ =============== ======== ========= ========================
``req_*``                        func, capture   450 ps   400 ps    520 ps in, 570 ps out
``res_*``                        func, capture            400 ps    570 ps
``bus_*``                        func, capture   500 ps   500 ps    470 ps
``ring_*``                       func, capture   3.2 ns   3.2 ns    4.56 ns
``scan_*``                       shift, capture  2.0 ns   2.0 ns    1.88 ns
================================ =============== ======== ========= ========================

The last column is the period less the budget and the setup uncertainty, before clock-to-Q and derates. The locked limits set no budget for ``test_frame``, which is sampled by ``core_clk`` in the test clock unit. Our sign-off configuration gives it 450 ps in the test modes, as for the request. ``scan_en`` and the two reset pins are asynchronous and are bounded by ``set_max_delay`` into their synchronizers.

Floorplan
---------

The outline is sized from the macros and the expected final cell area:

- macros: 6 x 33.25 x 46.8 + 8.36 x 42.0 + 7 x 20.33 x 166.6 = 33,400 um2
- cells: about 48,000 at about 0.17 um2 each (a scan flop is 0.36 um2 and a two-input NAND 0.06 um2 in the kit), about 8,000 um2
- core area at 52% utilization: 41,400 / 0.52 = 79,600 um2
- at 1.3:1, long side east-west: 322 x 248 um core (first outline; fixed at freeze as 321.192 x 247.05 um)

This was the first outline. Utilization counts placed cells, taps and macros over the core area, without fill and decap. The outline is fixed at RTL freeze from the synthesized area plus 15 to 25% for scan, clock tree and repair. The fixed outline is given under RTL freeze below.

The bands follow the data flow, from the key in the west through the root tables in the north to the leaf banks in the south and the result in the east:

- North band, 47 um tall. The direct macro sits at the west end near the key pipeline. The six root macros stand in three facing pairs, the left one mirrored so that its pins face east. The west and east pairs have a 25 um channel, and the centre pair (/32 and /40) a 31 um channel, where the bus, the read-back chain and the level select cross its mouth. The macros take 207.9 um and the channels 81 um of the 291.2 um between the strips, leaving 0.78 um between pairs on the fixed outline. ``rd_out`` lies in the bottom 12 um of the pin edge, next to the spine, at the 0.048 um M4 pitch.
- South band, 167 um tall. The seven leaf banks are spread evenly across the width in facing pairs around channels, 142.3 um of macros and about 150 um of channels. They are flipped so that ``rd_out`` is next to the spine. Their address pins then lie 140 to 163 um from the spine, so the run from the spine centre to the far bank is about 310 um.
- Spine, the 33.6 um band between them, west to east: key pipeline and hash, then level select and leaf address in the centre, then update engine and BIST controller, then leaf read.
- West and east strips, about 15 um wide and full height: request and result registers and the two bus stages.
- Pins. Request and ``bus_in`` are on the west edge, and result and ``bus_out`` on the east edge. Ring, scan, test, clock and reset pins are on the north edge wherever no root macro lies below, which on the fixed outline is over the root channels, the strips and the direct table. Bus bit i has its ``bus_in`` and ``bus_out`` pins at the same y, on M4 and M6, spread over the two macro bands but kept 20 um below and 8 um above the spine. In the first global route of run 007 the spine's horizontal traffic spilled onto M6 over the top of the middle leaf banks, where the bus also ran, and nearly all the overflow lay there.
- Layers: signals on M1 to M7, M8 and M9 for power only. The macros block M1 to M4 only, so the bus runs straight on M6 over them.

The placement stage places each root's 256 raw row registers (the ones on its ``rd_out`` pins) in its own half of the channel. They go in pin order, about three to a row over the bottom 24 um of the pin edge, and are fixed there like the bus flops, so that every ``rd_out`` wire runs straight from its pin into the channel. The rest of each root slice is placed freely, in the spine below and in the channel up to a partial blockage's cap of 60% (40% in the centre channel).

The centre channel was widened and its cap lowered after the detailed router of run 005 left all its markers at the ``ram_read`` pins of /32 and /40 (run record "Run 005: routed database and the first full sign-off"). In run 006 the raw registers of /32 had spread into the spine under the macro, and all 284 markers that remained lay where its ``rd_out`` wires turned the macro's corner (run record "Run 006: root channel, ring root and scan enable"). The registers are therefore placed by script. An exclusive placement fence was tried first and stopped the global placer (GPL-0305) in every variant that was run.

The top 24 rows below the centre pair (y = 196.02 to 202.50 um, the row across the macros' lower edge included) are cut over the centre channel's width at the floorplan, so no cell stands there and the band carries routing only. Below the centre pair the channel's outflow crosses the read-back chain's east-west flow, whose merge gates the placer put under the pair, and in runs 009 and 010 that band held 80% of the detailed router's markers (run record "Run 012: ECO route on the first route's guides, and FF sessions", Cause of the markers at the centre root channel). A placement blockage in the same box does not hold, because the detailed placement stage removes the channel caps and the taps land inside it. The floorplan check fails on any row or cell in the band.

Each leaf bank's 39 word registers are placed by script in the channel beside its ``rd_out`` pins in the same way. In run 007 they had gathered in the middle leaf channels, and the read data of the outer banks crossed the middle banks on M6 just below the spine, where most of the global route's overflow lay.

Over the macros every bus bit runs on M6, including the even bits whose pins are on M4, and the 560 bits take 14.5% of its 3,860 tracks across the 247.05 um core. With the platform's layer values (11.9 ohm and 0.176 fF per um on M6) a 300 um bus wire has an RC of about 190 ps and a 50% delay near 70 ps, so it needs no repeater over the macros.

Power grid and IR
-----------------

The grid has M1 and M2 rails, M5 to M7 straps where the via stacks need them, and an M8 and M9 mesh under the bumps. The row-free band below the centre pair has no rails and no via stacks. Bumps sit at a 50 um pitch over the block, alternating VDD and VSS, so each rail has a bump for every 5,000 um2. They are given to sign-off as feed points spread over each bump's pad footprint on the M9 straps, not as one point a bump.

The IR workloads are those of the requirements:

- ``func``: one lookup per cycle with random keys that reach every level, and the bus toggling at 50%
- ``shift``: 250 MHz shift with random fill

SRAM power follows the estimates of the requirements:

=========== ======================================================== ========
Mode        Macros                                                   SRAM power
=========== ======================================================== ========
``func``    6 root x 2.0 + direct 0.8 + one bank 3.0 + 6 idle x 0.2  17.0 mW
``shift``   14 disabled x 0.2                                        2.8 mW
=========== ======================================================== ========

Sign-off adds these estimates to the power that the kit's macro views already carry (39.7 mW in ``func`` and 11.2 mW in ``shift`` on run 006's database). Its power and IR figures therefore count the SRAMs twice and are high by that much.

The north band carries 12.8 mW of always-read macros over 292 x 47 um, about 0.93 W/mm2, while the south band averages under 0.1 W/mm2. The grid is therefore widest on M8 and M9 over the north band. The stagger of the shift clocks spreads the edge current of shift, which a static analysis does not see, so static IR in ``shift`` is set by the average power of random-fill shift.

Static drop is linear in current, so the requirement of 3% at 1.25 times each mode's workload is 2.4% at the workload. This is the specification's limit (16.8 mV of 0.7 V at the typical corner). Sign-off runs IR once with the ``func`` workload and once with the ``shift`` workload.

As an estimate, we scaled the grid example in the sign-off command's notes on closing (1.6 W/mm2, a bump of each rail every 2,500 um2, 2.7% with one feed point a bump and 1.3% with points over the pad). At the workload the north band gives about 3.1% with one point a bump and about 1.5% with points over the pad footprint. One point a bump would fail (3.9% at 1.25 times), so the pad-footprint feed is required. IR on the floorplan with the SRAM power gave 0.63% on VDD and 0.72% on VSS (run 001), so the root pairs were not interleaved with leaf banks, and the routed database meets 2.4% on both rails in both modes (run 009, targets table of the README).

Timing budgets
--------------

Setup is closed at SS, 0.63 V, 100 C, with 30 ps of setup uncertainty on ``core_clk`` and 5% derates on cells and nets, early and late. The macros have only typical views, so they carry a 10% derate, and the macro read is 218 ps plus 10%, 240 ps. The macro clock pins are clocked 60 ps ahead of the registers. A read path gains those 60 ps, and a path into a macro loses them.

============================================= ===================================================== ==========
Path                                          Taken off the 1,000 ps period                         Left
============================================= ===================================================== ==========
edge 0 to 1, spine west to the east root pair 30 uncertainty, 60 early clock, 55 macro setup        855 ps
edge 5 to 6, spine centre to the far bank     30 uncertainty, 60 early clock, 55 macro setup        855 ps
edges 1 to 2 and 6 to 7, macro read           30 uncertainty, 240 read less 60 early clock          790 ps
edge 2 to 3, correct a 241-bit row            30 uncertainty                                        970 ps
bus stage to bus stage, about 300 um on M6    30 uncertainty                                        970 ps
============================================= ===================================================== ==========

The two paths into macros that cross the block are about 310 um each. Edge 0 to 1 runs from the west end of the spine through the hash to the address pins of the east root pair, and edge 5 to 6 from the spine centre to the far bank. The 855 ps must hold clock-to-Q, the hash or address logic and the wire. An unbuffered 310 um run on M5 has a 50% delay near 120 ps by the platform's layer values, so the margin is in routing room rather than in delay.

Hold at a macro needs the data to arrive 55 ps (50 ps plus 10%) and 10 ps of uncertainty after the macro's clock. That clock comes 60 ps early, so the data need only arrive 5 ps after the register clock, which any clock-to-Q meets at SS, and the macros need no hold buffers. The tree's offset is smaller at FF while the typical-only view keeps its 55 ps, so hold into the macros is checked at FF after the tree.

Targets
-------

============================= ===================================================== ===================================
Target                        Limit                                                 Measured by
============================= ===================================================== ===================================
setup and hold                met in func, shift, capture at SS and FF              sign-off timing
SLVT cells                    at most 35% of cells                                  own script on the final netlist
hold buffers                  under 10% of cell area                                own script on the final netlist
static IR drop, each rail     3% at 1.25 times, so 2.4% (``ir_drop_pct``)           sign-off ``ir``, func and shift
scan chains                   16, four a group, lengths within 5%                   own script on the chain description
latency                       at most 11 cycles                                     ``bench_max_latency_cycles``
throughput                    at least 1,000 M lookups/s                            ``bench_throughput_mlps``
lookups with writes streaming at least 62 in every 64 cycles                        ``bench_min_window_lookups``
standard cells                64,000, the specification's ceiling                   sign-off size check
signal layers                 M1 to M7                                              sign-off ``routing``
outline and utilization       fixed outline, 52 +- 2%, pin edges, macro orientation own floorplan check
============================= ===================================================== ===================================

The measured results are kept in the targets table of the README, with the run of each figure, and every miss stands in the sign-off's pending list with its figure and cause.

Sizing
------

``WAYS`` = 3 was planned, and 2 to 4 are supported (128 to 256 roots a level). It is set at the first synthesis so that the synthesized netlist's standard-cell count comes nearest to 48,000. Only the root tables and the update engine's read-modify-write scale with ``WAYS``. If 4 ways still falls short, the planned size is corrected, and no logic is added to reach it.

The first syntheses (runs 001 and 002) counted the flat netlist that the flow places:

================================ ============ =====================================
``WAYS``                         Cells        Run
================================ ============ =====================================
3                                25,927       001
4                                29,334       002
================================ ============ =====================================

Four ways come nearest to 48,000, so ``WAYS`` = 4. The plan's estimate counted about 27,000 logic cells before scan, buffering and repair and took 48,000 as the final size. The synthesized netlist stays at 61% of that even with four ways. The planned size is therefore corrected to about 29,000 synthesized standard cells and about 34,000 placed cells after scan, port buffers and repair (run 002). The sign-off size check counts 29,503 logic cells on the frozen RTL (run 005). The specification's ceiling, in the locked limits, is 64,000 cells, twice the estimate of about 32,000 cells for four ways made before synthesis, so the measured count is under half of it.

RTL freeze
----------

The RTL was first frozen at commit 9765d32. Two faults found after release 1.0 changed it (review table, rows V24-1 and V24-2): the levels that cross between the clock domains now take their reset value with the reset, and the ring node answers STATUS and READBACK from a copy of its own. The design is laid out again from synthesis of the changed RTL (run 024) rather than changed by ECO, so the RTL is frozen again at commit d883b6f, the last commit that changed ``rtl/``. The outline fixed at the first freeze stays. Later changes to the logic are made as ECOs on the database built from the frozen RTL, which stays as it is.

The sign-off ``coverage`` check (``signoff run signoff/lpm_engine.toml --only coverage``, in CI's run on commit e405b4a) measured the twelve bench runs on the frozen RTL:

========= ============ ======= =======
Measure   Covered      Share   Limit
========= ============ ======= =======
lines     727 of 746   97.5%   90%
branches  287 of 290   99.0%   90%
========= ============ ======= =======

The runs do not reach the SEC-DED package's functions that compute the code's constants (``coverage/uncovered.txt`` of that run lists them) or the ring node's branch for a core reset seen while it waits for the ack to fall (``RELEASE``). From freeze on, CI runs the coverage check in the same sign-off run as the bench and the mutants.

The first outline has a core of 322.0 x 248.1 um and 2.16 um from core to die on each side. Cells, taps and macros fill 50.7% of that core at detailed placement (run record "Run 003: early sign-off passes, placed timing met"). After the clock tree, hold repair and global route they fill 51.7%, or 41,304 um2 (run record "Run 004: clock tree, routing and the first full sign-off"). The routed run (run record "Run 005: routed database and the first full sign-off") has 41,265 um2 of cells, taps and macros.

At 52% that area needs a core of 79,356 um2. At 1.3:1, snapped to the 0.054 um site and the 0.27 um row, this is 321.192 x 247.05 um, with the same margin to the die. That is the fixed outline, a die of 325.512 x 251.37 um (81,824 um2, aspect 1.295). It is held by the sign-off goals ``die_area_um2`` (81,415 to 82,233) and ``die_aspect`` (1.28 to 1.32) and by the floorplan check in CI. The layouts of run 005 and run 006 used the first outline, at 51.7% and 51.9% (41,475 um2 in run 006, run record "Run 006: root channel, ring root and scan enable"). Run 007 is the first on the fixed outline.

=================== ========== =========== ==========
Outline             Width (um) Height (um) Area (um2)
=================== ========== =========== ==========
core, first outline 322.0      248.1       79,900
die, first outline  326.3      252.5       82,380
core at 52%         321.192    247.05      79,350
die at 52%          325.512    251.37      81,824
=================== ========== =========== ==========
