Whole sign-off from a clean checkout
====================================

``make signoff`` ran once in a fresh clone of commit 2b866de with an empty ``HOME``. It built the seven-layer stack, synthesized the RTL, ran the flow to GDS at four threads, then ran every check of the sign-off command at ``-j 8`` in both modes (``func`` and ``shift``) at SS, TT and FF, and then the project's own checks. The whole run took 66 minutes, of which the flow took about 4 and the sign-off command 62. The largest process used 11.6 GB.

The layout came out the same as the one of commit 8ed00a6: 63,852 placed cells, 10,372 um2 of cells and the same slack, so the flow repeats exactly at four threads.

Sign-off passed 27 checks and failed one. The run record (``record``) had nothing to compare with, because ``runs/signoff.csv`` did not exist yet. Lock was not applicable in the clone, since no locked copy of the limits stood beside it, and its line is left out of the excerpt. The short report is in ``excerpts/signoff_2b866de.txt``::

   PASS  slack        36 of 36 items passed, 1344 s
   PASS  clocks       16 of 16 items passed, 2791 s
   PASS  ir           2 of 2 items passed, 3463 s
   PASS  drc          3 of 3 items passed, 3635 s
   PASS  mutants      2 of 2 items passed, 3716 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for idetx: run once with --record, and commit it
   SIGNOFF FAIL idetx (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks all passed::

   PASS vt-mix: SLVT 3.0% of 63852 logic cells (limit 32%)
   PASS gds-layers: 0 shapes above M7, 771882 shapes on 43 layers
   PASS scan-shift: 16 chains, 13344 flops flushed in 1864 cycles
   PASS reset-x: 6 runs from an unknown state, every control output known after each reset
   PASS l-utilization: 51.0% of the L (10539 um2 cells, 6180 um2 macros, 32754 um2), 1.0% left of the 52% for the tree and hold buffers
   PASS pin-edges: west 651, east-facing 344, north-facing 256, south 204
   PASS grid-tracks: 28.7% of the M6 tracks in the L; 28.3% of the M7 tracks in the L

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout (7540bff)
     - this run (2b866de)
   * - setup slack, func, SS / TT / FF
     - +26.3 ps at SS
     - +30.5 / +180.1 / +242.8 ps
   * - hold slack, func, FF / TT / SS
     - +11.3 ps at FF
     - +2.0 / +20.8 / +29.2 ps
   * - setup slack, shift, SS
     - +180.9 ps
     - +105.1 ps
   * - clock skew, port skew, clock slew
     - 24.9, 9.7, 35.6 ps
     - 24.2, 8.5, 29.5 ps
   * - power at the workload, IR drop
     - 197.7 mW, 15.2% VDD
     - 68.2 mW, 2.67% worst rail
   * - crossings
     - failed, 1,220 unlisted
     - 161, all listed
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - coverage, lines and branches
     - not run
     - 99.2%, 99.2%
   * - mutants, all and control
     - not run
     - 28 of 30, 17 of 20
   * - gate-level bench
     - not run
     - 24 of 24 items, on the synthesized and the final netlist

What the checks left out or estimated, as their notes say:

* DRC ran the deck on 89 of the die's 441 windows. 107,008 markers lie in 14 rules that stock blocks break too, and are not judged.
* The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device. The register files are black boxes taken as their LEF pins.
* The RTL comparison is not a full proof: 1,170 of 43,911 compare points (the framer's ``align_fold`` registers) rest on 20,000 random cycles.
* Paths through the register files, power and IR drop are estimates, because the register file has only a typical timing view.
* Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0.
* Five mutants survived: the ring reset synchronizer's pin polarity, seen only in test mode (7), the counters' top flag after a core reset (12 and 110), the load flag of a counter (96) and the data flag of a TLP's later beats (103).

Hold at FF has 2.0 ps of margin, on the write data of the non-posted header queue (``u_classify.cls_hdr[27]`` into ``u_hdrq.u_hdr_np_0``). It meets the limit and is thin for a block that is timed again at the top.

Recording run
-------------

A second whole run (``signoff run signoff/idetx.toml -j 8 --record``) judged the same layout from the working checkout at commit 88bc233, with the restructured bench and the lock in place. It took 14 minutes, because the bench now builds in 25 s. It wrote the 18 recorded figures to ``runs/signoff.csv``, and the lock check passed. Every other check passed again except the gate-level bench::

   FAIL  gatesim      22 of 24 items passed, 840 s
           fail synth/test=random,seed=1: fails from seed1: BENCH FAIL, after: ERROR edge 5073: CORE_STATUS dropped 0000001000, expected at least 0000001010 and at most 0000001010
   SIGNOFF FAIL idetx (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same failure came from the RTL built as the bench, started from the same random state (``+verilator+rand+reset+2 +verilator+seed+1``), so the netlists were not at fault. The random start changes the bench's traffic. In the new sequence a TLP of the disabled stream 1 was discarded at edge 5040, after the ``CNT_SELECT`` write that asked for the snapshot had been sent at edge 5008. The interface takes the snapshot of ``CORE_STATUS`` when that write reaches the core, so the design was right to leave the bit clear. The bench read the bits that must be set after the access instead of before it. It now takes them before ``CNT_SELECT`` is sent. With that fix the twelve runs passed on the RTL from three random starts each, and sign-off's gate-level check passed 24 of 24 items on both netlists (``--only design,bench,gatesim``, commit aab013b).

Sign-off pass
-------------

``make signoff`` then ran again from a fresh clone of commit e771f7b, this time inside the project's own folder so that the lock was compared. The flow gave the same layout, and the run took 24 minutes (11.0 GB at most). Every check passed, the run record among them::

   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed, eight of eight with the abstract check. The short report is in ``excerpts/signoff_e771f7b.txt``. The mutant check caught 29 of 30 over all modules and 18 of 20 in control logic. Mutant 107 (the arbiter's test for two header credits in ``next_credit``) survived here, although the mutant check of aab013b alone had caught it. Its earlier catch probably came from the ``CORE_STATUS`` race rather than a check of group closes with finite credit, which the bench does not judge. Mutants 12 and 103 survive for the reasons in the testbench guide. The not-applicable checks have nothing to judge: no frozen configuration, no antenna rules in the kit, no rebuilt view, no hardened block inside, and no project fault listed.

Hold margin
-----------

The hold slack of 2.0 ps at FF met the limit, but a block's hold reads 4 to 6 ps worse when the top times it flat. The flow's final timing read 7.8 ps on the same layout, so routing and sign-off's extraction take about 6 ps of the flow's figure. ``HOLD_SLACK_MARGIN`` went from 15 to 22 ps (commit d24396d), and ``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of that commit. It passed every check and wrote the new figures to ``runs/signoff.csv`` (``excerpts/signoff_d24396d.txt``)::

   PASS  slack        36 of 36 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 890 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idetx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - margin 15 ps (e771f7b)
     - margin 22 ps (d24396d)
   * - hold slack at FF, worst path
     - +2.0 ps, into ``u_hdrq.u_hdr_np_0`` write data
     - +8.6 ps, ``u_classify.cls_data[237]`` into ``u_payload.u_bank_p_3`` write data
   * - hold slack at SS
     - +29.2 ps
     - +42.4 ps
   * - setup slack at SS, func and shift
     - +30.5 ps, +105.1 ps
     - +22.1 ps, +154.7 ps
   * - placed cells, cell area
     - 63,852, 10,372 um2
     - 67,410, 10,628 um2
   * - utilization of the L
     - 51.0%
     - 51.8%
   * - SLVT share
     - 3.0%
     - 1.0%
   * - IR drop, worst rail, at the workload's power
     - 2.67%, 68.2 mW
     - 2.67%, 68.2 mW
   * - clock skew, port skew, clock slew
     - 24.2, 8.5, 29.5 ps
     - 27.0, 9.3, 30.7 ps

The 3,558 new cells are hold buffers. They leave 0.2% of the 52% for later changes, which is little room for an ECO that adds cells.

Final run
---------

With the recorded figures and the bench case for mutant 107 committed, ``make signoff`` ran once more from a fresh clone of commit f84656b. It took 23 minutes and gave the same layout and figures as the run of d24396d. Every check passed, the run record compared against ``runs/signoff.csv``, and the eight own checks passed (``excerpts/signoff_f84656b.txt``)::

   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check caught 29 of 30 over all modules and 19 of 20 in control logic. Mutants 12 and 103 survive, and no legal traffic reaches either.

DRC on other windows
--------------------

Sign-off's DRC runs the deck on 89 of the die's 441 windows. Two more runs of the check alone on the layout of f84656b drew other windows (``--only drc --seed 2`` and ``--seed 3``, 14 minutes each at ``-j 4``). Both passed with no judged marker, and 108,975 and 109,028 markers lay in the 14 rules that stock blocks break too. The report does not list the windows, so how far the three draws overlap is not known.

What followed: the bench was restructured so that Verilator builds it in 25 s instead of 9 minutes, coverage joined the landing checks, RTL freeze was declared at this RTL with S = 208.98 um, new bench cases caught three of the five surviving mutants and then mutant 107, the hold margin was raised to 22 ps, and the last clean run passed sign-off with the run record compared.

Layout of 16339fa
-----------------

The scan chains were ordered by the built clock tree, the register files were clocked three levels up the tree (run record "Hold repair by class"), and every shape of the layout was kept inside the L (run record "Outline containment"). These changed the layout, so the figures moved past the record's 2%. A run with ``--record`` on the build of 16339fa gave SIGNOFF PASS and wrote ``runs/signoff.csv`` anew (commit 35ed91e). ``make signoff`` then ran from a fresh clone of commit 93837e4 beside the lock, with the release bars, and rebuilt the same layout. It took 22 minutes. Every check passed, the lock and the run record compared, the nine own checks passed, the routed netlist was proved equal to the RTL, and the read-back of the hand-off views passed (``excerpts/signoff_93837e4.txt``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 9 passed, 0 failed
   check_views: 0 failed (13 s)

.. list-table::
   :header-rows: 1

   * - figure
     - f84656b
     - 93837e4
   * - setup, func, SS
     - +22.1 ps
     - +60.7 ps
   * - hold, FF
     - +8.6 ps
     - +13.5 ps
   * - hold, func, SS
     - +42.4 ps
     - +47.9 ps
   * - setup, shift, SS
     - +154.7 ps
     - +264.2 ps
   * - cells, routed
     - 67,410
     - 61,469
   * - hold buffers
     - 10,440
     - 4,686
   * - cell area
     - 10,628 um²
     - 10,139 um²
   * - utilization of the L
     - 51.8%
     - 50.3%
   * - SLVT share
     - 1.0%
     - 3.6%
   * - power at TT, IR drop of the worst rail
     - 68.2 mW, 2.67%
     - 68.3 mW, 2.64%
   * - clock skew, port skew, clock slew
     - 27.0, 9.3, 30.7 ps
     - 27.4, 15.3, 31.3 ps
   * - coverage, lines and branches
     - 99.2%, 99.2%
     - 100%, 100%

The worst setup path moved from the arbiter's credit loop to the enable of a stream's configuration clock gate, and the worst hold at FF stays on a register file's write data. The hold buffers now leave 1.7% of the 52% for later changes, against 0.2% before. The mutant check again caught 29 of 30 over all modules and 19 of 20 in control logic, with mutants 12 and 103 surviving.

Two more runs of the DRC check alone on the build of 93837e4 drew other windows (``--only drc --seed 2`` and ``--seed 3``, 12 minutes each at ``-j 4``). Both passed with no judged marker. The report does not list its windows, but each window's GDS lies in the run's folder. ``scripts/drc_windows.py`` places each file by the centre of its cell shapes, which puts two or three of a run's 89 windows onto a neighbour, and counts about 170 different windows of the 341 that touch the L (32 to 38 shared between any two draws). The three draws on the layout of f84656b came to about 173.

Release 1.0
-----------

``make signoff`` ran from fresh clones placed beside the locked limits, with an empty ``HOME``, no environment but ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, and the release bars. It ran first on commit 6446c0e and then on commit 6cd5424, the release commit. Between the two, the release documents were corrected and ``make signoff`` was given a last step that runs each of the project's checks on its bad input. RTL, constraints and flow did not change. Each run rebuilt the stack, synthesis and the flow to GDS at four threads, ran the sign-off command at ``-j 8``, and then the own checks, the equivalence of the routed netlist, the views and their read-back. The run of 6cd5424 took 25 minutes, of which the sign-off command took 17, and its eight bad cases were each rejected by their checks. The final DEF of both runs is byte for byte that of the build of 93837e4 (MD5 a16f9a0b96cdca048023bb6d85d8e220). Every figure of both reports is the same as in that run, and only the simulation's run time differs. The short reports are in ``excerpts/signoff_6cd5424.txt`` and ``excerpts/signoff_6446c0e.txt``. The release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 9 passed, 0 failed
   check_views: 0 failed (14 s)
   own-checks-bad: 9 passed, 0 failed
   bad cases: 8 of 8 rejected by their checks

.. list-table::
   :header-rows: 1

   * - figure
     - release run, 6cd5424
   * - setup, func, SS
     - +60.7 ps
   * - hold, FF and SS
     - +13.5 ps, +47.9 ps
   * - setup, shift, SS
     - +264.2 ps
   * - throughput margin, empty-queue latency
     - +639 beats, 10 cycles
   * - cells, routed, and logic cells
     - 61,469 and 48,755
   * - cell area, utilization of the L
     - 10,139 um², 50.3%
   * - die area
     - 43,673 um²
   * - SLVT share
     - 3.6%
   * - grid tracks on M6 and M7
     - 28.7%, 28.2%
   * - power at TT, IR drop of the worst rail
     - 68.3 mW, 2.64%
   * - shapes above M7, outside the L
     - none of 775,366, none
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants caught, all and control logic
     - 29 of 30, 19 of 20

``make integration-figures`` and ``make hold-buffers`` on the build of 6446c0e gave the clock insertion, skew and port loads of the integration notes and the 4,686 hold buffers of the run record "Hold repair by class", unchanged.

DRC draws on the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DRC check draws 89 of the die's 441 windows a run, so 21 more runs of it alone (``--only drc --seed 2`` to ``--seed 22``, three at a time at ``-j 4``, 13 to 15 minutes each) drew other windows of the build of 6446c0e, which has the release's layout. Every draw passed with no judged marker, and each reported 105,000 to 116,000 markers in the 12 to 14 rules that stock blocks break too. ``scripts/drc_windows.py`` now places each window file exactly. A file holds the cells that reach into its window whole, and the wires and vias clipped about 0.6 um outside it, so the script takes the one grid cell within 1 um of every via above V0 (the next cell lies some 10 um away) and counts a file that holds only shapes at the notch's edges as a notch window. It stops when a file fits no grid cell or more than one, which it was seen to do on a made-up window with vias 40 um apart. It counts 170 windows for the three draws of 93837e4, as the earlier count by cell centres did, and the same 86 windows for the release runs of 6446c0e and 6cd5424, which draw with the same seed.

.. list-table::
   :header-rows: 1

   * - draws
     - windows of the L covered
     - not drawn
   * - release run
     - 86
     - 255
   * - release run and seeds 2 to 4
     - 197
     - 144
   * - release run and seeds 2 to 13
     - 269
     - 72
   * - release run and seeds 2 to 22
     - 280
     - 61

The draws are not uniform. The 61 windows that no draw reached lie along the west edge (columns 0 and 1), at the east end of the south arm (columns 18 to 20), along the north edge of the west arm (rows 19 and 20) and the south edge (rows 0 and 1), and over register files: the payload block at (3, 0 to 4), (6, 4 and 5) and (9, 3 and 4), the completion header pair at (13, 3) and the north header row at (2, 17 and 18) and (3, 18). Grid cells are 9.95 um and count from the southwest corner. The deck has not checked these windows.

Release 1.1
-----------

``make signoff`` ran from a fresh clone of commit e81406f placed beside the locked limits, with an empty ``HOME``, no environment but ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, and the release bars on both sign-offs. It rebuilt the stack, synthesis and the flow to the 1.0 GDS at four threads, and ran the 1.0 sign-off at ``-j 8``, its own checks and the equivalence of its routed netlist. It then made the ECO of release 1.1 from the patched sources, checked the committed ``[frozen]`` exceptions against the patch record, and ran the 1.1 sign-off, its own checks and the equivalence of the routed 1.1 netlist with the patched RTL. Last came the views of both releases and their read-back, and the eleven bad cases. The run took 51 minutes, and it exited 0.

Both sign-offs gave SIGNOFF PASS: 29 checks for 1.0 (N/A: frozen, antenna, rebuilt, levels, faults) and 30 for 1.1 (N/A: antenna, rebuilt, levels, faults), each with its locked limits and run record compared (20 of 20 figures each). The final DEF of 1.0 is byte for byte that of the 1.0 release (MD5 a16f9a0b96cdca048023bb6d85d8e220), and the final DEF of 1.1 is byte for byte that of the layout of db521aa on which the 1.1 figures were recorded (MD5 1477e0ab07330e63d6b3bbd51100978c). Every figure of both reports equals the recorded one except the simulation's run time. The 1.1 views read back with 0 failures, and their abstract equals that of 1.0 in all 1,457 pins, the size and the 26 obstruction shapes. The short report is in ``excerpts/signoff_e81406f.txt``.

The landing checks on a fresh clone of e81406f (``.ci/run`` with an empty ``HOME``) passed all eleven steps in 347 s, while this run was going on beside them.

Release 1.2
-----------

``make signoff`` ran from a fresh clone of commit cbd1b36 placed beside the locked limits, with an empty ``HOME``, and the release bars on all three sign-offs. After 1.0 and the 1.1 ECO, as in the run of e81406f, it made the 1.2 stage on the routed 1.1 database (the trial run with the slow nets spaced, then the stage), checked the committed ``[frozen]`` exceptions against the stage record, and ran the 1.2 sign-off, its own checks with ``spare-islands`` and the proof of the routed 1.2 netlist against the 1.1 RTL. Last came the views of the three releases and their read-back, and the sixteen bad cases. The run took 81 minutes, and it exited 0.

All three sign-offs gave SIGNOFF PASS: 29 checks for 1.0 (N/A: frozen, antenna, rebuilt, levels, faults), 30 for 1.1 and 30 for 1.2 (N/A: antenna, rebuilt, levels, faults), each with its locked limits and run record compared (20 of 20 figures each). The final DEFs are byte for byte those of the recorded layouts: 1.0 MD5 a16f9a0b96cdca048023bb6d85d8e220, 1.1 MD5 1477e0ab07330e63d6b3bbd51100978c (the patch now runs from the split ``eco/patch.py``) and 1.2 MD5 91c6fbb4d2c5b58f2a9a9b84c24ac6da (the layout of 9635f9d). Every figure of the 1.2 report equals the recorded one except the simulation's run time. The own checks passed 9, 9 and 10 of 10, the three proofs of the routed netlists answered EQUIVALENT, the views of 1.1 and 1.2 read back with 0 failures and their abstracts equal that of 1.0 in all 1,457 pins, the size and the 26 obstruction shapes, and all 16 bad cases were rejected. The short report is in ``excerpts/signoff_cbd1b36.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.2
   * - setup at func SS
     - +60.7 ps
     - +29.7 ps
     - +64.2 ps
   * - hold at func FF
     - +13.5 ps
     - +13.5 ps
     - +13.5 ps
   * - routed cells
     - 61,469
     - 61,658
     - 62,259
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 247, 58, 0, 0; 648
     - 601, 0, 14, 0; 313
   * - leakage, total power
     - 2.8824 mW, 68.29 mW
     - 2.8823 mW, 68.33 mW
     - 2.8825 mW, 68.33 mW
   * - static drop, worst rail
     - 2.64%
     - 2.64%
     - 2.64%

The landing checks on a fresh clone of cbd1b36 (``.ci/run`` with an empty ``HOME``) passed all twelve steps in 388 s, while this run was going on beside them.

Release 1.3
-----------

``make signoff`` ran from a fresh clone of commit 36628eb placed beside the locked limits, with an empty ``HOME``, and the release bars on all four sign-offs. After 1.0, the 1.1 ECO and the 1.2 stage, as in the run of cbd1b36, it proved the 1.3 patch logic and placed it on the spares, checked the committed list of used spares and the ``[frozen]`` exceptions against the patch record, made the 1.3 layout on the routed 1.2 database, and ran the 1.3 sign-off, its own checks with ``spare-islands`` on the used list and ``masks``, the proof of the routed 1.3 netlist and the clock slack of 1.2 and 1.3. Last came the views of the four releases and their read-back, and the 21 bad cases. The run took 130 minutes, with the landing checks running beside it for the first seven, and it exited 0.

All four sign-offs gave SIGNOFF PASS: 29 checks for 1.0 (N/A: frozen, antenna, rebuilt, levels, faults) and 30 each for 1.1, 1.2 and 1.3 (N/A: antenna, rebuilt, levels, faults), each with its locked limits and run record compared (20 of 20 figures each). The final DEFs are byte for byte those of the recorded layouts: 1.0 MD5 a16f9a0b96cdca048023bb6d85d8e220, 1.1 MD5 1477e0ab07330e63d6b3bbd51100978c and 1.2 MD5 91c6fbb4d2c5b58f2a9a9b84c24ac6da, as in the run of cbd1b36, so the miter order of ``eco/patch.py`` left 1.1 and 1.2 unchanged, and 1.3 MD5 f4f38d8b97016b75c344b5e858f1d677 (the layout of 6d5d4fd). The own checks passed 9, 9, 10 and 11, the four proofs of the routed netlists answered EQUIVALENT, the views of the four releases read back with 0 failures and the abstracts of 1.1, 1.2 and 1.3 equal that of 1.0 in all 1,457 pins, the size and the 26 obstruction shapes, and all 21 bad cases were rejected. ``make masks`` listed M2 to M7 and V1 to V6 as the masks to cut and no layer below V1. The per-clock slack of 1.2 and 1.3 equals the table of the run record "Metal-only change of release 1.3". The short report is in ``excerpts/signoff_36628eb.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - setup at func SS
     - +60.7 ps
     - +29.7 ps
     - +64.2 ps
     - +64.2 ps
   * - hold at func FF
     - +13.5 ps
     - +13.5 ps
     - +13.5 ps
     - +13.5 ps
   * - routed cells
     - 61,469
     - 61,658
     - 62,259
     - 62,259
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 247, 58, 0, 0; 648
     - 601, 0, 14, 0; 313
     - 0, 0, 0, 0; 30
   * - leakage, total power
     - 2.8824 mW, 68.29 mW
     - 2.8823 mW, 68.33 mW
     - 2.8825 mW, 68.33 mW
     - 2.8825 mW, 68.33 mW
   * - static drop, worst rail
     - 2.64%
     - 2.64%
     - 2.64%
     - 2.64%

The landing checks on a fresh clone of 36628eb (``.ci/run`` with an empty ``HOME``) passed all thirteen steps in 444 s, while this run was going on beside them.


Release 2.0
-----------

``make signoff`` ran from a fresh clone of commit f1b4a50 placed beside the locked limits, with an empty ``HOME``, and the release bars on all five sign-offs. It built the seven-layer stack and the 1.0 layout, then the grade first: its sources, synthesis and flow to GDS, its sign-off, its own checks with ``spare-islands`` and ``ir-share``, the proofs of its routed netlist and of its RTL against the 1.3 RTL, and its hold buffers. Then came 1.0, the 1.1 ECO, the 1.2 stage and the 1.3 change, each with its sign-off, own checks and proof as in the run of 36628eb, and the 1.3 sign-off now planted its release fault. Last came the clock slack of 1.2, 1.3 and 2.0, the views of the five releases and their read-back, and the bad cases. The landing checks ran beside it for the first 11 minutes.

All five sign-offs gave SIGNOFF PASS, each with its locked limits and run record compared (20 of 20 figures each): 29 checks for 2.0 and for 1.0 (N/A: frozen, antenna, rebuilt, levels, faults), 30 each for 1.1 and 1.2 (N/A: antenna, rebuilt, levels, faults) and 31 for 1.3, whose ``faults`` item caught ``clear_from_data_bit_3`` in 611 s (N/A: antenna, rebuilt, levels). The final DEFs are byte for byte those of the recorded layouts: 2.0 MD5 9805a92937c2955a93ba29d62ed7503f (the layout of 3ee2e9c), 1.0 a16f9a0b96cdca048023bb6d85d8e220, 1.1 1477e0ab07330e63d6b3bbd51100978c, 1.2 91c6fbb4d2c5b58f2a9a9b84c24ac6da and 1.3 f4f38d8b97016b75c344b5e858f1d677. The own checks passed 11 (2.0), 9, 9, 10 and 11, and the proofs of the five routed netlists and of the grade's RTL answered EQUIVALENT. The clock slack of 1.2, 1.3 and 2.0 equals the tables of the run records, and the views of the five releases read back with 0 failures, the abstracts of 1.1 to 2.0 against 1.0's, that of 2.0 with its supply pins on the 1.0 feed points. The run took 165 minutes and exited 1, because 24 of the 25 bad cases were rejected: ``own-checks-fast-bad`` passed 10 of its 11 cases. Its ``spare-islands`` case of a spare moved 10 um east was rejected by the check (9.854 um from its island, over 6 um), but its expected line asked for 10 um or more, which the grade's spare, standing west of its island point, does not reach. Commit 622d01d matches that case by its reason, and ``make own-checks-fast-bad`` then passed 11 of 11 on the same layout, as ``make own-checks-refused-bad`` still did. Every other bad case was rejected.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.3
     - 2.0
   * - period
     - 909 ps
     - 909 ps
     - 833 ps
   * - setup at func SS
     - +60.7 ps
     - +64.2 ps
     - +16.9 ps
   * - hold at func FF
     - +13.5 ps
     - +13.5 ps
     - +18.0 ps
   * - routed cells
     - 61,469
     - 62,259
     - 62,750
   * - leakage, total power
     - 2.8824 mW, 68.29 mW
     - 2.8825 mW, 68.33 mW
     - 2.90 mW, 74.03 mW
   * - static drop, worst rail
     - 2.64% (limit 3%)
     - 2.64% (limit 3%)
     - 2.58% (limit 2.6%)

The landing checks on a fresh clone of f1b4a50 (``.ci/run`` with an empty ``HOME``) passed all eighteen steps in 681 s, while this run was going on beside them.

Release 2.1
-----------

``make signoff`` ran from a fresh clone of commit 0107095 with an empty ``HOME`` and the release bars on all six sign-offs, from 11:15. It built the seven-layer stack and the 1.0 layout, then release 2.0 and release 2.1: for each its sources, synthesis and flow to GDS (for 2.1 with the workload dump first), its sign-off, its own checks with ``spare-islands`` and ``ir-share``, the proofs of its routed netlist and of its RTL against the 1.3 RTL and its hold buffers, and for 2.1 its power by group. Then came 1.0, the 1.1 ECO, the 1.2 stage and the 1.3 change as in the run of f1b4a50. Commits after 0107095 change documents and records only.

All six sign-offs gave SIGNOFF PASS, each with its locked limits and run record compared (20 of 20 figures each): 29 checks for 2.0, 2.1 and 1.0 (N/A: frozen, antenna, rebuilt, levels, faults), 30 each for 1.1 and 1.2 (N/A: antenna, rebuilt, levels, faults) and 31 for 1.3, whose ``faults`` item caught its release fault in 604 s (N/A: antenna, rebuilt, levels). The final DEFs are byte for byte those of the recorded layouts: 2.1 MD5 902d88e68f522684f5e639cabd124e04 (the layout of f645e8a), 2.0 9805a92937c2955a93ba29d62ed7503f, 1.0 a16f9a0b96cdca048023bb6d85d8e220, 1.1 1477e0ab07330e63d6b3bbd51100978c, 1.2 91c6fbb4d2c5b58f2a9a9b84c24ac6da and 1.3 f4f38d8b97016b75c344b5e858f1d677. The own checks passed 11 (2.0), 11 (2.1), 9, 9, 10 and 11, the eight proofs (six routed netlists, the RTL of 2.0 and of 2.1) answered EQUIVALENT, and the power of 2.1 by group added to 65.7514 mW as in its record.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 2.0
     - 2.1
   * - period
     - 909 ps
     - 833 ps
     - 909 ps
   * - setup at func SS
     - +64.2 ps
     - +16.9 ps
     - +48.5 ps
   * - hold at func FF
     - +13.5 ps
     - +18.0 ps
     - +12.6 ps
   * - routed cells
     - 62,259
     - 62,750
     - 59,278
   * - cell area
     - 10,237.1 um2
     - 10,254.9 um2
     - 9,612.1 um2
   * - power
     - 68.33 mW
     - 74.03 mW
     - 65.75 mW
   * - static drop, worst rail
     - 2.64% (limit 3%)
     - 2.58% (limit 2.6%)
     - 2.41% (limit 2.6%)

The clock slack of 1.2 to 2.1 equals the tables of the run records, the views of the six releases read back with 0 failures (the abstracts of 1.1 to 2.1 against 1.0's, those of 2.0 and 2.1 with their supply pins on the 1.0 feed points), the power of 1.3 by group added to 68.3349 mW, and all 31 bad cases were rejected. The run took 225 minutes and exited 0.

Release 3.0
-----------

The first ``make signoff`` of the seven configurations ran from a fresh clone of commit 27e56fb with an empty ``HOME`` and the release bars, in the four lanes of ``scripts/signoff_lanes.sh``. Commits after 27e56fb change documents and records only. It was stopped after 70 minutes, because the disk of the machine filled while the build of the run, the working build and an older release build lay on it, and every step after that failed on "No space left on device". What it had done by then:

- All seven layouts were built in 23 minutes, with the four flows side by side at four threads each. The final DEFs are byte for byte those of the recorded layouts: 1.0 a16f9a0b96cdca048023bb6d85d8e220, 1.1 1477e0ab07330e63d6b3bbd51100978c, 1.2 91c6fbb4d2c5b58f2a9a9b84c24ac6da, 1.3 f4f38d8b97016b75c344b5e858f1d677, 2.0 9805a92937c2955a93ba29d62ed7503f, 2.1 902d88e68f522684f5e639cabd124e04 and 3.0 59bb30e1166c85b01e39ba678f1d6079 (the layout of c0c4984).
- The sign-offs of 1.0, 2.0 and 2.1 gave SIGNOFF PASS with the release bars and their records compared, 29 checks each, in 1,211, 1,203 and 1,185 s, one at a time under the lock.
- The own checks, routed netlist proofs and view read-backs of 1.0 to 1.3 and of 2.0, the proof of the 2.0 RTL and the ECO stage checks of 1.1 to 1.3 passed while the sign-offs ran.
- From 65 minutes on, the checks of 2.1, the sign-offs of 1.1 and 1.2 and the steps of 3.0 failed for want of disk space, not on their content.

At 20 minutes a sign-off, seven take about 140 minutes after the 23 minutes of layouts, so a whole run is expected at about three hours. The disk space that a run needs (the run's build reached 26 GB after three sign-offs) is now freed before the run starts.

A second ``make signoff`` ran from a fresh clone of commit 8539ad4 with an empty ``HOME`` and the release bars, from 19:51, with the disk space freed. Commits after 8539ad4 change documents and records, and the order of two steps in the 3.0 lane (below). All seven sign-offs gave SIGNOFF PASS with their records compared, one at a time under the lock: 1.0 in 1,237 s, 2.0 in 1,145 s, 2.1 in 1,315 s, 1.1 in 1,254 s, 3.0 in 1,277 s, 1.2 in 1,266 s and 1.3 in 1,742 s (29 checks for 1.0, 2.0, 2.1 and 3.0, 30 for 1.1 and 1.2, 31 for 1.3 with its fault caught). The seven final DEFs are byte for byte those of the first run and of the recorded layouts. The seven sign-offs ended 2 hours 37 minutes into the run.

One step failed: ``own-checks-rectangle`` in the 3.0 lane gave 10 of 11, because its ``abstract`` check reads the 3.0 abstract, which the lane wrote only later (``make: *** No rule to make target 'build/rectangle/views/idetx.lef'``). Run again in the same build once the lane had written the views, it passed 11 of 11. The lane now writes the views first, and the own checks of 3.0 depend on them. Every other step of the four lanes passed: the own checks, the routed netlist proofs, the RTL proofs of 2.0, 2.1 and 3.0, hold buffers, the power splits of 1.3, 2.1 and 3.0 on the workload and on ``test=random +seed=1``, the clock tree stage of 3.0 (``rectangle-cts-power``), and the views of every release with their read-back.

The clock slack of 1.2 to 3.0 passed, 3 hours 18 minutes into the run, with the figures of 3.0 equal to the table of its run record. When this record was written, 3 hours 31 minutes into the run, 17 of the 37 bad cases after it had been rejected by their checks and none had failed; the other 20 were still running, and their end is not recorded here.

A third ``make signoff`` ran from a fresh clone of commit 17b680c, with the function mends of release 3.0, an empty ``HOME`` and the release bars. Commits after 17b680c change documents and records only. It ended with exit 0 after 289 minutes: 101 steps passed and none failed. All seven sign-offs gave SIGNOFF PASS with their records compared, one at a time under the lock: 1.0 in 2,140 s, 2.0 in 1,917 s, 2.1 in 1,816 s, 1.1 in 1,761 s, 3.0 in 1,269 s, 1.2 in 1,475 s and 1.3 in 1,864 s (29 checks for 1.0, 2.0, 2.1 and 3.0, 30 for 1.1 and 1.2, 31 for 1.3). The final DEFs of 1.0, 2.0 and 2.1 are byte for byte those of the earlier runs, and that of 3.0 is the layout with the function mends (40ce6313e2f2d3288f357af9bfd3d108). The sign-off of 3.0 caught 29 of 30 mutants and 19 of 20 in control logic (excerpt ``excerpts/signoff_rectangle_17b680c.txt``). Every own check, proof, power split, view read-back and the clock tree stage of 3.0 passed, the clock slack passed 4 hours 23 minutes into the run, and the 36 bad cases were each rejected by their checks. The run stayed within its 300 minutes with 11 to spare. A CI run on a clean clone of the same commit shared the machine for its first 16 minutes, and the sign-offs took 21 to 36 minutes each against about 21 alone.
