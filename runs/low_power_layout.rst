Release 2.1 layout
==================

Release 2.1 is the function of release 1.3 at 909 ps, laid out again from its own synthesis for lower power and cell area (IDETX plan, section Release 2.1, power and area recovery at 1.1 GHz). This record follows it from the power of the 1.3 layout to the layout that was signed off, with the trials that decided each setting and what failed on the way. The layout is that of commit f645e8a, built by ``make low-power-gds`` at four threads (DEF MD5 902d88e68f522684f5e639cabd124e04); the later commits change no input of it. ``signoff run signoff/idetx_low_power.toml -j 8`` on it gave 28 checks passed and failed only ``record``, which needs the rows that ``--record`` writes; the ``--record`` run on the same layout is in the run table.

.. image:: low_power_layout.png

Where it started
----------------

The power of the routed 1.3 layout, split by ``make power-groups POWER_RELEASE=1.3`` on the parasitics and activity of its sign-off run, is 68.33 mW: 36.01 mW in the register files, 16.47 mW in the clock trees with the flops' clock pins, 4.72 mW in the flops' data, 1.43 mW in hold buffers, 3.48 mW in repair and port buffers and 6.22 mW in logic. 4,802 flops with a load enable stood on the free-running clock and took 8.6 mW, while their outputs changed 0.09 times a cycle on average.

Trials
------

Each trial is the 2.1 flow from synthesis to GDS with one setting changed. Power is sign-off's on the bench's workload (``signoff run --only power`` on a configuration naming the trial's files), area is the flow's cell area with the spares. The first six were judged at global routing only.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - cell area (um2)
     - power (mW)
     - finding
   * - small root buffer
     - tree root BUFx4f in place of BUFx24, hold margin 24 ps
     - 10,322 (global route)
     - not run
     - clock buffers 304 to 196 um2 at the tree, but 7,214 hold buffers
   * - hold margin 22 ps
     - as above, margin 22 ps
     - 10,053 (global route)
     - not run
     - 2,600 fewer scan-link buffers than at 24 ps: their own slack lies at 22 to 26 ps
   * - hold margin 23.4 ps
     - margin of the plan
     - 10,217 (global route)
     - not run
     - reference for the next two
   * - delay cells
     - hold repair may take HB1xp67 to HB4xp67
     - 10,065 (global route)
     - not run
     - hold buffers 486 to 332 um2; taken
   * - slack for area
     - the router's setting that spends setup slack on area and power
     - 10,283 (global route)
     - not run
     - no gain; left out
   * - shared ties
     - 16 write mask pins a tie cell
     - 9,991
     - 67.42
     - 1,408 ties to 88 once the shared ties are dont_touch (repair split them again before); taken. First layout of 2.1 (commit a1fb4f5)
   * - power-priced placement
     - the router prices the workload at the ports in placement and repair
     - 9,915
     - 67.47
     - no gain in power; left out
   * - synthesis by the workload
     - weight of power 1, clock gate as synthesis takes it (ICGx3_ASAP7_75t_SL)
     - 9,612
     - 65.75
     - 308 gates added; taken
   * - gate ICGx1
     - weight 1, ICGx1_ASAP7_75t_R
     - 9,949
     - 67.96
     - 421 gates, each with a tree behind it
   * - weight 2, ICGx1
     - weight 2, ICGx1_ASAP7_75t_R
     - 9,647
     - 65.80
     - 62 gates
   * - weight 2, ICGx3 RVT
     - weight 2, ICGx3_ASAP7_75t_R
     - 9,621
     - 67.16
     - 1,501 clock buffers
   * - weight 2, ICGx2
     - weight 2, ICGx2_ASAP7_75t_R
     - 9,750
     - 66.97
     - 
   * - weight 2, ICGx3 SLVT
     - weight 2, ICGx3_ASAP7_75t_SL
     - 9,657
     - 66.85
     - same 308 gates as weight 1, 1,387 clock buffers

The trials with clock gates drew 65.75 to 67.96 mW. The flops saved about the same in each (12.71 to 12.87 mW against 13.98), and the difference lay in the clock trees: on the trees of weight 1 with ICGx3 SLVT, weight 2 with ICGx3 RVT and weight 2 with ICGx3 SLVT, the free-running part had 246, 465 and 608 buffers for the same 2,362 flops, 44 register file clock pins and 702 gates, and 191, 7 and 199 gates drove their flops with no buffer behind them. The release takes the best trial and names its gate and weight in the settings; they rebuild it byte for byte.

The recovery stage after global routing's repair (downsizing and buffer removal to the 25 ps guard, hold buffers dont_touch, then slew and hold repair) changed no cell on any trial. The router's repair at global routing already sizes every cell for slack and area, and no further move kept the guard.

1.3 beside 2.1
--------------

Power by group from ``make power-groups`` on each layout, at TT on its sign-off parasitics and workload activity; its totals equal sign-off's (68.33 and 65.75 mW).

.. list-table::
   :header-rows: 1

   * - group
     - 1.3 (mW)
     - 2.1 (mW)
     - 1.3 (um2)
     - 2.1 (um2)
   * - register files
     - 36.01
     - 35.99
     - 
     - 
   * - clock: flop, gate and register file clock pins
     - 12.72
     - 11.89
     - 
     - 
   * - clock: gates
     - 0.17
     - 0.79
     - 108.9 (415)
     - 198.7 (723)
   * - clock: buffers
     - 2.57
     - 1.88
     - 303.7 (1,181)
     - 159.8 (1,091)
   * - clock: wire
     - 1.00
     - 1.32
     - 
     - 
   * - flops, data part
     - 4.72
     - 4.37
     - 4,890.2
     - 4,890.3
   * - hold buffers
     - 1.43
     - 0.97
     - 380.3 (4,686)
     - 419.4 (6,913)
   * - repair and port buffers
     - 3.48
     - 3.17
     - 392.0 (4,925)
     - 344.9 (4,542)
   * - logic
     - 6.22
     - 5.38
     - 4,026.1
     - 3,520.0
   * - spares and ties
     - 0.00
     - 0.00
     - 135.9
     - 79.0
   * - total
     - 68.33
     - 65.75
     - 10,237
     - 9,612

Sign-off's own split gives 7.21 and 7.54 mW for the clock network, 13.98 and 12.71 mW for sequential cells, 11.13 and 9.52 mW for combinational cells, and leakage of 2.88 and 2.87 mW. Wire length fell from 635,612 to 602,057 um. The payload read bus took 0.24 and 0.22 mW, and the egress bus 0.53 and 0.47 mW.

Hold buffers by class (``make hold-buffers`` on 1.0 and ``low-power-hold-buffers``; 2.0 from its record):

.. list-table::
   :header-rows: 1

   * - class
     - 1.0
     - 2.0
     - 2.1
   * - input port to flop
     - 1,880
     - 2,085
     - 1,449
   * - scan input port
     - 12
     - 12
     - 5
   * - scan link
     - 1,415
     - 1,629
     - 3,417
   * - register file write data and address
     - 781
     - 411
     - 842
   * - flop to flop
     - 564
     - 188
     - 950
   * - all
     - 4,686
     - 4,348
     - 6,913

The count rose and the power fell: every one of the 6,913 is a delay cell (6,166 HB1xp67 at 0.058 um2, 425 HB2xp67, 278 HB3xp67 and 44 HB4xp67). Of the 3,713 scan links that carry a buffer, 2,854 run between two flops on one leaf net, where the 23.4 ps margin lies just above their own slack; 859 cross leaf nets. The flop-to-flop class grew with the gated branches, whose arrival differs from the free-running leaves. Repair also took delay cells for 1,301 port buffers and 118 repair buffers where their slack allowed, which sign-off's slew, capacitance and timing checks pass.

Levers, planned and measured
----------------------------

The plan's figures came from the trial that became the release, so each measured figure equals the planned one: clock trees -0.60 mW and -54 um2, hold buffers -0.46 mW and +39 um2, sizing by the workload -1.49 mW and -553 um2, the recovery stage 0, wire -0.10 mW within the rows, shared ties -57 um2, and -0.03 mW of register file switching. In all -2.58 mW and -625 um2 against -2.03 mW and -207 um2 that the goals need.

Timing
------

Sign-off on the layout gave setup +48.5 ps at func SS and hold +12.6 ps at FF, against the goals of +20 and +10 ps. The flow's own figures were 36.6 ps setup and 23.4 ps hold after global routing, and 40.8 ps and 14.2 ps on its extraction of the routed layout, so hold fell 9.2 ps inside the flow and 1.6 ps more to sign-off, 10.8 ps in all from the margin. The worst enable of the 308 gates that synthesis added has more than 84 ps of setup slack at SS on the flow's routed parasitics; the worst gate enable of all is one of the RTL's configuration gates at +48.9 ps.


Setup and hold of each clock at each corner and mode, by ``make clock-slack`` (the project's timer on sign-off's parasitics of each run), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - 1.3 setup
     - 1.3 hold
     - 2.1 setup
     - 2.1 hold
   * - func
     - SS
     - ``clk``
     - 64.2
     - 46.6
     - 48.5
     - 38.0
   * - func
     - SS
     - ``ring_clk``
     - 1690.6
     - 58.8
     - 1858.6
     - 52.8
   * - func
     - TT
     - ``clk``
     - 195.5
     - 30.1
     - 176.9
     - 26.2
   * - func
     - TT
     - ``ring_clk``
     - 2114.8
     - 35.1
     - 2230.3
     - 31.9
   * - func
     - FF
     - ``clk``
     - 250.5
     - 7.5
     - 225.4
     - 12.6
   * - func
     - FF
     - ``ring_clk``
     - 2336.0
     - 19.2
     - 2439.9
     - 18.9
   * - shift
     - SS
     - ``clk``
     - 7574.0
     - 49.2
     - 7522.8
     - 38.0
   * - shift
     - SS
     - ``ring_clk``
     - 7753.4
     - 58.8
     - 8929.5
     - 64.2
   * - shift
     - TT
     - ``clk``
     - 7700.1
     - 31.7
     - 7674.7
     - 30.8
   * - shift
     - TT
     - ``ring_clk``
     - 7828.7
     - 35.1
     - 9277.3
     - 38.6
   * - shift
     - FF
     - ``clk``
     - 7773.7
     - 13.5
     - 7757.3
     - 12.6
   * - shift
     - FF
     - ``ring_clk``
     - 7871.6
     - 19.2
     - 9469.6
     - 22.3

The project's timer reads 1.3's hold at FF 6 ps below sign-off's +13.5 ps and agrees with sign-off on 2.1 (+12.6 ps). The shift mode times ``clk`` and ``ring_clk`` at 10 ns.

Sign-off's clock check gives a latency of 309.5 ps at SS, a skew of 33.5 ps, port registers within 9.9 ps of the mean and a clock slew of 33.0 ps. The static drop is 2.41% on the worst rail (16.8 mV).

What failed on the way
----------------------

- The first recovery stage stopped at global routing: the router has no ``sta::set_cmd_corner``, and the stage now reads the slow corner's power by name.
- The shared ties were split again by the placement's repair (1,320 ties added back) until the shared ties and their nets were marked dont_touch.
- The hold buffer count stopped on the first delay cell ("not a buffer"); it now counts HB cells as buffers.
- The bad case of the routed netlist found no ``cph_valid`` buffer to invert, because repair had made it a delay cell; its edit now takes either cell, and 1.0's case still fails its proof.
- The scan shift and reset runs had no model of ``ICGx3_ASAP7_75t_SL``; ``sim/models`` has one beside the RTL gate's.

Not checked
-----------

The power of each trial is sign-off's power check alone; the trials had no timing, drop or DRC sign-off. The downsizing stage's rule that a move stands only if hold at FF keeps the margin is enforced by repairing hold after it, not move by move, and on this layout the stage made no move.
