Release 3.0 layout
==================

Release 3.0 lays the function of release 2.1 out in the second top's slot, a rectangle 180.36 um wide and 175.23 um high whose east edge abuts the cipher partition (IDETX plan, section Release 3.0, a derivative in a rectangular outline). This record follows it from the first placement after the plan's review to the layout that was signed off, with the trials in order and what failed on the way, and then the layout again with the function mends in the RTL. The released layout is built by ``make rectangle-gds`` at four threads from the files of commit a43982f and later (DEF MD5 0d594d17679e6ede5bd9b6b315042769). ``signoff run signoff/idetx_rectangle.toml -j 8 --record`` on it, at commit a97094b, gave SIGNOFF PASS with 28 checks passed and every goal met (excerpt ``runs/excerpts/signoff_rectangle_a97094b.txt``). The earlier layouts of 6b96c10 (DEF MD5 40ce6313e2f2d3288f357af9bfd3d108, excerpt ``runs/excerpts/signoff_rectangle_7cd7492.txt``) and of c0c4984 before the mends (DEF MD5 59bb30e1166c85b01e39ba678f1d6079, excerpt ``runs/excerpts/signoff_rectangle_c0c4984.txt``) passed in the same way. The sections up to Layout with the function mends describe the layout of c0c4984, that section the layout of 6b96c10, and the section Layout with the close and credit mends the released one.

.. image:: rectangle_layout.png

Trials
------

Every trial ran the 3.0 flow from its own synthesis, which gave 45,601 cells against 2.1's 45,654. Wire is the placed half-perimeter sum (HPWL after detailed placement), and the bus figures are the same sum over the nets of the payload read bus (1,024 nets on the register file outputs) and of the egress bus (the ``cph_data`` nets and their buffer chains back to the registers). For 2.1 the same figures are 505,801 um, 8,249 um and 16,144 um.

.. list-table::
   :header-rows: 1

   * - trial
     - commit and change
     - setup at placement (ps)
     - wire, read, egress (um)
     - global route
     - detailed route
     - finding
   * - A
     - 1b364a6, the first floorplan of the plan
     - +35.3
     - 451,642, 8,120, 19,170
     - overflow 1, setup +30.8
     - not run
     - one gcell over at the pin edge of a lower register file
   * - B
     - 1b364a6 with ``EAST_PIN_TRACKS=6``, the ``cph_*`` pins over the whole east edge
     - +34.5
     - 468,709, 8,104, 27,921
     - not run
     - not run
     - egress wire +8.8 mm; left out
   * - A2 to A4
     - 3e1b369 (reverted), and -skip_cell_moves in the one-leaf hold repair (not kept)
     - as A
     - as A
     - overflow 1
     - not run
     - routing every net again moved the hold of the full route to 10.6 ps and kept the overflow; the overflow was there before the one-leaf repair
   * - C
     - eed6a21, a 2.7 um gap between the lower and upper register file rows
     - +40.9
     - 451,352
     - overflow 1, setup +43.2
     - 1,348 faults left
     - faults along the whole pin columns of three register files (below)
   * - D
     - eed6a21 with the ``cph_*`` pins above the payload block (not committed)
     - +33.1
     - 474,871, 8,131, 36,688
     - overflow 3
     - not run
     - egress wire +17.5 mm; left out
   * - E
     - eed6a21 with the payload block at the south-east corner (not committed)
     - +28.8
     - 490,435, 8,188, 12,100
     - overflow 1, setup +41.8
     - 1,698 faults left
     - the faults moved to the pin columns of other register files
   * - F
     - ee1daf6, pin columns off the M5 tracks, with the gap
     - +59.3
     - 448,994
     - overflow 1, setup +36.7
     - 19 faults left, 16 after the new repair stage (d36f1a2)
     - the pin column faults are gone; the rest lie on M6 at two pin edges
   * - G0
     - d36f1a2 with no gap
     - +44.8
     - 451,154, 8,094, 19,091
     - overflow 2, setup +39.1
     - 0 after two repair passes
     - routes clean; sign-off power 65.11 mW and drop 1.56% (``--only power,ir``)
   * - G5.4
     - d36f1a2 with a 5.4 um gap
     - +46.2
     - 457,055
     - overflow 3, setup +48.8
     - 0 after two repair passes
     - routes clean with more wire; the gap left out (c209c22)
   * - R
     - d5ffd97, the recovery stage of 2.1 kept
     - +42.5
     - as G0
     - overflow 3, setup +35.2
     - 39 faults left after three passes
     - the repair passes diverged, with the faults on M6 and V5 at two pin edges
   * - S
     - c0c4984, the register file straps 1.2 um from the pin edges
     - +42.5
     - 451,431, 8,084, 19,108
     - overflow 3, setup +35.2
     - 13 faults, 0 after one repair pass
     - released

Pin columns
-----------

The detailed route of C left 1,348 faults, 1,278 of them on M4, and 1,310 of them along three lines: x = 87.4, 119.3 and 102.5 um, the pin columns of ``u_bank_nc_2``, ``u_bank_nc_3`` and ``u_hdr_cpl_1``, uniformly along their height. E, with the block moved east, left 1,698, again along three pin columns (``u_bank_p_0``, ``u_bank_nc_3`` and ``u_hdr_cpl_1``). A typical fault:

::

   Lef58EolKeepOut   net1111 and VDD      (87.366, 59.904) on M4
   Metal Spacing     net3906 and u_payload.u_bank_nc_3.u_ram   (172.019, 20.496) on M4

A register file pin is 24 nm wide and ends 24 nm short of an M4 supply stripe that runs across the whole macro. In C and in E each of the three faulty columns was crossed by an M5 track within its 24 nm, against 2 of the 11 clean columns of each layout: the router landed a via on such a pin, and the via's M4 cover reached into the stripe. ``rectangle/macros.tcl`` now steps a pair's macros apart by whole sites until both pin columns are off the M5 tracks (cffa578, ee1daf6), and F left 19 faults.

The faults left after that lay on M6, V5 and V6 at the pin edges of ``u_bank_p_2`` and ``u_bank_p_3``, where routes that cross the block on M6 drop into the pin channels, 0.45 um from the last M5 strap of the register file grid and its via stacks. Routing the nets of the faults again (d36f1a2) closed G0 and G5.4 but diverged on R. The register file straps now keep 1.2 um from both long edges (c0c4984), which takes one VDD strap of four off each register file, and S closed after one repair pass.

Global routing ended with an overflow of 1 to 3 on every trial, in gcells that lie over a register file at its pin column (capacity 5 to 12 tracks). Three attempts did not clear it (routing every net again, hold repair without cell moves, the row gap), so detailed routing started from it on the released layout, against the plan's rule, and the repair stage ended it with no fault.

Recovery stage
--------------

2.1's recovery stage changed no cell on any 2.1 layout. Run once on the global route of G0 as a trial (a flow configuration outside the repository with ``low_power/recover.tcl`` after global routing), it resized 4,871 cells (1,408 up, 1,303 down, 2,160 to another threshold), removed none, and took the flow's power at SS with default activity from 204.3 to 202.9 mW, with setup from +39.1 to +34.9 ps. The stage therefore stays in the 3.0 flow (d5ffd97), run before the one-leaf hold repair so that its own hold repair leaves those links at their margin. On S it resized 4,856 cells (1,744 up, 657 down, 2,455 to another threshold) and took the power at SS from 204.7 to 202.5 mW and setup from +76.4 to +35.2 ps.

Clock tree stage
----------------

``make rectangle-cts-power`` split the clock tree databases of 2.1 and of S by group on placement parasitics and the workload activity of each netlist (run record "Power at the clock tree stage"): 65.753 mW against 65.884 mW, 0.131 mW under 2.1 and within the +0.40 mW limit, so no tree was built again. The clock trees drew 0.44 mW more (1,231 buffers and inverters against 1,091), and repair and hold buffers 0.71 mW less.

Release 3.0 beside 2.1
----------------------

Power is ``make power-groups`` on each release's sign-off parasitics and workload activity at TT. Its totals equal sign-off's (65.50 and 65.75 mW). The 2.1 figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - group
     - 2.1 (mW)
     - 3.0 (mW)
     - 2.1 cells, area (um2)
     - 3.0 cells, area (um2)
   * - register files
     - 35.99
     - 35.92
     - 22
     - 22
   * - clock trees
     - 15.87
     - 16.30
     - 1,814, 358.5
     - 1,954, 381.1
   * - of which clock buffers and inverters
     - 1.88
     - 2.36
     - 1,091, 159.8
     - 1,231, 182.3
   * - of which clock wire
     - 1.32
     - 1.24
     -
     -
   * - flops, data part
     - 4.37
     - 4.44
     - 13,368, 4,890.3
     - 13,368, 4,888.1
   * - hold buffers
     - 0.97
     - 0.78
     - 6,913, 419.4
     - 3,821, 237.9
   * - repair and port buffers
     - 3.17
     - 2.61
     - 4,542, 344.9
     - 4,101, 305.8
   * - logic
     - 5.38
     - 5.45
     - 31,957, 3,520.0
     - 31,789, 3,510.0
   * - total
     - 65.75
     - 65.50
     - 59,278 cells, 9,612.1 um2
     - 55,700 cells, 9,399.6 um2

The tree has 140 more buffers than 2.1's for the same gates and sinks and takes 0.43 mW more, which the hold buffers (0.19 mW) and the repair buffers (0.56 mW) more than make up. Sign-off's own split gives 7.95 mW for the clock network (2.1: 7.54 mW). Sign-off's wire length fell from 602,057 to 544,096 um.

Hold buffers by class (``make rectangle-hold-buffers``), beside 1.0 and 2.1 as the 2.1 record gives them:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0
     - 2.1
     - 3.0
   * - input port to flop
     - 1,880
     - 1,449
     - 1,093
   * - scan input port
     - 12
     - 5
     - 14
   * - scan link
     - 1,415
     - 3,417
     - 1,212
   * - register file write data, address and enable
     - 781
     - 842
     - 838
   * - flop to flop
     - 564
     - 950
     - 622
   * - shared by several classes
     - 34
     - 250
     - 42
   * - all
     - 4,686
     - 6,913
     - 3,821

The scan links within one leaf net, repaired to 21.1 ps, take 1,212 buffers where 2.1 had 3,417 at 23.4 ps. Sign-off's hold at FF is +13.8 ps, above the +10 ps goal.

The 512-bit buses on the routed layouts (sign-off's parasitics, switching as 0.5 C V^2 f at 0.7 V on the workload):

.. list-table::
   :header-rows: 1

   * - bus
     - 2.1 wire (um), power (mW)
     - 3.0 wire (um), power (mW)
   * - payload read, 16 register files to ``u_framer.data_beat``
     - 19,054, 0.221
     - 17,063, 0.199
   * - egress, ``u_framer.egress`` to the ``cph_data`` pins
     - 17,424, 0.471
     - 18,947, 0.454

The plan allowed 0.23 to 0.33 mW for a longer crossing. On the routed layout the two buses together take 0.04 mW less than in 2.1.

Static drop with ideal sources at the 20 feed points a rail: 1.55% on ``VDD`` (10.9 mV) and 1.45% on ``VSS`` (10.1 mV), against 2.14% and 2.41% in 2.1 on 19 points. With the top's 26 mOhm a rail at 93.6 mA: 1.90% and 1.79% (``ir-share``).

Setup and hold of each clock at each corner and mode (``make clock-slack``, the project's timer on each release's sign-off parasitics), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - 2.1 setup
     - 2.1 hold
     - 3.0 setup
     - 3.0 hold
   * - func
     - SS
     - ``clk``
     - 48.5
     - 38.0
     - 51.3
     - 44.3
   * - func
     - SS
     - ``ring_clk``
     - 1858.6
     - 52.8
     - 1734.2
     - 59.5
   * - func
     - TT
     - ``clk``
     - 176.9
     - 26.2
     - 193.3
     - 27.0
   * - func
     - TT
     - ``ring_clk``
     - 2230.3
     - 31.9
     - 2148.0
     - 35.7
   * - func
     - FF
     - ``clk``
     - 225.4
     - 12.6
     - 248.3
     - 11.6
   * - func
     - FF
     - ``ring_clk``
     - 2439.9
     - 18.9
     - 2372.5
     - 20.4
   * - shift
     - SS
     - ``clk``
     - 7522.8
     - 38.0
     - 7668.8
     - 44.3
   * - shift
     - SS
     - ``ring_clk``
     - 8929.5
     - 64.2
     - 7801.0
     - 60.1
   * - shift
     - TT
     - ``clk``
     - 7674.7
     - 30.8
     - 7769.6
     - 30.7
   * - shift
     - TT
     - ``ring_clk``
     - 9277.3
     - 38.6
     - 7860.4
     - 35.7
   * - shift
     - FF
     - ``clk``
     - 7757.3
     - 12.6
     - 7823.0
     - 15.5
   * - shift
     - FF
     - ``ring_clk``
     - 9469.6
     - 22.3
     - 7891.1
     - 20.4

The timer reads 11.6 ps at func FF for ``clk`` on an input port path (``u_classify.in_data[495]``), where sign-off reads +13.8 ps on the same parasitics; both lie above the +10 ps goal. Sign-off's own figures are in the excerpt.

Power on ``test=random +seed=1``, a run that synthesis never weighed (``make power-groups-random POWER_RELEASE=3.0``, the method of the run record "Power on random traffic"), by group in mW at TT:

.. list-table::
   :header-rows: 1

   * - group
     - 1.3
     - 2.1
     - 3.0
   * - register files
     - 35.86
     - 35.86
     - 35.85
   * - clock trees
     - 15.67
     - 9.44
     - 10.00
   * - flops, data part
     - 2.89
     - 2.83
     - 2.81
   * - hold buffers
     - 1.52
     - 0.93
     - 0.82
   * - repair and port buffers
     - 2.87
     - 2.36
     - 1.66
   * - logic
     - 3.37
     - 2.90
     - 2.89
   * - total
     - 62.17
     - 54.31
     - 54.04

On that run 3.0 draws 0.27 mW less than 2.1, and on the workload 0.25 mW less.

Layout with the function mends
------------------------------

The 3.0 RTL carries three function mends from commit 6b96c10 (IDETX interface specification, section Releases). A disable that waits behind an open group with a later write of its stream now takes effect for one edge before that write, an ``fc_init`` stays in the credit input registers while a group of its type is open, and ``tl_ready`` is gated low by the core reset. The arbiter gains a disable bit a stream and one set of credit input registers a type, and the flag that an ``fc_init`` field is infinite is now formed on the way in from the port. The layout was built again from synthesis by ``make rectangle-gds`` at four threads in 17.5 minutes, with the floorplan, grid and flow settings unchanged. The bench commits that followed (7cd7492, 277ca4f) leave synthesis with the same netlist (MD5 3ab144efb2dbe28bf478be13e88a7dd2), so every later commit builds the same layout (DEF MD5 40ce6313e2f2d3288f357af9bfd3d108).

.. list-table::
   :header-rows: 1

   * - figure
     - c0c4984, before the mends
     - 6b96c10, with the mends
   * - synthesized cells (sign-off's count)
     - 45,579
     - 45,793
   * - setup at placement, ideal clocks
     - +42.5 ps
     - +8.7 ps
   * - global route
     - overflow 3, setup +35.2 ps
     - overflow 1, setup +27.4 ps
   * - detailed route, then the repair stage
     - 13 faults, none after one pass
     - 14 faults, none after three passes (13 and 23 before the second and third)
   * - setup at func SS (sign-off)
     - +51.3 ps
     - +49.9 ps
   * - hold at FF and at SS (sign-off)
     - +13.8 and +44.3 ps
     - +10.2 and +30.9 ps
   * - shift setup and hold (sign-off)
     - +192.2 and +15.5 ps
     - +241.8 and +16.7 ps
   * - power on the workload at TT
     - 65.50 mW
     - 64.69 mW
   * - cell area with the spares
     - 9,399.6 um2
     - 9,385.5 um2
   * - routed cells, hold buffers
     - 55,700, 3,821
     - 55,075, 3,101
   * - wire (sign-off)
     - 544,096 um
     - 542,127 um
   * - static drop, ``VDD`` and ``VSS``
     - 1.55% and 1.45%
     - 1.50% and 1.50%
   * - ``clk`` insertion at SS, mean and skew (sign-off)
     - 282.7 and 34.3 ps
     - 278.6 and 39.7 ps
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

The worst placement path ran from the framer's read count (``u_framer.pay_read``) to the ready flop ``u_classify.ready_q``, and after the clock tree the worst setup was +41.5 ps. At sign-off the worst setup path is one of the mends: ``fc_data[0]`` to ``u_arbiter.fc_data_infinite_q[0]`` at +49.9 ps, with the port's 500 ps input delay, beside the credit path into ``u_arbiter.data_available`` at +52.6 ps. Hold at FF fell to +10.2 ps on input port paths from ``tl_data`` into ``u_classify.in_data``, where the flow reads +13.0 ps on the same layout. It passes the +10 ps goal with 0.2 ps to spare. The project's timer on sign-off's parasitics (``make clock-slack``) reads +47.1 ps setup at func SS and +12.4 ps hold at func FF for ``clk`` on the same endpoints, and for ``ring_clk`` +1,678.0 ps setup at SS and +20.8 ps hold at FF.

The repair stage after detailed routing needed all three of its passes here. The second pass left more faults than the first (23 against 13), and the third cleared them.

Power by group on the workload (``make power-groups POWER_RELEASE=3.0`` on sign-off's parasitics, in mW at TT; the total equals sign-off's):

.. list-table::
   :header-rows: 1

   * - group
     - c0c4984
     - 6b96c10
     - 6b96c10 cells, area (um2)
   * - register files
     - 35.92
     - 35.92
     - 22
   * - clock trees
     - 16.30
     - 15.76
     - 1,753, 360.9
   * - of which clock buffers and inverters
     - 2.36
     - 1.88
     - 1,021, 159.5
   * - flops, data part
     - 4.44
     - 4.42
     - 13,444, 4,915.8
   * - hold buffers
     - 0.78
     - 0.68
     - 3,101, 191.8
   * - repair and port buffers
     - 2.61
     - 2.60
     - 4,017, 297.3
   * - logic
     - 5.45
     - 5.32
     - 32,093, 3,542.9
   * - total
     - 65.50
     - 64.69
     - 55,097 cells with spares and ties

The new tree has 1,021 buffers and inverters for 732 clock gates, where 2.1's has 1,091 for 723 and that of c0c4984 had 1,231. At the clock tree stage ``make rectangle-cts-power`` gave 65.03 mW against 2.1's 65.88 mW (limit +0.40 mW), with the port loads of the 3.0 sign-off run (``CTS_POWER_PORTS_SDC``), which the 3.0 configuration gives as 2.1's does. The payload read bus has 16,876 um of wire and takes 0.197 mW, and the egress bus 17,586 um and 0.437 mW. On ``test=random +seed=1`` (``make power-groups-random POWER_RELEASE=3.0``) the layout draws 53.27 mW, against 54.04 mW for c0c4984 and 54.31 mW for 2.1.

The record run left one new mutant alive, ``pending_disable[s]`` stuck at 0 in the logic of ``u_arbiter.next_enable``, drawn in the instance of stream 3, because ``test=group_restart`` drove stream 0 alone. The run now takes every stream (277ca4f), and the same mutant, made by hand, fails it on stream 3 (testbench guide, section Release 3.0). In the release run of 17b680c, sign-off's own mutant check caught it: 29 of 30 and 19 of 20 in control logic, with the two survivors of c0c4984 left (``u_counters.at_top`` with a lost reset and ``u_classify.packet_has_data``). That sign-off gave SIGNOFF PASS with 29 checks and its record compared, 20 of 20 figures (excerpt ``runs/excerpts/signoff_rectangle_17b680c.txt``).

Layout with the close and credit mends
--------------------------------------

Two defects remained in the 3.0 function. A group stayed open across edges at which the framer had no room for its next TLP, so an ``fc_init`` could meet it, and the earlier mend held that ``fc_init`` back until the group's next pick, which then left on the old credit beyond the new limit. A pick one edge after an ``fc_init`` whose cost passed the new limit wrapped the available data count to nearly 2^W, and every later TLP of the type fitted. From commit a43982f the framer tells the arbiter whether a pick now leaves room for another at the next edge (``framer_follow``). Without it an open group closes at the TLP picked now, and the first TLP of a group at a level above 1 waits, with no other pick in that cycle. The ``fc_init`` is applied at the edge after it is sampled again, and a cost is admitted only while bit W-1 of the available count is clear (IDETX interface specification, sections Link credits and Ordering, groups and arbitration).

The first layout of the change (synthesis of the first version of a43982f's RTL, in which the wait took the whole close decision and the credit check compared on both sides of 2^(W-1)) placed the arbiter with 443 more cells and reached 211.5 mW in the flow's power estimate at global route, against 203.4 mW on the layout of 7cd7492. That layout ran to the GDS but was judged on this figure alone: its sign-off power would have come close to the 66.3 mW goal, so the wait was cut to the stream's level alone and the credit check to a test of bit W-1, which took the pick loop back to its earlier depth. The second layout, built by ``make rectangle-gds`` at four threads with the floorplan, grid and flow settings unchanged, is the one signed off. The bench commits after it (3d42bbf, 9311cb5, 328fc01) leave the workload's activity and so synthesis as they were, and every later commit builds the same layout (DEF MD5 0d594d17679e6ede5bd9b6b315042769).

.. list-table::
   :header-rows: 1

   * - figure
     - 7cd7492, the ``fc_init`` held
     - a43982f, the close and credit mends
   * - synthesized cells (sign-off's count)
     - 45,793
     - 45,813
   * - setup at placement, ideal clocks
     - +8.7 ps
     - +25.5 ps
   * - global route
     - overflow 1, setup +27.4 ps
     - overflow 3, setup +39.7 ps
   * - detailed route, then the repair stage
     - 14 faults, none after three passes
     - 7 faults, none after one pass
   * - setup at func SS (sign-off)
     - +49.9 ps
     - +51.4 ps
   * - hold at FF and at SS (sign-off)
     - +10.2 and +30.9 ps
     - +10.8 and +33.2 ps
   * - shift setup and hold (sign-off)
     - +241.8 and +16.7 ps
     - +128.7 and +18.6 ps
   * - power on the workload at TT
     - 64.69 mW
     - 65.68 mW
   * - cell area with the spares
     - 9,385.5 um2
     - 9,473.2 um2
   * - routed cells, hold buffers
     - 55,075, 3,101
     - 56,213, 4,013
   * - wire (sign-off)
     - 542,127 um
     - 550,709 um
   * - static drop, ``VDD`` and ``VSS``
     - 1.50% and 1.50%
     - 1.52% and 1.37%
   * - ``clk`` insertion at SS, mean and skew (``make integration-figures``)
     - 263.2 and 41.3 ps
     - 264.8 and 27.0 ps
   * - SLVT share (``vt-mix``)
     - 3.1%
     - 5.4%

At sign-off the worst setup path is again a credit input register, ``fc_hdr[1]`` to ``u_arbiter.fc_hdr_infinite_q[2]`` at +51.4 ps, with the port's 500 ps input delay. Hold at FF is +10.8 ps on ``tl_data[468]`` into ``u_classify.in_data[468]``, where the flow reads +12.2 ps, and passes the +10 ps goal with 0.8 ps to spare. The project's timer on sign-off's parasitics (``make clock-slack``) reads +52.5 ps setup at func SS and +8.8 ps hold at func FF for ``clk`` on the same endpoints, and for ``ring_clk`` +1,658.0 ps setup at SS and +20.5 ps hold at FF. Its hold figure at FF lies under the goal, which sign-off's figure judges.

Power by group on the workload (``make power-groups POWER_RELEASE=3.0`` on sign-off's parasitics, in mW at TT; the total equals sign-off's):

.. list-table::
   :header-rows: 1

   * - group
     - 7cd7492
     - a43982f
     - a43982f cells, area (um2)
   * - register files
     - 35.92
     - 35.92
     - 22
   * - clock trees
     - 15.76
     - 16.47
     - 1,941, 390.5
   * - of which clock buffers and inverters
     - 1.88
     - 2.52
     - 1,209, 189.2
   * - flops, data part
     - 4.42
     - 4.39
     - 13,444, 4,922.1
   * - hold buffers
     - 0.68
     - 0.98
     - 4,013, 250.7
   * - repair and port buffers
     - 2.60
     - 2.73
     - 4,208, 307.3
   * - logic
     - 5.32
     - 5.19
     - 31,940, 3,525.8
   * - total
     - 64.69
     - 65.68
     - 56,235 cells with spares and ties

The 0.99 mW rise is the clock tree and the hold buffers, not the new logic: the tree took 1,209 buffers and inverters against 1,021, and hold repair 4,013 buffers against 3,101 (1,268 after input ports against 846, 855 into register file write data against 598), while the logic group fell by 0.13 mW. Both follow the new placement, since the flow settings and the hold margin are those of 7cd7492. The goal keeps 0.62 mW in hand. At the clock tree stage ``make rectangle-cts-power`` gave 65.83 mW against 2.1's 65.88 mW (limit +0.40 mW). The payload read bus has 17,429 um of wire and takes 0.204 mW, and the egress bus 17,770 um and 0.435 mW. On ``test=random +seed=1`` (``make power-groups-random POWER_RELEASE=3.0``) the layout draws 54.13 mW, against 53.27 mW on the layout of 7cd7492.

The bench runs of the change (testbench guide, section Release 3.0) are ``test=init_group`` and ``test=init_wrap``, which fail on the RTL before a43982f and pass on it, and ``test=wait_rows``, added for a mutant that the first sign-off of this layout left alive. That sign-off, at 1bfd02d, gave SIGNOFF PASS with 28 checks, and its mutant check caught 28 of 30 and 18 of 20 in control logic. It left alive ``u_counters.at_top`` with a lost reset and ``u_classify.packet_has_data`` stuck at 1, as before, a one-bit fault in the posted-order wait compare of completion entry 71, which ``test=wait_rows`` now catches, and ``pending_disable[s]`` stuck at 0. Since a group is now open only while it is picked, for at most seven edges, and two writes of one stream reach the core 44 edges apart, the disable and later write that ``pending_disable`` serves can no longer meet behind one open group, so no test can catch that mutant. The sign-offs at 9311cb5 and a97094b, with ``test=wait_rows`` and then ``test=room_close`` in the bench, caught 29 of 30 and 18 of 20, with the three other survivors left. The run at a97094b is the one recorded (excerpt ``runs/excerpts/signoff_rectangle_a97094b.txt``). CI on a clean clone of a97094b passed its 30 checks in 624 s.

Layout with whole groups
------------------------

The close mend of a43982f kept an ``fc_init`` from meeting an open group by closing a group whenever the framer had no room for its next pick, so under backlog every group of multi-beat TLPs, and every group behind a held egress, closed at its second TLP. From commit 8f4fbab the M bit of a TLP that no other reason closes stays open until its first beat issues. The arbiter tells the framer whether the open group gets its next TLP at the edge (``open_unpicked``), and the framer tells the arbiter when the last picked TLP issues its first beat (``last_first_issue``), which closes the group there and advances its counter. The framer always has room for the next TLP by then, so groups keep their level, while an M bit is cleared only by a pick of the next TLP and an open group never waits for credit (IDETX interface specification, section Ordering, groups and arbitration).

The first layout of 8f4fbab, built by ``make rectangle-gds`` at four threads with the floorplan, grid and flow settings unchanged, met setup at every stage, but the flow read +1.7 ps at its end and sign-off +11.6 ps (``signoff run --only timing``), under the +20 ps goal. The three failing endpoints were the credit input registers ``u_arbiter.fc_data_infinite_q[0..2]``, each behind two hold buffers in series, and nothing in the new logic: the framer FIFO, slot and group registers kept 98 to 164 ps. At global route the flow had read hold at FF of +9.5 ps at these registers and added the buffers, while after detailed routing the same paths held +41 to +48 ps with them, because the routed tree clocks these registers about 30 ps earlier at the fast corner than the estimate did. The route stage now extracts the routed wires and takes out a hold buffer on a path below the setup margin when every path through it keeps the hold margin at the fast corner without its delay (b20b26f). On the same synthesis and placement it removed three buffers:

.. code-block:: text

   Route: hold10568 on a path below the setup margin, hold 47.8 ps at FF, 35.7 ps without it, removed
   Route: hold12223 on a path below the setup margin, hold 46.5 ps at FF, 33.8 ps without it, removed
   Route: hold12222 on a path below the setup margin, hold 41.3 ps at FF, 26.3 ps without it, removed
   Route: 3 of 3 hold buffers below the setup margin removed
   Route: 0 violations left

The flow's setup then read +33.6 ps and its hold at FF +16.9 ps, and this second layout is the one signed off (DEF MD5 be8accd06a55729582062b9b376d49fe). The documents after b20b26f leave synthesis and the layout as they are.

.. list-table::
   :header-rows: 1

   * - figure
     - a43982f, the close and credit mends
     - 8f4fbab and b20b26f, whole groups
   * - synthesized cells (sign-off's count)
     - 45,813
     - 45,879
   * - setup at placement, ideal clocks
     - +25.5 ps
     - -28.0 ps (``tl_hdr[28]`` to ``u_classify.ready_q[2]``)
   * - global route
     - overflow 3, setup +39.7 ps
     - overflow 1, setup +7.5 ps
   * - detailed route, then the repair stage
     - 7 faults, none after one pass
     - 3 hold buffers removed, no fault
   * - setup at func SS (sign-off)
     - +51.4 ps
     - +38.3 ps
   * - hold at FF and at SS (sign-off)
     - +10.8 and +33.2 ps
     - +14.7 and +35.1 ps
   * - shift setup and hold (sign-off)
     - +128.7 and +18.6 ps
     - +118.4 and +15.0 ps
   * - power on the workload at TT
     - 65.68 mW
     - 65.11 mW
   * - cell area with the spares
     - 9,473.2 um2
     - 9,436.5 um2
   * - routed cells, hold buffers
     - 56,213, 4,013
     - 55,815, 3,734
   * - wire (sign-off)
     - 550,709 um
     - 538,620 um
   * - static drop, ``VDD`` and ``VSS``
     - 1.52% and 1.37%
     - 1.50% and 1.47%
   * - ``clk`` insertion at SS, mean and skew (``make integration-figures``)
     - 264.8 and 27.0 ps
     - 297.2 and 32.6 ps
   * - SLVT share (``vt-mix``)
     - 5.4%
     - 5.3%

At sign-off the worst setup path is a credit input register again, ``fc_hdr[1]`` to ``u_arbiter.fc_hdr_infinite_q[0]`` at +38.3 ps. Hold at FF is +14.7 ps on ``tl_data[460]`` into ``u_classify.in_data[460]``. The project's timer on sign-off's parasitics (``make clock-slack``) reads +41.0 ps setup at func SS on the same endpoint and +12.0 ps hold at func FF on the same hold endpoint for ``clk``, and for ``ring_clk`` +1,846.7 ps setup at SS and +20.9 ps hold at FF. Its hold figure at FF lies 2.7 ps under sign-off's and above the goal.

Power by group on the workload (``make power-groups POWER_RELEASE=3.0`` on sign-off's parasitics, in mW at TT; the total equals sign-off's):

.. list-table::
   :header-rows: 1

   * - group
     - a43982f
     - 8f4fbab
     - 8f4fbab cells, area (um2)
   * - register files
     - 35.92
     - 35.92
     - 22
   * - clock trees
     - 16.47
     - 16.03
     - 1,826, 371.7
   * - of which clock buffers and inverters
     - 2.52
     - 2.14
     - 1,094, 170.3
   * - flops, data part
     - 4.39
     - 4.46
     - 13,450, 4,922.6
   * - hold buffers
     - 0.98
     - 0.61
     - 3,734, 232.2
   * - repair and port buffers
     - 2.73
     - 2.58
     - 4,006, 293.7
   * - logic
     - 5.19
     - 5.51
     - 32,132, 3,539.5
   * - total
     - 65.68
     - 65.11
     - 55,837 cells with spares and ties

The logic group rises by 0.32 mW with the whole groups, and the tree and the hold buffers fall by 0.81 mW with the new placement, which took 115 fewer tree buffers and 279 fewer hold buffers. The goal keeps 1.19 mW in hand. At the clock tree stage ``make rectangle-cts-power`` gave 65.21 mW against 2.1's 65.88 mW (limit +0.40 mW). The payload read bus has 16,148 um of wire and takes 0.194 mW, and the egress bus 15,540 um and 0.408 mW. On ``test=random +seed=1`` (``make power-groups-random POWER_RELEASE=3.0``) the layout draws 53.68 mW, against 54.13 mW on the layout of a43982f.

The bench run of the change is ``test=whole_groups``, which fails on the RTL of a43982f and passes on 8f4fbab (testbench guide, section Release 3.0). The sign-off at 6806887 gave SIGNOFF PASS with 28 checks, and its mutant check caught 29 of 30 and 18 of 20 in control logic, with the same three survivors as at a97094b (excerpt ``runs/excerpts/signoff_rectangle_6806887.txt``). CI on a clean clone of 6806887 passed its 30 checks in 752 s while the sign-off ran.

What failed or went unchecked
-----------------------------

- The detailed routes of C and E failed at register file pin columns, and R's repair passes diverged (above). Trials B and D were judged at placement only.
- Global routing of the released layout ends with an overflow of 1 (3 on the layout of a43982f, 1 on 7cd7492, 3 on c0c4984), so detailed routing started against the plan's rule of zero overflow, after three attempts to clear it. The route had no fault on the released layout.
- The first layout of the close and credit mends was not signed off, only compared at global route. The first layout of whole groups was judged by ``signoff run --only timing`` alone.
- The hold buffers that the route stage removes are judged on the flow's extraction at the fast corner against the flow's hold margin of 23.4 ps. Sign-off's hold on those paths was not read apart.
- No run of the bench reaches a disable and a later write behind one open group, so the mutant ``pending_disable[s]`` stuck at 0 can survive any draw.
- The recovery stage was judged on G0, not on the released database, and its sign-off power effect was not measured apart.
