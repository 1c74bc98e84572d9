# LPM engine

`lpm_engine` is the IPv6 longest-prefix-match engine of a router line-card forwarding ASIC, one hardened block in ASAP7 at 1.0 GHz. It looks up the 64-bit routed half of a destination address in a trie cut into subtrees of height 8: six hashed root tables (/16 to /56) and a direct table (/0 and /8) are read at once, the longest level that hits is selected, and one leaf word of seven leaf banks gives the 16-bit next hop. It takes one lookup per cycle and answers exactly ten cycles later. A byte-wide control ring on its own 125 MHz clock writes the tables, inserts and deletes roots and starts the March C- BIST of its 14 SRAMs, and a 560-bit header bus of the neighbouring pipeline passes through in two cycles. Scan uses four staggered shift groups of four chains each.

![Standard cells by unit, run 024 routed](runs/024-routed.png)

The picture shows the routed database of run 024 (commit aec0c3f, the repaired RTL) on the fixed outline, drawn by `make layout-units` without supply wires: root macros in the north band, leaf banks in the south, and the logic in the spine between them, each unit in its own colour. The strip without cells below roots /32 and /40 is the row-free band at the mouth of the centre root channel.

The block is not signed off; release 1.0 (commit 8da39f3, run 020) ended SIGNOFF FAIL, see Release 1.0 below.

Run 027 (run record "Run 027: route repair of the spacing faults at short edges") builds run 024's layout again and adds a route repair stage after the threshold voltage ECO, in which the detailed router runs more passes on the routed database at the markers that the ECO route left. Before that stage the final GDS had three gaps under the kit's 18 nm on M2 and M3, at line ends (M2 8 nm at (153.64, 193.78) um, M3 3 nm at (126.90, 183.33) um and 15 nm at (191.51, 178.74) um), which sign-off's `drc` deck does not report (see the open items). After it the project's M2 and M3 spacing check finds no gap, and the full sign-off of run 027 at commit cb37e16 finds no routing rule miss, no short, no DRC marker beyond a stock block's and no LVS short. It ended `SIGNOFF FAIL lpm_engine-func (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical`, where routing, drc and lvs failed only on their pending rows, under which nothing failed any more; those four rows are removed. Slack (-35.2 ps at 1 endpoint), clocks and electrical stay open on their pending rows. The hand-off views, the shift IR run and the own clock tree, stagger and scan checks were not run on run 027's layout, so their figures below are run 024's.

Since release 1.0, main repairs four faults (review table, rows V24-1 to V24-4). A reset of one clock domain now reaches the other with the reset, even while the resetting domain's clock is stopped, and the ring node answers STATUS and READBACK from a copy of its own, so a core reset can no longer tear an answer. The scan enable check now times the earliest arrival of the scan enable change against each group's last shift edge, and `scan_en` against its bound into its synchronizer. The M8 and M9 mesh now lies under the bumps as designed. The RTL changed for the first two, so it is frozen again at commit d883b6f, and run 024 lays the design out again from synthesis rather than by ECO; no ECO patch was written for these faults. In `func` each stitched scan port now counts from the clock of the register at its end of the chain, so that no core-to-ring path loses its bound (specification, Timing exceptions in shift). The full sign-off of run 024's final database with the constraints and sign-off configuration of commit 00d2550 ended `SIGNOFF FAIL lpm_engine-func (not signed off): 21 passed; failed: constrained; open: routing, drc, lvs, slack, clocks, electrical`. Constrained failed only on its own pending row, under which nothing failed any more (every path between clocks timed or bounded in all three modes; the row is removed, and `signoff run --only constrained` at 00d2550 on the same database passes 26 of 26); the rest is open on pending rows: one setup endpoint at -35.9 ps, slew at 482 pins, one capacitance miss, 15 routing rule misses, 4 DRC markers, 4 LVS shorts and the clock skew and slew. Hold is met everywhere; the own clock tree and stagger checks fail. The hand-off views, the back-end checks (the scan enable check on the final database with its SPEF among them) and the shift edge estimate ran on the same database (run record "Run 024: layout of the reset and answer repairs and the moved mesh"). Run 026 rebuilt the layout from a clean clone at main with `make signoff SIGNOFF_FLAGS=--record`: its final DEF and netlist are byte for byte run 024's, and its full sign-off ended `SIGNOFF OPEN lpm_engine-func (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical`, every failure on a pending row (run record "Run 026: rebuild of the layout from a clean clone at main"; its figures are in `runs/signoff.csv`). The tables below give the figures, and name the run of each. Every miss stands in `signoff/pending` with run 024's figure and cause.

## Targets and results

| Target | Limit | Result | Run and commit |
|---|---|---|---|
| Latency | at most 11 cycles | 10 cycles | bench figure `bench_latency_cycles`; CI's sign-off run on e405b4a |
| Throughput | at least 1,000 M lookups/s | 1,000 | bench figure `bench_throughput_mlps`, results and cycles of one 2,500-cycle window rounded down; CI's sign-off run on e405b4a |
| Lookups while commands stream | at least 62 in every 64 cycles | 62 | bench `stream`, `bench_min_window_lookups`; CI's sign-off run on e405b4a |
| Ring busy time at the rated clocks | as the interface note states | 6 ring cycles after the clear, 10 after `ring_rst_n` rises, 8 after a command's last slot; a header in the first 2 ring cycles after `core_rst_n` falls may still be taken | bench figures `bench_busy_after_*` and `bench_taken_after_core_reset_ring_cycles`, each held to its bound; CI's sign-off run on e405b4a |
| Setup and hold, func, shift and capture at SS and FF | met | not met. Setup at SS in func -35.2 ps at 1 of 18,576 endpoints, `u_key.key_3[57]` to `u_root_24.pointer[0]` (-35.9 ps in run 024); met in shift and capture and at TT and FF. Hold and output hold met in every mode and corner | run 027 full sign-off (commit cb37e16) |
| Slew and capacitance | the Liberty limits | not met: slew over the limit at 482 pins at SS (worst 0.79 ns against 0.32 ns), 53 at TT and 30 at FF; capacitance at 1 pin (51.9 fF against 46.1 fF) | run 027 full sign-off (commit cb37e16), as run 024 |
| SLVT share | at most 35% of cells | 17.69% of 49,753 cells | run 024 threshold voltage ECO stage log |
| Static IR drop per rail | 2.4% at the workload (3% at 1.25 times) | on the moved mesh, func: VDD 1.14%, VSS 1.96%; shift: VDD 0.64%, VSS 0.67% (`ir` passes in both) | run 024 full sign-off and shift IR run at 00d2550 (layout of aec0c3f) |
| Outline and utilization | die 325.512 x 251.37 um, 52 +- 2% | fixed outline, die aspect 1.295, 53% (41,788 um2) at the first route | run 024 |
| Routing and layout | no marker | met in sign-off: no routing rule miss and no short in sign-off's routing check, no DRC marker beyond a stock block's on the deck's sampled windows, no LVS short, and no gap under 18 nm on M2 or M3 of the whole GDS in the own spacing check. Before the route repair stage the same layout had 15 router markers, 15 rule misses with 7 shorts, 4 DRC markers of M4.AUX.3 and 4 LVS shorts (run 024) and three M2 and M3 spacing faults (run 027). The router's own list at the end of the route repair still names 13 markers, which sign-off's fresh check of the same database does not find | run 027 full sign-off (commit cb37e16) and `check_metal_spacing` |
| Clock tree | group skew 30 ps at FF, macros 45 to 75 ps ahead | not met: port registers up to 67.1 ps from the mean at func SS (`u_bus.bus_out[9]`), the test clock unit's group enable registers 68.9 ps early in shift and capture, clock pin slew 131.0 ps at TT at 46 pins; own clock tree check below | run 027 full sign-off (commit cb37e16), as run 024 |
| Gate level | every check passes | `gatesim` 24 of 24 (BIST on all 14 macros and the new reset runs among the bench's runs), `equiv`, `rtl`, `crossings` (11 of 11), `grid`, `power`, `corners`, `macros`, `placement` and `parasitics` pass | run 027 full sign-off (commit cb37e16), as run 024 at 00d2550 |

Own checks (`make signoff` runs them after the sign-off):

| Target | Limit | Result | Run |
|---|---|---|---|
| Hold buffers | under 10% of cell area | 7,297 buffers, 6.550% of 8,121.7 um2 of standard cells | run 024 final database |
| Scan chains | 16, four a group, lengths within 5% | 16 chains of 516 or 517 flops (spread 0.19%), matching the chain description; shift, capture, shift simulated through every chain of the final netlist (2,074 frames) | run 024 final database, 00d2550 |
| Scan enable, latest and earliest change | within the closed 4 ns frame at SS; after each group's last shift edge | latest: least margin 1,625.8 ps at SS and 2,274.4 ps at FF (group 0); earliest: least margin 325.9 ps at SS and 394.0 ps at FF (group 3); `scan_en` 849.1 ps at SS and 922.3 ps at FF inside its 1,000 ps bound | run 024 final database with its SPEF, 00d2550 |
| Staggered shift | groups 0.5 ns apart less their skews, one edge in func and capture | not met: from each group's last register to the next group's first 481.4, 421.6 and 407.3 ps at SS against 440 ps; group means in func and capture within 42.1 ps at SS (14.3 ps at FF) against 30 ps | run 024 final database |
| Shift edge current | spread over four edges | largest edge (group 0) 33.81 pJ, 31.1% of 108.82 pJ a frame with the macros, where every group on one edge would put all of it there, 3.22 times as much (estimate from the shift IR run) | run 024 final database, 00d2550 |
| Clock tree | group skew 30 ps at FF, macros 45 to 75 ps ahead | not met: group skew at FF 45.5, 35.4, 71.2 and 59.0 ps, ring 37.9 ps; macro lead at SS -18.9 to 141.5 ps | run 024 final database |
| Scan port references in func | each stitched port counts from its chain end's clock | 32 stitched ports, 30 chain ends on `core_clk` and 2 on `ring_clk` (first register of chain 4, last of chain 7), each port on its end's clock and cut | run 024 final database, 00d2550 |
| M2 and M3 spacing | no gap under 18 nm, the least of the kit's M2 and M3 spacing rules, on the whole GDS | met: no gap on M2 or M3 (794,059 and 763,581 shapes); before the route repair 3 places, M2 8 nm at (153.64, 193.78) um and M3 3 nm at (126.90, 183.33) and 15 nm at (191.51, 178.74) | run 027 final GDS, and its GDS before the route repair |
| Timing by mode in the hand-off | as sign-off | func SS setup -35.9 ps at 1 endpoint, the sign-off miss; every other mode and corner met (least hold +0.1 ps in capture at FF, +0.3 ps in func at FF) | run 024 final database, 00d2550 |

`make handoff` wrote its manifest of 26 files on run 024's final database with the constraints of commit 00d2550, and `handoff-case`, the four-state check and its failing case, the self-tests of the target and stagger checks and the power grid strap check passed on it. The back-end checks fail on the clock tree check alone.

## Release 1.0

Release 1.0 is commit 8da39f3. Its release run, run 020 (run record "Run 020: release 1.0 sign-off of commit 8da39f3"), ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` in a clean clone from an empty build folder, started at 03:18 on 2026-12-23, was cut off by the end of a session in the ECO route and resumed in the same clone and folder at 10:27, and ended its full sign-off at about 15:45 the same day with:

`SIGNOFF FAIL lpm_engine-func (not signed off): 22 passed; failed: slack; open: routing, drc, lvs, clocks, electrical`

**The block is not signed off.** The release's figures are worse than run 015's: setup at SS in func -123.7 ps at 9 endpoints (TNS -0.25 ns), hold at FF -19.1 ps at 32 endpoints in func, output hold at FF in capture -4.7 ps at 219 of 624 outputs, 4,014 router rule misses and 1,218 shorts in sign-off's routing check, 357 DRC markers on the sampled windows and 172 LVS shorts. The clock tree stage of this commit (review V17-7) made the first route's hold worse (-110.5 ps at SS), the six ECO sessions changed 10,054 cells, and the ECO route left 3,981 markers at the feet of the root channels where they stand. Every miss stands in `signoff/pending` with the release's figure and cause; the target table above keeps run 015's figures, its best full sign-off. `runs/signoff.csv` holds the release run's figures. Of the release run's own steps, the hand-off, its failing case, the shift-mode IR run, the shift edge estimate and the self-tests pass; the back-end checks fail on the hold buffer area (12.8% against under 10%) and the clock tree, and the stagger check fails (run record 020).

## What is closed and what is open

Closed:

- Specification, interface note, integration notes and the review note (`doc/`), with the reviews of the fixed outline, of the run 007 clock tree changes, of the run 009 clock tree and route stage changes (K1 to K12), of the ECO stages (E1 to E13), of the row-free band (A13), of the run 015 flow changes (V15), of the kept-plan ECO trial (V16), of the clock balance stage (V17) and of the clock plan in the global route stage (V22).
- The whole RTL at full size with `WAYS` = 4, its reference model and the self-checking testbench: the sign-off checks `design`, `bench`, `coverage` (lines 97.5%, branches 99.0%) and `mutants` (28 of 30, control 19 of 20) pass in CI's run on commit e405b4a, and `rtl` passed in run 015's full sign-off on the RTL before the repair. The RTL is frozen again at commit d883b6f (first freeze 9765d32). The bench's `core_reset` and `ring_reset` runs cover resets with a stopped clock, power-up with `ring_clk` late, the ring held in reset while a command crosses, and a core reset at every byte of STATUS and READBACK answers; each of these failed on the RTL before the repair.
- Constraints for `func`, `shift` and `capture`, with the scan ports cut as idle in `func`, each counted from the clock of its chain end; sign-off's `constrained` finds every path between clocks timed or bounded in all three modes on run 024's final database.
- The flow from synthesis to a routed GDS on the fixed outline with zero global route overflow (runs 009, 010 and 015), the registers on every root's and leaf bank's read pins placed beside the pins, the row-free band below the centre pair, setup repair within the global route, hold stages in all three modes, ECO stages on the routed database, a threshold voltage ECO without a new route, a route repair stage on the routed database, and the hand-off target `make handoff`.
- A full sign-off with a verdict and a `runs/signoff.csv` row (run 015; release 1.0, run 020; run 026 at main, SIGNOFF OPEN).
- Gate level on run 024's final netlist of the repaired RTL: `gatesim` (24 of 24, BIST on all 14 macros and the new reset runs among the bench's runs), `equiv`, `rtl`, `crossings` (11 of 11), `grid`, `power`, `parasitics`, `corners`, `macros` and `placement` pass in its full sign-off at commit 00d2550.
- Own checks with failing cases: floorplan (outline, read registers), M2 and M3 spacing on the whole GDS, power grid straps under the bumps, scan enable (latest and earliest arrival, endpoint counts, the `scan_en` bound), scan port references in `func`, SLVT, hold buffers, clock tree, chains, scan shift simulation, stagger and shift edge estimate, four-state reset check.

Open:

- The last misses after the ECO route: one setup endpoint at SS (-35.2 ps in run 027, a weak last gate that a flavor swap cannot resize), slew at 482 pins and capacitance at 1, which nothing repairs after the ECO route (review V15-3). The ECO route plans every signal net again and lost 163 ps of setup against the ECO sessions' view (run 024). The route repair stage clears the router's markers for sign-off (run 027); a scripted ECO stage on the routed database for the timing and slew misses is the next step. The run 024 ECO sessions changed 1,460 cells against the release's 10,054, and its ECO route ended with 15 markers against 3,981.
- Clock tree balance. The routed tree is skewed by a few dozen clock nets that the full global route sends two to six times their span around the spine centre (runs 018 and 021), not by the clock tree stage's balance: routed alone, the clock nets give subtree offsets that agree with the stage's placement estimate (correlation 0.97, run 022). Balancing again on a global route (run 018) and changing the clock layers (runs 019 and 021) did not carry through. Since commit 4898a60 the global route stage gives the clock nets the plan of a route of the clock nets alone (review V22). On run 017's global route database that took the group skew at FF from 52.9 to 124.4 ps to 30.6 to 48.0 ps and hold at FF in func from 719 failing endpoints to 23, and cost 22 ps of setup at SS (+18.6 ps). The first route of that plan kept it: group skew at FF 40.0 to 49.7 ps against 52.1 to 108.3 ps, hold at SS -16.4 ps against -74.0 ps, but 52 router markers against 2, all at the foot of the centre root channel that the clock shortcuts now cross, and setup at SS -83.5 ps against -68.2 ps. The ECO sessions on it inserted 1,565 hold buffers against 4,542 (run 022). Since run 023 the clock nets are routed alone first and the stage holds their tracks while it plans every net (review V22-1), and a session of its own makes the clock plan again on the repaired database and merges it. On the release run's hold stage database that gave group skew at FF of 37.9, 44.0, 22.1 and 66.3 ps and ring 40.1 ps against 38.4 to 120.7 ps and 48.0 ps, and FF hold failures at 23, 14 and 63 endpoints in func, shift and capture against 1,498, 140 and 1,203, but setup at SS on the merged plan of +6.2 ps against the stage's own +40.6 ps (V22-2 open). Its first route had 7 router markers against run 022's 52, setup at SS -59.0 ps and hold at SS -18.5 ps. Run 024's first route, on the repaired RTL, had 13 markers, group skew at FF of 47.2, 37.8, 69.9 and 58.9 ps, ring 38.6 ps, and shift gaps at SS of 474.3, 421.2 and 411.4 ps against 440 ps; subtree offsets of up to 17 ps and a few far sinks of single leaf subtrees set the skew there, and its six ECO sessions changed 1,460 cells against the release's 10,054 (run record 024). Still open from earlier reviews: the shift gap from group 1 to group 2 (C1), the balance at SS (C2) and the macro feeds' lead (C4, K5). Run 025 balanced the subtree means again on the clock plan's route (offset deviation 3.7 ps against 8.2 ps on the global route), but groups 0, 2 and 3 stayed above 30 ps, since single subtrees spread their own registers over 33 to 66 ps, and FF hold in func failed at 302 endpoints against 36, so that stage stays out of the flow (`make clock-balance` builds it alone).
- Sign-off's `drc` deck reports no gap on M2 or M3 at a short edge. Its M2.S and M3.S rules drop each marker that touches an edge outside their length class, so a gap at a line end is reported by none of them: with `--seed 1` its windows held all three spacing faults of run 027's layout before the route repair, and it reported none. The pending list keeps this as a `tool:` row, and `check_metal_spacing` stands in for those rules on the whole GDS.
- The bench's `ring_reset` run starts from a random state (`+verilator+rand+reset+2`) for its power-up case, which replaces the all-ones start that sign-off's gate-level and mutant runs give it. A tear of the ring's copy by a reset on its load needs metastability and is not simulated.
- Release 1.0: cut from commit 8da39f3 by run 020, not signed off (section Release 1.0 below). Review K11 (every stage hashes the whole settings file) is open.
- The planned size of 48,000 cells is corrected to about 29,000 synthesized cells (specification, Sizing); the locked ceiling is 64,000.
- Mutant draws on the repaired RTL: the default draw 28 of 30 and control 19 of 20, `--seed 2` 28 and 16, `--seed 3` 28 and 17, each above its bar. The survivors are listed with their reasons in the verification note (Known gaps).

## Building and testing

The project needs these tools of the machine: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs the sign-off subset `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the power grid strap check, the floorplan check, the scan enable check and the scan port check on the detailed placement, each with its failing cases, the M2 and M3 spacing check's cases, the clock plan reader's failing case, and the four-state reset check, and closes with a count of passed and failed steps. CI runs it through `.ci/run`.
- `make bench` runs the testbench under sign-off.
- `make place`, `make detail-place` and the other flow targets build the stages under `build/flow/`.
- `make layout-units` draws the standard cells of the routed database by unit, with the macros named and no supply wires, into `build/flow/reports/layout_units.png`, and `make layout-units-place` does the same for the detailed placement. `LAYOUT_RUN` names the run in the title.
- `make xcheck` runs the four-state Icarus check, and `make check-targets` the project's own target checks.
- `make check-pdn-mesh` counts the M9 straps of each bump's own net under its pad on the power grid database, and `make check-pdn-mesh-case` shows it failing on the old mesh offset and on a grid without VDD straps on M9.
- `make check-scan-enable` times the internal scan enable's change at SS and FF on the detailed placement, both its latest arrival within the closed frame and its earliest against each group's last shift edge, and `scan_en` into its synchronizer against the bound in `constraints/scan_en.sdc`. `check-scan-enable-case`, `check-scan-enable-min-case`, `check-scan-enable-count-case` and `check-scan-enable-bound-case` show it failing.
- `make check-scan-ports` checks on the detailed placement that each stitched scan port's delays in `func` count from the clock of the register at its end of the chain and that the port is cut there, and `make check-scan-ports-case` shows it failing on the references of every port to `core_clk` that the constraints used before. `make backend-checks` runs it on the final database.
- `make check-metal-spacing` measures every gap on M2 and M3 of the whole final GDS, at line ends and corners too, against 18 nm, the least spacing of the kit's M2 and M3 rules. It stands in for sign-off's `drc` at short edges (see the open items). `make check-metal-spacing-case` shows it failing on line ends 16 nm from a neighbour and without a layout, and passing wires exactly 18 nm apart. `make backend-checks` runs it on the final GDS.
- `make check-stagger` reports each scan group's shift clock arrivals, the offsets between groups and the group skew at SS and FF from the final database and its SPEF, and that the groups share one edge in `func` and `capture`; `make shift-edges` estimates the shift energy on each group's edge from the shift IR run. `make check-stagger-selftest` shows both failing on bad inputs.
- `make handoff` writes the hand-off views, the timing reports of each mode at SS and FF and the IR reports of both IR runs into `build/flow/views/`, with a manifest of what made each file (integration notes, Hand-off views). `make handoff-case` shows its check rejecting a folder with a view missing and an error in a session's log.
- `make signoff` rebuilds everything from a clean checkout to GDS, runs the full sign-off, the shift-mode IR run (`make ir-shift`), the hand-off views (`make handoff`) and the project's own checks. `SIGNOFF_FLAGS=--record` has the full sign-off write its figures to `runs/signoff.csv`. The global route stage stops on any overflow unless `ALLOW_OVERFLOW=1` is given.
- `make subtrees` writes the mean clock arrival at FF of every subtree below the group and ring roots on the placement estimate, on the global route and on the routed database. `scripts/compare_subtrees.py` sets such reports side by side, and `scripts/report_route_hold.tcl` reports hold at FF in one mode on a database's global route, for trials judged before the detailed route.
- `make global-route` first routes the clock nets alone on an empty grid into the clock plan (`build/flow/5_0_clock_plan.segs`), then routes every net around the clock plan's tracks, which it holds as wires of a special net of its own, repairs setup on that route's parasitics in two rounds, and in a session of its own gives the clock nets the clock plan, checks the merged plan net by net and times it. `make global-route-merge-case` shows the merge check rejecting a merged plan with a signal segment removed and one with a clock net's old plan back, and `make clock-plan-selftest` (part of `make ci`) shows the plan reader rejecting a line that it cannot parse. `make route` routes on the saved guides into `build/flow/5_2_route.odb` and reports the timing on its own extraction at SS. `ROUTE_THREADS` sets its threads (12 unless given), and `FLOW_THREADS` on the command line overrides it.
- `make eco` repairs the routed database on its extracted parasitics, one mode and corner a session: at SS func (slew, setup and hold), shift and capture (hold), then at FF hold in all three modes. Each session takes the wires off the nets that it changed. The ECO route stage (`build/flow/5_9_eco_route.odb`) then routes the block again: the clock nets keep the global route guides of their first route, and every signal net is planned again around them. `make eco-vt` then repairs setup at SS in func and in capture on the ECO route's extraction by swapping cells on the failing paths to a faster threshold voltage flavor of the same footprint, so that nothing is routed again. `make route-repair` runs the detailed router for up to 31 more passes on the routed database, each of which routes again only the wires around a marker, and takes the wires off a net whose pin stops it with DRT-1231 (`build/flow/5_12_route_repair.odb`); the finish stage reads its database.

`build/` is a plain folder in a fresh checkout. Every result is rebuilt from committed files.
