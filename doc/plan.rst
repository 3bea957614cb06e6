IDETX plan
==========

IDETX is the IDE transmit TLP engine of a PCIe Gen5 x16 root port. It takes TLPs from the transaction layer on a 512-bit valid/ready interface, stages them in SRAM by selective IDE stream and sub-stream, picks them under PCIe ordering rules and link credits, and hands them to the AES-GCM cipher partition as IDE TLPs, each with an IDE prefix, a PCRC where enabled and a reserved MAC slot on the last TLP of every aggregation group. Encryption and MAC computation stay in the cipher partition, which sits in a notch of this block's outline.

The block is one hardened level, ``idetx``, built for ASAP7 with M8 and M9 removed, at 1.1 GHz. The ports, registers and every rule that can be seen from outside are given in the IDETX interface specification. The module boundaries are given in IDETX units and their connections. This page gives the clocking, resets, pipeline, floorplan and budgets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk``
     - 909 ps (1.1 GHz)
     - ingress, queues, arbiter, framer, counters, ring core side
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - ring node, asynchronous to ``clk``

There are two modes. In ``func`` both clocks run at their own periods with ``scan_en`` and ``test_mode`` low. In ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip variation on cells and nets, 27 ps of setup uncertainty and 8 ps of hold uncertainty. The SRAM has only a typical timing view, so its instances get 10% derate instead.

Only two things cross between the clocks. Configuration and counter loads go from the ring node to the core, and counter snapshots come back. Both use one four-phase request/acknowledge handshake with the data held stable in registers that neither reset touches. The request and acknowledge levels pass through two-flop synchronizers. The data is bounded in the constraints by a ``set_max_delay`` of one ``clk`` period, with the hold check removed.

Resets
------

Each domain has its own active-low reset input, synchronized by a three-flop ``idetx_reset_sync`` and then used as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset pin. In ``test_mode`` the synchronized reset is replaced by the pin so that the tester controls it. Only control state is reset. The wide datapath registers are not, and every consumer qualifies them with a valid bit that is reset. ``idetx_clock_gate`` ORs the reset into its enable, so a synchronous reset also lands in gated registers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 32 ``clk``
     - 3 synchronizer edges, 1 for the clock-gate latch, and the ring node must sample the core reset through a two-flop synchronizer on ``ring_clk`` (three ``ring_clk`` periods are 16.5 ``clk`` periods)
   * - ``ring_rst_n``
     - 8 ``ring_clk``
     - 3 synchronizer edges, the request drop and one edge of margin

A core reset alone discards every queued TLP, clears the credit state and all active stream enables, and restarts the pick. The block then sends no TLP of a type until an ``fc_init`` update of that type arrives, so a zero limit left by the reset can never read as infinite. The ring node sees the core reset through a synchronizer. It drops any request in flight, clears every stream enable in its own registers, sets the sticky bit ``STATUS.core_reset_seen`` and sends every stream register to the core again. Clearing the enables matters because the invocation counters restart when a stream is enabled, and they must not restart under a key that is still in use. Software has to enable each stream again, normally after a key change.

A ring reset alone stops the ring node: packets are neither consumed nor forwarded, and ``ring_out_valid`` stays low. The core keeps its configuration and keeps sending TLPs until the ring node, out of reset, sends its reset values, which disable every stream. The core accepts a new request only after it has seen the request line low, so a request that was in flight when either side reset is never taken twice.

Pipeline and latency
--------------------

Edge 0 is the edge that loads a TLP's first beat into the ingress register.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - ingress register (data, header and sideband load without an enable)
   * - 1
     - classify register: sub-stream, stream check, length, credit cost
   * - 2
     - header row, payload row and metadata written; an empty queue loads its head register directly
   * - 3
     - pick register; credits consumed
   * - 4
     - payload read row and counter sampled
   * - 5
     - payload read register, prefix built
   * - 6
     - alignment register
   * - 7
     - PCRC register
   * - 8
     - egress register (``cph_valid``)
   * - 9
     - first egress transfer with ``cph_ready`` high

This is 9 edges against the limit of 12, which leaves 3 edges for the units to spend on long paths. Payload is cut through: the framer may read beat k of a TLP as soon as it has been written, and the egress pauses when the transaction layer pauses inside a TLP.

The sustained rate is one egress beat a cycle, less at most one beat for each MAC slot. Two parts of the design carry it. The header queues prefetch three entries each, with the read row taken combinationally from the pick, so the arbiter sees the next entry of every queue at every edge and a group of eight one-beat TLPs is never cut short for an absent entry. The framer reads payload beat k for egress beat k, and egress beat k of a TLP takes payload beats k-1 and k, so back-to-back TLPs leave without a bubble.

Ordering, groups and credits
----------------------------

The rules are stated in the interface specification (sections Ordering, groups and arbitration, and Link credits). The points below explain how the design keeps them.

The posted-order wait is kept exactly. Each non-posted and completion entry records the queue index of the youngest posted TLP queued at its arrival, and a wait bit. The bit clears when that posted entry leaves. A count compared modulo its width is not used: a request that waits for credit while more posted TLPs pass than the index space holds would see the count wrap and either pass a posted TLP or wait forever.

``tl_ready`` has one bit for each sub-stream, each from a flop, meaning room for one more TLP of maximum size. A TLP's room is reserved when its first beat transfers and the bit holds until its last beat, so a blocked non-posted request can never stop posted traffic from entering, even in the middle of a TLP.

An open group forces the next pick. The close decision for the TLP being picked looks at the next entry of its queue, at the credit that will remain after the pick, at that entry's wait bit and at an ``fc_init`` waiting to be applied. When none of these closes the group, the TLP's M bit stays open until the framer issues the TLP's first beat. The arbiter tells the framer when it picks the group's next TLP, which clears the M bit of the TLP before it. The framer tells the arbiter when it issues the first beat of such a TLP without that pick, which sets the M bit, closes the group and advances its counter at that edge. The framer always has room for the group's next TLP by then, because the TLP whose M bit is open is the last one it holds, so under backlog a group keeps its level for TLPs of any length and behind a held egress. An M bit is cleared only by the pick of the next TLP, so an ``fc_init`` is seen either by that pick, which closes the group when it comes one edge after the sampling edge, or by the credit check of the next TLP. With no group open, the arbiter picks round robin among the sub-streams whose head may leave, so continuous posted traffic cannot starve completions or non-posted requests.

Credit limits and consumed counts are kept at the width that the type's scale gives (8, 10 or 12 bits for headers, 12, 14 or 16 for data) and compared modulo that width. The available count, limit minus consumed, admits a cost only while its top bit is clear, so a consumed count that passes the limit at an ``fc_init`` stops the type instead of wrapping. A zero limit means infinite only in an ``fc_init`` update.

A protocol model of these rules, in Murphi, is run by ``make model`` outside CI (see the page Protocol models).

Configuration changes
---------------------

A stream's settings (enable, PCRC enable, aggregation levels, Stream ID, key set) arrive from the ring node as a pending copy. The arbiter loads a stream's pending copy into its active copy only when that stream has no open group, so a group never changes level, key or Stream ID halfway. Enabling a stream restarts its three invocation counters at 1, except a counter that was loaded since the last disable, which starts once from its loaded value. Disabling a stream makes its queued TLPs be discarded at the head of their queues once any open group has closed.

Memories
--------

All 22 macros are fakeregfile_128x64 (8.36 um by 33.6 um, one read and one write port, pins on the west edge on M4, supply on M4), each behind ``idetx_sram_2p``. Both clock pins go to ``clk`` and the write masks are tied high.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organisation
   * - bank P
     - 8
     - 128 x 512, posted payload, one circular FIFO
   * - bank NC
     - 8
     - 128 x 512, rows 0 to 15 non-posted payload, rows 16 to 127 completion payload, each a circular FIFO
   * - header queues
     - 6
     - one 128 x 128 queue for each sub-stream, two macros each

The NC bank is split in two FIFOs because completions may pass non-posted requests. The SRAM's timing view is typical only, so sign-off derates it by 10%: read data 240 ps after the clock, setup and hold 55 ps. Figures that rest on this view are estimates.

Floorplan
---------

The outline is an L: a square bounding box of side S with its northeast quarter removed for the cipher partition. Data enters on the west edge, is staged in SRAM at the southwest corner and leaves at the notch's inner corner, where the cipher takes it.

::

   S +---------------------------+
     | HQ P | HQ NP |            |
     | ingress   head registers  |       notch (cipher partition)
     | classify  arbiter  egress | cph_data[255:0] on the east-facing inner edge
 S/2 |                           +----------------------------+
     | classify write   framer, PCRC    egress, cph_data[511:256] on the north-facing inner edge
     | payload block, 4 columns x 2 pairs | HQ CPL | south pins, ring node, credit registers
   0 +-----------------------------------+--------+-----------+
     0                                 ~123     ~154          S

The side S follows from 52% utilization of the L, counted with the placed cells after repair and the clock tree, and the macros. About 14,000 um2 of cells and macros gives S near 190 um. The payload block needs about 123 um by 67 um: pair i is macro i of bank P and macro i of bank NC face to face (one mirrored) across a 14 um pin channel, so both halves of bit slice 64i+63:64i and their bank mux share the channel. Four columns each stack two pairs (i and i+4) and meet back to back, where no pins are. The posted and non-posted header pairs form a row about 61 um long along the north edge of the northwest quarter, and the completion header pair sits on the south edge east of the payload block. Channels are at least 14 um wide, since narrower rows beside a macro get no tap cells, and they hold the hold buffers for the macro inputs. Every macro sits flush with the core edge, in R0 or MY. The floorplan scripts and the derivation of S are in the flow's own guide.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - ``tl_*``
     - west, above the payload block
   * - ``cph_*``
     - the notch's two inner edges
   * - ``fc_*``, ``ring_*``, scan
     - south, east of the completion header pair
   * - clocks, resets, test pins
     - south, east of the completion header pair

Power grid
----------

M1 and M2 followpins, M5 vertical straps and M6 horizontal straps form the mesh. M7 vertical straps carry the supply feed points on a 40 um pitch for VDD and VSS, offset by 20 um from each other; they stand in for the redistribution layer. Macro supply pins on M4 join the mesh through M5 straps over the macros. Grid metal takes at most 30% of the tracks on M6 and on M7, and nothing is drawn above M7. The static drop is held to 3% per rail with 1.5 mW for each macro. The kit's timing view of the register file also carries internal power, 1.345 pJ on each edge of each of its two clock pins, which alone comes to 5.9 mW a macro at 1.1 GHz. Sign-off adds the specification's 1.5 mW to whatever the view states, so it is given the kit's view with the internal power removed (``make macro-views``) and the timing left as it is.

Timing budgets
--------------

At 909 ps with 27 ps of setup uncertainty and 5% on-chip variation, about 800 ps is left for logic at SS.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - ``tl_*`` input to the ingress register
     - 909 - 410 - 27 = 472 ps: one buffer and the flop
   * - flop to ``cph_*`` output
     - 909 - 320 - 27 = 562 ps: egress register placed at the pin
   * - ``fc_*`` input to its register
     - 909 - 500 - 27 = 382 ps
   * - ``ring_*`` ports
     - 5000 - 2000 - 27 = 2973 ps
   * - macro read to payload read register
     - 240 ps access and the bank mux, under 450 ps in total
   * - arbiter loop
     - under 700 ps, kept in one placement region
   * - open group to the framer's first-beat close, and the first beat back to the group and counters (3.0)
     - one cycle, from the group queue's own fit without the round robin; on the routed 3.0 layout the framer FIFO, slot and group registers keep at least 98 ps at SS in the flow's timing
   * - PCRC over 512 bits
     - four 128-bit folds in one cycle; their sum, the state and the partial beat in the next
   * - hold into macro inputs
     - 55 ps plus skew, taken by buffers in the pin channels

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - planned cells
   * - ``idetx_classify``
     - ingress, classify, queues, metadata, heads
     - 9,000
   * - ``idetx_payload``
     - 16 macros, write and read muxing
     - 3,000
   * - ``idetx_hdrq``
     - 6 macros
     - 2,500
   * - ``idetx_arbiter``
     - ordering, groups, credits
     - 2,500
   * - ``idetx_framer``
     - prefix, alignment, PCRC, MAC slot, skid
     - 12,000
   * - ``idetx_counters``
     - NUM_STREAMS x 3 x 64-bit counters
     - 4,500 at 8 streams
   * - ``idetx_ring``
     - ring node and crossings
     - 2,500
   * - clock tree, repair and hold
     - 
     - 12,000
   * - total placed
     - 
     - 48,000

``NUM_STREAMS`` is the parameter that moves the size most (4 to 10, 8 planned). It is set to the value whose placed count comes nearest 48,000. The first placements at 4, 6, 8 and 10 streams gave 55,021, 56,955, 59,807 and 61,982 placed cells before the clock tree, so it is set to 4, and the planned size is corrected to about 55,000 placed cells before the tree and hold buffers. The units that exceed their estimates are the classifier (18,700 against 9,000, mostly the per-entry metadata in flops and its 128-to-1 fetch multiplexers) and the framer (18,600 against 12,000, mostly five 512-bit pipeline stages with their stall multiplexers and the PCRC). The run record of the stream sweep has the counts by unit.

RTL freeze
----------

The RTL is frozen at commit 6db72fb, the last commit that changed ``rtl/``. The freeze follows the whole sign-off run of commit 2b866de, which rebuilt the design from a clean checkout to GDS with this RTL and in which every check of the sign-off command passed except the run record, which had no recorded row yet. No test, report or review called for another RTL change.

.. list-table::
   :header-rows: 1

   * - figure at freeze
     - value
   * - side S of the L
     - 208.98 um, fixed in the flow from now on
   * - L area
     - 32,754 um2
   * - utilization of the L, placed cells and macros after routing
     - 51.0% (10,539 um2 of cells, 6,180 um2 of macros)
   * - starting utilization that gives S
     - 52%

The hold margin was raised after the freeze (commit d24396d), and the routed cells and macros now take 51.8% of the L.

From the freeze on, a change to ``rtl/`` needs a reason from a report, a review or a failing test, and the commit that makes it gives that reason. The outline stays at S = 208.98 um unless such a change no longer fits it.

Scan and clock gating
---------------------

Every flop is a scan flop. There are 16 chains of about 800 flops, chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``, stitched by location after the first global placement. A synchronizer's first stage never ends a chain. Clock gates with their test enable on ``scan_en`` gate the counter bank, the metadata arrays, the configuration copies and the head registers.

Release 2.0, the 1.2 GHz grade
------------------------------

The grade is the function of release 1.3 (the 1.0 RTL with the 1.1 and 1.3 changes) closed at 1.2 GHz, a period of 833 ps, in the same L and on the same signal pins and supply feed points, so that the top can take either grade in the same place. It is a new layout from synthesis with a full mask set. Every other target stands as for 1.x, apart from the static drop, which is held to 2.6% per rail (see Power at 1.2 GHz below), and the register file power of 1.64 mW at full load. ``ID`` reads version 8'h04.

Timing of release 1.3 at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed 1.3 layout, timed at SS with the grade's constraints on the parasitics that sign-off extracted from the routed 1.3 layout (``make grade-timing``, run record "Release 1.3 at 833 ps"), has 10 failing endpoints in func and none in shift (+189 ps). Grouped by start and end bus, the groups under 30 ps are:

.. list-table::
   :header-rows: 1

   * - group
     - worst (ps)
     - endpoints under 0 / under 30 ps
     - stage
   * - ``data_beat`` to ``align_fold``
     - -11.8
     - 4 / 44
     - PCRC quarter fold: the fold input mux and seven XOR levels
   * - ``stored_length`` to the stream configuration gates
     - -4.1
     - 4 / 4
     - arbiter pick loop into the enable of a clock gate, whose clock arrives early and whose setup is 61 ps
   * - ``data_fold_shift`` to ``align_fold``
     - -2.6
     - 1 / 4
     - the select of the fold input mux
   * - ``tl_hdr`` to ``tl_ready``
     - -0.9
     - 1 / 3
     - port budget: the sub-stream decode of the header into the next ready
   * - ``hdr_fetched`` to ``head_wait_reg``
     - +3.7
     - 0 / 2
     - queue manager fetch row
   * - ``crc_state`` to ``egress``
     - +4.5
     - 0 / 24
     - PCRC insertion into the egress register
   * - ``head_cost`` and ``fc_data_q`` to ``data_available``
     - +8.2
     - 0 / 9
     - credit loop

Period budget
~~~~~~~~~~~~~

With 27 ps of setup uncertainty and 5% on-chip variation, about 730 ps is left for logic at SS.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 833 ps
     - change for the grade
   * - ``tl_*`` input to the ingress register
     - 833 - 410 - 27 = 396 ps
     - none for the registers behind one buffer; ``tl_hdr`` to ``tl_ready`` needs about 397 ps on the 1.3 layout and is closed by sizing and Vt, since its decode is the function at the port
   * - flop to ``cph_*`` output, ``cph_ready`` input
     - 833 - 320 - 27 = 486 ps
     - none, the egress register sits at the pins
   * - ``fc_*`` input to its register
     - 833 - 500 - 27 = 306 ps
     - none, one buffer and the flop
   * - register file read to the payload read register
     - 240 ps derated read and the bank mux, under 730 ps
     - none
   * - arbiter pick and credit check
     - one cycle, under 730 ps
     - none in the RTL, since the architecture fixes the loop; sizing and SLVT
   * - stream configuration gates
     - a gate's enable needs 61 ps of setup against 32 ps at a flop, and its clock arrives about 110 ps early
     - RTL: the active configuration registers of each stream load with an enable on the free-running clock, so the pick loop ends at flops
   * - PCRC fold
     - seven XOR levels after the fold input mux
     - planned in the RTL: fold the beat in eight 64-bit parts (six XOR levels) and add the eight in the next cycle. Not taken: after the clock tree and its repair no fold endpoint was within 40 ps of failing with the fold of 1.3, and the proof of the split fold gave no verdict
   * - queue manager fetch row, PCRC insertion
     - under 730 ps
     - sizing and SLVT
   * - hold into register file inputs
     - 55 ps derated plus skew
     - as 1.x, the register files are clocked higher in the tree

The first placement of the grade's flow on the 1.3 RTL (``make fast-place``) had -32.2 ps, 25 of the 40 worst endpoints in ``align_fold``, and the routed layouts that followed kept 17 to 33 ps in the flow's timer, so the repair of a new layout at 833 ps closes every group of the 1.3 layout. The grade's RTL takes the configuration change and the version. The configuration change keeps every register's value at every cycle boundary, so the grade's RTL is proved equal to the 1.3 RTL with the version as the one listed difference (run record "Release 2.0 layout").

Vt and leakage
~~~~~~~~~~~~~~

Synthesis mixes LVT, RVT and SLVT, with LVT first so that flops and the clock tree are LVT. Synthesis at 833 ps of the 1.3 RTL chose 3.0% SLVT cells, and 1.3 has 3.6% after layout. The plan expects under 10% SLVT after repair, well inside the 32% limit. An SLVT cell leaks several times an LVT or RVT one, so leakage at 10% SLVT could reach about 4 mW at TT against 2.88 mW for 1.3, and the power and drop figures below are judged on the measured leakage of the routed grade, not on this estimate. SLVT is the first lever for the paths that stay tight after the RTL changes.

Power at 1.2 GHz
~~~~~~~~~~~~~~~~

Release 1.3 takes 68.33 mW at 909 ps in sign-off, 2.88 mW of it leakage and 36.0 mW in the register files, of which 33.0 mW is the specification's 1.5 mW a file. Every dynamic term scales with the clock, and the register files with 1.64 mW, so the grade takes about (68.33 - 2.88) x 909 / 833 + 2.88 = 74.3 mW, or 106 mA a rail at 0.7 V. On the 1.3 grid the worst rail dropped 18.5 mV (2.64%), which becomes about 20.1 mV (2.88%). The top's delivery, 26 mOhm a rail by the 1.x integration notes, takes 0.4% at this current, so the block's own limit is 2.6%.

Power grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The feed points stay where 1.x has them, and so do the M5 straps, between which the signal pins on M5 stand. A trial on the grade's placement, solving the static drop with OpenROAD's grid analysis under a uniform activity, found that M6 and M7 carry about 90% of the drop: with those two layers made ideal the drop fell from 8.3% to 0.6% in the trial's units. M6 and M7 have under 2 points of tracks left under 30%, so the grade spends the same tracks differently. Sign-off's own drop, with the bench's activity at 833 ps, judged each candidate on the grade's layout (run record "Release 2.0 layout"):

.. list-table::
   :header-rows: 1

   * - grid
     - M6 and M7 straps per 40 um
     - grid tracks on M6 and M7, by the grid script
     - drop in sign-off, VDD / VSS
   * - 1.3
     - 7 pairs of 0.544 um, one flank on each side of each feed strap
     - 29.0%
     - 2.78% / 2.82%
   * - 2.0
     - 5 pairs of 0.64 um, two flanks on each side of each feed strap
     - 29.0%
     - 2.36% / 2.58%

A strap loses its spacing to the signal tracks once, however wide it is, so five pairs at 0.64 um, the widest that the rule deck allows on M6 and M7, leave tracks for a second flank where each feed point's current first spreads. The M6 straps stand 0.34 um south of the 1.x pattern, which keeps every feed point on its strap and keeps the M5 straps that pdngen extends to them clear of the pins below the notch. The signal pins are placed on the grid of 1.x and the grade's grid is built around them, so they land where 1.0 has them. The drop passes 2.6% on VSS with 0.02 points to spare, short of the 2.4% that the second reading of this plan asked for (Design review, case H1).

Hold buffers at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of 1.0 has 4,686 hold buffers (``make hold-buffers`` on 16339fa), 1,880 of them after input ports and 12 after scan inputs, because the minimum input delay is 0 at the mean clock arrival and the port registers are clocked at about that arrival. The minimum stays 0. The plan was to clock the registers that take a port through its input buffer alone (``in_data``, ``in_hdr`` and the ``fc_*`` registers) from higher in the tree, earlier by about what their hold check lacks, and to leave registers with logic behind a port, such as ``tl_ready`` behind ``tl_hdr``, at the mean arrival, because an early clock takes the time from their setup.

The hold check at a port register is set by on-chip variation as much as by the tree. The input delay counts from the early arrival at the reference register of the mean, and the capture from the late arrival at the port register, and the two paths share little more than the root. At FF the window is about 30 ps, so the tap must come about two buffers early, which at SS is beyond the 41.6 ps that sign-off allows port registers and lists each such register under ``[[timing.offset]]``. Three taps were tried on the grade's layout, each on the 705 registers found by that rule, and each took more hold buffers after input ports than the same layout without a tap (run record "Release 2.0 layout"). The grade is therefore clocked as 1.x is, and the early tap stays open.

Spares
~~~~~~

The grade carries spare islands with the mix and pitch of release 1.2 (IDETX ECO guide, section Release 1.2 spare cells), placed on its own floorplan after global placement, with the spare check and its bad cases.

Release 2.1, power and area recovery at 1.1 GHz
------------------------------------------------

Release 2.1 is the function of release 1.3 at 909 ps, laid out again from its own synthesis for lower power and cell area, in the same L, on the signal pins and M7 feed points of 1.0. ``ID`` reads version 8'h05. The goals are power at most 66.3 mW on the bench's workload at TT, standard cell area at most 10,030 um2 with the spares, setup at least +20 ps at func SS and hold at least +10 ps at FF, and the static drop at most 2.6% per rail. Every other 1.x limit holds.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make power-groups POWER_RELEASE=1.3`` splits the power of the routed 1.3 layout on the parasitics and the workload activity of its sign-off run at TT. Its total, 68.33 mW, equals sign-off's.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - power (mW)
   * - register files, 1.5 mW each with the view's leakage and switching
     - 22
     - (macros)
     - 36.01
   * - clock trees: flop, gate and macro clock pins (internal and pin switching)
     - 
     - 
     - 12.72
   * - clock trees: clock gates
     - 415
     - 108.9
     - 0.17
   * - clock trees: buffers
     - 1,181
     - 303.7
     - 2.57
   * - clock trees: wire
     - 
     - 
     - 1.00
   * - flops, data part
     - 13,367
     - 4,890.2
     - 4.72
   * - hold buffers (input port 0.73, register file write 0.50, scan link 0.10, flop to flop 0.09)
     - 4,686
     - 380.3
     - 1.43
   * - repair buffers 2.66, port buffers 0.82
     - 4,925
     - 392.0
     - 3.48
   * - logic (framer 3.08, classifier 2.17, arbiter 0.41, rest 0.56)
     - 35,699
     - 4,026.1
     - 6.22
   * - spares and ties (1,408 ties on the register files' write masks)
     - 1,986
     - 135.9
     - 0.00
   * - total
     - 62,281
     - 10,237
     - 68.33

The 512-bit buses are reported apart: the payload read bus from the 16 register files to the framer takes 0.24 mW on 20.4 mm of wire, and the egress bus from the framer's registers to the ``cph_data`` pins 0.53 mW on 19.3 mm. Leakage of the standard cells is 0.05 mW, so the Vt mix is not a lever.

Two facts of the activity decide the plan. The clock pins of the flops take 12.7 mW, more than all logic and repair together, and 4,802 flops with a load enable sit on the free-running clock, taking 8.6 mW, while their outputs change 0.09 times a cycle on average. The workload loads the datapath every cycle, but not every register of it: header, length and configuration bits of a beat change far less often than its data.

Levers
~~~~~~

Each lever was judged on a trial layout of the 2.1 flow from synthesis to GDS, with the margins below (hold 23.4 ps, setup 25 ps), whose power is sign-off's on the same workload (``signoff run --only power``) and whose area is the flow's. The figures are against 1.3 and add up to the trial that carries all of them, which the release's settings rebuild byte for byte (run record "Release 2.1 layout").

.. list-table::
   :header-rows: 1

   * - lever
     - what changes
     - power (mW)
     - area (um2)
   * - clock trees
     - synthesis weighs power on the workload at the ports (1% of area for 1% of power) and puts clock gates on the register groups that it leaves idle: 308 gates, 10,426 of the 12,788 clk registers behind a gate; a root buffer of BUFx4f in place of BUFx24 behind each gate; gates placed by the placer at their sinks
     - -0.60 on the clock trees (pins -0.84, buffers -0.69, gates +0.61, wire +0.31)
     - -54 (buffers -144, gates +90)
   * - hold buffers by structure
     - hold repair takes the delay cells HB1xp67 to HB4xp67 in place of chains of BUFx2; scan chains in clock tree order and register files clocked three levels up as in 1.x
     - -0.46
     - +39
   * - sizing by the workload
     - the same weight of power sizes the logic, the flops and the buffers of synthesis by what moves in the workload
     - -1.49 (logic -0.84, flop data -0.34, repair and port buffers -0.31)
     - -553 (logic -506, repair and port buffers -47)
   * - downsizing and buffer removal
     - the scripted stage after global routing's repair, at the +25 ps guard, with hold buffers kept and hold repaired again
     - 0
     - 0
   * - wire
     - 512-bit buses placed as 1.x; power-priced placement tried and left out (+0.05 mW on its trial)
     - -0.10 on the buses, within the rows above
     - 0
   * - shared ties
     - the write mask pins of each register file share one tie cell for 16 pins
     - 0
     - -57
   * - all
     - with -0.03 mW of register file switching on the shorter read bus
     - -2.58, to 65.75
     - -625, to 9,612

The goal needs 2.03 mW and 207 um2. The clock gates of synthesis bring most of the power, and they also thin the logic, because an enable behind a gate needs no feedback multiplexer at its flop. The downsizing stage itself gained nothing on the trial: the router's repair at global routing already sizes every cell for slack and area, and the stage found no move that kept the guard. It stays in the flow as the place where the guard and the hold rules are enforced.

The trials differ by up to 2.2 mW with the clock gate cell and the synthesis weight (run record "Release 2.1 layout"). The difference lies in the clock trees, whose buffers on the free-running part ranged from 246 to 608 for the same 2,362 flops, 44 register file clock pins and 702 gates, so the release names the gate cell (``ICGx3_ASAP7_75t_SL``) and the weight (1) of the best trial and is judged on its own sign-off.

A gate's enable needs about 30 ps more setup than a flop's data pin, and the gate's clock arrives early, so an enable of the pick or credit loop behind a gate could lose about 140 ps that synthesis, timing with ideal clocks, does not see. On the trial the worst enable of the 308 gates that synthesis added has more than 84 ps of setup slack at SS after routing, and the worst gate enable of all is one of the RTL's configuration gates at +48.9 ps. Sign-off's setup on the release covers every enable.

No RTL change is made for power: a gate that the RTL would add is one that synthesis now adds from the workload, and the placed and routed netlists are proved equal to the RTL by the equivalence checker.

Margins
~~~~~~~

The flow repairs hold at 23.4 ps. On record, sign-off's hold fell as far as 13.4 ps below the flow's 22 ps margin (+8.6 ps in the sign-off of d24396d), so 10 ps at sign-off needs 10 + 13.4 = 23.4 ps in the flow. Most of the fall happens inside the flow, between global routing, where hold is repaired, and the routed layout: 1.0 had 22 ps after global routing, 14.6 ps on the flow's own extraction of the routed layout and 13.5 ps in sign-off. Each 2.1 layout is recorded with all three figures, and where sign-off's hold at FF comes under 10 ps the routed database is repaired by a scripted ECO stage, as the 1.x ECOs were, rather than by a larger margin.

The margin costs hold buffers on scan links, whose own hold slack from QN to SI lies between 22 and 26 ps for most links: a trial at 22 ps had 2,600 fewer buffers than one at 24 ps, and on the trial at 23.4 ps 2,854 of the 3,713 buffered links run between two flops on one leaf net, where ordering cannot help. Those buffers are paid by the delay cells, not saved by the margin. One margin serves every class, because the fall on record is not split by class.

The flow repairs setup to 25 ps. Sign-off's setup has read above the flow's figure after global routing on every layout on record (1.0: +27.5 ps after global routing, +60.7 ps in sign-off; 2.0: +9.9 and +16.9 ps), so 20 ps in sign-off needs no more than 20 ps in the flow, and 5 ps are kept for the detailed route.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

Release 2.1 takes the grid of 2.0 (five pairs of 0.64 um straps on M6 and M7 per 40 um; the own check ``grid-tracks`` gave 28.0% and 28.4% of their tracks on the 2.0 layout). That grid dropped 2.36% and 2.58% at 74.0 mW, so at about 66 mW the drop is expected near 2.1% and 2.3%. The top's 26 mOhm a rail takes 0.35% at 94 mA, under the 0.4% that 3% less 2.6% leaves it (``ir-share``).

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis ties the test enable of the gates that it adds low. The floorplan joins each of them to ``scan_en``, as the gates of the RTL are, so every gate is open in shift and the scan shift check covers every chain. The gates are ``ICGx3_ASAP7_75t_SL``; each drives its group directly where its load allows and through a BUFx4f root elsewhere. The root buffer option of the tree builder applies to every tree, so the free-running roots of ``clk`` and ``ring_clk`` are BUFx4f too; their insertion delay and slew at each corner are in the integration notes. The proof of the netlist against the RTL covers the gates, and a copy of the routed netlist with one added gate's enable tied high must fail it (``make low-power-equivalence-gate-bad``), since the bench's workload leaves those enables mostly idle.

Release 3.0, a derivative in a rectangular outline
--------------------------------------------------

Release 3.0 puts the 1.1 GHz product into a second top, whose slot for this block is a rectangle with the cipher partition along its whole east edge. The function is that of release 2.1 with four mends that the earlier releases lack (a disable and a later write of one stream behind an open group, a group whose M bit is decided at the pick while its next TLP waits for the framer, a consumed credit count that passes its limit, and ``tl_ready`` at the first edge of a core reset; the IDETX interface specification, section Releases), and ``ID`` reads version 8'h06 so that software can tell the derivative apart. It is a new layout from its own synthesis with the flow settings of 2.1 and a floorplan, pin plan and grid designed for the rectangle. The goals are those of 2.1: power at most 66.3 mW on the bench's workload at TT, standard cell area at most 10,030 um2 with the spares, setup at least +20 ps at func SS and hold at least +10 ps at FF, the static drop at most 2.6% per rail, and the die at most 31,605 um2. Every other 1.x limit holds.

Outline
~~~~~~~

The slot is sized by the rule of 1.x, 52% utilization at the largest area that the goals allow. The cell area goal (10,030 um2), the taps and ties that the flow's cell area leaves out (about 160 um2) and the 22 register files (6,180 um2) make 16,370 um2, which at 52% asks for 31,481 um2. The slot is 180.36 um wide and 175.23 um high, 3,340 sites by 649 rows and 31,604 um2. The rows stand one row inside the south and north edges, as in the L.

The floorplan check holds the placed cells and macros to between 42% and 52.5% of the die, as for the L. At 52.5% the cells may take 10,252 um2, so the goal's 10,030 um2 passes with 222 um2 left for an ECO. The routed 2.1 layout (9,612 um2 of cells) would take 50.5%.

Pins
~~~~

Every signal port of 1.0 keeps its name, direction and width. The pins take three tracks (0.144 um) each on M4 along the west and east edges and on M5 along the south edge, as in 1.x, and ``rectangle/pins.tcl`` places them on the floorplan's grid. The spans below are those of the released floorplan.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span (um)
     - free span (um)
   * - west
     - ``tl_*``, data nearest the payload block
     - 651
     - M4
     - 68.39 to 162.01
     - 68.39 to 174.23, above the payload block
   * - east
     - ``cph_data`` from the south-east corner up, then the other ``cph_*``
     - 600
     - M4
     - 1.00 to 87.28
     - 1.00 to 174.23
   * - south
     - ``fc_*``, clocks, resets, test controls, ``scan_*``, ``ring_*``
     - 204
     - M5
     - 128.75 to 163.21
     - 128.75 to 179.36, east of the payload block

The payload block takes the west edge up to 67.39 um and the south edge to 127.75 um. The header row stands one channel (15.12 um) east of the west corner, so the west edge is free from the payload block to the north corner (105.8 um for the 93.6 um that ``tl_*`` needs). No supply strap runs on M4 at the west and east edges. On the south edge the M5 pairs every 2.7 um take 5.1 um of gaps, so 204 pins need 34.5 um of the 50.6 um free. The cipher's nets run straight across the abutment, so the integration notes give the order along each edge.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The data enters on the west edge, is written into the payload and header register files, and leaves on the east edge, so a 512-bit stage must cross the die. The payload block of 1.x (four columns of two face-to-face pairs, 127.59 x 67.39 um, pair pitch 31.914 um, pin channels 15.13 um) stands at the south-west corner, flush with both edges. Each 64-bit slice of a beat is written to, and read from, the two register files of one pair, so the write and read buses reach each pair's channel only. The three header pairs stand in one row on the north edge from 15.12 um to 110.80 um, posted, non-posted and completion from the west, with their pins on the channel sides. The channel between the payload block and the header row is 74.2 um high.

Each pair keeps the pin columns of its two register files off the M5 tracks. A pin is 24 nm wide, and where an M5 track crosses it the router lands a via on the pin, whose M4 cover reaches into the supply stripe that the register file draws 48 nm behind each pin row. The trial routes left hundreds of spacing faults along every pin column that an M5 track crossed and none along the others (run record "Release 3.0 layout"). ``rectangle/macros.tcl`` therefore steps the mirrored macro of a pair west and the upright one east by whole sites until both columns are clear, and the next pair starts a spacing after the one before. Four upright macros of the payload block and three header macros moved by one to three sites, the payload block is 127.75 um wide and the header row ends at 110.91 um.

Ingress and classification take the west side between the two macro groups, next to the ``tl_*`` pins and the write side of both groups. The arbiter, head registers and counters sit below the header row. The framer takes about 3,100 um2 of cells, or 5,500 um2 of rows at the placement density of 0.56, more than the 52.8 x 67.4 um east of the payload block, which also holds the south pins, the ring node and the credit registers. It is planned as a strip along the east edge from the south-east corner north, about 52.8 um wide and 120 um high, with its egress registers at the ``cph_*`` pins. The ring node (about 405 um2 of cells, 724 um2 of rows) and the credit registers take the south end of the strip behind their pins, so the framer's own rows run up to about 120 um, and the die east of the header row (x above 110.8 um) is free up to the north edge.

The read bus runs from the pair channels (centres at x = 15.9 to 111.7 um, y = 33.7 um in the middle of the block) east to the framer. To the ``cph_data`` pins the mean distance is about 139 um (117 um to the east edge and 23 um along it), against about 115 um from the same channels to the nearest notch edge of the L. In 2.1 the read and egress buses carry 71 um of each bit's 115 um (36.5 mm of wire for 512 bits, 0.22 and 0.47 mW on 19.1 and 17.4 mm). If the 24 um a bit that the rectangle adds falls on them, they gain 12.3 mm, 34% more wire, which costs 0.23 mW at their mean rate (0.0189 mW/mm) and 0.33 mW at the egress bus's (0.027 mW/mm). The register files give read data 240 ps after ``rclk`` with the 10% derate of their typical view. The longest read wire runs about 235 um, from the upper pair of column 0 at (15.9, 33.8) um to the north-east corner of the framer strip. With 27 ps of uncertainty, 32 ps of setup, about 40 ps for the bank multiplexer and about 111 ps for 235 um of repeated wire at SS, a read path keeps about 459 ps of the 909 ps period. The egress registers drive their pins directly against the 320 ps output budget. Placement decides where the read registers fall. Moving the payload block east cannot shorten the crossing, because the write bus would grow by what the read bus loses. The first variant that placement judged against this floorplan spreads the ``cph_*`` pins over the whole east edge at six tracks (0.288 um), so that the egress registers and the framer's last stages can spread along the edge rather than crowd its south half (see Floorplan trials).

Floorplan trials
~~~~~~~~~~~~~~~~

The trials after the review judged the floorplan at placement and global routing, and the run record "Release 3.0 layout" lists them with their commits. Spreading the ``cph_*`` pins over the whole east edge added 8.8 mm of egress wire at placement, and starting them above the payload block added 17.5 mm. A payload block at the south-east corner shortened the egress bus but added 39 mm of placed wire, and its route failed at the pin columns of the outer register files. A 2.7 um gap between the lower and upper pairs of the block did not clear the one-gcell overflow that it was made for. The released floorplan is the first one with the pin columns kept off the M5 tracks: 451,431 um of placed wire against 505,801 um in 2.1, the read and egress buses at 8.1 and 19.1 mm of placed wire against 8.2 and 16.1 mm.

Routing
~~~~~~~

Global routing of every trial ended with an overflow of one to three tracks in a few gcells that lie over a register file at its pin column, where the macro leaves only M6 for routes that cross it. Routing every net again, repairing hold without moving cells and the row gap each left it, so detailed routing starts from it. A stage after detailed routing (``rectangle/detail_route_repair.tcl``) takes out the wires of the nets that the router left in violation and routes them again, up to three times, and the released layout ends with no violation.

Supply and drop
~~~~~~~~~~~~~~~

The second top feeds VDD at (10 + 40i, 30 + 40j) um and VSS at (30 + 40i, 10 + 40j) um from the die's south-west corner, each at least 5 um inside. That gives 20 points a rail (VDD five columns by four rows, VSS four by five), 790 um2 of die a point against 862 um2 in the L.

``rectangle/pdn.tcl`` keeps the grid of 2.0 (M1 and M2 followpins, M5 pairs every 2.7 um, five pairs of 0.64 um straps every 40 um on M6 and M7, two flanks of each feed strap's own net on each side), with the pairs shifted so that a strap of each net runs through each of its feed points. The flanks change layer. In the L, VDD had no feed west of x = 40 um and took M6 flanks, and VSS none south of y = 40 um and took M7 flanks. In the rectangle VDD has no feed row within 30 um of the south edge and 25 um of the north edge, so it takes the M7 flanks, and VSS has no feed column within 30 um of the west and east edges, so it takes the M6 flanks. The grid takes 28.0% of the M6 tracks and 28.0% of the M7 tracks in each 40 um period.

2.1 dropped 2.41% on VSS and 2.14% on VDD at 65.75 mW from 19 points a rail. With 20 points and no part of the die farther than 30 um from its rail's nearest feed line (40 um in the L), the drop is expected at or below 2.29% and 2.03%. The top keeps the 26 mOhm a rail of 1.x, because its points carry no more current each than in the L. At 94 mA that takes 0.35%, and ``ir-share`` holds the sum to 3% at the measured current.

Flow and power
~~~~~~~~~~~~~~

The flow settings are those of 2.1 (``rectangle/config.mk`` includes ``low_power/config.mk``): synthesis weighs power on the bench's workload at the ports with ``ICGx3_ASAP7_75t_SL`` and weight 1, LVT first, hold repair with delay cells, the write-mask ties shared 16 pins a cell, BUFx4f roots behind the gates, setup margin 25 ps, scan chains reordered on the placement within clock leaf groups, and spare islands of the 1.2 mix and pitch planned on the rectangle's own placement. ``make rectangle-spare-plan`` writes them from the placed DEF into ``rectangle/islands.csv``, which is committed with its generator as 2.1's is, and the clock tree stage stops when the file is missing. The RTL differs from 2.1 in the version constant alone. Synthesis gave 45,601 cells against 2.1's 45,654, and 45,449 instance names are shared, the others in the logic of the arbiter, classifier, counters and ring node.

The power goal has 0.55 mW in hand on 2.1. The largest risk is the clock tree: a 2.1 trial with the same 308 gates on another tree drew 66.85 mW. The trees are therefore judged against 2.1's at the clock tree stage, before routing, by the power split of both clock tree databases on placement parasitics (``make rectangle-cts-power``). Each netlist takes its activity from its own run of the workload in its release's bench, so that both rest on the same kind of activity and every pin of each layout has one. The judgement takes the whole design, not the tree groups alone, because the crossing may cost 0.23 to 0.33 mW on the buses (above). A database that draws more than 0.40 mW above 2.1's at that stage (the 0.55 mW in hand less 0.15 mW for the detailed route) does not go on to routing. The tree is then built again with the tree builder's options changed in this order, each a try of its own against 2.1's 246 buffers on the free-running part: the sink clustering (a smaller cluster and diameter), the buffer list (without BUFx12f), and the root buffer. After three tries the best database goes on, and a power goal that sign-off then misses stands in signoff/pending with its figure and cause. The rectangle is more compact than the L, so the rest of the wire is expected to shrink. The levers beyond the 2.1 settings are the hold margin by class (below) and the tree itself. In 2.1 the scan link hold buffers took 0.17 mW and 200 um2, which bounds what the margin can save.

The recovery stage of 2.1 (downsizing and buffer removal after global routing's repair) changed no cell on any 2.1 layout. Its commands ran once on a 3.0 database after global routing, as a trial outside the flow, and resized 4,871 cells, so the stage stays in the 3.0 flow. It runs while the one-leaf links are set aside, before their own hold repair, so that its hold repair at 23.4 ps leaves them at their margin (run record "Release 3.0 layout"). 2.1 keeps it as released.

Synthesis was weighed on the bench's workload, and the power goal is measured on the same run. ``make power-groups-random`` splits the power of 1.3, 2.1 and 3.0 by group on the activity of ``test=random +seed=1``, which synthesis never saw, and the run record gives it beside the workload's.

Runs and time
~~~~~~~~~~~~~

CI adds the flow of 3.0 through global placement with its floorplan check, equivalence and early sign-off, about 250 s after 2.1's figures. One after another the landing checks would take about 1,265 s, so after the stack, the checks on bad inputs and the register file view they run in three lanes side by side at their pinned thread counts (four threads a flow), each lane with the sources and build folders of its own levels: coverage, mutants and the benches of 1.1 to 2.1 with the 2.1 flow; the flows of 1.0 and 2.0 with the 2.0 bench; the 3.0 bench and flow. On a clean clone of 667f82b the 30 checks took 754 s.

``make signoff`` builds seven configurations. The release run of 2.1 took 225 minutes for six, about 150 of them in the six sign-off runs, which run one at a time because each takes up to 36 GB. The target runs four lanes side by side, one for each chain of levels: 2.0, 2.1, 3.0, and 1.0 with the ECOs 1.1 to 1.3, each of which starts from the routed layout before it. A lane builds a level and then runs its sign-off, own checks, proofs, hold buffers, views with their read-back and power splits, with flows at four threads and each sign-off at eight. The sign-offs of all lanes take turns under a lock, and of those whose layouts are ready, the first in the order 2.0, 2.1, 3.0, 1.0, 1.1, 1.2, 1.3 runs next. In the ECO lane each sign-off runs beside the checks of its level and the layout of the next, so the chain's sign-offs need not wait for that work. The views of 1.0 are written right after its layout, because the read-back of 2.0, 2.1 and 3.0 compares their abstracts with it. The stack, the register file view, the sources of 1.1 and 1.3 and the cell models are built once before the lanes, since several lanes read them, and the clock slack and the bad cases run after the lanes.

In the 2.1 run, 75 of the 225 minutes fell outside the six sign-off runs. Seven sign-off runs of about 25 minutes take about 175 minutes, and with the same 75 minutes the run would take 250 minutes one after another. In lanes, the first layout (about 15 minutes from synthesis) is ready before the first sign-off starts, and each later sign-off finds its layout ready as long as its lane keeps ahead. The ECO lane carries the most such work, because before each sign-off of 1.1, 1.2 and 1.3 it must finish the checks of the level before and build the next layout. What remains after the last sign-off is the power split of 1.3 on both activities, the clock slack and the bad cases, so the run is expected at about 15 + 175 + 30 = 220 minutes, and at 250 minutes if the lanes gain nothing, within the 300 minutes that it must keep.

The terminal shows each step of each lane as it starts and ends and each turn at the lock, and ``build/signoff_lanes`` holds a log per lane, one per sign-off that runs beside its lane, and the summary of failed steps and rejected bad cases. ``make signoff SIGNOFF_DRY=1`` puts a stand-in of one second in place of every step (four for a sign-off), and ``SIGNOFF_DRY_FAIL`` names stand-ins that fail, so that you can see the order, the lock and the summary without a layout.

Hold margin by class
~~~~~~~~~~~~~~~~~~~~

Release 2.1 repaired every endpoint to one margin, 23.4 ps, which is 10 ps plus the largest fall on record. The run record "Hold fall by endpoint class" measures the fall at every endpoint of the signed-off 2.0 and 2.1 layouts, from the flow's hold after global routing, where repair acts, to sign-off's, by endpoint class. By the same rule, 10 ps plus the largest fall of the class over both releases:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints in 2.1
     - largest fall, 2.0 and 2.1 (ps)
     - margin by the rule (ps)
     - margin in 3.0 (ps)
   * - scan link within one leaf net
     - 11,757
     - 10.3, 11.1
     - 21.1
     - 21.1
   * - scan link across leaf nets
     - 1,595
     - 18.1, 10.7
     - 28.1
     - 23.4
   * - flop to flop, register file pins, input ports
     - 15,756
     - up to 48.4
     - up to 58.4
     - 23.4

Only the scan links within one leaf net come out below the common margin, and both releases agree on their fall within 0.8 ps. The two flops of such a link share their clock net, so the fall is the data path's alone, and the link is short. They take the margin of 21.1 ps. Every other class comes out above 23.4 ps by the rule, because its largest fall lies on long paths that are 20 ps or more above the margin and that repair never touches. Near the margin (within 5 ps, where repair acts) their falls are at most 13.3 ps, and sign-off's 12.6 ps on 2.1 shows that 23.4 ps holds for them on a layout of this flow, so they keep it. A class margin below 23.4 ps for them would need trial layouts with sign-off, which this release does not make. The scan input ports are timed in shift alone and give no figure.

The flow applies the two margins in two passes at each repair. The first pass repairs to 23.4 ps with the hold checks of the one-leaf links' scan inputs set aside, and the second repairs every endpoint to 21.1 ps, which only those links still need. The checks are set aside for the first pass alone and restored before the stage writes its database and constraints, so the routed layout and sign-off time every link. In 2.1 the 3,417 hold buffers on scan links took 0.17 mW and 200 um2, and a trial at 22 ps had 2,600 fewer buffers than one at 24 ps, so the margin by class is expected to save up to about 0.1 mW and 150 um2. Sign-off's hold of the one-leaf links at FF is recorded apart on the release.
