# LPM engine

`lpm_engine` is the IPv6 longest-prefix-match engine of a router line-card forwarding ASIC, one hardened block in ASAP7 at 1.0 GHz. It looks up the 64-bit routed half of a destination address in a trie cut into subtrees of height 8: six hashed root tables (/16 to /56) and a direct table (/0 and /8) are read at once, the longest level that hits is selected, and one leaf word of seven leaf banks gives the 16-bit next hop. It takes one lookup per cycle and answers exactly ten cycles later. A byte-wide control ring on its own 125 MHz clock writes the tables, inserts and deletes roots and starts the March C- BIST of its 14 SRAMs, and a 560-bit header bus of the neighbouring pipeline passes through in two cycles. Scan uses four staggered shift groups of four chains each.

![Routed layout, run 005](runs/005-routed.png)

The picture is the routed GDS of run 005, M4 to M7 (root macros in the north band, leaf banks in the south, the logic in the spine between them; the grid's M6 and M7 straps cover most of it).

## Targets and results

| Target | Limit | Result | Where it comes from |
|---|---|---|---|
| Latency | at most 11 cycles | 10 cycles | bench, `bench_max_latency_cycles` |
| Throughput | at least 1,000 M lookups/s | 1,001 | bench `workload`, `bench_throughput_mlps` |
| Lookups while commands stream | at least 62 in every 64 cycles | 62 | bench `stream`, `bench_min_window_lookups` |
| Setup and hold, func, shift and capture at SS and FF | met | not met: func setup -284 ps at SS (245 endpoints), func hold -98.5 ps at SS and -72.7 ps at FF, capture hold -779 ps at SS, shift hold -363.5 ps at FF | run 005 sign-off |
| SLVT share | at most 35% of cells | 18.1% of 43,106 cells of the routed block | run 005 |
| Hold buffers | under 10% of cell area | 3,521 buffers, 3.4% of cell area | run 005 |
| Static IR drop per rail | 2.4% at the workload (3% at 1.25 times) | not met on VSS: func 2.38% VDD, 4.92% VSS; shift 0.86% VDD, 2.70% VSS | run 005 sign-off |
| Scan chains | 16, four a group, lengths within 5% | 16 chains of 498 or 499 flops, 0.2% spread; shift, capture, shift simulated through every chain of the final netlist | run 005 |
| Utilization | 52% | 52% (41,265 um2) routed | run 005 |
| Routing and layout | no marker | 516 router markers, 49 DRC markers and 49 shorts, all at the `ram_read` pins of root tables /32 and /40 | run 005 sign-off |

Flow and sign-off figures come from run 005 (flow of commit dfd4bf6, RTL 9765d32, IR feed points of commit 89da2d6), and the bench figures from the sign-off bench check at commit e8b861d.

## What is closed and what is open

Closed:

- Specification, interface note, integration notes and the review table (`doc/`).
- The whole RTL at full size with `WAYS` = 4, its reference model and the self-checking testbench: the sign-off checks `design`, `bench`, `coverage` and `mutants` pass.
- Constraints for `func`, `shift` and `capture`, and the flow from synthesis to a routed GDS and the hand-off views. `signoff run --early` on the placed database passes.
- The testbench also passes on the synthesized netlist from three random starts and from all ones (sign-off `gatesim`, synthesized netlist only).
- RTL freeze is declared at commit 9765d32 (specification, RTL freeze). Coverage (96.6% of lines, 97.9% of branches) runs in CI from freeze on.
- The global route's overflow came down from 1,953 (run 004) to 184 (run 005) with layer adjustments of 10% on M4 to M7.
- The project's own checks pass on the final database: SLVT share, hold buffer area, chains, the scan shift simulation through every chain of the final netlist, the scan enable delay (2,132 ps of margin in the closed frame) and the four-state reset check.

Open:

- Run 005 took the frozen RTL to a routed GDS and ran the full sign-off in all three modes, with the IR check on the `func` and the `shift` workload. It is not signed off. Every miss that the run had reported when it was recorded stands in `signoff/pending` with its figure, and the run record lists them by class. The `shift` timing session at SS and the `func` session at TT had not finished then, nor had the checks that read them.
- The global route still overflows by 184 at the mouth of the root channel between /32 and /40 (review finding R9), and the detailed router leaves its markers at the `ram_read` pins of those two macros. That channel needs more room for the pins to escape.
- The internal scan enable of the test clock unit starts at a random value after power-up and the first edge shifts the scan flops, so the gate-level bench and the RTL comparison fail on the final netlist (review finding S8). The fix changes the frozen RTL and is to be made as an ECO.
- Setup at SS (-284 ps, the leaf read data into the result registers), hold in every mode, and the VSS drop below the root tables are not met. The ECO stage (setup at SS, hold at FF on the routed database) is written and has not run.
- Group skew at FF (86 to 123 ps against 30 ps) and the macros' clock lead (-13.9 to 85.6 ps at SS against 45 to 75 ps) fail the own clock tree check. Shift-mode hold is not repaired by the flow: with every clock gate held open, each port budget of the shift constraints takes about ten minutes to measure in the flow's timer.
- The planned size of 48,000 cells is corrected to about 29,000 synthesized cells: four ways are the most the architects accept (specification, Sizing).
- Mutant draws: the default draw 29 of 30, `--seed 2` 28 of 30 and `--seed 3` 27 of 30, each above its bar. The survivors that are left are listed with their reasons in the verification note (Known gaps).

## Building and testing

The project needs these tools of the machine: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs the sign-off subset `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the four-state reset check, and closes with a count of passed and failed steps. CI runs it through `.ci/run`.
- `make bench` runs the testbench under sign-off.
- `make place`, `make detail-place` and the other flow targets build the stages under `build/flow/`.
- `make xcheck` runs the four-state Icarus check, and `make check-targets` the project's own target checks.
- `make signoff ALLOW_OVERFLOW=1` rebuilds everything from a clean checkout to GDS, runs the full sign-off, the shift-mode IR run (`make ir-shift`), the hand-off views (`make handoff`) and the project's own checks. Without `ALLOW_OVERFLOW=1` the global route stage stops on any overflow.

`build/` is a plain folder in a fresh checkout. Every result is rebuilt from committed files.
