# IDETX

IDETX is the IDE transmit TLP engine of a PCIe Gen5 x16 root port. It takes TLPs from the transaction layer on a 512-bit valid/ready interface, stages them in 22 SRAM macros by selective IDE stream and sub-stream, picks them under PCIe ordering rules and link credits, and hands them to the AES-GCM cipher partition as IDE TLPs with an IDE prefix, a PCRC and a reserved MAC slot. It is one hardened level, `idetx`, built for ASAP7 with M8 and M9 removed, at 1.1 GHz, on an L-shaped outline whose northeast quarter holds the cipher.

![Routed layout](doc/layout.png)

The picture is the routed design at 4 streams (layout of commit 8ed00a6): payload macros at the southwest corner, posted and non-posted header queues on the north edge, the completion header queue on the south edge, and the notch for the cipher partition at the northeast.

## Status

The design is **not signed off**. It has been routed to GDS on the seven-layer stack. Sign-off's logic, timing, layout and deck groups ran once on the first routed layout (run record "First sign-off of the routed design"), where crossings and IR drop failed. The layout of commit 8ed00a6 passes sign-off's timing, electrical, placement, grid, macro, routing, power and drop checks (run record "Pin access, static drop and the final floorplan check"); crossings, DRC and LVS have not been run on it, nor has a whole sign-off run. Every figure below names its run.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 909 ps | +30.5 ps | sign-off slack check, pin access and drop, 8ed00a6 |
| hold at SS and FF | 0 ps | +2.0 ps (FF) | sign-off slack check, pin access and drop, 8ed00a6 |
| ring clock | 5 ns | met (within the setup figure above) | partial sign-off, commit 7540bff |
| scan shift at 100 MHz | 10 ns | setup +180.9 ps, hold +11.6 ps | partial sign-off, commit 7540bff |
| throughput | egress beats + MACs >= window cycles | 3002 + 639 - 3002 = +639 beats | bench `test=workload`, commit f98c44d |
| empty-queue latency | 12 cycles | 10 cycles | bench `test=latency`, commit f98c44d |
| placed cells | 48,000 planned | 55,914 before the clock tree, 63,687 routed (gap reported in the plan) | timing fix, commit e74c5be; partial sign-off, 7540bff |
| SLVT share | at most 32% | 2.2% of 63,687 routed cells | own check vt-mix, commit 7540bff |
| utilization of the L | 52% at RTL freeze | 50.5% routed, with hold buffers | first route, commit 7540bff |
| grid tracks on M6 and M7 | at most 30% each | 28.7% and 28.3% | own check grid-tracks, pin access and drop, 8ed00a6 |
| shapes above M7 | none | none of 740,507 shapes in the GDS | own check gds-layers, commit 7540bff |
| static IR drop | 3% per rail | 2.62% VDD, 2.67% VSS at 68.2 mW | sign-off ir check, pin access and drop, 8ed00a6 |
| DRC, LVS | clean | 0 judged markers, LVS pass | partial sign-off, commit 7540bff (not yet run on 8ed00a6) |
| routing | clean | 0 router violations, 0 opens, 0 shorts | sign-off routing check, pin access and drop, 8ed00a6 |
| pin edges | as the plan | pass | floorplan check |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 17 of 20 caught | landing checks, commit f98c44d |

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
| `make own-checks` | the project's own checks of the targets that sign-off does not measure |
| `make model` | the Murphi protocol models (outside CI) |

The test command is `make ci`.

## Documents

- `doc/plan.rst`: the plan, with clocking, resets, pipeline, floorplan and budgets.
- `doc/interface.rst`: ports, registers and every rule seen from outside.
- `doc/units.rst`: module boundaries.
- `doc/design_review.rst`: the review findings and the test for each.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
- `flow/README.rst`, `tools/README.rst`, `constraints/README.rst`: the flow, the tools and the constraints.

## Open items

- Hold at FF has 2.0 ps of margin into the header macros' write data.
- Crossings, DRC and LVS have not been judged on the layout of 8ed00a6, and no whole sign-off run has been made.
- Gate-level bench and coverage have not run; the bench takes about 11 minutes to build in Verilator, which sign-off's mutant and gate-level checks repeat.
- The placed size is 55,914 cells at 4 streams against 48,000 planned; the classifier and the framer are over their estimates (see the plan, section Size).
