Power on random traffic
=======================

The power goal of release 2.1 (at most 66.3 mW at TT) is measured on the bench's run ``test=workload +seed=1``. Synthesis of 2.1 weighed power on the same run, dumped at the block's ports from the 2.1 RTL, and put its 308 clock gates where that run leaves registers idle. Release 1.3 carries the netlist of the 1.0 synthesis, which weighed no activity. This record splits the power of both routed layouts by group on ``test=random +seed=1`` as well, a run that synthesis never saw, so that the gain of 2.1 can be judged on traffic other than the one it was tuned for.

Both layouts are those of the release run of 0107095, and the split reads them from that build. The sources were patched in this build, and they are the same as the release run's, byte for byte.

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - DEF MD5
     - sign-off run
   * - 1.3
     - ``build/eco/refused/flow/results/6_final.def``
     - f4f38d8b97016b75c344b5e858f1d677
     - ``idetx_refused``
   * - 2.1
     - ``build/low_power/flow/results/6_final.def``
     - 902d88e68f522684f5e639cabd124e04
     - ``idetx_low_power``

Method
------

Sign-off makes its workload activity from a netlist of the routed layout, run in the release's bench with cell models, and counts the toggles and the time high of every net over the whole run, reset included. Its activity folder holds that netlist, the cell models and a run log with the bench's own lines. ``make power-groups-random`` does the same with the simulator. It runs the routed netlist of the release (``6_final.v``, written with the DEF) in the release's own patched bench, turns the simulator's SAIF into an activity for every pin of the DEF (``scripts/saif_activity.tcl``), and then runs the split of ``make power-groups`` on sign-off's TT parasitics and port loads. You run it as::

    make power-groups-random POWER_RELEASE=2.1 POWER_BUILD=/path/to/release/build

and add ``POWER_TEST=workload`` to run the same method on the workload.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` cycles
     - egress beats
     - beats with a MAC slot
     - TLPs
   * - ``test=workload +seed=1``
     - 4,742 (4,311 ns), of which the measured window is 3,002
     - 3,995, of which 3,002 in the window
     - 850
     - 2,975 sent and checked, none discarded
   * - ``test=random +seed=1``
     - 25,200 (22,907 ns)
     - 4,195
     - 635
     - 1,897 sent, 1,650 checked at the egress, 229 discarded, 2 core resets and 1 ring reset

The random run moves 0.17 beats a cycle against the workload's 0.84. It spends its time in settings changes, starved and returned credit, exhausted counters, resets, register accesses and cipher back-pressure, and then drains.

Check of the method
-------------------

The same method on the workload must give sign-off's total within 0.5%. It does on both layouts:

.. list-table::
   :header-rows: 1

   * - release
     - sign-off (mW)
     - method on the workload (mW)
     - difference
   * - 1.3
     - 68.3349
     - 68.2815
     - -0.078%
   * - 2.1
     - 65.7514
     - 65.7102
     - -0.063%

The difference lies in the clock trees (-0.037 and -0.025 mW) and the logic (-0.017 and -0.016 mW), and every other group agrees within 0.001 mW. The simulator runs in four states, so every net is at X until the reset has acted, which is 7.7% and 7.3% of the net time of the workload run. Time at X counts no toggle and is left out of the duty, where sign-off's simulation starts from random values that clock gates and logic pass on. In the random run the time at X is 1.8% and 1.7%::

    saif_activity: 24 s, 62281 cells, 1.79% of net time at X, 249 nets at X for over half the run
    saif_activity: 22 s, 59300 cells, 1.71% of net time at X, 200 nets at X for over half the run

Power by group
--------------

The workload columns are the split of ``make power-groups`` on sign-off's activity, whose totals are the goal's figures. The random columns are ``make power-groups-random``. Figures are in mW at TT.

.. list-table::
   :header-rows: 1

   * - group
     - 1.3 workload
     - 1.3 random
     - 2.1 workload
     - 2.1 random
   * - register files
     - 36.01
     - 35.86
     - 35.99
     - 35.86
   * - clock trees
     - 16.47
     - 15.67
     - 15.87
     - 9.44
   * - flops, data part
     - 4.72
     - 2.89
     - 4.37
     - 2.83
   * - hold buffers
     - 1.43
     - 1.52
     - 0.97
     - 0.93
   * - repair and port buffers
     - 3.48
     - 2.87
     - 3.17
     - 2.36
   * - logic
     - 6.22
     - 3.37
     - 5.38
     - 2.90
   * - spares and ties
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - total
     - 68.33
     - 62.17
     - 65.75
     - 54.31

On the workload 2.1 draws 2.58 mW (3.8%) less than 1.3, and on the random run 7.86 mW (12.6%) less. Each total holds 33.0 mW of fixed register file power (22 macros at 1.5 mW, which does not follow the traffic). Without it, 2.1 draws 7.3% less on the workload and 27% less on the random run.

Most of the difference is in the clock trees. The 1.3 tree runs free, and its power falls only 0.81 mW from the workload to the random run. In 2.1 it falls 6.44 mW, because the gates that synthesis placed for the workload's idle registers also stop their clocks when the random run leaves the queues and the framer idle. The flop clock pins draw 6.68 mW against 12.16 mW in 1.3, the clock buffers 1.40 mW against 2.41 mW, and the 723 gates 0.53 mW. The data part of the flops and the logic fall by about the same share in both layouts. Only the hold buffers after input ports and on the register file write data draw more on the random run, in both layouts (1.3: 0.73 to 0.84 and 0.50 to 0.56 mW; 2.1: 0.24 to 0.28 and 0.45 to 0.51 mW), because the bench changes ``tl_data`` and ``tl_hdr`` more often in the random run (0.55 and 0.54 toggles a ns a bit, against 0.50 and 0.40 in the workload), although it moves fewer beats.

Times
-----

Each run took four threads, and the two releases ran side by side.

.. list-table::
   :header-rows: 1

   * - run
     - simulation
     - activity on the pins
     - whole target
   * - 1.3, random
     - 131 s
     - 24 s
     - 531 s
   * - 2.1, random
     - 109 s
     - 22 s
     - 455 s
   * - 1.3, workload
     - 45 s
     - 23 s
     - 437 s
   * - 2.1, workload
     - 41 s
     - 24 s
     - 387 s

The rest of each run is the split, most of it spent applying the 235,000 to 255,000 pin activities.

Failed and not checked
----------------------

- ``make power-groups-random-bad`` stops on a missing activity, on an empty one and on an activity file that sets nothing, and passes.
- Only seed 1 was run. ``test=random +seed=2`` and the other bench runs were not.
- The register files count 1.5 mW each on every run, and their view is typical-only, so every figure here is an estimate.
- The simulation has no delays, so no glitch power is counted, as in sign-off's simulation.
- The netlist simulated is ``6_final.v`` and not sign-off's netlist, which it builds from the DEF. The pin activity stops unless every net and cell of the DEF is in the simulation (63,967 nets and 62,281 cells in 1.3, 60,914 and 59,300 in 2.1), and every pin of the split had an activity.

Release 3.0
-----------

``make power-groups-random POWER_RELEASE=3.0`` on the layout of c0c4984 (DEF MD5 59bb30e1166c85b01e39ba678f1d6079) gives 54.04 mW on ``test=random +seed=1``: register files 35.85, clock trees 10.00, flop data 2.81, hold buffers 0.82, repair and port buffers 1.66 and logic 2.89 mW. Its synthesis was weighed on ``test=workload +seed=1`` as that of 2.1, and on the workload the release draws 65.50 mW (run record "Release 3.0 layout").

On the layout with the function mends (DEF MD5 40ce6313e2f2d3288f357af9bfd3d108), which replaced it, the same target gives 53.27 mW: register files 35.85, clock trees 9.54, flop data 2.78, hold buffers 0.73, repair and port buffers 1.68 and logic 2.69 mW. On the workload that layout draws 64.69 mW.

On the layout with the close and credit mends (DEF MD5 0d594d17679e6ede5bd9b6b315042769, from a43982f), which replaced it in turn, the same target gives 54.13 mW: register files 35.85, clock trees 10.20, flop data 2.79, hold buffers 1.06, repair and port buffers 1.68 and logic 2.55 mW. The bench of that commit drives ``test=random`` through its changed model, so the activity is not that of the earlier runs cycle for cycle. On the workload that layout draws 65.68 mW.

On the layout with whole groups (DEF MD5 be8accd06a55729582062b9b376d49fe, from b20b26f), which replaced it, the same target gives 53.68 mW: register files 35.85, clock trees 9.84, flop data 2.82, hold buffers 0.65, repair and port buffers 1.67 and logic 2.83 mW. Its bench drives ``test=random`` through a model that changed again, so the activity is not that of the earlier runs cycle for cycle. On the workload that layout draws 65.11 mW.
