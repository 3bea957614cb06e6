Worst paths of the signed-off layout
====================================

The signed-off layout (build of commit f84656b, the same layout as d24396d) was timed with ``make worst-paths BUILD=/var/cache/idetx-clean3-build`` from commit 53731c9. The three OpenROAD sessions (func setup at SS, shift setup at SS, func hold at FF) read the final DEF and SPEF and took 3.5 minutes at four threads. Each list below takes one path per endpoint bus, so no two rows are bits of one bus, and the register files of a unit count once per input bus. The stage is the part of the path that takes most of its delay, named from the RTL unit and the endpoint register.

Some lines of ``build/worst_paths/worst_paths.txt``::

   func, setup at SS: 575 endpoints timed
   1. 15.52 ps  u_arbiter.head_cost[0][2] -> u_arbiter.data_available[0][15]
      stage: arbiter credit loop, flow report 15.15 ps
      clock 389 to 338 ps (skew -51, CRPR 45), data 830 ps through 26 cells (u_arbiter 100%), setup 30 ps
   Worst slack 15.52 ps here, 13.21 ps in .../flow/reports/final_func_setup.rpt (+2.31 ps)
   Worst slack 127.60 ps here, 126.34 ps in .../flow/reports/final_shift_setup.rpt (+1.26 ps)
   Worst slack 10.63 ps here, 10.59 ps in .../flow/reports/final_func_hold.rpt (+0.04 ps)

Setup
-----

At 866 ps every path loses 43 ps, so all five func paths below would miss. In this layout 77 endpoints have less than 43 ps of slack, 44 of them bits of ``align_fold``.

.. list-table::
   :header-rows: 1

   * - mode
     - start
     - end
     - slack (ps)
     - dominant stage
     - change for 866 ps
   * - func
     - ``u_arbiter.head_cost[0][2]``
     - ``u_arbiter.data_available[0][15]``
     - 15.5
     - arbiter credit loop: the 16-bit credit sum, 18 of its 26 cells a ripple carry (about 490 ps)
     - Write the credit sums as a prefix adder (four carry levels in place of sixteen) in a module that synthesis keeps, since it rebuilt the carry-select form as a ripple.
   * - func
     - ``u_arbiter.fc_init_q``
     - ``u_arbiter.credit_fit[0]``
     - 18.3
     - arbiter credit loop: ``fc_init_q`` through two repair buffers (78 ps) into the operand select of all three queues, then a 16-bit compare
     - Duplicate ``fc_init_q`` for each queue, compare each candidate operand with the cost in parallel and select the compare result, not the operand, by the initial update.
   * - func
     - ``u_counters.fresh[7]``
     - ``u_counters.at_top[11]``
     - 24.2
     - counter update: ``fresh`` through repair buffers (78 ps), the one-hot select of the advancing counter, the 64-bit increment and its AND
     - Compute each counter's top from its own register (stored value equal to 2^64 - 2), so the select and the increment leave the path; this costs twelve 64-bit compares.
   * - func
     - ``u_framer.data_beat[182]``
     - ``u_framer.align_fold[59]``
     - 25.2
     - PCRC: the beat register through two inverters (148 ps) into the alignment multiplexer (121 ps at 107 ps slew), seven XOR levels of the quarter fold
     - Fold in eight 64-bit parts, which left this edge 91 ps at placement for 700 to 860 more cells (run record "Placement timing fix"). Duplicating ``data_beat`` alone removes only the two inverters of this start point.
   * - func
     - ``u_classify...g_head_reg[1].stored_length[1]``
     - ``u_arbiter.g_stream[1].u_active_gate.u_icg``
     - 26.6
     - clock gate enable, from the arbiter pick loop: the pick and the group state into the stream's configuration gate, whose clock arrives 113 ps before the flops' and which needs 48 ps of setup
     - Load the 17 active configuration registers of each stream with an enable on the ungated clock, so the path ends at flops with their own clock and setup.
   * - shift
     - ``rst_n``
     - ``u_classify.pay_row[1][1]``
     - 127.6
     - reset bound of one clk period, 47% of it in repair buffers
     - None. If the bound follows the period to 866 ps, about 85 ps are left.

The first row of the shift mode is its worst path overall. Its worst clocked paths have 7578 ps (``clk``) and 7803 ps (``ring_clk``) at the 10 ns shift clock.

Hold at FF
----------

Hold does not depend on the period, so none of these paths needs a change for 866 ps. The setup changes above must not shorten them, because hold repair to 22 ps left only 10.6 to 19.9 ps after routing.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - dominant stage
   * - ``u_classify.cls_data[237]``
     - ``u_payload.u_bank_p_3.u_ram``
     - 10.6
     - register file write: the macro's 55 ps hold check, and its clock 48 ps after the launching flop's
   * - ``fc_data[2]``
     - ``u_arbiter.fc_data_q[2]``
     - 17.2
     - port ``fc_*``: minimum input delay 0 at the mean clock arrival, one input buffer and one hold buffer
   * - ``tl_hdr[4]``
     - ``u_classify.in_hdr[4]``
     - 19.2
     - port ``tl_*``: as ``fc_data``
   * - ``u_classify...g_wait_entry[87].entry_wait``
     - ``u_classify...g_entry[89].g_row.entry_row[0]``
     - 19.3
     - queue manager entries: a two-cell path, with the capture clock 25 ps late
   * - ``u_arbiter.data_available[1][4]``
     - ``u_arbiter.hdr_consumed[1][0]``
     - 19.9
     - arbiter credit loop: a two-cell path, with the capture clock 27 ps late

Cross-check
-----------

Every endpoint that the flow's ``final_*`` reports also list has the same slack there within 0.8 ps, except ``align_fold[59]``: 13.21 ps in ``final_func_setup.rpt`` against 25.19 ps here. The difference lies in one cell, ``u_framer._20203_`` (OA331x1), which takes 132.8 ps in the flow's report and 121.0 ps here at the same input slew and load. So the flow's worst func setup path is the PCRC one (13.2 ps), and this record's is the credit loop (15.5 ps). The worst shift setup is 127.6 ps here and 126.3 ps in the flow, and the worst hold at FF 10.63 ps here and 10.59 ps in the flow. Sign-off of f84656b gave 22.1 ps of setup slack on ``data_available[0][15]`` and 8.6 ps of hold on ``u_bank_p_3``, the same endpoints as here.

Routing density
---------------

``make pictures BUILD=/var/cache/idetx-clean3-build LAYOUT_COMMIT=f84656b`` drew the same layout's signal routing density, ``routing_density.png``. In each 2 um tile it divides the length of routed signal wire on a layer by the length of that layer's tracks, so the supply grid is not counted. The grid takes another 28.7% of the M6 tracks and 28.3% of the M7 tracks (own check ``grid-tracks``).

.. image:: routing_density.png

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - tracks taken over the L
     - fullest tile
     - tiles over 90%
   * - M2
     - horizontal
     - 8.7%
     - 50%
     - 0
   * - M3
     - vertical
     - 16.3%
     - 73%
     - 0
   * - M4
     - horizontal
     - 18.2%
     - 78%
     - 0
   * - M5
     - vertical
     - 18.6%
     - 89%
     - 0
   * - M6
     - horizontal
     - 19.1%
     - 93%
     - 2
   * - M7
     - vertical
     - 9.8%
     - 82%
     - 0

M6 is the busiest layer over the payload block, because it is the only horizontal layer that can cross the macros, whose obstructions cover M1 to M4. Its two tiles over 90% lie over the payload block and just above it. M4 is densest in the band just south of the notch, and its fullest tiles stand at the notch's inner corner, where the framer's logic reaches the ``cph_*`` pins. The wire read from the DEF comes to 623,818 um, as sign-off measured (6.2382e+05 um), and to 97,962 um on M6 and 50,324 um on M7, as the router's log gives.

Not checked: only 200 endpoints of each path group were reported, the TT corner was not timed, and none of the changes above was tried at 866 ps. The density counts wire length only, not vias or the tracks that pins and blockages take. The stage names come from rules in ``scripts/worst_paths.py`` and were checked by hand only for the paths in this record.
