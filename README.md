# IDETX

IDETX is the IDE transmit TLP engine of a PCIe Gen5 x16 root port. It takes TLPs from the transaction layer on a 512-bit valid/ready interface, stages them in 22 SRAM macros by selective IDE stream and sub-stream, picks them under PCIe ordering rules and link credits, and hands them to the AES-GCM cipher partition as IDE TLPs with an IDE prefix, a PCRC and a reserved MAC slot. It is one hardened level, `idetx`, built for ASAP7 with M8 and M9 removed, at 1.1 GHz, on an L-shaped outline whose northeast quarter holds the cipher, in a 1.2 GHz grade, `idetx_fast`, laid out anew in the same outline and on the same pins, and as `idetx_low_power`, the 1.1 GHz product laid out again for lower power and cell area.

![Routed layout](doc/layout.png)

The picture is the routed design at 4 streams (layout of commit 16339fa), drawn by `make pictures`. Cells are coloured by unit, and the 22 register files are outlined: payload banks at the southwest corner, posted and non-posted header queues on the north edge and the completion header queue on the south edge. The pins stand on their edges by interface, and the notch for the cipher partition is at the northeast.

## Status

There are six releases. Releases 1.0 to 1.3 are products at 1.1 GHz, release 2.0 is the 1.2 GHz grade, and release 2.1 is the 1.1 GHz product laid out again for lower power and area.

- **Release 1.0**, commit 6cd5424, is **signed off**. `make signoff` from a clean checkout of 6cd5424 gave SIGNOFF PASS under the release bars, with every own check, the equivalence of the routed netlist, the read-back of the views and every bad case passing (run record "Whole sign-off from a clean checkout", section Release 1.0, excerpt `runs/excerpts/signoff_6cd5424.txt`). RTL is frozen at commit 6db72fb with the side of the L fixed at S = 208.98 um, and the layout is the one first built at commit 16339fa.
- **Release 1.1** sends the T bit of the IDE prefix from the new stream setting `tee` and reads ID version 8'h02. It is an ECO on the routed 1.0 database (`make eco`, the ECO guide `doc/eco.rst`), with the RTL and testbench changes as patches in `eco/tee` and its own sign-off configuration, `signoff/idetx_tee.toml`. It is **signed off** at commit e81406f: `make signoff` from a clean checkout of e81406f gave SIGNOFF PASS under the release bars for `signoff/idetx.toml` and `signoff/idetx_tee.toml`, with every own check, both equivalence proofs, the read-back of both sets of views and every bad case passing (run record "Whole sign-off from a clean checkout", section Release 1.1, excerpt `runs/excerpts/signoff_e81406f.txt`).
- **Release 1.2** is the database for masks: the 1.1 function with 544 spare cells and 34 tie cells in 34 islands for metal-only changes, and the setup margin of 1.0 taken back (`make spare`, the ECO guide, sections Release 1.2 spare cells and Release 1.2 setup recovery; `signoff/idetx_spare.toml`). It is **signed off** at commit cbd1b36: `make signoff` from a clean checkout of cbd1b36 rebuilt 1.0 and 1.1 byte for byte, made the 1.2 stage, and gave SIGNOFF PASS under the release bars for all three configurations, with the run records compared, every own check of the three layouts (`spare-islands` included), the three equivalence proofs, the read-back of the three sets of views and all sixteen bad cases passing (run record "Whole sign-off from a clean checkout", section Release 1.2, excerpt `runs/excerpts/signoff_cbd1b36.txt`). The layouts of 1.0, 1.1 and 1.2 are unchanged since then, and the release run of 1.3 below rebuilt them byte for byte.
- **Release 1.3** adds `STATUS.write_refused`, set by every ring write answered with status 3, and reads ID version 8'h03. It is a metal-only change on the routed 1.2 database made from 14 of its spares, with no cell added, removed, resized or moved and no layer below V1 changed (`make refused`, the ECO guide, section Release 1.3 metal-only change; `signoff/idetx_refused.toml`). It is **signed off** at commit 36628eb: `make signoff` from a clean checkout of 36628eb rebuilt 1.0, 1.1 and 1.2 byte for byte, made the 1.3 change, and gave SIGNOFF PASS under the release bars for all four configurations, with the run records compared, every own check of the four layouts (`spare-islands` with the used list and `masks` included), the four equivalence proofs, the read-back of the four sets of views and all 21 bad cases passing (run record "Whole sign-off from a clean checkout", section Release 1.3, excerpt `runs/excerpts/signoff_36628eb.txt`; the change itself in `runs/eco_refused.rst`). The twelve masks to cut are M2 to M7 and V1 to V6, and no layer below V1 changes. Later commits add the records of that run and correct documents only.

- **Release 2.0** is the 1.3 function at 1.2 GHz (833 ps) and reads ID version 8'h04. It is a new layout from its own synthesis in the same L, with every signal pin and supply feed point of 1.0 (`make fast-gds`, the plan, section Release 2.0, the 1.2 GHz grade; `signoff/idetx_fast.toml`; run record `runs/grade_layout.rst`, picture `runs/grade_layout.png`). On the layout of 3ee2e9c, `signoff run signoff/idetx_fast.toml --record` gave **SIGNOFF PASS** with the grade's limits (drop at most 2.6% per rail), and its own checks, both netlist proofs, the proof of its RTL against the 1.3 RTL and the read-back of its views against 1.0's abstract pass. `make signoff` from a clean checkout of f1b4a50, which builds the grade first and then 1.0 to 1.3, gave **SIGNOFF PASS under the release bars for all five configurations**, with every run record compared (20 of 20 figures each), the grade's DEF byte for byte that of 3ee2e9c and the 1.0 to 1.3 DEFs byte for byte those of the 1.3 release run, the own checks of the five layouts (11, 9, 9, 10, 11) and the six proofs passing (run record "Whole sign-off from a clean checkout", section Release 2.0, excerpt `runs/excerpts/signoff_f1b4a50.txt`). The run took 165 minutes and rejected 24 of its 25 bad cases; the grade's spare-island case was rejected by the check but missed its expected line, which commit 622d01d corrected, after which `make own-checks-fast-bad` passed 11 of 11.

- **Release 2.1** is the 1.3 function at 1.1 GHz, laid out again from its own synthesis, and reads ID version 8'h05. Synthesis weighs power on the bench's workload at the ports and puts clock gates on the register groups that it leaves idle, hold repair takes delay cells, and the write-mask ties of the register files are shared (`make low-power-gds`, the plan, section Release 2.1, power and area recovery at 1.1 GHz; `signoff/idetx_low_power.toml`; run record `runs/low_power_layout.rst`, picture `runs/low_power_layout.png`). On the layout of f645e8a, `signoff run signoff/idetx_low_power.toml --record` gave **SIGNOFF PASS** with every goal met: 65.75 mW against 66.3 mW, 9,612.1 um2 of cells against 10,030 um2, setup +48.5 ps and hold +12.6 ps against +20 and +10 ps (excerpt `runs/excerpts/signoff_low_power_f645e8a.txt`). Its own checks pass 11 of 11, the placed and routed netlists and its RTL (version set back) are proved equal to the RTL and to the 1.3 RTL, and its views read back against 1.0's abstract. `make signoff` from a clean checkout of 0107095 gave **SIGNOFF PASS under the release bars for all six configurations**, with every run record compared (20 of 20 figures each), the 2.1 DEF byte for byte that of f645e8a and the 1.0 to 2.0 DEFs byte for byte those of the 2.0 release run, the own checks of the six layouts (11, 11, 9, 9, 10, 11), the eight proofs, the read-back of six sets of views and all 31 bad cases passing; it took 225 minutes and exited 0 (run record "Whole sign-off from a clean checkout", section Release 2.1). Commits after 0107095 change documents and records only. `make ci` passed 23 of 23 steps in 16 minutes 13 seconds on a clean clone of aa82f93 with an empty HOME.

The release note, `doc/release.rst`, lists the deliverables of each release and what stays open. The 1.0 figures come from the release run of 6cd5424, the 1.1 figures from the `--record` run on the 1.1 layout of db521aa, the 1.2 figures from the `--record` run on the 1.2 layout of 9635f9d and its own checks, and the 1.3 figures from the `--record` run on the 1.3 layout of 6d5d4fd and its own checks. The 2.0 figures come from the `--record` run on the 2.0 layout of 3ee2e9c, its own checks and its run record, and the 2.1 figures from the `--record` run on the 2.1 layout of f645e8a and its own checks; their limits differ where the table says so. The release runs of cbd1b36 and 36628eb rebuilt the layouts byte for byte and gave the same figures. Spare and tie cells are counted apart from the function's cells.

| target | limit | 1.0 measured | 1.1 measured | 1.2 measured | 1.3 measured | 2.0 measured (833 ps) | 2.1 measured | run |
|---|---|---|---|---|---|---|---|---|
| core clock at SS, setup | 909 ps; 833 ps for 2.0; 2.1 goal +20 ps | +60.7 ps | +29.7 ps | +64.2 ps | +64.2 ps | +16.9 ps | +48.5 ps | 1.0 release run; 1.1, 1.2, 1.3, 2.0 and 2.1 runs with --record |
| hold at SS and FF | 0 ps; 2.1 goal +10 ps at FF | +13.5 ps (FF), +47.9 ps (SS) | +13.5 ps (FF), +48.3 ps (SS) | +13.5 ps (FF), +48.5 ps (SS) | +13.5 ps (FF), +48.5 ps (SS) | +18.0 ps (FF), +43.9 ps (SS) | +12.6 ps (FF), +38.0 ps (SS) | same |
| ring clock | 5 ns | met (within the setup figure above) | met | met | met, +1690.6 ps setup at SS by the project's timer | met | met | same |
| scan shift at 100 MHz | 10 ns | setup +264.2 ps, hold +13.5 ps | setup +265.1 ps, hold +13.5 ps | setup +265.1 ps, hold +13.5 ps | setup +265.1 ps, hold +13.5 ps | setup +575.4 ps, hold +18.0 ps (`rst_n` bound to the shift period) | setup +115.4 ps, hold +12.6 ps | same |
| throughput | egress beats + MACs >= window cycles | 3002 + 639 - 3002 = +639 beats | +639 beats | +639 beats | +639 beats | +639 beats | +639 beats | bench check |
| empty-queue latency | 12 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | bench check |
| placed cells | 48,000 planned | 61,469 routed, 48,755 synthesized cells without buffers and ties (gap reported in the plan) | 61,658 routed (247 added, 58 removed by the ECO) | 61,681 function cells (23 buffers added) and 578 spare and tie cells, 62,259 routed | 62,259 routed, of which 14 spares now in use | 62,750 routed, 578 of them spare and tie cells; 49,817 synthesized | 59,278 routed, 578 of them spare and tie cells; 45,632 synthesized | sign-off |
| SLVT share | at most 32% | 3.6% | 3.6% of 61,658 cells | 3.6% of 62,259 cells | 3.6% of 62,259 cells | 6.1% of 62,750 cells | 1.9% of 59,278 cells | own check vt-mix |
| utilization of the L | 52% at RTL freeze | 50.3% routed, at S = 208.98 um | 50.4% routed | 50.6% routed | 50.6% routed | 50.7% routed | 48.7% routed | own check l-utilization |
| die area | at most 43,673 um2 | 43,673 um2 | 43,673 um2 | 43,673 um2 | 43,673 um2 | 43,673 um2 | 43,673 um2 | sign-off |
| grid tracks on M6 and M7 | at most 30% each | 28.7% and 28.2% | 28.7% and 28.2% | 28.7% and 28.2% | 28.7% and 28.2% | 28.0% and 28.4% | 28.0% and 28.4% | own check grid-tracks |
| shapes above M7 | none | none of 775,366 shapes | none of 780,671 shapes | none of 783,252 shapes | none of 783,443 shapes | none of 770,654 shapes | none of 731,275 shapes | own check gds-layers |
| shapes outside the L | none | none | none | none | none | none | none | own check outline |
| static IR drop | 3% per rail; 2.6% for 2.0 and 2.1 | 2.64% worst rail (18.5 mV) at 68.3 mW | 2.64% worst rail (18.5 mV) at 68.3 mW | 2.64% worst rail (18.5 mV) at 68.3 mW | 2.64% worst rail (18.5 mV) at 68.3 mW | 2.58% worst rail (18.1 mV, VSS), 2.36% VDD, at 74.0 mW | 2.41% worst rail (16.8 mV, VSS), 2.14% VDD (15.0 mV), at 65.8 mW; with the top's 26 mOhm 19.24 mV of 21 mV | sign-off ir check |
| DRC, LVS | clean | 0 judged markers, LVS pass | 0 judged markers, LVS pass | 0 judged markers, LVS pass | 0 judged markers, LVS pass | 0 judged markers, LVS pass | 0 judged markers, LVS pass | sign-off |
| routing | clean | 0 violations, opens or shorts | 0 violations, opens or shorts | 0 violations, opens or shorts | 0 violations, opens or shorts | 0 violations, opens or shorts | 0 violations, opens or shorts | sign-off |
| pin edges | as the plan | pass | pass | pass | pass | pass, every signal pin and feed point of 1.0 | pass, every signal pin and feed point of 1.0 | own check pin-edges |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 19 of 20 caught | 29 of 30 and 19 of 20 caught | 29 of 30 and 19 of 20 caught | 30 of 30 and 19 of 20 caught | 29 of 30 and 18 of 20 caught | 30 of 30 and 19 of 20 caught | sign-off |
| power on the bench's workload at TT | 2.1: at most 66.3 mW | 68.29 mW | 68.33 mW | 68.33 mW | 68.33 mW | 74.03 mW | 65.75 mW | sign-off power; a goal of 2.1 |
| power on `test=random +seed=1` at TT | none; recorded beside the workload's | not run | not run | not run | 62.17 mW | not run | 54.31 mW | `make power-groups-random` on the release run's layouts |
| standard cell area | 2.1: at most 10,030 um2 with the spares | 10,138.9 um2 | 10,161.0 um2 | 10,237.1 um2 with spares | 10,237.1 um2 with spares | 10,254.9 um2 with spares | 9,612.1 um2 with spares | sign-off cell area; a goal of 2.1 |
| ECO bounds | 1.1: added at most 250, removed at most 60, none resized or moved, nets rerouted at most 1,000; 1.2: added at most 630, removed 0, resized and moved at most 224, nets rerouted at most 500; 1.3: none added, removed, resized or moved, nets rerouted at most 90 | | 247, 58, 0, 0, 648 | 601, 0, 14, 0, 313 | 0, 0, 0, 0, 30 |  |  | sign-off frozen and goals |
| 1.2 setup recovery | at least the 1.0 setup slack at func SS; hold at FF at least 1.1's | | | +64.2 ps against +60.7 ps; +13.5 ps |  |  |  | sign-off goals |
| 1.3 masks | no layer below V1 changes | | | | M2 to M7 and V1 to V6 differ, no cell moved, none below V1 | all masks new | all masks new | own check masks |
| 1.2 spares | the plan's 34 islands, inputs tied, outputs open; in 1.3 the used ones connected as listed; in 2.0 the same mix and pitch on its own placement | | | 34 islands, 544 spares and 34 tie cells as planned | 14 used as listed, 530 tied with open outputs | 34 islands on its own placement, 544 spares and 34 tie cells as planned | 34 islands on its own placement, 544 spares and 34 tie cells as planned | own check spare-islands |

The worst paths, with the change that each would need at a 5% faster clock, are in the run record "Worst paths".

## Using it

You need the installed `signoff` command, which is the project's sign-off, and the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.

| command | what it does |
|---|---|---|
| `make ci` | the checks of every landing; this is the test command |
| `make bench` | sign-off's design and bench checks on the 1.0 RTL; `make bench-tee` on the patched 1.1 sources, `make bench-refused` on those of 1.3 |
| `make sim TEST=workload` | one testbench run in the simulator; `SIM_DESIGN=eco/tee/design.json` runs the 1.1 bench, `SIM_DESIGN=eco/refused/design.json` the 1.3 bench |
| `make place` | synthesis and the flow through placement on the seven-layer stack |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make gds` | the flow through the clock tree and routing to GDS (release 1.0) |
| `make eco` | release 1.1: the patched sources, their synthesis and the ECO on the routed 1.0 database, to GDS in `build/eco/tee/flow/results` |
| `make spare` | release 1.2: setup recovery and spare islands on the routed 1.1 database, to GDS in `build/eco/spare/flow/results`; `make spare-plan` writes the islands of the plan |
| `make refused` | release 1.3: the patch logic proved and placed on the spares, pins moved and routes redone on the routed 1.2 database, to GDS in `build/eco/refused/flow/results`; `make refused-used` writes the list of used spares, `make masks` lists the masks to cut |
| `make fast-gds` | release 2.0: the grade's sources (`make fast-sources`), synthesis and flow at 833 ps to GDS in `build/fast/flow/results`; `fast-place`, `fast-route` and `fast-final` stop earlier, `make bench-fast` runs sign-off's bench on its RTL, `make grade-timing` times the 1.3 layout at 833 ps |
| `make low-power-gds` | release 2.1: the sources (`make low-power-sources`), the workload dump (`make low-power-activity`), synthesis weighed by it and the flow to GDS in `build/low_power/flow/results`; `low-power-place` stops earlier, `make bench-low-power` runs sign-off's bench on its RTL, `make power-groups POWER_RELEASE=1.3` or `2.1` splits a layout's power by group, and `make power-groups-random` does the same on the routed netlist's activity in `test=random +seed=1` |
| `make views` | the hand-off views of 1.0 in `build/views`, of 1.1 in `build/eco/tee/views`, of 1.2 in `build/eco/spare/views` and of 1.3 in `build/eco/refused/views`: abstract, netlists, timing models, SPEF, GDS and constraints; `make fast-views` writes those of 2.0 in `build/fast/views`, `make low-power-views` those of 2.1 in `build/low_power/views` |
| `make worst-paths` | the worst setup and hold paths of the final layout in `build/worst_paths`; `BUILD=folder` times another build |
| `make pictures` | `doc/layout.png` and `runs/routing_density.png` from the final layout; `BUILD=folder` draws another build |
| `make check-views` | the read-back of the hand-off views of every release, as an integrator reads them; the abstracts of 1.1, 1.2 and 1.3 are compared with 1.0's, and `make check-views-fast` and `make check-views-low-power` compare those of 2.0 and 2.1 in signal pins, outline and feed points |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure; `make own-checks-tee` on the 1.1 layout, `make own-checks-spare` on the 1.2 layout with the spare islands, `make own-checks-refused` on the 1.3 layout with the used spares and the masks, `make own-checks-fast` and `make own-checks-low-power` on the 2.0 and 2.1 layouts with their spare islands and the top's share of the drop |
| `make signoff` | every result of the six releases from a clean checkout to GDS, 2.0 and 2.1 first, then for each the sign-off with the release bars, the own checks and the routed netlist's equivalence, the proofs of the 2.0 and 2.1 RTL, the power of 1.3 and 2.1 by group on the workload and on `test=random +seed=1`, the clock slack of 1.2, 1.3, 2.0 and 2.1, the views of all six and their read-back, and each of the project's checks on its bad input |
| `make clock-slack` | the worst setup and hold of each clock at each corner and mode of 1.2, 1.3, 2.0 and 2.1, on the parasitics of their sign-off runs |
| `make hold-buffers` | the hold buffers of the final layout by class |
| `make integration-figures` | clock insertion, skew and port loads at SS, TT and FF for the integration notes |
| `make model` | the Murphi protocol models (outside CI) |

The test command is `make ci`.

## Documents

- `doc/plan.rst`: the plan, with clocking, resets, pipeline, floorplan and budgets.
- `doc/interface.rst`: ports, registers and every rule seen from outside.
- `doc/units.rst`: module boundaries.
- `doc/design_review.rst`: the review findings and the test for each.
- `doc/testbench.rst`: the testbench, its runs and what it does not check.
- `doc/integration.rst`: placing, connecting, clocking and powering idetx at the top.
- `doc/release.rst`: releases 1.0 to 2.1, their deliverables, the masks of 1.3, the procedure of a metal-only change, and what is closed and open.
- `doc/eco.rst`: how release 1.1 is made as an ECO on the 1.0 layout, the spare plan and setup recovery of release 1.2, and the metal-only change of release 1.3.
- `doc/protocol_model.rst`: the protocol models and their counterexample cases.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something; `runs/eco_tee.rst` records the ECO of release 1.1, `runs/eco_spare.rst` the stage of release 1.2, `runs/eco_refused.rst` the metal-only change of release 1.3, `runs/grade_at_833.rst` the 1.3 layout timed at 833 ps, `runs/grade_layout.rst` the layout of release 2.0 `runs/low_power_layout.rst` the layout of release 2.1 with its trials, and `runs/power_random_traffic.rst` the power of 1.3 and 2.1 by group on `test=random +seed=1` beside the workload's.
- `flow/README.rst`, `tools/README.rst`, `constraints/README.rst`: the flow, the tools and the constraints.
- `stack/README.rst`: the set-up script of the seven-layer stack and its check.

## Open items

- Two mutants survive: the counters' top flag after a core reset and the data flag of later beats, which no legal traffic reaches (see the testbench guide). The scoreboard judges group closes under finite credit only in directed cases, and the reset sweeps cross one register write at a time with `test_mode` low.
- DRC runs on 89 of the die's 441 windows of 10 um a run, drawn by the sign-off command. The release run and 21 more draws on the same layout (`--only drc --seed 2` to `--seed 22`, on the build of 6446c0e) covered 280 of the 341 windows that touch the L (`scripts/drc_windows.py` on the window files of those runs), and each draw passed with no judged marker. The 61 windows never drawn lie along the die's edges and over the register files, and the deck has not checked them.
- LVS traces the GDS's metal and vias to every cell pin and finds no open or short, but extracts no device, because the kit has no LVS deck.
- Sign-off's comparison of the final netlist with the RTL leaves 1,169 of its 43,911 compare points to 20,000 random cycles in 1.0, and 1,181 of 43,980 in 1.1. All are framer registers: in 1.0, 507 of the skid buffer, 502 of the egress register, 128 of `align_fold` and 32 of the PCRC state; in 1.1, 512, 509, 128 and 32. The equivalence proof that `make signoff` runs on the routed netlist, and the landing checks on the placed netlist, compare every output except `scan_out` and every register file pin of the netlist with the RTL from reset, with registers not paired one to one, and cover the behaviour of those registers at the outputs. Both proofs hold `scan_en` at 0.
- Paths through the register files, power and IR drop rest on the kit's typical-only register file view, derated by 10%, so they are estimates.
- The landing checks (`make ci`, 23 steps with coverage and mutants of 1.0, the benches of 1.1, 1.3, 2.0 and 2.1, the lock and design of 1.2, and the flows of 2.0 and 2.1 to placement with their floorplan checks, equivalence and early sign-off) took 973 s on a clean clone of aa82f93 with an empty home folder, against the 20 minutes they aim at.
- The placed size is 61,469 cells at 4 streams against 48,000 planned; the classifier and the framer are over their estimates (see the plan, section Size).
- The scan chains are stitched and shifted, but no ATPG has been run and no pattern set is delivered.
- Release 1.1: the setup margin at SS fell from +60.7 ps to +29.7 ps. The worst path ends at `align_fold[33]` through five XOR stages that the patch copied from the resynthesized fold, and no setup repair ran on the new cells (run record "ECO of release 1.1"). Release 1.2 takes the margin back to +64.2 ps.
- Release 1.1: a mutant that resets the core's copy of `tee` to 1 survives every run, since no legal sequence sends a TLP of a stream between a core reset and the resent `STREAM_CFG` (testbench guide, section Not checked in release 1.1). The project's proof of the routed 1.1 netlist fails as it should on a 1.1 netlist with an inverted `cph_valid` buffer (NOT-EQUIVALENT in 99 s, `make equivalence-final-tee-bad`), but a T bit register that takes the P bit's next state, which differs only after a ring write has reached the core, got no verdict: a run with a 30-minute budget ended after 20 minutes with no verdict and no trace that tells the netlist from the RTL (`make equivalence-tee-t-bit`, outside `make signoff`).
- Release 1.2: the spares could absorb about 113 of the 247 cells of a change the size of 1.1, most of a framer change but little of one in the ring node or the arbiter, which have four and two islands near them (the ECO guide, section What the spares can absorb). Release 1.3 used 14 of the ring node's.
- Release 1.2: the slowest 1.0 nets that get twice the spacing are chosen on the project's timer and kept where the trial route did not grow, while the 0.4 ps that coupling took from the 1.0 worst path in 1.1 was seen only by sign-off's timing.
- Release 1.2: software cannot tell it from 1.1, because `ID` reads version 8'h02 in both. Release 1.3 reads 8'h03.
- Release 1.3: the patch logic is written by hand and proved by `eco/patch.py`, which does not derive it: the resynthesized cones mapped onto 101 spare gates where 13 serve.
- Release 1.3: the project's proof reads the used spare flop under its register's name, because under the spare's name it had no answer in 35 minutes. Its bad case moves the spare inverter ahead of bit 0 of the answer to bit 1's net and is rejected. The case that moves the clear to data bit 3 (`make equivalence-refused-clear-probe`, outside `make signoff`) differs only after a refused write and a `STATUS` write, and it ended without a verdict after 2,294 s and with no trace.
- Release 2.0: the static drop passes 2.6% on VSS with 0.02 points to spare (18.1 mV), short of the 2.4% that the plan's second reading asked for. M6 and M7 have no tracks left under 30%, their straps may be at most 0.64 um wide, and wider M5 straps are cut short at the south pins (run record "Release 2.0 layout").
- Release 2.0: the early clock tap for the port registers, meant to cut their hold buffers, is not made. Three kinds of tap each took more buffers after input ports, not fewer. The grade has 4,348 hold buffers against 4,686 in 1.0, but 2,085 after input ports against 1,880.
- Release 2.0: in shift mode `rst_n` is bounded to one shift period (10 ns), where 1.x kept the functional 909 ps, because at 833 ps its path through the reset synchronizer's test bypass missed the functional period by 19 ps.
- Release 2.0: a mutant that loads a stream key while that stream's group is open survives (`active_load` stuck at 1 for `g_stream[3].active_key_q`); the testbench defines the grade's function and is not changed for it. The split PCRC fold of the plan is not in the RTL, because its proof against the 1.3 RTL gave no verdict, and the proof of the grade's RTL compares a copy with the version set back, because with version 8'h04 it gave no verdict in 1,200 s.
- Release 2.1: 6,913 hold buffers against 4,686 in 1.0, all of them delay cells (0.97 mW against 1.43). The 23.4 ps hold margin that the record asks for lies just above the own slack of most scan links on one leaf net, and the gated branches added buffers between flops.
- Release 2.1: the power goal has 0.55 mW to spare. Trials with other clock gates or synthesis weights drew up to 2.2 mW more, mostly in the clock trees; the settings of the best trial rebuild it byte for byte. The recovery stage after global routing changed no cell, and power-priced placement gained nothing (run record "Release 2.1 layout").
- Release 2.1: a control mutant survives (`u_classify.packet_has_data` stuck at 1 in the logic of `beat_has_data`, as drawn for its RTL), and the proof of its RTL compares a copy with the version set back, as for 2.0. The plan's lever figures came from trial layouts made before the plan was written and read.
- Release 1.3: the testbench cannot see `write_refused` set at the edge that samples `ring_rst_n` low, which the next edge clears, and its random runs never refuse a write (testbench guide and release note, section Release 1.3).
