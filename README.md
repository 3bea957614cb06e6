# IDETX

IDETX is the IDE transmit TLP engine of a PCIe Gen5 x16 root port. It takes TLPs from the transaction layer on a 512-bit valid/ready interface, stages them in 22 SRAM macros by selective IDE stream and sub-stream, picks them under PCIe ordering rules and link credits, and hands them to the AES-GCM cipher partition as IDE TLPs with an IDE prefix, a PCRC and a reserved MAC slot. It is one hardened level for ASAP7 with M8 and M9 removed, at 1.1 GHz, on an L-shaped outline whose northeast quarter holds the cipher, and from release 3.0 also in a rectangle for a second top whose cipher abuts the east edge.

<img src="doc/layout.png" alt="Routed layout" width="300">

The routed layout at four streams (commit 16339fa, `make pictures`), with cells coloured by unit and the 22 register files outlined.

## Releases

| release | level | job | state | signed off by |
|---|---|---|---|---|
| 1.0 | `idetx` | the block at 1.1 GHz on the L | signed off | [release run of 6cd5424](runs/whole_signoff.rst#release-1-0) |
| 1.1 | `idetx_tee` | T bit of the IDE prefix, an ECO on 1.0 | signed off | [release run of e81406f](runs/whole_signoff.rst#release-1-1) |
| 1.2 | `idetx_spare` | the mask database, spare cells and setup recovery on 1.1 | signed off | [release run of cbd1b36](runs/whole_signoff.rst#release-1-2) |
| 1.3 | `idetx_refused` | `STATUS.write_refused` in metal alone on 1.2 | signed off | [release run of 36628eb](runs/whole_signoff.rst#release-1-3) |
| 2.0 | `idetx_fast` | the 1.3 function at 1.2 GHz, laid out again in the L | signed off | [release run of f1b4a50](runs/whole_signoff.rst#release-2-0) |
| 2.1 | `idetx_low_power` | the 1.3 function at 1.1 GHz, laid out again for power and area | signed off | [release run of 0107095](runs/whole_signoff.rst#release-2-1) |
| 3.0 | `idetx_rectangle` | the 2.1 function with four function mends, ID 8'h06, in a 180.36 x 175.23 um rectangle whose east edge abuts the cipher of a second top | signed off | [record run of 6806887](runs/rectangle_layout.rst#layout-with-whole-groups) |

A release run is `make signoff` with the release bars on a clean checkout. The release run of 17b680c rebuilt all seven layouts (1.0 to 2.1 byte for byte as before, 3.0 with its first three mends) and gave SIGNOFF PASS with the release bars for all seven configurations, with all 101 steps passed, bad cases included, in 289 minutes ([record](runs/whole_signoff.rst#release-3-0)). Since then 3.0 has a fourth mend, whole aggregation groups under backlog and a new layout, signed off by `signoff run --record` at 6806887 with its own checks, and no release run has been made of it. Releases 1.0 to 2.1 carry four function defects that 3.0 mends. The [release note](doc/release.rst) has a section on each release.

## Targets and results

Each column holds the figures of one release from the run in its first row, on the layout of that commit (a release run, or `signoff run --record` with the own checks). The release runs rebuilt the layouts of 1.0 to 2.1 byte for byte with the same figures. From 1.2 on, cell counts and areas include the spare and tie cells of the islands (578, and 561 in 3.0). The 3.0 column is the layout with whole groups, built from b20b26f on.

| target | limit | 1.0 | 1.1 | 1.2 | 1.3 | 2.0 | 2.1 | 3.0 | check |
|---|---|---|---|---|---|---|---|---|---|
| run |  | [release 6cd5424](runs/whole_signoff.rst#release-1-0) | [record db521aa](runs/eco_tee.rst) | [record 9635f9d](runs/eco_spare.rst) | [record 6d5d4fd](runs/eco_refused.rst) | [record 3ee2e9c](runs/grade_layout.rst) | [record f645e8a](runs/low_power_layout.rst) | [record 6806887](runs/rectangle_layout.rst#layout-with-whole-groups) |  |
| setup at func SS (ps) | 0 at 909 ps, 833 ps in 2.0; goal +20 in 2.1 and 3.0 | +60.7 | +29.7 | +64.2 | +64.2 | +16.9 | +48.5 | +38.3 | sign-off |
| hold at FF, SS (ps) | 0; goal +10 at FF in 2.1 and 3.0 | +13.5, +47.9 | +13.5, +48.3 | +13.5, +48.5 | +13.5, +48.5 | +18.0, +43.9 | +12.6, +38.0 | +14.7, +35.1 | sign-off |
| ring clock | 5 ns | met | met | met | met | met | met | met | sign-off |
| scan shift setup, hold (ps) | 0 at 10 ns | +264.2, +13.5 | +265.1, +13.5 | +265.1, +13.5 | +265.1, +13.5 | +575.4, +18.0 | +115.4, +12.6 | +118.4, +15.0 | sign-off |
| throughput (beats) | egress beats + MACs - cycles >= 0 | +639 | +639 | +639 | +639 | +639 | +639 | +639 | bench |
| empty-queue latency | 12 cycles | 10 | 10 | 10 | 10 | 10 | 10 | 10 | bench |
| routed cells | 48,000 planned | 61,469 | 61,658 | 62,259 | 62,259 | 62,750 | 59,278 | 55,815 | sign-off |
| SLVT share | at most 32% | 3.6% | 3.6% | 3.6% | 3.6% | 6.1% | 1.9% | 5.3% | `vt-mix` |
| utilization | 52% at RTL freeze | 50.3% | 50.4% | 50.6% | 50.6% | 50.7% | 48.7% | 49.9% of the rectangle | `l-utilization` |
| die area (um2) | at most 43,673; 31,605 in 3.0 | 43,673 | 43,673 | 43,673 | 43,673 | 43,673 | 43,673 | 31,604 (limit 31,605) | sign-off |
| grid tracks on M6, M7 | at most 30% each | 28.7%, 28.2% | 28.7%, 28.2% | 28.7%, 28.2% | 28.7%, 28.2% | 28.0%, 28.4% | 28.0%, 28.4% | 28.7%, 28.8% | `grid-tracks` |
| shapes above M7 | none | none of 775,366 | none of 780,671 | none of 783,252 | none of 783,443 | none of 770,654 | none of 731,275 | none of 695,715 | `gds-layers` |
| shapes outside the outline | none | none | none | none | none | none | none | none | `outline` |
| static drop, worst rail | 3%, 2.6% from 2.0 on | 2.64% at 68.3 mW | 2.64% at 68.3 mW | 2.64% at 68.3 mW | 2.64% at 68.3 mW | 2.58% at 74.0 mW | 2.41% at 65.8 mW | 1.50% at 65.1 mW | sign-off |
| DRC, LVS, routing | no judged marker, LVS pass, no violation | clean | clean | clean | clean | clean | clean | clean | sign-off |
| pin edges | as planned | pass | pass | pass | pass | pass | pass | pass | `pin-edges` |
| coverage of lines, branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | 29, 19 | 30, 19 | 29, 18 | 30, 19 | 29, 18 | sign-off |
| power on the workload at TT (mW) | goal of 2.1 and 3.0: 66.3 | 68.29 | 68.33 | 68.33 | 68.33 | 74.03 | 65.75 | 65.11 | sign-off |
| power on `test=random +seed=1` at TT (mW) | none, recorded beside the workload's, on which synthesis of 2.1 and 3.0 was weighed | not run | not run | not run | 62.17 | not run | 54.31 | 53.68 | `power-groups-random`, [run record](runs/power_random_traffic.rst) |
| cell area (um2) | goal of 2.1 and 3.0: 10,030 | 10,138.9 | 10,161.0 | 10,237.1 | 10,237.1 | 10,254.9 | 9,612.1 | 9,436.5 | sign-off |

Checks in code font are the project's own. The ECO goals, the masks of 1.3 and the spare islands are in the release note.

## Tools

You need the installed `signoff` command, which is the project's sign-off. A level is signed off only when it gives SIGNOFF PASS. Synthesis, placement and routing, simulation and the equivalence check run on the tools that the [tools guide](tools/README.rst) names, with their versions and the step that each runs. You also need OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys and KLayout.

## Test command

The test command is `make ci`, which `.ci/run` calls. It runs 30 landing checks: the stack, six checks on bad inputs and the register file view one after another, then three lanes side by side (coverage, mutants and the benches of 1.1 to 2.1 with the 2.1 flow; the flows of 1.0 and 2.0; the 3.0 bench and flow), each flow to placement with its floorplan check, equivalence and early sign-off. On a clean clone of 6806887 with an empty home folder, all 30 passed in 752 s, against the 20 minutes that CI aims at, while the sign-off of 3.0 on the same commit used the rest of the machine.

## Building

| release | to GDS | views | own checks | bench |
|---|---|---|---|---|
| 1.0 | `make gds` | `make views` | `make own-checks` | `make bench` |
| 1.1 | `make eco` | `make views` | `make own-checks-tee` | `make bench-tee` |
| 1.2 | `make spare` | `make views` | `make own-checks-spare` | `make design-spare` |
| 1.3 | `make refused` | `make views` | `make own-checks-refused` | `make bench-refused` |
| 2.0 | `make fast-gds` | `make fast-views` | `make own-checks-fast` | `make bench-fast` |
| 2.1 | `make low-power-gds` | `make low-power-views` | `make own-checks-low-power` | `make bench-low-power` |
| 3.0 | `make rectangle-gds` | `make rectangle-views` | `make own-checks-rectangle` | `make bench-rectangle` |

`make signoff` rebuilds every release from a clean checkout and runs the sign-off command with the release bars, the own checks, the proofs, the read-back of the views and each check on its bad input, in four lanes side by side with one sign-off at a time (logs in `build/signoff_lanes`). `make model` runs the protocol models outside CI. `make help` and the guides name the other targets. The plan, interface and guides are in `doc/`, and the [table of runs](runs/runs.rst) and run records in `runs/`.

## Open items

- DRC has seen 280 of the 341 windows on the L, LVS traces metal only (the kit has no LVS deck), register file figures are estimates, 61,469 cells were routed against 48,000 planned, and no ATPG has run ([Release 1.0](doc/release.rst#release-1-0)).
- One or two mutants survive in each release ([Release 1.0](doc/release.rst#release-1-0), [Release 1.1](doc/release.rst#release-1-1), [Release 2.0](doc/release.rst#release-2-0), [Release 2.1](doc/release.rst#release-2-1)).
- Sign-off's RTL comparison leaves 1,169 framer registers (1,181 in 1.1) to random cycles, which the project's proofs cover at the outputs. Those proofs give no verdict on a wrong T bit or a wrong clear of `write_refused`, and prove the RTL of 2.0 and 2.1 with its version set back ([Release 1.1](doc/release.rst#release-1-1), [Release 1.3](doc/release.rst#release-1-3), [Release 2.0](doc/release.rst#release-2-0)).
- The spares of 1.2 could absorb about 113 of the 247 cells of a change the size of 1.1, 1.2 reads the ID of 1.1, and the 1.3 patch is written by hand ([Release 1.2](doc/release.rst#release-1-2), [Release 1.3](doc/release.rst#release-1-3)).
- 2.0 passes the static drop with 0.02 points to spare and has no early clock tap for its port registers ([Release 2.0](doc/release.rst#release-2-0)).
- 2.1 has 6,913 hold buffers against 4,686 in 1.0, and 0.55 mW to spare on its power goal ([Release 2.1](doc/release.rst#release-2-1)).
- Releases 1.0 to 2.1 carry four function defects that 3.0 mends: a disable lost behind an open group when another write of the stream follows, a group that waits for the framer and can then wait for credit after an `fc_init`, a data credit that wraps when the pick after an `fc_init` costs more than its limit, and `tl_ready` high at the first edge of a core reset ([Release 1.0](doc/release.rst#release-1-0)).
- In 3.0 a counter load written between a disable and an enable can be ignored behind a group that stays open, as in 1.0 to 2.1, because `STATUS.busy` does not cover that wait. Its global route keeps an overflow of 1 track at a register file pin column. No run of the bench reaches the disable mend behind an open group, so its mutant survives. No release run has been made of the current 3.0 layout ([Release 3.0](doc/release.rst#release-3-0)).
