Power of release 3.0 at the clock tree stage
============================================

Release 3.0 has the power goal of 2.1, at most 66.3 mW on the workload at TT, and 2.1 signed off at 65.75 mW. The largest risk to that margin is the clock tree, so each 3.0 layout is judged against 2.1 at the clock tree stage, before routing. The whole design is split by group on both clock tree databases with placement-estimated parasitics and the same kind of activity. A 3.0 database that draws more than 0.40 mW above 2.1 is not routed, and its tree is built again.

The first 3.0 clock tree database draws 0.666 mW less than 2.1's and passes. A later database from the layout work in progress draws 0.093 mW more and also passes.

Inputs
------

.. list-table::
   :header-rows: 1

   * - release
     - clock tree database
     - MD5
     - built from
   * - 2.1
     - ``low_power/flow/results/4_cts.odb`` of the release run
     - 6a1b46a2e059b23b18142de7b028f59a
     - the release run of the layout of f645e8a, whose sign-off 0107095 records
   * - 3.0
     - ``rectangle/flow/results/4_cts.odb``, copied from the layout build at the start
     - c2c9bca2a526e7b6bcf9088c1a5e9b93
     - the files of 755d8d7, which every sum in the stage stamps matches
   * - 3.0, later
     - the same file, copied 25 minutes later
     - 2d60f6e0e9ab226176aaee48549acb1a
     - the outline, macros and settings of eed6a21 with a pin script and spare islands that are on no commit

The target, its scripts and the split were those of 9627bf3.

Method
------

You run the judgement as::

    make rectangle-cts-power CTS_POWER_BUILD_2.1=/path/to/release/build

``CTS_POWER_BUILD_3.0`` points at another 3.0 build in the same way. For each release the router reads ``4_cts.odb`` and writes its DEF, its netlist without taps and a SPEF estimated from the placement with the stage's clocks (``scripts/cts_views.tcl``). The netlist runs in the release's own patched bench under ``test=workload +seed=1``, as ``make power-groups-random`` runs a routed netlist. Its SAIF is put on the pins of the DEF (``scripts/saif_activity.tcl``), and ``scripts/power_groups.tcl`` splits the power with the estimated SPEF and the port loads of the 2.1 sign-off run. Release 3.0 has no sign-off run yet, and its configuration gives the same ports. ``scripts/cts_power_compare.py`` then writes the table below with a verdict. The target exits 1 when 3.0 is over the limit, when an input is missing, or when either release stops.

Both netlists run the same 4,742 cycles with 3,995 egress beats. Every net and cell of each DEF is in its simulation, and every pin of each split has an activity::

    [3.0] saif_activity: 18 s, 54240 cells, 7.43% of net time at X, 315 nets at X for over half the run
    [2.1] saif_activity: 17 s, 57608 cells, 7.48% of net time at X, 375 nets at X for over half the run
    [3.0] power_groups: 222 s, activity on 223421 of 223421 pins; 0 of 224876 activities name no pin or port
    [2.1] power_groups: 230 s, activity on 230187 of 230187 pins; 0 of 231642 activities name no pin or port

The estimate leaves out the 139 and 140 nets of tie cells, which never switch.

Check of the method
-------------------

On the routed 2.1 layout the same chain with sign-off's TT parasitics gives 65.7102 mW against sign-off's 65.7514 mW (-0.063%), as the record "Power on random traffic" found. It was run again here with the same result.

The clock tree stage estimate of 2.1 is 65.884 mW, 0.132 mW (0.20%) above sign-off's total. The split shows where the difference lies.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - sign-off
     - routed 2.1, this method
     - 2.1 at the clock tree stage
     - stage less sign-off
   * - register files
     - 35.985
     - 35.985
     - 35.996
     - +0.011
   * - clock trees
     - 15.874
     - 15.849
     - 16.147
     - +0.273
   * - of which clock wire
     - 1.318
     - 1.317
     - 1.580
     - +0.263
   * - flops, data part
     - 4.374
     - 4.375
     - 4.421
     - +0.046
   * - hold buffers
     - 0.965
     - 0.965
     - 0.628
     - -0.338
   * - repair and port buffers
     - 3.171
     - 3.171
     - 3.147
     - -0.024
   * - logic
     - 5.382
     - 5.366
     - 5.545
     - +0.163
   * - total
     - 65.751
     - 65.710
     - 65.884
     - +0.132

The activity accounts for -0.041 mW, and the stage and its parasitics for +0.174 mW. Two effects nearly cancel. The placement estimate puts 20% more switching on the clock wire than extraction of the routed tree (1.58 against 1.32 mW), and more wire on the logic and the flop data nets (101.4 pF on all 59,082 estimated nets against 96.2 pF on the 60,914 routed nets), which together add 0.47 mW. Global routing then adds 1,693 hold buffers (5,220 at the clock tree stage, 6,913 in the routed layout), and the stage cannot see their 0.34 mW. The estimate errs in the same direction on both releases, so most of it cancels in the difference. The hold buffers of global routing do not cancel. By the flow's figures, global routing added 2,270 cells to 2.1 and 1,446 to the first 3.0 database, so that stage is expected to cost 3.0 less than it cost 2.1.

Result
------

The table gives the first 3.0 database against 2.1, in mW at TT, and the later database in its last two columns. Counts in parentheses are those of 2.1, 3.0 and the later database. The buses are counted in the groups and are listed apart, with their SPEF wire capacitance.

.. list-table::
   :header-rows: 1

   * - group
     - 2.1
     - 3.0
     - 3.0 less 2.1
     - 3.0, later
     - later less 2.1
   * - register files
     - 35.996
     - 35.926
     - -0.070
     - 35.930
     - -0.066
   * - clock trees
     - 16.147
     - 16.110
     - -0.037
     - 16.564
     - +0.417
   * - flop clock pins
     - 11.889
     - 11.896
     - +0.006
     - 12.006
     - +0.117
   * - clock gates (723)
     - 0.787
     - 0.719
     - -0.069
     - 0.700
     - -0.088
   * - clock buffers (1,091, 1,072, 1,219)
     - 1.890
     - 2.019
     - +0.129
     - 2.333
     - +0.443
   * - clock wire
     - 1.580
     - 1.477
     - -0.103
     - 1.525
     - -0.055
   * - flops, data part
     - 4.421
     - 4.524
     - +0.104
     - 4.560
     - +0.140
   * - hold buffers (5,220, 2,507, 2,793)
     - 0.628
     - 0.460
     - -0.168
     - 0.657
     - +0.029
   * - repair and port buffers (4,519, 3,965, 4,053)
     - 3.147
     - 2.555
     - -0.592
     - 2.750
     - -0.398
   * - logic
     - 5.545
     - 5.642
     - +0.096
     - 5.515
     - -0.030
   * - spares and ties
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total (57,608, 54,240, 54,653 cells)
     - 65.884
     - 65.218
     - -0.666
     - 65.977
     - +0.093
   * - bus: payload read (3.30, 2.87, 3.25 pF)
     - 0.232
     - 0.202
     - -0.030
     - 0.227
     - -0.005
   * - bus: egress (2.83, 3.29, 6.31 pF)
     - 0.462
     - 0.489
     - +0.027
     - 0.713
     - +0.250
   * - bus: other framer and payload nets (0.63, 0.83, 0.55 pF)
     - 0.074
     - 0.088
     - +0.014
     - 0.071
     - -0.003

The verdicts of the two runs::

    verdict: PASS, 3.0 draws -0.666 mW against 2.1, within the limit of +0.40 mW
    verdict: PASS, 3.0 draws +0.093 mW against 2.1, within the limit of +0.40 mW

The first database supports routing 3.0 with its tree as built, with 1.07 mW in hand against the limit, so none of the three tree tries of the plan is needed. Its tree draws 0.037 mW less than 2.1's with 19 fewer buffers. The buffers draw 0.129 mW more, and the wire and gates 0.172 mW less. Most of the gain lies outside the tree. There are 554 fewer repair buffers (0.592 mW), and the margin by class halves the hold buffers at this stage (1,074 scan link buffers against 3,192, 0.168 mW in all). The crossing of the rectangle costs less than the plan expected at this stage. The payload read bus draws 0.030 mW less and the egress bus 0.027 mW more, against 0.23 to 0.33 mW planned for both.

The later database keeps 0.31 mW in hand. Its tree has 128 more buffers than 2.1's (+0.417 mW), and its egress bus has more than twice the wire of the first database (+0.250 mW against 2.1). If the layout goes on with that pin script, its tree is the first thing to build again.

Times
-----

Both releases ran side by side at four threads each. The whole target took 352 s for the first run and 348 s for the later one.

.. list-table::
   :header-rows: 1

   * - step, each release
     - time
   * - views from the clock tree database
     - 2 s
   * - simulation of the workload
     - 34 to 36 s
   * - activity on the pins
     - 17 to 20 s
   * - split by group
     - 280 to 290 s

Failed and not checked
----------------------

- The stage cannot see the hold buffers that global routing adds, nor the detailed route, for which the plan keeps 0.15 mW of the 0.55 mW in hand. On 2.1 those buffers drew 0.34 mW.
- The later database comes from scripts that are on no commit, so its row cannot be rebuilt from the repository.
- Both releases take the port loads of the 2.1 sign-off run.
- Only ``test=workload +seed=1`` was run. The simulator runs in four states, so about 7.4% of the net time is at X and counts no toggle, as in the check of the method.
- The register files count 1.5 mW each, and their view is typical-only, so every figure here is an estimate.
- ``make rectangle-cts-power-bad`` saw a split 0.45 mW over the limit fail and a missing 3.0 database stop the target, and passed. With ``CTS_POWER_LIMIT_MW=1.0`` the same case passed the split over, and the bad target failed as it must.
