Hold fall by endpoint class
===========================

The flow repairs hold at FF after global routing, up to ``HOLD_SLACK_MARGIN`` (22 ps in release 2.0, 23.4 ps in 2.1), and sign-off times hold again on its own extraction of the routed layout. Release 2.1 gives every endpoint one margin, 10 ps plus the largest fall on record (IDETX plan, section Release 2.1, power and area recovery at 1.1 GHz). This record measures the fall at each endpoint of the signed-off layouts of 2.0 and 2.1, by endpoint class, so that you can see which classes would allow a margin of their own.

What was run
------------

``make hold-fall HOLD_FALL_RELEASE=2.1`` and ``HOLD_FALL_RELEASE=2.0``, from commit f92d536, with ``HOLD_FALL_BUILD`` pointing at the build of the clean checkout of 0107095 (run record "Whole sign-off from a clean checkout", section Release 2.1). The layouts are those that sign-off passed, with DEF MD5 902d88e68f522684f5e639cabd124e04 (2.1) and 9805a92937c2955a93ba29d62ed7503f (2.0). ``scripts/hold_fall.tcl`` times hold at FF in func mode at three stages and takes the worst path to every endpoint:

.. list-table::
   :header-rows: 1

   * - stage
     - layout and parasitics
     - constraints
   * - a, global routing
     - ``5_1_grt.odb`` with its global routes, estimated with the platform's layer RC
     - ``5_1_grt.sdc``, the constraints that repair saw, with the port delays counted from the register at the mean arrival of the clock tree stage and a hold bound on the scan inputs
   * - b, the flow's extraction
     - ``6_final.odb`` and ``6_final.spef``
     - the mode's file read again with the tree built, as the flow's final timing reads it
   * - c, sign-off
     - ``6_final.def`` and sign-off's ``parasitics/FF.spef``
     - the same file, propagated clocks, on-chip variation with the file's 5% derate and 8 ps of hold uncertainty, and the register file view of the build

Stages a and b run in the flow's own timer, which alone reads its databases, and stage c in OpenROAD, which sign-off runs. Each endpoint takes its class from the netlist, as in the hold buffer count (run record "Hold repair by class"). A scan input counts as one leaf net when the flop that drives it, through buffers and delay cells, hangs on the same clock net. The two releases ran side by side at four threads each, in 95 s and 98 s. Stage c took 80 s of each. ``make hold-fall-bad`` runs the script on a latch behind a flop, and it stopped there as it must::

   hold_fall: ERROR signoff: cannot class endpoint latch/D: latch is a DHLx1_ASAP7_75t_R, neither a flop nor a register file
   hold-fall-bad: PASS (the measurement stopped)

Check against sign-off
----------------------

Stage c gives sign-off's worst hold at FF of both releases, and every endpoint of sign-off's own timing report within 0.0005 ps, with no endpoint missing on either side. Sign-off reads the sequential Liberty from copies of its own, whose clock gate arcs differ from the kit's. A stage c run on those copies gave the same slack at every endpoint of 2.1. Stages a and b give the flow's own figures. Read back from the database of global routing, the worst endpoint of 2.1 comes out at 23.34 ps, 0.06 ps under the 23.4 ps that the flow wrote in its own session.

.. list-table::
   :header-rows: 1

   * - worst hold at FF (ps)
     - 2.0, here
     - 2.0, on record
     - 2.1, here
     - 2.1, on record
   * - a, global routing
     - 21.96
     - 22.0
     - 23.34
     - 23.4
   * - b, the flow's extraction
     - 18.99
     - 19.0
     - 14.16
     - 14.2
   * - c, sign-off
     - 17.97
     - 17.966 (``runs/signoff.csv``)
     - 12.65
     - 12.646 (``runs/signoff.csv``)

Results
-------

The fall is stage a less stage c at each endpoint timed at both. "Near" counts the endpoints whose slack at a lies within 5 ps of the margin, which are the ones that repair sets, and gives the largest fall among them.

Release 2.1, margin 23.4 ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst a, b, c (ps)
     - largest fall (ps)
     - 99th percentile (ps)
     - near: endpoints, largest fall (ps)
     - 10 + largest fall (ps)
   * - scan link, QN to SI, one leaf net
     - 11,757
     - 23.3, 21.7, 20.9
     - 11.1
     - 4.3
     - 3,818, 3.5
     - 21.1
   * - scan link, QN to SI, across leaf nets
     - 1,595
     - 23.4, 22.1, 20.7
     - 10.7
     - 6.3
     - 336, 5.6
     - 20.7
   * - scan input port to SI
     - 16
     - 26.6, untimed, untimed
     - none
     - none
     - none
     - none
   * - register file write data
     - 1,408
     - 23.7, 14.2, 12.6
     - 35.0
     - 23.9
     - 86, 13.3
     - 45.0
   * - register file address
     - 308
     - 28.3, 24.2, 21.9
     - 37.6
     - 31.9
     - 1, 5.9
     - 47.6
   * - register file enable
     - 44
     - 38.7, 38.2, 39.7
     - 18.9
     - 18.9
     - 0
     - 28.9
   * - flop to flop, D
     - 13,095
     - 23.4, 21.7, 19.2
     - 25.1
     - 19.4
     - 423, 7.3
     - 35.1
   * - input port to flop, D
     - 901
     - 23.4, 17.2, 15.5
     - 16.1
     - 13.8
     - 35, 6.5
     - 26.1
   * - output port
     - 667
     - 40.9, 48.2, 64.4
     - 7.2
     - 2.6
     - 0
     - 17.2
   * - all
     - 29,775 (29,791 at a)
     - 23.3, 14.2, 12.6
     - 37.6
     - 18.2
     - 4,699, 13.3
     - 47.6

Release 2.0, margin 22 ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst a, b, c (ps)
     - largest fall (ps)
     - 99th percentile (ps)
     - near: endpoints, largest fall (ps)
     - 10 + largest fall (ps)
   * - scan link, QN to SI, one leaf net
     - 11,913
     - 22.0, 21.2, 19.6
     - 10.3
     - 4.5
     - 3,517, 3.3
     - 20.3
   * - scan link, QN to SI, across leaf nets
     - 1,439
     - 22.0, 20.1, 19.4
     - 18.1
     - 6.3
     - 387, 3.9
     - 28.1
   * - scan input port to SI
     - 16
     - 25.6, untimed, untimed
     - none
     - none
     - none
     - none
   * - register file write data
     - 1,408
     - 22.4, 20.9, 18.0
     - 48.4
     - 20.5
     - 81, 6.2
     - 58.4
   * - register file address
     - 308
     - 24.0, 22.4, 21.1
     - 17.2
     - 15.0
     - 1, 2.9
     - 27.2
   * - register file enable
     - 44
     - 44.6, 41.1, 36.5
     - 19.5
     - 19.5
     - 0
     - 29.5
   * - flop to flop, D
     - 13,065
     - 22.2, 19.0, 20.4
     - 21.9
     - 17.0
     - 183, 5.1
     - 31.9
   * - input port to flop, D
     - 709
     - 22.2, 19.9, 19.3
     - 8.1
     - 2.8
     - 153, 3.0
     - 18.1
   * - output port
     - 667
     - 47.9, 49.5, 54.9
     - 2.2
     - -0.1
     - 0
     - 12.2
   * - all
     - 29,553 (29,569 at a)
     - 22.0, 19.0, 18.0
     - 48.4
     - 15.8
     - 4,322, 6.2
     - 58.4

The functional constraints hold the scan inputs at 0, so the 16 endpoints behind them are timed only at a, where the flow adds a hold bound for repair. Sign-off times them in shift mode.

Where the fall comes from
-------------------------

Most of the fall lies between a and b, where the estimate of global routing gives way to the extraction of the routed wires. The estimate makes long data wires slower than the extraction does, and a slower data path reads as more hold slack. The worst endpoint of 2.1 at sign-off shows it (path reports of the three stages, ps):

::

                                                     a        b        c
   u_classify.cls_data[207]$_DFF_P_/CLK         194.63   176.40   175.16   launch, early
   u_classify._17377_/Y (INVx3)                 253.95   238.11   235.09
   wire into u_bank_nc_3.u_ram/wdata_in[15]      33.86    19.87    20.94
   u_bank_nc_3.u_ram/wclk                       203.12   185.00   184.54   capture, late
   slack                                         25.93    14.16    12.65

The clock trunks are also about 18 ps slower in the estimate, but launch and capture share them. The port class adds a second cause. Its input delays count from the register nearest the mean clock arrival, and that register changes once the constraints are read on the routed layout (``u_framer.egress[390]`` at a, ``u_framer.align_beat[105]`` at c), so the capture clock comes 4 ps later against it. On ``u_classify.in_data[412]`` that and 11 ps less from the port through its first delay cell take the slack from 32.1 ps at a to 16.0 ps at c.

The fall grows with the delay of the path, so the largest fall of a class lies at endpoints far above the margin, which repair never touched. Over all endpoints:

.. list-table::
   :header-rows: 1

   * - slack at a above the margin
     - 2.0: endpoints, largest fall (ps)
     - 2.1: endpoints, largest fall (ps)
     - largest part between a and b, 2.0 and 2.1 (ps)
   * - up to 5 ps
     - 4,322, 6.2
     - 4,699, 13.3
     - 6.0, 11.8
   * - 5 to 20 ps
     - 12,808, 12.1
     - 13,332, 16.1
     - 9.2, 15.0
   * - over 20 ps
     - 12,423, 48.4
     - 11,744, 37.6
     - 41.9, 31.9

Between b and c the fall is at most 6.3 ps on the endpoints near the margin, and its mean is under 1 ps. About 1 ps of it is the timer's, because on sign-off's own parasitics and constraints the flow's timer reads hold at most 1.1 ps above OpenROAD at any endpoint.

What the figures support
------------------------

By the rule of 10 ps plus the largest fall, taken over both releases, the margins come out as follows:

.. list-table::
   :header-rows: 1

   * - class
     - 10 + largest fall (ps)
     - 10 + largest fall near the margin (ps)
     - the records
   * - scan link, QN to SI, one leaf net
     - 21.1
     - 13.5
     - support the class figure, with about 11,800 endpoints in each release, 3,500 to 3,800 of them near the margin, and largest falls of 10.3 and 11.1 ps
   * - scan link, QN to SI, across leaf nets
     - 28.1
     - 15.6
     - support it, set by one endpoint of 2.0 (``u_counters.g_counter[7].stored_q[14]``, 127.9 ps at a)
   * - scan input port to SI
     - none
     - none
     - do not support a figure, because no stage after a times these endpoints in func mode
   * - register file write data
     - 58.4
     - 23.3
     - support it, set by long write data wires of the header queues (``u_hdr_cpl_1``, 188 ps at a)
   * - register file address
     - 47.6
     - 15.9, from one endpoint
     - give no figure near the margin, where each release has one endpoint
   * - register file enable
     - 29.5
     - none
     - give no figure near the margin, which no endpoint comes within 15 ps of
   * - flop to flop, D
     - 35.1
     - 17.3
     - support it
   * - input port to flop, D
     - 26.1
     - 16.5
     - support it. Endpoints 5 to 20 ps above the margin fall by up to 16.1 ps, so the near figure would not hold once repair sets them
   * - output port
     - 17.2
     - none
     - do not support a figure. No endpoint comes within 17 ps of the margin, and the two timers read these ports 5 to 24 ps apart on the same inputs

Only the scan links within one leaf net need less than the common 23.4 ps by this rule, 21.1 ps, and both releases agree on it within 0.8 ps. Every other class comes out above 23.4 ps, because its largest fall lies on long paths far above the margin. Sign-off's hold of 12.6 ps in 2.1 shows that the common margin holds for those classes on this layout. The near-margin falls are the ones that repair acts on, and they would allow lower margins (13.5 ps for the one-leaf links), but a lower margin moves endpoints from the band 5 to 20 ps above it into repair, where falls reach 7.9 ps for one-leaf links and 16.1 ps for input ports. A margin below the rule's figure therefore needs a trial layout and its sign-off.

Not done
--------

Shift mode was not measured, so the scan input ports have no fall. The hold at SS was not measured. No trial layout was made with a margin by class, so the gain in hold buffers is not known. The figures come from one layout of each release, and the fall at the largest endpoints will move with the placement.
