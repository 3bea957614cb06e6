Runs
====

Each row is one run of the flow. Figures are at SS with ideal clocks until the clock tree is built. Records of the runs that decided something are beside this table. The record "Worst paths of the layout of 16339fa" lists the worst setup and hold paths of that layout and what each would need at 866 ps. The record "Hold fall by endpoint class" measures how far hold at FF falls from global routing to sign-off, by endpoint class, on the layouts of 2.0 and 2.1. The record "Power on random traffic" splits the power of the 1.3 and 2.1 layouts by group on ``test=random +seed=1``, which no synthesis weighed, beside the workload. The record "Power of release 3.0 at the clock tree stage" judges the first 3.0 clock tree databases against 2.1's before routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - record
   * - first placement, 8 streams
     - 63ee72a
     - detailed placement
     - -36.4
     - -62.0
     - not run
     - not run
     - not run
     - 59,807
     - First placement
   * - sweep, 4 streams
     - 63ee72a
     - detailed placement
     - -42.3
     - -80.9
     - not run
     - not run
     - not run
     - 55,021
     - Stream count sweep
   * - sweep, 6 streams
     - 63ee72a
     - detailed placement
     - +2.3
     - 0
     - not run
     - not run
     - not run
     - 56,955
     - Stream count sweep
   * - sweep, 10 streams
     - 63ee72a
     - detailed placement
     - +3.1
     - 0
     - not run
     - not run
     - not run
     - 61,982
     - Stream count sweep
   * - timing fix, 4 streams
     - e74c5be
     - detailed placement
     - +10.0
     - 0
     - not run
     - not run
     - not run
     - 55,914
     - Placement timing fix
   * - first route, 4 streams
     - e74c5be
     - final, GDS
     - +18.4
     - 0
     - +9.8
     - 7
     - 0
     - 63,687
     - First route
   * - pin access and drop
     - 6db72fb (RTL), flow of the next commit
     - GDS, sign-off layout and drop groups
     - +30.5
     - 0
     - +2.0
     - 9
     - 0
     - 63,852
     - Pin access and static drop
   * - whole sign-off, clean checkout
     - 2b866de
     - GDS, every sign-off check
     - +30.5
     - 0
     - +2.0
     - 9
     - 0
     - 63,852
     - Whole sign-off from a clean checkout
   * - whole sign-off, recording
     - 88bc233
     - every sign-off check on the layout of 2b866de
     - +30.5
     - 0
     - +2.0
     - 9
     - 0
     - 63,852
     - Whole sign-off from a clean checkout
   * - whole sign-off, clean checkout, SIGNOFF PASS
     - e771f7b
     - GDS, every sign-off check
     - +30.5
     - 0
     - +2.0
     - 9
     - 0
     - 63,852
     - Whole sign-off from a clean checkout
   * - hold margin 22 ps, recording, SIGNOFF PASS
     - d24396d
     - GDS, every sign-off check
     - +22.1
     - 0
     - +8.6
     - 3
     - 0
     - 67,410
     - Whole sign-off from a clean checkout
   * - final, clean checkout, SIGNOFF PASS
     - f84656b
     - GDS, every sign-off check
     - +22.1
     - 0
     - +8.6
     - 3
     - 0
     - 67,410
     - Whole sign-off from a clean checkout
   * - hold repair by class, chains in clock tree order, register files clocked three levels up
     - 2b85995
     - GDS, sign-off slack and electrical groups
     - +30.9
     - 0
     - +17.7
     - 7
     - 0
     - 61,269
     - Hold repair by class
   * - outline containment, rows one row inside the die, notch blocked from one spacing in, no idle tie cells
     - 7e83d7c
     - GDS, sign-off slack, electrical, placement and routing groups
     - +60.7
     - 0
     - +14.7
     - 33
     - 0
     - 61,469
     - Outline containment
   * - recording on the layout of 16339fa, SIGNOFF PASS
     - 16339fa
     - GDS, every sign-off check
     - +60.7
     - 0
     - +13.5
     - 33
     - 0
     - 61,469
     - Whole sign-off from a clean checkout
   * - clean checkout with the release bars, SIGNOFF PASS
     - 93837e4
     - GDS, every sign-off check, own checks, views
     - +60.7
     - 0
     - +13.5
     - 33
     - 0
     - 61,469
     - Whole sign-off from a clean checkout
   * - release candidate, clean checkout with the release bars, SIGNOFF PASS
     - 6446c0e
     - GDS, every sign-off check, own checks, views
     - +60.7
     - 0
     - +13.5
     - 33
     - 0
     - 61,469
     - Whole sign-off from a clean checkout
   * - release 1.0, clean checkout with the release bars and bad cases, SIGNOFF PASS
     - 6cd5424
     - GDS, every sign-off check, own checks, views, bad cases
     - +60.7
     - 0
     - +13.5
     - 33
     - 0
     - 61,469
     - Whole sign-off from a clean checkout
   * - release 1.1 ECO, first layout, flow timing only
     - 6ca6270
     - ECO to GDS
     - +16.2
     - 0
     - +14.8
     - not recorded
     - 0
     - 61,624
     - ECO of release 1.1
   * - release 1.1 ECO, first whole sign-off: opens at the new registers, slew over, ports tapped before their buffers
     - 0e7f5a1
     - ECO to GDS, sign-off stopped early
     - +18.2 (flow)
     - 0
     - +13.8 (flow)
     - not recorded
     - 0
     - 61,641
     - ECO of release 1.1
   * - release 1.1 ECO, slew repair: clock slew 70.3 ps at one new register
     - 9d09e15
     - ECO to GDS, every sign-off check
     - +28.7
     - 0
     - +13.5
     - not recorded
     - 0
     - 61,659
     - ECO of release 1.1
   * - release 1.1 ECO, new registers beside their clock neighbours, recording, SIGNOFF PASS
     - db521aa
     - ECO to GDS, every sign-off check
     - +29.7
     - 0
     - +13.5
     - not recorded
     - 0
     - 61,658
     - ECO of release 1.1
   * - release 1.1 with release 1.0, clean checkout with the release bars and bad cases, both SIGNOFF PASS
     - e81406f
     - GDS of both releases, every sign-off check of both, own checks, views, bad cases
     - +29.7 (1.1), +60.7 (1.0)
     - 0
     - +13.5
     - not recorded
     - 0
     - 61,658 (1.1)
     - Whole sign-off from a clean checkout
   * - release 1.2 stage, first layout: taps and sizing, whole sign-off
     - be31214
     - GDS, every sign-off check
     - +60.3 (goal +60.7 missed)
     - 0
     - +13.5
     - not recorded
     - 0
     - 62,259 (578 spare and tie cells)
     - Spares and setup recovery of release 1.2
   * - release 1.2 stage with the spaced slow nets, sign-off with --record
     - 9635f9d
     - GDS, every sign-off check, own checks, views, equivalence
     - +64.2
     - 0
     - +13.5
     - not recorded
     - 0
     - 62,259 (578 spare and tie cells)
     - Spares and setup recovery of release 1.2
   * - release run of cbd1b36: make signoff from a clean checkout
     - cbd1b36
     - GDS of the three releases, every sign-off check of each, own checks, views, bad cases
     - +64.2 (1.2), +29.7 (1.1), +60.7 (1.0)
     - 0
     - +13.5
     - not recorded
     - 0
     - 62,259 (1.2)
     - Whole sign-off from a clean checkout
   * - release 1.3 metal-only change on 14 spares, first whole sign-off (every check but the run record)
     - 6d5d4fd
     - GDS, every sign-off check
     - +64.2
     - 0
     - +13.5
     - not recorded
     - 0
     - 62,259 (14 spares in use)
     - Metal-only change of release 1.3
   * - release 1.3, sign-off with --record, own checks, views, proofs
     - 6d5d4fd
     - GDS, every sign-off check, own checks, views, equivalence
     - +64.2
     - 0
     - +13.5
     - not recorded
     - 0
     - 62,259 (14 spares in use)
     - Metal-only change of release 1.3
   * - release run of 36628eb: make signoff from a clean checkout
     - 36628eb
     - GDS of the four releases, every sign-off check of each, own checks, proofs, views, bad cases
     - +64.2 (1.3), +64.2 (1.2), +29.7 (1.1), +60.7 (1.0)
     - 0
     - +13.5
     - not recorded
     - 0
     - 62,259 (1.3)
     - Whole sign-off from a clean checkout
   * - 1.3 layout timed at 833 ps, no new layout
     - 9b3791e
     - timing of the routed 1.3 layout on sign-off's parasitics
     - -11.8
     - -33.5
     - not timed
     - not run
     - not run
     - 62,259
     - Release 1.3 at 833 ps
   * - grade's flow on the 1.3 RTL, grade's constraints only
     - 9b3791e
     - detailed placement
     - -32.2
     - -78.1
     - not run
     - not run
     - not run
     - 56,012
     - Release 2.0 layout
   * - grade with five 0.8 um pairs, whole sign-off with --record
     - eff5c4a
     - GDS, every sign-off check; drc failed on the maximum width of M6 and M7
     - +4.9 in the flow
     - 0
     - +17.7 in the flow
     - not recorded
     - 115 judged markers
     - 63,824
     - Release 2.0 layout
   * - grade, five trial grids with sign-off's drop check
     - eff5c4a, with trial grid scripts outside the repository
     - GDS, ir
     - +10.8 to +13.5 in the flow
     - 0
     - +12.0 to +19.6 in the flow
     - not recorded
     - not run
     - 62,750 to 63,824
     - Release 2.0 layout
   * - release 2.0, sign-off with --record, own checks, views, proofs
     - 3ee2e9c
     - GDS, every sign-off check, own checks, views, equivalence
     - +16.9
     - 0
     - +18.0
     - 7 at global route
     - 0
     - 62,750 (578 spare and tie cells)
     - Release 2.0 layout
   * - release 2.1, first layout: small tree root, delay cells for hold, shared ties
     - a1fb4f5
     - GDS, sign-off power (67.42 mW)
     - +56.7 in the flow
     - 0
     - +14.6 in the flow
     - 1 at global route
     - 0
     - 61,973
     - Release 2.1 layout
   * - release 2.1, trials of the tree, margins, placement and synthesis settings
     - a1fb4f5 to f645e8a, with trial settings outside the repository
     - global route, or GDS and sign-off power (65.75 to 67.96 mW)
     - +23.2 to +40.9 at global route
     - 0
     - +22.0 to +24.0 at global route
     - 1 to 23 at global route
     - 0 where routed
     - 59,027 to 65,052
     - Release 2.1 layout
   * - release 2.1, synthesis by the workload, whole sign-off with --record
     - f645e8a
     - GDS, every sign-off check, own checks, views, equivalence
     - +48.5
     - 0
     - +12.6
     - 4 at global route
     - 0
     - 59,278 (578 spare and tie cells)
     - Release 2.1 layout
   * - release 3.0, floorplan trials A to E (first floorplan, spread and raised east pins, row gap, block at the south-east corner)
     - 1b364a6 to eed6a21, two with changes outside the repository
     - placement, global route, or GDS with detailed route faults
     - +28.8 to +40.9 at placement
     - 0
     - +21.1 at global route
     - 1 to 3 at global route
     - 1,348 and 1,698 where routed
     - 50,087 to 50,263 placed
     - Release 3.0 layout
   * - release 3.0, pin columns off the M5 tracks, route repair, recovery, register file straps (F, G0, G5.4, R)
     - ee1daf6 to d5ffd97
     - GDS; sign-off power and drop on G0 (65.11 mW, 1.56%)
     - +36.7 to +48.8 at global route
     - 0
     - +14.0 to +15.7 in the flow
     - 1 to 3 at global route
     - 0 on G0 and G5.4, 16 on F, 39 on R
     - 55,217 to 55,717
     - Release 3.0 layout
   * - release 3.0, released layout, whole sign-off with --record
     - c0c4984
     - GDS, every sign-off check, own checks, views, equivalence
     - +51.3
     - 0
     - +13.8
     - 3 at global route
     - 0
     - 55,700 (561 spare and tie cells)
     - Release 3.0 layout
   * - release 3.0 with the function mends, whole sign-off with --record
     - 6b96c10 (layout), 7cd7492 (sign-off)
     - GDS, every sign-off check, own checks, views, equivalence
     - +49.9
     - 0
     - +10.2
     - 1 at global route
     - 0
     - 55,075 (561 spare and tie cells)
     - Release 3.0 layout
   * - release 3.0 with the close and credit mends, whole sign-off with --record
     - a43982f (layout), a97094b (sign-off)
     - GDS, every sign-off check, own checks, views, equivalence
     - +51.4
     - 0
     - +10.8
     - 3 at global route
     - 0
     - 56,213 (561 spare and tie cells)
     - Release 3.0 layout
   * - release 3.0 with whole groups, first layout, sign-off's timing check alone
     - 8f4fbab
     - GDS, ``signoff run --only timing``
     - +11.6
     - 0
     - +14.7
     - 1 at global route
     - 0
     - 55,818 (561 spare and tie cells)
     - Release 3.0 layout
   * - release 3.0 with whole groups and hold buffers taken out after routing, whole sign-off with --record
     - b20b26f (layout), 6806887 (sign-off)
     - GDS, every sign-off check, own checks, views, equivalence
     - +38.3
     - 0
     - +14.7
     - 1 at global route
     - 0
     - 55,815 (561 spare and tie cells)
     - Release 3.0 layout
