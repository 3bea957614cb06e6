Hold repair by class
====================

The signed-off layout of commit f84656b carries 10,440 hold buffers, 15.5% of its 67,410 cells, and leaves 0.2% of the L's 52% for later changes. These runs counted them by class, traced the largest classes to their cause and moved two steps of the clock tree stage to remove most of them. Every run restarted from the placed design of f84656b (``make cts`` for the trials, ``make final gds`` for the last run), with ``HOLD_SLACK_MARGIN`` left at 22 ps and four threads. A run from the clock tree to GDS took one and a half to two minutes.

Counting
--------

``make hold-buffers`` runs ``scripts/hold_buffers.tcl`` on the final database. It takes the buffers that repair named ``holdN``, stops if one of them is not a buffer, and follows each one forward through buffers and logic to the flops, register file pins and ports behind it, and back to its start points. A buffer is counted in the class of its endpoints, or as shared when they fall in more than one class. It stops with exit code 1 when it cannot read its input or meets a buffer that reaches no endpoint, as ``make hold-buffers-bad`` shows on ``tests/cases/hold_buffers_bad``. OpenROAD gave the same table from the DEF of f84656b.

.. list-table::
   :header-rows: 1

   * - class
     - buffers, f84656b
     - area (um2)
     - buffers, after
     - area (um2)
   * - scan link, QN to SI
     - 5,734
     - 440.90
     - 1,477
     - 108.64
   * - scan input port to SI
     - 20
     - 1.84
     - 17
     - 1.47
   * - register file write data
     - 2,046
     - 174.32
     - 517
     - 42.03
   * - register file address
     - 117
     - 9.58
     - 0
     - 0
   * - register file enable
     - 3
     - 0.22
     - 0
     - 0
   * - flop to flop, D
     - 259
     - 20.72
     - 282
     - 23.07
   * - input port to flop, D
     - 2,096
     - 184.87
     - 2,122
     - 184.99
   * - output port
     - 0
     - 0
     - 0
     - 0
   * - shared by several classes
     - 165
     - 13.92
     - 42
     - 3.12
   * - all
     - 10,440
     - 846.37
     - 4,457
     - 363.32

Repair after the clock tree placed 8,754 of them before and 3,511 after, and repair after global routing 1,686 before and 946 after.

Scan links
----------

A link from QN to SI has little hold slack of its own at FF. On one leaf net it has 19 to 28 ps before repair, against the 22 ps margin: 37 to 42 ps from clock to QN, less 6 to 9 ps of SI hold time and 8 ps of uncertainty. Where the two flops hang on different leaf nets, the part of the tree they do not share is timed early at launch and late at capture, and the pessimism removal credits only the shared part. A typical link between two clock gates of ``u_classify`` under one leaf (f84656b, fast corner):

::

   173.31 ^ u_classify.g_queue[1].g_entry[119].u_gate.u_icg/GCLK      launch, early
   191.01 ^ ...g_entry[119].g_row.entry_row[5]$_DFF_P_/CLK
   230.64 v ...g_entry[119].g_row.entry_row[5]$_DFF_P_/QN
   247.31 v ...g_entry[125].g_row.entry_row[4]$_DFF_P_/SI               after hold19029, 16.6 ps
   201.04 ^ u_classify.g_queue[1].g_entry[125].u_gate.u_icg/GCLK      capture, late
   221.01 ^ ...g_entry[125].g_row.entry_row[4]$_DFF_P_/CLK
    -22.79   clock reconvergence pessimism (common up to clkbuf_leaf_31_clk)
     6.70    library hold time
    34.38    slack (MET), 17.7 ps without the buffer

The gate and its buffer take 32.7 ps early and 40.2 ps late, and those 7.5 ps decide the link. In the serpentine order of placement, 7,067 of the 12,658 links that run from QN to SI through hold buffers alone crossed leaf nets, and 4,514 of them took at least one buffer, against 677 of the 5,591 links within a leaf. The skew between chain neighbours by their early arrivals was mostly within 5 ps either way, so the skew itself was not the cause.

``flow/scan_order.tcl`` now orders each chain again after the tree is built and before repair. It keeps the flops of each chain and its first and last flops, and takes the rest one subtree at a time, nearest subtree first and the flops of a leaf nearest first. Links across leaf nets fell to 1,376. The flow prints:

::

   Clock tree: 22 register files hung on the clk tree through 5 feeds, 3 levels above the nearest of 266 leaf nets
   Scan: chains in clock tree order, links between leaf nets 7365 before and 1376 after, 142 buffers and inverters of the old links removed

Three other orders were tried at the clock tree stage. Depth first, with the children of each buffer in serpentine order, left 879 scan hold buffers, but it made the scan wires 51,134 um long against 32,338 um, and the load of its long links on QN put a functional path 170 ps short of setup before repair. Nearest leaf group first, without the tree, kept the wires at 30,796 um but left 1,690. Within each leaf, the flop farthest from the leaf buffer first left 774, with 62,412 um of scan wire. The order that was kept left 1,335 at that stage with 35,228 um.

Register file inputs
--------------------

The register file's hold time is 50 ps in its typical view and 55 ps with the 10% derate, against 6 to 9 ps for a flop. ``cts_repair.tcl`` hung each macro on a copy of the nearest leaf buffer, placed at its clock pins, so ``wclk`` came one buffer after the flops around it. That buffer, a BUFx6f, drove the 50 fF of the two clock pins:

::

   198.08 ^ u_classify.cls_data[237]$_DFF_P_/CLK                          launch, early
   239.32 ^ u_classify.cls_data[237]$_DFF_P_/QN
   266.91 ^ hold11460/Y                                                   two hold buffers, 27.6 ps
   306.56 v u_payload.u_bank_p_3.u_ram/wdata_in[45]
   242.34 ^ macro_clock_buffer_17/Y (BUFx6f, 50.3 fF, 53 ps slew)          capture, late
   246.09 ^ u_payload.u_bank_p_3.u_ram/wclk
   -13.12   clock reconvergence pessimism
    55.00   library hold time
    10.59   slack (MET)

At FF every macro's ``wclk`` came 12 to 28 ps after the mean flop (207 to 223 ps against 195 ps). The write paths had 221.7 ps of setup slack at SS at worst, so the macros can be clocked earlier.

``cts_repair.tcl`` now goes three buffers up the tree from the nearest leaf buffer. A feed, a copy of the buffer found there, stands beside it on its input net and drives a copy at the clock pins of each macro that taps the same point: five feeds for the 22 macros. ``wclk`` arrives 168 to 192 ps at FF, 4 to 28 ps before the mean flop, and the largest slew on a macro clock pin fell from 82.6 ps to 48.7 ps. The worst write data path left without a buffer reads:

::

   199.81 ^ u_classify.cls_data[339]$_DFF_P_/CLK                          launch, early
   275.00 v u_payload.u_bank_p_5.u_ram/wdata_in[19]                       through one inverter
   167.06 ^ macro_clock_feed_3/Y                                          capture, late
   208.61 ^ u_payload.u_bank_p_5.u_ram/wclk
    19.51   slack (MET)

Three steps led there. A copy at the pins two levels up left 144 write data buffers at the clock tree stage, but its long wire hung on the tree: ``clkbuf_5_7__f_clk`` drove 65.5 fF in place of 25.8 fF, the flops under it came 12 to 15 ps later, and the final layout took 2,890 buffers on input ports and 464 on flop D pins. One copy beside the tapped buffer drove the wire itself and came late, with 1,722. A feed for each macro took 453, and one feed for each tap point three levels up took 429 at that stage and 517 on the final layout. Four levels up gave three feeds, ``wclk`` from 166 to 203 ps on placement estimates and 514 buffers at that stage, so three levels were kept. The latest flop clock at FF also came down, from 224 ps to 212 ps, which points to the old copies' wires, which hung on the tree as well.

Input ports
-----------

The input ports keep their 2,122 buffers, and no change to the layout scripts removes them. The constraints give every input a minimum delay of 0 from the register closest to the mean arrival. Its early arrival launches the port, the capture flop is timed late, and no common path gives any credit back:

::

   194.41   reference pin early, input external delay 0 (f84656b)
   230.00 v input1718/Y
   272.15 v u_classify.in_data[100]$_DFF_P_/D                             after three hold buffers, 42.1 ps
   227.80 ^ u_classify.in_data[100]$_DFF_P_/CLK                           capture, late
     8.00   clock uncertainty, 8.00 library hold time
    28.34   slack (MET), 13.8 ps short of 0 and 35.8 ps short of the margin without the buffers

Clocking the input registers early would cut the class but moves them off the mean arrival that the port budgets count from, which the clock tree's skew bound is there to keep.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - f84656b
     - after
   * - cells without fillers and taps
     - 67,410
     - 61,269
   * - cell area (um2)
     - 10,628
     - 10,117
   * - utilization of the L (own check ``l-utilization``)
     - 51.8%, 0.2% left
     - 50.3%, 1.7% left
   * - setup WNS at SS, func, flow's final timing (ps)
     - +13.2
     - +20.5
   * - hold WNS at FF, func, flow's final timing (ps)
     - +10.6
     - +15.8
   * - setup / hold, shift, flow's final timing (ps)
     - +126.3 / +10.6
     - +85.4 / +19.5
   * - setup at SS, sign-off (ps)
     - +22.1
     - +30.9
   * - hold at FF, sign-off (ps)
     - +8.6
     - +17.7
   * - global route overflow
     - 3
     - 7
   * - router violations
     - 0
     - 0
   * - scan wire between flops, clock tree stage (um)
     - 32,338
     - 35,228

The "after" figures come from the flow of commit 2b85995. The shift setup figure is a path from ``rst_n`` under its 909 ps bound, which repair left with less slack in this run; sign-off read 121.6 ps for it. Sign-off's hold at FF is now on a port path (``fc_data[2]`` to ``u_arbiter.fc_data_q[2]``), and in shift on a scan link (19.4 ps). The sign-off figures of f84656b are from its whole sign-off run. The worst write setup slack at SS fell from 221.7 ps to 207.4 ps and the worst read path slack from the register files rose from 251.3 ps to 398.3 ps.

What was run
------------

On the final layout: ``signoff run signoff/idetx.toml --only slack,electrical --out build/signoff/slack`` (PASS, 36 of 36 and 13 of 13 items, 3 minutes), the same with ``--only clocks --out build/signoff/clocks``, because the feeds change the tree (PASS, 16 of 16 items, 13 minutes: latency 367.5 ps at SS, skew 25.6 ps, port register skew 11.2 ps, clock slew 33.2 ps at TT), ``make check-floorplan`` on the placed DEF and ``make check-floorplan-final`` (both PASS, 16 chains), the own checks ``l-utilization``, ``vt-mix`` (SLVT 2.3%) and ``scan-shift`` (16 chains, 13,344 flops flushed), ``make hold-buffers`` and ``make hold-buffers-bad``. The flow's final DRV reports are empty.

Not run: the rest of sign-off, among it DRC, LVS, drop and the bench, the equivalence check of the routed netlist, the own checks ``reset-x`` and ``abstract``, and the hand-off views. The own checks ``gds-layers``, ``pin-edges`` and ``grid-tracks`` passed.

Layout of 16339fa
-----------------

The outline change (run record "Outline containment") moved every row, so the layout was placed and repaired again. ``make hold-buffers``, with ``HOLD_LAYOUT`` naming the final database of that build, counts 4,686 hold buffers on the layout of 16339fa (380.28 um2, 7.6% of its 61,469 cells): 1,415 on scan links, 12 after scan input ports, 776 on register file write data, 5 on register file addresses, 564 between flops, 1,880 after input ports and 34 shared by several classes. Against the 4,457 of the "after" column, write data and flop to flop paths took more and input ports fewer, within the spread seen between placements, and the scan links stayed near the count that the clock tree order left.
