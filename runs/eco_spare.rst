Spares and setup recovery of release 1.2
========================================

Release 1.2 places spare cells for metal-only changes in the routed 1.1 layout and takes back the setup margin that the 1.1 ECO gave away (``make spare``, described in the ECO guide, sections Release 1.2 spare cells and Release 1.2 setup recovery). The function, RTL and testbench are those of 1.1. This record gives the plan's figures, what the stage touched, the timing of 1.1 beside 1.2, and what failed on the way. The figures come from the stage at commit 9635f9d and from ``signoff run signoff/idetx_spare.toml -j 8 --record`` on its layout, which gave SIGNOFF PASS with 29 checks passed.

The plan
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - pitch
     - 26 um, from 45 ps at SS for the two wires of a fix (0.87 ps per um of wire, 2P in the worst case)
   * - islands
     - 34 of the 64 grid points, the others in the notch or on a register file, its halo or within 3 um of one
   * - cells an island
     - 2 ``SDFHx1``, 3 ``XOR2x2``, 2 ``AO22x1``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AND2x2``, 2 ``INVx1``, 2 ``BUFx2``, all RVT, and a ``TIELOx1``
   * - cells in all
     - 544 spares and 34 tie cells, 578, 0.94% of the 61,658 cells of 1.1
   * - the 1.1 change against the spares near each unit
     - framer 69 of 85 cells, ring node 32 of 138, arbiter 8 of 20, classifier 3 of 3, header queues 1 of 1: 113 of 247

``eco/spare/plan.py`` wrote ``eco/spare/islands.csv`` from the routed 1.1 DEF (``make spare-plan``). The own check ``spare-islands`` found the 34 islands with their 544 spares and 34 tie cells as planned, all 1,224 spare inputs on their island's tie net, no output loaded, and every cell within 2.2 um of its island point (limit 6 um).

The layout
----------

.. image:: eco_spare.png

The picture is the 1.2 layout with the spare and tie cells marked in magenta, the 23 new tap buffers in green and the 14 resized cells in orange (``make spare-picture``). The islands stand on the grid over the standard-cell area, in the pin channels of the payload block and the header rows, and clear of the notch. The resized cells and tap buffers sit in the framer's fold and egress logic, where the 1.1 change put its XOR cones.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 601: 544 spares, 34 tie cells and 23 buffers that take the 1.1 taps off slow 1.0 nets (goal: at most 630)
   * - cells removed
     - 0 (at most 0)
   * - cells resized
     - 14, all of the 1.1 change: 12 XOR, XNOR and AO32 cells of the fold to LVT or SLVT, one isolation buffer, and the slew buffer ``load_slew15740`` to ``BUFx3`` SLVT (at most 224)
   * - cells moved
     - 0 (at most 224)
   * - nets spaced
     - 4 of the 54 slowest 1.0 signal nets that the trial run spaced: ``u_arbiter._1584_``, ``u_classify._00219_``, ``u_framer._08366_`` and ``u_framer._17805_``
   * - nets whose wires the stage removed
     - 33, besides the 34 new tie nets and the 23 new tap nets
   * - nets rerouted, as the ``[frozen]`` check counts them
     - 313 (at most 500)
   * - router violations after the detailed route
     - 0
   * - routed cells
     - 62,259 (61,658 in 1.1)

The ``[frozen]`` check kept ports, pins, pin order, outline, placement, clock tree and netlist, with the 34 islands, the 23 tap buffers and the 31 changed cells of 1.1 (14 resized, and 17 whose inputs moved behind a tap buffer) under ``except``. It reported 68 allowed clock tree changes (the spare flops) and 632 allowed netlist changes.

Timing before and after
-----------------------

Worst slack in ps from sign-off's slack check: for 1.1 the run with ``--record`` on the layout of db521aa, for 1.2 the run with ``--record`` on the layout of 9635f9d.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - func, SS
     - +29.7
     - +64.2
     - +48.3
     - +48.5
   * - func, TT
     - +192.4
     - +194.7
     - +28.2
     - +30.6
   * - func, FF
     - +244.3
     - +243.4
     - +13.5
     - +13.5
   * - shift, SS
     - +265.1
     - +265.1
     - +48.3
     - +48.5
   * - shift, TT
     - +468.2
     - +468.2
     - +31.2
     - +31.3
   * - shift, FF
     - +574.6
     - +574.5
     - +13.5
     - +13.5

The worst setup path of 1.2 at func SS runs from ``u_framer.data_beat[229]`` to ``u_framer.align_fold[95]``, a 1.0 path that 1.0 also had at +64.2 ps. The paths that 1.1 made come back past it: ``u_framer.egress[333]`` and ``align_fold[33]``, the worst of 1.1, now lie above +65 ps on the project's timer (from +16.2 and +18.7 ps there), and the 1.0 worst path, into the enable of ``u_arbiter.g_stream[1].u_active_gate``, has +71.9 ps by sign-off (+60.7 ps in 1.0, +60.3 ps in 1.1). Hold at FF is the register file input of 1.0, +13.5 ps. Clock skew 28.0 ps, clock slew 31.3 ps at TT and the mean ``clk`` arrival (336.96 ps at SS) are those of 1.1.

Leakage and drop
----------------

The spares' inputs are held low and never switch, so they add leakage only. Sign-off's power check gave 2.8825 mW of leakage against 2.8823 mW in 1.1 (0.16 uW for 578 RVT cells), and 68.334 mW in all against 68.327 mW. The static drop stays 2.64% on the worst rail (18.5 mV), the same to the tenth of a millivolt.

What failed on the way
----------------------

The stage's scripts and its first trial layout were written before the plan was entered in the ECO guide. That trial did not change the pitch, the mix or the count, and the goals of the sign-off configuration were set from the plan before its first run.

The first trial sized only the cells of the 1.1 change. Sizing stopped at +47.8 ps on the project's timer, because the slowest endpoint (``u_framer.data_fold_shift[30]``) lost its slack on a 1.0 net: the 1.1 patch had tapped ``rebuffer6159`` with ten loads on 32.7 fF, and no 1.1 cell on that path could be sized to mend it. Moving such taps behind a buffer beside the driver, for drivers under 100 ps of slack, gave 23 tap buffers and +55.5 ps. The sizer also chose ``xp`` cells, which the flow never uses, until the stage took the flow's list of cells not to use.

The tap buffers were first named ``spare_recover_*``, which the spare check read as spares outside the plan. They are now ``recover_tap*``.

The first whole sign-off of a 1.2 layout passed 28 checks and failed two: the goal on setup at func SS, with +60.28 ps against +60.70 ps, and the record, which had no row for ``idetx_spare`` yet. The worst path was the 1.0 worst path itself, through 1.0 cells and on 1.0 wires, which 1.1 had slowed by 0.4 ps through coupling to new wires beside it (the nets of three 1.1 slew buffers and three ``scan_en`` branches that 1.1 rerouted). These attempts followed, each judged by ``signoff run --only slack``.

.. list-table::
   :header-rows: 1

   * - attempt
     - result at func SS
   * - take out every 1.1 slew buffer not on a port net (22)
     - +19.7 ps on the project's timer: the 1.1 paths with long wires lost their buffers
   * - take out only the 4 slew buffers that split a 1.0 net with 1.0 loads alone
     - +59.0 ps: the restored net ran beside the worst path again
   * - four times the spacing on the 13 nets that 1.1 routed beside the slowest 1.0 nets
     - +60.2 ps: the rerouted nets pushed others beside the path
   * - three and two times the spacing on the 54 slowest 1.0 nets
     - the arbiter path rose to +66.4 and +68.0 ps, but ``align_fold[95]`` fell to +49.9 and +46.3 ps, because ``u_framer.data_beat[229]`` took a longer route (11.7 to 14.7 fF)
   * - two times the spacing, kept on the nets whose route did not grow in a trial run
     - +64.2 ps, the 1.0 path to ``align_fold[95]``; the arbiter path +71.9 ps

The scan-shift check then failed on the 1.2 netlist: 68 of its scan flops were in no chain. They are the spare flops, which the plan keeps out of the chains with their clock on a tie cell. The check now counts such flops apart and still requires every clocked flop in a chain.

Not checked
-----------

The stage was judged on one layout. It was run twice at four threads and gave the same DEF both times (MD5 91c6fbb4...). The spacing choice rests on the project's timer to rank the nets, which ranks the arbiter path below the framer paths, while only sign-off's timing saw the 0.4 ps that coupling took. No metal-only change was made on the spares. The proof of the routed 1.2 netlist against the 1.1 RTL (``make equivalence-final-spare``) answered EQUIVALENT; its bad case is the 1.2 netlist with an inverted ``cph_valid`` buffer, and it was not tried with a spare wired into the logic.
