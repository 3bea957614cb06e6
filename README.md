# IDETX

IDETX is the IDE transmit TLP engine of a PCIe Gen5 x16 root port. It takes TLPs from the transaction layer on a 512-bit valid/ready interface, stages them in 22 SRAM macros by selective IDE stream and sub-stream, picks them under PCIe ordering rules and link credits, and hands them to the AES-GCM cipher partition as IDE TLPs with an IDE prefix, a PCRC and a reserved MAC slot. It is one hardened level, `idetx`, built for ASAP7 with M8 and M9 removed, at 1.1 GHz, on an L-shaped outline whose northeast quarter holds the cipher.

![Routed layout](doc/layout.png)

The picture is the routed design at 4 streams (layout of commit 16339fa), drawn by `make pictures`. Cells are coloured by unit, and the 22 register files are outlined: payload banks at the southwest corner, posted and non-posted header queues on the north edge and the completion header queue on the south edge. The pins stand on their edges by interface, and the notch for the cipher partition is at the northeast.

## Status

This is **release 1.0**, commit 6cd5424, and it is **signed off**. `make signoff` from a clean checkout of 6cd5424 rebuilt the design to GDS, the sign-off command gave SIGNOFF PASS under the release bars over every check in both modes at SS, TT and FF with the locked limits and the run record compared, and the project's nine own checks, the equivalence of the routed netlist with the RTL and the read-back of the hand-off views passed, and each of the project's checks rejected its bad input (run record "Whole sign-off from a clean checkout", section Release 1.0, excerpt `runs/excerpts/signoff_6cd5424.txt`). Later commits add only the records of that run. RTL is frozen at commit 6db72fb, with the side of the L fixed at S = 208.98 um (see the plan, section RTL freeze). The layout is the one first built at commit 16339fa: scan chains in clock tree order, register files clocked three levels up the tree, and every shape inside the L. The release note, `doc/release.rst`, lists the deliverables and what stays open. The figures below come from the release run.

| target | limit | measured | worst endpoint | run |
|---|---|---|---|---|
| core clock at SS, setup | 909 ps | +60.7 ps | enable of the stream 1 configuration clock gate in `u_arbiter`, from a head length register of `u_classify` | release run, 6cd5424 |
| hold at SS and FF | 0 ps | +13.5 ps (FF), +47.9 ps (SS) | FF: write data of register file `u_bank_nc_4`; SS: `tl_valid` into `u_classify.in_valid` | release run, 6cd5424 |
| ring clock | 5 ns | met (within the setup figure above) | | release run, 6cd5424 |
| scan shift at 100 MHz | 10 ns | setup +264.2 ps, hold +13.5 ps | setup: `rst_n` into `u_framer.pay_read`; hold as in func | release run, 6cd5424 |
| throughput | egress beats + MACs >= window cycles | 3002 + 639 - 3002 = +639 beats | | release run, bench check, 6cd5424 |
| empty-queue latency | 12 cycles | 10 cycles | | release run, bench check, 6cd5424 |
| placed cells | 48,000 planned | 61,469 routed, of which 48,755 synthesized cells without buffers and ties (gap reported in the plan) | | release run, 6cd5424 |
| SLVT share | at most 32% | 3.6% of 61,469 cells | | release run, own check vt-mix, 6cd5424 |
| utilization of the L | 52% at RTL freeze | 50.3% routed, with hold buffers, at S = 208.98 um | | release run, own check l-utilization, 6cd5424 |
| die area | at most 43,673 um2 | 43,673 um2 (208.98 x 208.98 um) | | release run, 6cd5424 |
| grid tracks on M6 and M7 | at most 30% each | 28.7% and 28.2% | | release run, own check grid-tracks, 6cd5424 |
| shapes above M7 | none | none of 775,366 shapes in the GDS | | release run, own check gds-layers, 6cd5424 |
| shapes outside the L | none | none | | release run, own check outline, 6cd5424 |
| static IR drop | 3% per rail | 2.64% worst rail (18.5 mV) at 68.3 mW | | release run, sign-off ir check, 6cd5424 |
| DRC, LVS | clean | 0 judged markers, LVS pass | | release run, 6cd5424 |
| routing | clean | 0 router violations, 0 opens, 0 shorts | | release run, 6cd5424 |
| pin edges | as the plan | pass | | release run, own check pin-edges, 6cd5424 |
| coverage | 90% of lines and branches | 100% and 100% | | release run, 6cd5424 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 19 of 20 caught | | release run, 6cd5424 |

The worst paths, with the change that each would need at a 5% faster clock, are in the run record "Worst paths".

## Using it

You need the installed `signoff` command, which is the project's sign-off, and the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and KLayout.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing; this is the test command |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make sim TEST=workload` | one testbench run in the simulator |
| `make place` | synthesis and the flow through placement on the seven-layer stack |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make gds` | the flow through the clock tree and routing to GDS |
| `make views` | the hand-off views in `build/views`: abstract, netlists, timing models, SPEF, GDS and constraints |
| `make worst-paths` | the worst setup and hold paths of the final layout in `build/worst_paths`; `BUILD=folder` times another build |
| `make pictures` | `doc/layout.png` and `runs/routing_density.png` from the final layout; `BUILD=folder` draws another build |
| `make check-views` | the read-back of the hand-off views, as an integrator reads them |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure |
| `make signoff` | every result from a clean checkout to GDS, then sign-off with the release bars, the own checks, the routed netlist's equivalence, the views and their read-back, and each of the project's checks on its bad input |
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
- `doc/release.rst`: release 1.0, its deliverables, and what is closed and open.
- `doc/protocol_model.rst`: the protocol models and their counterexample cases.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
- `flow/README.rst`, `tools/README.rst`, `constraints/README.rst`: the flow, the tools and the constraints.
- `stack/README.rst`: the set-up script of the seven-layer stack and its check.

## Open items

- Two mutants survive: the counters' top flag after a core reset and the data flag of later beats, which no legal traffic reaches (see the testbench guide). The scoreboard judges group closes under finite credit only in directed cases, and the reset sweeps cross one register write at a time with `test_mode` low.
- DRC runs on 89 of the die's 441 windows of 10 um a run, drawn by the sign-off command. The release run and 21 more draws on the same layout (`--only drc --seed 2` to `--seed 22`, on the build of 6446c0e) covered 280 of the 341 windows that touch the L (`scripts/drc_windows.py` on the window files of those runs), and each draw passed with no judged marker. The 61 windows never drawn lie along the die's edges and over the register files, and the deck has not checked them.
- LVS traces the GDS's metal and vias to every cell pin and finds no open or short, but extracts no device, because the kit has no LVS deck.
- Sign-off's comparison of the final netlist with the RTL leaves 1,169 of its 43,911 compare points to 20,000 random cycles. All are framer registers: 507 of the skid buffer, 502 of the egress register, 128 of `align_fold` and 32 of the PCRC state (release run). The equivalence proof that `make signoff` runs on the routed netlist, and the landing checks on the placed netlist, compare every output except `scan_out` and every register file pin of the netlist with the RTL from reset, with registers not paired one to one, and cover the behaviour of those registers at the outputs. Both proofs hold `scan_en` at 0.
- Paths through the register files, power and IR drop rest on the kit's typical-only register file view, derated by 10%, so they are estimates.
- The landing checks (`make ci`, ten steps with coverage and mutants) took 302 s on a clean clone of f4a8a74 with an empty home folder, against the 20 minutes they aim at.
- The placed size is 61,469 cells at 4 streams against 48,000 planned; the classifier and the framer are over their estimates (see the plan, section Size).
- The scan chains are stitched and shifted, but no ATPG has been run and no pattern set is delivered.
