Release 2.0 layout
==================

Release 2.0 is the function of release 1.3 laid out again from synthesis at 833 ps in the same L and on the same signal pins and feed points (IDETX plan, section Release 2.0, the 1.2 GHz grade). This record follows the grade from the timing of the 1.3 layout at 833 ps to the layout that was signed off, with what each change gained and what failed on the way. The layout is that of commit 3ee2e9c, built by ``make fast-gds`` at four threads (DEF MD5 9805a92937c2955a93ba29d62ed7503f). ``signoff run signoff/idetx_fast.toml -j 8 --record`` on it gave SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record with nothing to judge), and wrote the grade's rows of ``runs/signoff.csv``.

.. image:: grade_layout.png

Where the grade started
-----------------------

The routed 1.3 layout, timed at 833 ps on sign-off's parasitics (run record "Release 1.3 at 833 ps"), had 10 failing endpoints, -11.8 ps at worst in the PCRC fold, -4.1 ps at the stream configuration gates, -2.6 ps at the fold select and -0.9 ps from ``tl_hdr`` to ``tl_ready``. The first run of the grade's flow on the 1.3 RTL, with the grade's constraints and nothing else changed, placed at -32.2 ps with ideal clocks and routed at +17.3 to +33.0 ps in the flow's extracted timing over the runs that followed, so the flow's repair at 833 ps alone closes every group of the 1.3 layout.

RTL changes
-----------

Both RTL changes of the plan were made and judged:

.. list-table::
   :header-rows: 1

   * - change
     - what it gained
     - kept
   * - PCRC fold in eight 64-bit parts
     - Nothing that the layout needed. After the clock tree and its repair, no ``align_fold`` endpoint was within 40 ps of failing with the fold of 1.3 or with the new one. The proof of the grade's RTL against the 1.3 RTL gave no verdict in 955 s with this change alone, since 128 new registers have no partner.
     - no; the grade keeps the fold of 1.3
   * - stream configuration on the free-running clock
     - The pick loop ends at 72 enable flops with 32 ps of setup in place of four clock gate enables with 61 ps. The proof of the grade's RTL gives EQUIVALENT in 15 s.
     - yes
   * - ``ID`` version 8'h04
     - the one listed difference of the proof
     - yes

``make bench-fast`` passes on the grade's RTL, and sign-off's function checks give 100% of lines and branches, 29 of 30 mutants caught and 18 of 20 in control logic. The new survivor sets ``active_load`` to 1 for ``active_key_q`` of stream 3: no test applies a stream key while that stream's group is open. The testbench defines the grade's function and is not changed for it, so the survivor stays listed.

Power grid
----------

The grade draws about 106 mA a rail. Sign-off's own drop, with the bench's activity at 833 ps, judged five grids on the grade's layout (``signoff run ... --only ir`` on a configuration naming each trial layout):

.. list-table::
   :header-rows: 1

   * - grid
     - M6 and M7 tracks (grid script)
     - VDD
     - VSS
     - result
   * - 1.x: 7 pairs of 0.544 um, 2 flanks, M5 0.12 um
     - 29.0%
     - 19.5 mV (2.78%)
     - 19.8 mV (2.82%)
     - over 2.6%
   * - 5 pairs of 0.8 um, 2 flanks, M5 0.216 um
     - 29.0%
     - 15.3 mV (2.19%)
     - 11.9 mV (1.70%)
     - breaks the rule deck's maximum width of 0.64 um on M6 and M7 (115 markers)
   * - 7 pairs of 0.576 um, 2 flanks, M5 0.312 um
     - 29.9%
     - 17.6 mV
     - 24.8 mV (3.54%) at ``clkbuf_0_clk``
     - over
   * - 5 pairs of 0.64 um, 2 flanks, M5 0.216 um
     - 24.8%
     - 19.4 mV
     - not read
     - over
   * - 5 pairs of 0.64 um, 4 flanks, M5 0.216 um
     - 29.0%
     - 15.6 mV (2.23%)
     - 23.3 mV (3.33%) at ``clkbuf_0_clk``
     - over
   * - 5 pairs of 0.64 um, 4 flanks, M5 0.12 um (signed off)
     - 29.0%
     - 16.5 mV (2.36%)
     - 18.1 mV (2.58%)
     - passes

M6 and M7 carry most of the drop, and their tracks are nearly spent, so the grid spends them on fewer, wider straps, which lose their spacing to the signal tracks once each, and on a second flank on each side of each feed strap, where the current concentrates. The widest strap that the rule deck allows is 0.64 um. A wider M5 strap lowered the drop everywhere but under the south pins: the pins stand between the 1.x straps, pdngen cut the wider straps short at them, and the bottom row there lost its via stacks, so the clock root buffer's row dropped 23 to 25 mV on VSS. M5 keeps the straps of 1.x.

The signed-off grid passes the specification's 2.6% by 0.02 points on VSS, short of the plan's aim of about 2.4%. With the top's 26 mOhm a rail at the measured 106 mA (own check ``ir-share``) the two drops come to 20.85 mV on VSS against 21 mV.

Pins and feed points
--------------------

The first grid of the grade moved signal pins, among them ``clk`` and ``cph_data[256]`` to ``[258]``, because ``flow/pins.tcl`` places pins between the straps of the pin layer and pdngen had extended a VSS M5 strap 0.43 um further up to meet the new M6 straps below the notch. The grade now places its pins on the grid of 1.x, then builds its own grid (``fast/pins.tcl``), with its M6 straps 0.34 um south so that no M5 strap reaches the notch's pins, and stops if a supply wire on a pin layer comes within spacing of a signal pin. All 1,455 signal pins equal those of 1.0, and the M7 supply pins cover the 38 feed points of 1.0 (``make check-views-fast``). The supply shapes on M6 and M7 and the obstructions differ from 1.0's abstract, and the read-back lists them.

Scan shift reset bound
----------------------

The shift constraints of 1.x bound ``rst_n`` to one functional period, 909 ps, which 1.x met with 245 ps to spare. At 833 ps the path from the port through the reset synchronizer's test bypass and the reset tree missed that bound by 120 ps in one layout, and by 19.3 ps after the cells between the port and the bypass were sized up. The functional constraints switch that arc off, so repair never sees it. In shift mode every clock runs at 10 ns and the tester holds ``rst_n`` steady while the chains shift, so the grade bounds it to one shift period (``constraints/idetx_fast_shift.sdc``), with the reason written there. A repair of the shift mode inside the flow, tried first, took the functional setup to -255.7 ps and was dropped.

Hold buffers at the ports
-------------------------

Three kinds of early tap for the 705 registers that take a port through its input buffer alone were tried on the grade's layout with the 1.3 RTL, the first in two sizes. Each took more hold buffers after input ports than the same layout without a tap (1,655):

.. list-table::
   :header-rows: 1

   * - tap
     - after input ports
     - all hold buffers
   * - a copy of the leaf buffer on the net above its parent
     - 2,048
     - 4,632
   * - the same with a BUFx12f beside the parent
     - 3,230
     - 5,913
   * - the registers moved onto their leaf's input net
     - 2,922
     - 5,595
   * - a feed three levels up and one driver a group, as the register files are hung
     - 3,366
     - 6,086
   * - none
     - 1,655
     - 4,127

The input delay counts from the early arrival at the reference register of the mean and the capture from the late arrival at the port register, and the moved registers' new clock paths shared less of the tree with the reference, so on-chip variation ate what the taps gained. No tap came earlier by the 30 ps that FF needs. The grade is clocked as 1.x is, and the early tap stays open.

Results
-------

The own checks of the grade (``make own-checks-fast``) pass 11 of 11: the nine of 1.x (Vt mix, layers, outline, scan shift through 16 chains of 13,368 flops, the four-state reset, 50.7% of the L, pin edges, grid tracks and the abstract) with ``spare-islands`` (34 islands, 544 spares and 34 tie cells as planned) and ``ir-share``.

Sign-off figures of 1.3 come from its release run (36628eb), those of 2.0 from the ``--record`` run on the layout of 3ee2e9c. Clock slack by clock is from ``make clock-slack`` on the parasitics of each run, hold buffers from ``make hold-buffers`` (1.0 on 16339fa, whose layout 1.3 keeps apart from its ECO cells).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 2.0
   * - period
     - 909 ps
     - 833 ps
   * - setup, func SS / TT / FF
     - +64.2 / +194.7 / +243.4 ps
     - +16.9 / +111.4 / +159.1 ps
   * - hold, func FF / SS / TT
     - +13.5 / +48.5 / +30.6 ps
     - +18.0 / +43.9 / +30.6 ps
   * - setup, shift SS
     - +265.1 ps
     - +575.4 ps (``rst_n`` bound to the shift period)
   * - synthesized cells
     - 49,137
     - 49,817
   * - routed cells, spares and ties included
     - 62,259
     - 62,750
   * - SLVT share (own check ``vt-mix``)
     - 3.6%
     - 6.1%
   * - leakage, power at TT
     - 2.88 mW, 68.33 mW
     - 2.90 mW, 74.03 mW
   * - register files
     - 36.0 mW
     - 39.1 mW
   * - clock trees
     - 7.2 mW
     - 7.4 mW
   * - static drop, worst rail
     - 2.64% (18.5 mV), limit 3%
     - 2.58% (18.1 mV, VSS), 2.36% on VDD, limit 2.6%
   * - grid tracks, M6 and M7 (own check ``grid-tracks``)
     - 28.7% and 28.2%
     - 28.0% and 28.4%
   * - ``clk`` insertion at SS, mean and skew
     - 315.2 ps, 27.1 ps
     - 304.0 ps, 31.2 ps
   * - hold buffers, all
     - 4,686 (1.0)
     - 4,348
   * - after input ports
     - 1,880
     - 2,085
   * - after scan inputs
     - 12
     - 12
   * - on scan links
     - 1,415
     - 1,629
   * - into register file write data
     - 776
     - 411
   * - between flops
     - 564
     - 188

Worst setup and hold of each clock, by the project's timer on sign-off's parasitics of each run (``make clock-slack``, in ps). It reads 1.3's worst hold at FF 6 ps below sign-off's +13.5 ps and 2.0's equal to sign-off's +18.0 ps, and 2.0's setup at func SS 3.2 ps above sign-off's +16.9 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - 1.3 setup
     - 1.3 hold
     - 2.0 setup
     - 2.0 hold
   * - func
     - SS
     - clk
     - 64.2
     - 46.6
     - 20.1
     - 43.9
   * - func
     - TT
     - clk
     - 195.5
     - 30.1
     - 111.4
     - 30.6
   * - func
     - FF
     - clk
     - 250.5
     - 7.5
     - 163.4
     - 18.0
   * - func
     - SS
     - ring_clk
     - 1690.6
     - 58.8
     - 1799.0
     - 59.2
   * - func
     - TT
     - ring_clk
     - 2114.8
     - 35.1
     - 2194.9
     - 34.8
   * - func
     - FF
     - ring_clk
     - 2336.0
     - 19.2
     - 2409.3
     - 19.5
   * - shift
     - SS
     - clk
     - 7574.0
     - 49.2
     - 7637.1
     - 45.8
   * - shift
     - TT
     - clk
     - 7700.1
     - 31.7
     - 7745.6
     - 30.7
   * - shift
     - FF
     - clk
     - 7773.7
     - 13.5
     - 7805.1
     - 18.0
   * - shift
     - SS
     - ring_clk
     - 7753.4
     - 58.8
     - 7741.4
     - 61.4
   * - shift
     - TT
     - ring_clk
     - 7828.7
     - 35.1
     - 7820.6
     - 37.4
   * - shift
     - FF
     - ring_clk
     - 7871.6
     - 19.2
     - 7865.4
     - 21.2

The grade needs fewer hold buffers than 1.0 in all, 338 fewer, but 205 more after input ports, so the port registers' share, which the plan set out to cut, grew.

Stages of the signed-off layout, in the flow's own timer at SS (``build/fast/flow/reports/stage_summary.txt``)::

   stage                    WNS SS (ps)  TNS SS (ps)  hold FF (ps)  overflow  DRC  cells  area (um2)
   placement, ideal clocks         24.3          0.0             -         -    -  57340        9549
   clock tree and repair            6.9          0.0          22.0         -    -  61221       10080
   global route and repair          9.9          0.0          22.0         7    -  62750       10255
   detailed route                     -            -             -         -    0  62750       10255
   final, extracted, func          16.7          0.0          19.0         -    -  62750       10255
   final, extracted, shift        571.2          0.0          19.0         -    -  62750       10255

The first placed timing, +24.3 ps, is within 5% of 833 ps as the plan asked.

What failed or was not run
--------------------------

- The 0.8 um straps of the first grid broke the rule deck's maximum width on M6 and M7 (``M6.W.2``, ``M7.W.2``), which sign-off's ``drc`` reported on the first whole run. The grid script checked only the tracks.
- The early port tap did not come earlier, three times (above).
- The static drop passes with 0.02 points to spare on VSS, not the 0.2 that the second reading of the plan asked for.
- The proof of the split PCRC fold gave no verdict, and the change was taken out rather than proved.
- The trial solver that first ranked the grids (OpenROAD's grid analysis under a uniform activity, outside the project) put the 0.8 um grid at 86% and 83% of the 1.x drop, where sign-off found 78% and 60%. Its figures were used only to rank candidates.
