Design review
=============

The plan was reviewed against the requirements alone, before any design work, by working concrete cases through it. Each row gives the failing case, its severity, the fix that the plan took (or why none) and the test or run that covers it. Run names are the testbench's plusargs (``test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one ready bit, 16 non-posted TLPs waiting for credit fill the non-posted rows, ready falls for every type, posted writes wait behind them and the link can deadlock.
     - serious
     - ``tl_ready`` has one bit for each sub-stream, each from a flop, meaning room for one TLP of maximum size; a bit never falls without a transfer of its sub-stream.
     - ``test=backpressure``; message model
   * - R2
     - A posted-order snapshot compared modulo its width wraps while a non-posted request waits for credit and more than 256 posted TLPs pass, so the request hangs.
     - serious
     - Each non-posted and completion entry records the index of the youngest posted entry at its arrival and a wait bit that clears when that entry leaves.
     - ``test=credits``; message model (case C1)
   * - R3
     - RO set on a non-posted read lets it pass a posted write to the same address and return stale data.
     - serious
     - RO exempts completions only; a request never passes a posted TLP.
     - ``test=ordering``; message model
   * - R4
     - Two-entry head prefetch from a synchronous header macro closes groups of one-beat TLPs at level 8 early (groups of 2, or of 1 with the read row from the pick register).
     - serious
     - Three entries a queue, with the header read row taken from the pick logic.
     - ``test=workload``; pipeline model
   * - R5
     - A throughput figure that counts the framer's own MACs passes a design that closes every group early or idles once a TLP.
     - serious
     - The workload keeps every group to its level, counts MACs from the TLP sequence, and fails on a group closed early.
     - ``test=workload``
   * - R6
     - Credit arithmetic fixed at 12 and 16 bits reads a wrapped 8-bit header limit as 3850 credits, or none.
     - serious
     - ``fc_init`` carries the scales; limits and consumed counts are compared modulo the width that the scale gives.
     - ``test=credits``
   * - R7
     - A core reset alone zeroes the limits (zero then reads as infinite), restarts the counters under a key in use, and leaves the configuration copies at reset values.
     - serious
     - Nothing leaves before ``fc_init`` of the type; the ring node clears every enable, sets a sticky bit and sends every register again; counters restart only on an enable.
     - ``test=core_reset``
   * - R8
     - A synchronous reset behind functional clock gates never lands, so a stale head valid bit frames payload row 0 after a core reset.
     - serious
     - ``idetx_clock_gate`` ORs the reset into its enable; the minimum reset length counts the gate's latch.
     - ``test=core_reset``; four-state reset simulation
   * - R9
     - The three header pairs in one row (92 um) do not fit the northwest quarter and take the cipher's pin edge.
     - serious
     - Posted and non-posted header pairs on the north edge (61 um), the completion pair on the south edge east of the payload block; S counted from placed cells.
     - floorplan check in CI
   * - R10
     - The locked cell count is twice the 48,000 estimate, so sign-off allows three times it.
     - minor
     - None: the lock stays. The 48,000 target is tracked by the unit cell counts at each synthesis and by ``NUM_STREAMS``.
     - cell counts in the run records
   * - R11
     - A port budget on ``ring_*`` also matched ``ring_clk`` and ``ring_rst_n``.
     - serious
     - The budget names ``ring_in_*`` and ``ring_out_*``.
     - ``signoff run --early`` in CI
   * - R12
     - The plan's own scripts repeated the sign-off command's skew and insertion checks.
     - minor
     - Dropped from the project's own scripts.
     - none needed
   * - R13
     - South pins in front of a payload column had no rows behind them.
     - minor
     - South pins lie east of the completion header pair.
     - floorplan check in CI
   * - R14
     - A latency limit measured on any TLP meeting empty queues fails behind a busy framer.
     - minor
     - The latency case is a TLP that enters while the block holds no other TLP, with credit.
     - ``test=latency``

Second review
-------------

A second reading of the plan found four more cases. Each held for the plan and was settled in the interface specification before the RTL was written.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With 8 non-posted rows free, a two-beat non-posted TLP transfers its first beat, the ready bit falls, the second beat waits for credit and no posted TLP can enter behind it.
     - serious
     - Room for a whole TLP of maximum size is reserved when its first beat transfers, and the bit holds until its last beat; room is judged only for the next TLP.
     - ``test=backpressure``
   * - S2
     - The fate of an IDE TLP of a disabled stream was not defined: sent in the clear, held (blocking posted and everything behind it), or dropped without freeing its rows.
     - serious
     - Such a TLP never leaves. It is discarded with its payload at ingress, or at the head of its queue if its stream was disabled later, without credit, and sets the stream's dropped bit.
     - ``test=ring``
   * - S3
     - With no rule between eligible sub-streams, fixed posted priority starves a completion under continuous posted traffic, and finite tests pass because the queue drains.
     - serious
     - With no group open the pick is round robin among the eligible sub-streams.
     - ``test=ordering``; message model (bounded wait)
   * - S4
     - Enabling a stream restarts its counters, so a value loaded to reach the top is lost and exhaustion is testable only by forcing internal state.
     - minor
     - Enabling restarts each counter, except one loaded since the last disable, which starts once from its loaded value; the next disable clears the exception.
     - ``test=ring``

Release 2.0 review
------------------

The plan of the 1.2 GHz grade (IDETX plan, section Release 2.0, the 1.2 GHz grade) was read twice before its RTL changed, each time against the requirements and the plan alone. The first reading, on the plan and the grade's limits, found G1 to G5. The second, on the plan and the figures of release 1.3, recomputed the budgets, the power and the drop and found H1 to H5.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 833 ps the power rises by 909/833 to about 74.5 mW and the current to about 107 mA a rail. On the 1.3 grid the worst rail drops 2.88%, which passes 3%, but a top built to the 1.x integration notes (about 26 mOhm a rail) adds 2.73 mV, 3.27% in all.
     - serious
     - The grade's limit is 2.6% per rail, which leaves the top its 1.x delivery. The grid's resistance comes down by about 10%, mostly on M5 and in the way M6 and M7 are spent, since M6 and M7 have under 2 points of tracks left.
     - sign-off ``ir`` on the grade; own check ``grid-M6``, ``grid-M7``; integration notes with the top's share at the measured current
   * - G2
     - The plan asked for 1.0's abstract while letting the grid and macros move. The abstract carries supply shapes on M1, M2, M5, M6 and M7, so any grid change fails a comparison of the whole abstract.
     - serious
     - Equal signal pins, outline and M7 supply connections on the same feed points. Supply shapes below M7 and obstructions may differ and are listed by the read-back.
     - read-back of the grade's views against 1.0's abstract
   * - G3
     - An earlier clock for the input registers was said to have room. ``tl_hdr`` to ``tl_ready`` already needs 404.8 ps against 396 ps inside at 833 ps, so an early tap there fails it, and a tap beyond 5% of the period from the mean fails sign-off's port-register clock check.
     - serious
     - Early tap only for registers that take a port through its buffer alone. ``tl_ready`` stays at the mean arrival, and registers clocked further apart are listed under ``[[timing.offset]]``.
     - placed and routed timing of the grade at SS; sign-off ``clocks``
   * - G4
     - ``cells = 96000`` lets sign-off's size check pass up to 144,000 synthesized cells.
     - minor
     - None. The ceiling is twice the estimate by design, and the cell count by unit at each synthesis tracks the 48,000.
     - cell count by unit at each synthesis
   * - G5
     - The plan gave 1.0 about 2,100 hold buffers at input ports. The layout of 16339fa has 1,880 there and 12 after scan inputs.
     - minor
     - The plan cites 1,880 and 12 from ``make hold-buffers`` on 16339fa.
     - hold buffers by class, 1.0 beside 2.0
   * - H1
     - The 2.6% rests on a uniform-activity trial. At 74.3 mW the trial's 86% gives 2.47%, only 0.13 point under the limit, while 36 mW sits in the register files, 26 mW of it in the southwest payload block. Resistance alone explains about 92% of the 1.3 drop, which gives 2.65% and fails. Any power above 78.1 mW fails too.
     - serious
     - The grid is judged by sign-off's own drop on the grade's placement, with the bench's activity at 833 ps, 1.64 mW a register file and the placed Vt mix, aiming at about 2.4%.
     - sign-off ``ir`` on the grade's layouts, in the run record of the grade
   * - H2
     - At the block's 2.6% the top may drop 2.8 mV, 107.7 mA through 26 mOhm. At 78.0 mW the block passes its limit at 2.595% while the top drops 2.90 mV, 3.009% in all.
     - minor
     - An own check adds the top's share, 26 mOhm times the measured current of each rail, to the block's drop and fails above 21 mV.
     - own check ``ir-share`` on the grade
   * - H3
     - The leakage expectation of about 3 mW at 10% SLVT needs an SLVT cell to leak only 1.7 times an average other cell. A Vt step costs several times that, and at ten times the leakage alone is 4.1 mW, enough to take the power past H2's bound.
     - minor
     - The plan no longer estimates leakage from the Vt share. Power and drop are judged on the measured leakage of the routed grade.
     - sign-off ``power`` on the grade; own check ``vt-mix``
   * - H4
     - Clocking a port register early by d gives its input d more hold, but every path from it to a register at the mean arrival, the next chain flop's scan input among them, loses d, so the hold buffers move behind it. A buffer level near the plan's 110 ps example would pass 41.6 ps at SS.
     - minor
     - Time every path out of the moved registers at FF and count the hold buffers of every class before counting a saving, and keep the tap within 41.6 ps at every corner or list the register under ``[[timing.offset]]``.
     - hold buffers by class of each trial layout, in the run record of the grade
   * - H5
     - The plan put 36.0 mW in the register files at 1.5 mW. 22 files at 1.5 mW make 33.0 mW.
     - minor
     - Corrected: 36.0 mW in the register files in sign-off, 33.0 mW of it the specification's 1.5 mW a file.
     - the plan

Release 2.1 review
------------------

The budget review of release 2.1 (power and area recovery at 1.1 GHz) found P1 to P6 on its first plan and the locked limits. The plan as written (IDETX plan, section Release 2.1, power and area recovery at 1.1 GHz) was then read once more, against the requirements, the limits and the plan alone, by a reader who took no part in it, who found Q1 to Q8.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A saving from the Vt mix assumed leakage could fall from 2.88 to 1.4 mW, but the register files leak 2.84 mW of it, so the standard cells leak about 0.04 mW. The logic takes about 25.1 mW, not 22.3.
     - serious
     - Vt is not a lever. The power of 1.3 is split by group on sign-off's parasitics and activity before any lever gets a figure, and the goal is 66.3 mW.
     - ``make power-groups POWER_RELEASE=1.3`` in the plan; sign-off ``power`` on the release
   * - P2
     - RVT first costs about 36 ps a path at SS, and a layout repaired to 0 ps in the flow misses +20 ps in sign-off.
     - serious
     - Synthesis stays LVT first, and the flow repairs setup to 25 ps.
     - sign-off setup at func SS on the release
   * - P3
     - A hold margin equal to the flow-to-sign-off gap lands at -1.4 to +8 ps, under the +10 ps goal.
     - serious
     - The flow's margin is 10 ps plus the largest fall on record, 23.4 ps, and hold buffers are saved by structure: delay cells and the 1.x chain order and register file clocking.
     - sign-off hold at FF; hold buffers by class beside 1.0 and 2.0
   * - P4
     - With a 3% limit the block at 2.8% and the top's 0.35% add to 3.14%.
     - serious
     - Limit 2.6% per rail, with the top's share checked at the measured current.
     - sign-off ``ir``; own check ``ir-share``
   * - P5
     - Removing buffers on setup slack at SS takes hold buffers (three of them hold ``u_classify.in_data[100]`` at FF) and can break slew, capacitance and fanout.
     - serious
     - The recovery stage keeps hold buffers dont_touch, repairs slew, capacitance and fanout after its moves and repairs hold again at the flow's margin.
     - sign-off hold, slew, capacitance and fanout on the release
   * - P6
     - The goal's comment gave 5% for 65.0 mW, and 70 um2 of the area is spares, while hold buffers outside the port class come to about 216 um2.
     - minor
     - Goal and comment corrected; the plan gives the area of each lever.
     - area by class in the run record
   * - Q1
     - The lever rows added to -2.55 mW against -2.58 in all, the clock gate cell was whatever synthesis picked, and no 2.1 trial was on record, while trials spread by 2.2 mW.
     - serious
     - The gate cell and the weight are named in the settings, which rebuild the best trial byte for byte, the rows give the register files' -0.03 mW, and every trial is in the run record.
     - run record "Release 2.1 layout"; sign-off ``power`` on the release
   * - Q2
     - The 13.4 ps fall counts from the margin, but the flow itself ends its routed layout below its margin (22 ps repaired, 14.6 ps routed in 1.0), so a fall measured from the routed figure could take sign-off under +10 ps.
     - serious
     - Each layout is recorded with its hold after global routing, on the flow's routed extraction and in sign-off; a sign-off hold under 10 ps is repaired by a scripted ECO on the routed database.
     - sign-off hold at FF; the three figures in the run record
   * - Q3
     - A gate's enable needs about 30 ps more setup than a flop and its clock comes early, about 140 ps in all that synthesis does not see; an enable of the pick loop behind a new gate would miss +20 ps.
     - serious
     - The worst enable of the gates that synthesis added is reported on the routed layout, and sign-off's setup judges every enable.
     - timing of the gate enables in the run record; sign-off setup at func SS
   * - Q4
     - The workload leaves the gated enables mostly idle, so the proof of the netlist is their only cover, and no bad case edits a gate.
     - serious
     - A copy of the routed netlist with one added gate's enable tied high must fail the proof.
     - ``make low-power-equivalence-gate-bad``
   * - Q5
     - The scan-link hold buffers of the margin were not in the budget.
     - minor
     - The plan gives the margin of each trial and the split of buffered links within and between leaf nets. One margin serves every class, since the fall on record is not split by class.
     - hold buffers by class in the run record
   * - Q6
     - The small root buffer applies to the free-running roots of clk and ring_clk as well.
     - minor
     - None in the settings, since the option applies to every tree; the insertion delay and slew of each clock at each corner are recorded for the top.
     - sign-off ``clocks``; integration notes, Release 2.1
   * - Q7
     - The workload dump did not depend on the design description, so synthesis could weigh an old workload.
     - minor
     - The dump depends on the patched sources, the design description, the dump module and the cell models.
     - ``make low-power-activity``
   * - Q8
     - 94 mA through 26 mOhm is 0.35% of 0.7 V, not 0.33%, and the grid's track share differed from the 2.0 table.
     - minor
     - Corrected; the track share is the own check's.
     - own check ``grid-tracks`` on the release

Release 3.0 review
------------------

The budget review of release 3.0 (a derivative in a rectangular outline) found R1 to R7 on its first floorplan and the locked limits. Reading release 2.1 gave F1 to F5. The plan as written (IDETX plan, section Release 3.0, a derivative in a rectangular outline) was then read, before the first placement of 3.0, against the requirements, the limits and the plan alone, by a reader who took no part in it, who found S1 to S7. The plan was corrected before the first trial placement.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A header macro at the west corner leaves 67.1 um of the west edge for 651 ``tl_*`` pins that take 93.6 um at three tracks.
     - serious
     - The header row starts one channel east of the west corner, so the west edge is free from the payload block to the north corner (105.8 um).
     - floorplan check ``pins``; routed 3.0 without pin access faults; pin spans in the integration notes
   * - R2
     - At 52.5% of a 30,679 um2 slot, 3.0 would fail above 9,770 um2 of cells, under the 10,030 um2 goal.
     - serious
     - The slot is sized at 52% of the largest area that the goals allow, 180.36 x 175.23 um (31,604 um2), with 222 um2 left at 52.5%.
     - floorplan check ``utilization``; sign-off die area and cell area goals
   * - R3
     - A feed lattice with 16 VDD points scales 2.1's drop to 2.54% and the top's share to 31 mOhm.
     - minor
     - VDD at (10 + 40i, 30 + 40j) um and VSS at (30 + 40i, 10 + 40j) um, 20 points a rail.
     - sign-off ``ir``; ``ir-share``
   * - R4
     - The framer does not fit the 52.8 x 67.4 um east of the payload block.
     - minor
     - The framer is a strip along the east edge from the south-east corner north.
     - placement picture and bus lengths in the run record
   * - R5
     - The power goal has 0.55 mW in hand, and a 2.1 trial on another tree drew 66.85 mW; the plan had no lever beyond 2.1.
     - minor
     - Clock trees judged at the clock tree stage; hold margin by class as the lever.
     - power by group beside 2.1 in the run record; sign-off ``power``
   * - R6
     - Several figures of the first plan were wrong (payload block 127.59 um, header row 95.7 um, 2,854 of 3,713 links, south pins 34 um, 225 minutes).
     - minor
     - Corrected.
     - none needed
   * - R7
     - Seven configurations one after another take about 285 minutes, CI with a fourth flow about 1,265 s.
     - minor
     - Levels and flows side by side at pinned thread counts.
     - the README's times of the release run and of CI
   * - F1
     - Synthesis was weighed on the workload that the power goal measures, so no figure shows the gain on other traffic.
     - minor
     - Power of 1.3, 2.1 and 3.0 split by group on ``test=random +seed=1`` as well.
     - ``make power-groups-random``; run record "Power on random traffic"
   * - F2
     - The recovery stage of 2.1 changed no cell.
     - minor
     - Left out of the 3.0 flow; run once as a trial on the 3.0 database.
     - run record of the 3.0 layout
   * - F3
     - One hold margin served every class in 2.1, with 3,417 hold buffers on scan links.
     - minor
     - Falls measured by class on 2.0 and 2.1; the scan links within one leaf net take 21.1 ps, the rest 23.4 ps.
     - run record "Hold fall by endpoint class"; hold buffers by class beside 1.0 and 2.1; sign-off hold at FF
   * - F4
     - The lever figures of the 2.1 plan came from trials made before the plan was read.
     - minor
     - The 3.0 plan and this reading came before the first placement.
     - this table; the trial list of the run record with its commits
   * - F5
     - The README had grown to 27 KB.
     - minor
     - The README keeps the design, the picture, the releases and the targets; the prose of each release is in the release note.
     - README
   * - S1
     - The crossing's cost was taken as 20% on the buses (0.14 mW); the buses carry 71 of each bit's 115 um, so 24 um more a bit is 34% more wire, 0.23 to 0.33 mW. A tree 0.29 mW over 2.1 would pass a tree-only check and the layout miss 66.3 mW.
     - serious
     - The clock tree stage judges the whole design against 2.1's on the same activity, with a limit of 0.40 mW above 2.1 (0.55 mW less 0.15 mW for the route), and the bus lengths are recorded there.
     - the clock tree stage's power split in the run record; sign-off ``power``
   * - S2
     - A tree over the limit could not be rebuilt, because the seed and thread count are fixed and no option was named.
     - serious
     - Three tries in a named order (sink clustering, buffer list, root buffer) against 2.1's 246 free-running buffers; then the best goes on and a missed goal stands in signoff/pending.
     - the clock tree stage's power split in the run record
   * - S3
     - The framer strip of 52.8 x 104 um holds the framer's 5,500 um2 of rows only, not the ring node and credit registers as well (6,224 um2).
     - minor
     - The strip is planned about 120 um high, with the area east of the header row free to the north edge.
     - placement picture in the run record
   * - S4
     - Moving the payload block east cannot shorten the crossing, and the east pins would face its pinless side.
     - minor
     - The block stays at the south-west corner; the placement variant spreads the ``cph_*`` pins along the whole east edge instead.
     - trial placements in the run record
   * - S5
     - The read budget used 218 ps and 170 um; sign-off derates the access to 240 ps and the longest read wire is about 235 um.
     - minor
     - Corrected: about 459 ps of the period is left.
     - sign-off setup at func SS
   * - S6
     - Seven sign-off runs with the 75 minutes outside them take about 250 minutes, not 230.
     - minor
     - The time plan gives the lanes and 220 to 250 minutes.
     - the README's time of the release run
   * - S7
     - The spare islands file of 3.0 did not exist.
     - minor
     - ``make rectangle-spare-plan`` writes it from the placed DEF and it is committed with its generator; the clock tree stage stops without it.
     - ``spare-islands`` own check on 3.0

Release 3.0 close and credit review
-----------------------------------

The change of release 3.0 that closes a group when the framer has no room and holds a group start for that room, with the credit check of PCIe, was read after its first layout against the requirements, the plan and the interface specification alone, by a reader who took no part in it and did not read the RTL. The reader found C1 to C5. The interface was corrected as given, and the plan states what was accepted. The room rule of C1 to C3 was later replaced by the M bit decided at the first beat (below), which keeps groups whole and leaves no room rule to state.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The interface defined room for a pick at e as every TLP picked before e+1 issued by e+1, which counts the TLP being picked, so the M bit of four MWr A, B (two beats), C, D fell on B instead of C, and a two-beat TLP at level 2 or more could never start a group.
     - serious
     - Room is stated against the pick edge e, every TLP picked before e issued by e, with the issue timing of each beat, as the block does.
     - replaced with the rule; ``test=whole_groups`` checks the four writes and the write alone
   * - C2
     - The MAC slot's own beat was left out of "fits in one egress beat", so the group after a spilled MAC could start one edge early and close at its second TLP.
     - minor
     - A MAC slot that takes a beat of its own counts as a beat of its TLP.
     - ``test=whole_groups``, the group after a MAC beat
   * - C3
     - Groups of multi-beat TLPs, and every group under a held egress, stop at two TLPs: 8 four-beat TLPs at level 8 take 36 beats and 4 MACs against 33 and 1 in 2.1, and under a half-rate cipher one-beat TLPs leave 25% slower.
     - minor
     - The M bit of a group's last picked TLP is decided at the edge that issues its first beat, so the framer's room no longer closes groups.
     - ``test=whole_groups``, ``test=aggregation``
   * - C4
     - A plain update sampled one edge before a forced pick with a limit 2^(W-1) or more ahead of the consumed count, or below it, leaves the forced pick without credit.
     - minor
     - Such updates are outside the interface, as in PCIe, which states that an open group may then wait.
     - none; a copy of the bench's model that printed every such limit found none in the twelve runs (testbench guide, section Release 3.0)
   * - C5
     - With groups open for at most seven edges, a disable and a later write of one stream (44 edges apart at the core) never both wait behind a group, so ``pending_disable`` serves no reachable case and its mutant cannot be caught.
     - minor
     - None: the logic is kept, because it keeps the rule of When two requests meet for any later change that lets a group wait, and the case stays listed with the surviving mutant.
     - Groups wait again since the whole-group change (D1), so the case can occur, but no run reaches it (testbench guide, section Release 3.0)

Release 3.0 whole-group review
------------------------------

The interface change that decides the M bit of a group's last picked TLP at the edge that issues its first beat was read against the requirements, the plan and the interface specification alone, by a reader who took no part in it and did not read the RTL. The reader found D1 to D4, each with a case worked edge by edge. D2 to D4 were mended in the documents. D1 is the behaviour of releases 1.0 to 2.1, which the change brings back with whole groups, and it stays open.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A group of eight 9-beat TLPs stays open about 46 edges, and behind a held egress without bound. A disable, a ``CNT_LOAD`` and an enable written back to back reach the core about 15 edges apart, so the load meets the disable still waiting and is ignored, and the stream restarts its counters at 1 under the key that is still in use. A ``CNT_SELECT`` after the disable reads the value of the open group.
     - serious
     - None in this change. The interface states that a load is ignored while a disable waits behind an open group, and ``STATUS.busy`` does not cover that wait, as in releases 1.0 to 2.1. The fix, a core that acknowledges a ``STREAM_CFG`` write only once it is in force so that ``busy`` covers the wait, changes the register ring and is listed as open.
     - none; release note, section Release 3.0
   * - D2
     - The counter was said to advance at the edge at which the group closes, which for a close at the pick is one edge before the pick register's TLP takes its counter value.
     - minor
     - The counter advances after the group closes and before the next TLP of its stream and sub-stream is picked.
     - ``test=group_restart``, ``test=whole_groups`` (counters of each group)
   * - D3
     - With the room rule gone, the interface no longer gave the pick edge inside a full framer, so an ``fc_init`` between the picks of one group had two readings with different M bits.
     - minor
     - A TLP can be picked at edge e only when at most one TLP picked before e still has a beat to issue after e-1, one picked at e-1 counted in any case.
     - ``test=init_group``, ``test=group_credit`` (bounds on picks during a hold)
   * - D4
     - The plan counted three mends and listed four, and the interface named the 1.0 to 2.1 defect by the behaviour that 3.0 now has.
     - minor
     - Both name the defect as the M bit decided at the pick while the next TLP waits for the framer.
     - none needed
