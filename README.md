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
| Setup and hold, func, shift and capture at SS and FF | met | not signed off; func after global route: setup -182 ps at SS, hold -49 ps at SS and -62 ps at FF | run 005 |
| SLVT share | at most 35% of cells | 24% of synthesized cells | run 003 |
| Hold buffers | under 10% of cell area | 3,521 buffers after hold repair, area share not yet measured | run 005 |
| Static IR drop per rail | 2.4% at the workload (3% at 1.25 times) | 0.72% on the floorplan with SRAM power only | run 001 |
| Scan chains | 16, four a group, lengths within 5% | 16 chains of 498 or 499 flops, 0.2% spread | run 004 |
| Utilization | 52% | 52% (41,265 um2) at global route | run 005 |

Flow figures come from runs 001 to 005 (run 005 at commit 98bcb55, RTL 9765d32), and the bench figures from the sign-off bench check at commit e8b861d.

## What is closed and what is open

Closed:

- Specification, interface note, integration notes and the review table (`doc/`).
- The whole RTL at full size with `WAYS` = 4, its reference model and the self-checking testbench: the sign-off checks `design`, `bench`, `coverage` and `mutants` pass.
- Constraints for `func`, `shift` and `capture`, and the flow through detailed placement. `signoff run --early` on the placed database passes.
- The testbench also passes on the synthesized netlist from three random starts and from all ones (sign-off `gatesim`, synthesized netlist only).
- RTL freeze is declared at commit 9765d32 (specification, RTL freeze). Coverage (96.6% of lines, 97.9% of branches) runs in CI from freeze on.
- The global route's overflow came down from 1,953 (run 004) to 184 (run 005) with layer adjustments of 10% on M4 to M7.

Open:

- Run 005 rebuilt the block from synthesis to a routed GDS. The global route still overflows by 184 at the mouth of the root channel between /32 and /40 (review finding R9), and setup after it is -182 ps at SS. The detailed router leaves 516 markers, all at the `ram_read` pins of root tables /32 and /40, after six passes. The ECO stage (setup at SS, hold at FF on the routed database) is written and has not run.
- Group skew at FF (86 to 123 ps in run 004) and the macros' clock lead are outside the own clock tree check's limits. Shift-mode hold is not repaired by the flow: with every clock gate held open, each port budget of the shift constraints takes about ten minutes to measure in the flow's timer.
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
