Worst paths of the layout of 16339fa
====================================

The layout of commit 16339fa has its scan chains ordered by the clock tree, its register files clocked higher in the tree and every shape inside the L (run records "Hold repair by class" and "Outline containment"). Its build, made by the flow of 16339fa at four threads, was timed with ``make worst-paths BUILD=`` pointing at that build, from commit 16339fa. The three OpenROAD sessions (func setup at SS, shift setup at SS, func hold at FF) read the final DEF and SPEF and took 3.3 minutes at four threads. Each list below takes one path per endpoint bus, so no two rows are bits of one bus, and the register files of a unit count once per input bus. The stage is the part of the path that takes most of its delay, named from the RTL unit and the endpoint register. The record of the signed-off layout of f84656b, whose worst paths had 15.5 ps of setup at ``u_arbiter.data_available`` and 10.6 ps of hold at a register file write input, is in the history of this file.

Sign-off, which extracts the layout itself, gives the same worst setup endpoint +60.7 ps at SS, and its worst hold at FF, +13.5 ps, ends at the write data of register file ``u_payload.u_bank_nc_4`` (whole sign-off of 93837e4, which rebuilt this layout). The flow's SPEF reads a few ps lower on setup and puts the worst hold on the ports.

Some lines of ``build/worst_paths/worst_paths.txt``::

   func, setup at SS: 575 endpoints timed
   1. 52.31 ps  u_classify.g_queue[1].g_head_reg[1].stored_length[0] -> u_arbiter.g_stream[1].u_active_gate.u_icg
      stage: clock gate enable, from arbiter pick loop, flow report 51.62 ps
      clock 364 to 251 ps (skew -113, CRPR 19), data 674 ps through 21 cells (u_arbiter 72%, u_classify 20%, repair buffers 7%), setup 61 ps
   Worst slack 52.31 ps here, 51.62 ps in .../flow/reports/final_func_setup.rpt (+0.69 ps)
   Worst slack 245.80 ps here, 246.53 ps in .../flow/reports/final_shift_setup.rpt (-0.73 ps)
   Worst slack 15.74 ps here, 14.64 ps in .../flow/reports/final_func_hold.rpt (+1.10 ps)

Setup
-----

At 866 ps every path loses 43 ps. No endpoint of this layout has less than 52.3 ps, so all five func paths below would still meet, with 9.3 to 26.8 ps left. Six endpoints have less than 60 ps: the configuration gates of the four streams and two bits of ``align_fold``. Repair at a new period moves these figures by tens of ps (the outline change alone took the flow's worst setup from 20.5 ps to 51.6 ps), so the changes below are those you would make to keep a margin at 866 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - start
     - end
     - slack (ps)
     - dominant stage
     - change for 866 ps
   * - func
     - ``u_classify...g_head_reg[1].stored_length[0]``
     - ``u_arbiter.g_stream[1].u_active_gate.u_icg``
     - 52.3
     - clock gate enable, from the arbiter pick loop: the head length through the credit compare (a four-cell carry chain) and the pick into the stream's configuration gate, whose clock arrives 113 ps before the flops' and which needs 61 ps of setup with the uncertainty, against 32 ps at a flop
     - Load the 17 active configuration registers of each stream with an enable on the ungated clock, so the path ends at flops with their own clock and setup.
   * - func
     - ``u_framer.data_fold_shift[45]``
     - ``u_framer.align_fold[86]``
     - 52.5
     - PCRC: the select of the fold input multiplexer, whose output net carries 24 fF, through an INVx1 (67 ps at 108 ps slew), the multiplexer (102 ps), an inverter into the fold (50 ps) and seven XOR levels of the quarter fold (375 ps)
     - Keep one copy of ``data_fold_shift`` for each byte of a DW, which shortens the first inverter stage. For more, fold in eight 64-bit parts, which left this edge 91 ps at placement for 700 to 860 more cells (run record "Placement timing fix").
   * - func
     - ``u_classify.hdr_fetched[1][3]``
     - ``u_classify.g_queue[1].g_wait.head_wait_reg[2]``
     - 60.0
     - queue manager entries: the fetch row through two hold buffers (59 ps), then the row decode and its repair buffers toward the 128 entries (258 ps, up to 22 fF at 108 ps slew), then the select of the fetched entry's wait flag and row and the compares with the cleared and posted head rows (431 ps)
     - Clear each entry's wait flag in the entry itself, as ``entry_wait`` is set there, so the fetch selects a finished flag and the two 7-bit compares leave the path, at the cost of those compares in each of the 128 entries. Keep a copy of the fetch row for the select, so that the hold buffers, which every branch of the counter bit now passes, stay off it.
   * - func
     - ``tl_hdr[26]``
     - ``u_classify.tl_ready[0]``
     - 67.2
     - port ``tl_*`` input budget: the input buffer (58 ps) and the sub-stream decode of the header's type field into the next ``tl_ready`` (260 ps through 10 cells), behind the 410 ps budget
     - None. The budget is fixed in ps and stays 410 ps at 866 ps, so 24 ps would be left.
   * - func
     - ``u_classify.hdr_fetched[1][3]``
     - ``u_classify.g_queue[1].stream[2][2]``
     - 69.8
     - classify register: the same fetch row, hold buffers and repair buffers as the row above, then the select of the fetched entry's stream
     - The copy of the fetch row of the row above.
   * - shift
     - ``rst_n``
     - ``u_framer.pay_read[15]``
     - 245.8
     - reset bound of one clk period, 54% of it in repair buffers
     - None. If the bound follows the period to 866 ps, about 200 ps are left.

The first row of the shift mode is its worst path overall. Its worst clocked paths have 7566 ps (``clk``, ``u_framer.queued[0][177]``) and 7747 ps (``ring_clk``, ``scan_out[15]``) at the 10 ns shift clock. The credit loop, worst in the layout of f84656b, now has 74.5 ps at ``u_arbiter.data_available[0][15]``.

Hold at FF
----------

Hold does not depend on the period, so none of these paths needs a change for 866 ps. The setup changes above must not shorten them, because hold repair to 22 ps left only 15.7 to 17.2 ps after routing.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - dominant stage
   * - ``tl_data[455]``
     - ``u_classify.in_data[455]``
     - 15.7
     - port ``tl_*``: minimum input delay 0 at the mean clock arrival, one input buffer and one hold buffer, with the capture clock about 30 ps later
   * - ``fc_hdr[7]``
     - ``u_arbiter.fc_hdr_q[7]``
     - 16.6
     - port ``fc_*``: as ``tl_data``
   * - ``u_classify.cls_data[265]``
     - ``u_payload.u_bank_nc_4.u_ram``
     - 16.7
     - register file write: the macro's 55 ps hold check, passed by one hold buffer and one inverter. Its clock arrives 18 ps after the launching flop's, of which 17 ps are common path.
   * - ``fc_data[14]``
     - ``u_arbiter.fc_data_q[14]``
     - 16.8
     - port ``fc_*``: as ``tl_data``
   * - ``tl_hdr[6]``
     - ``u_classify.in_hdr[6]``
     - 17.2
     - port ``tl_*``: as ``tl_data``

Cross-check
-----------

The flow's ``final_*`` reports list 30 func setup, 30 shift setup and 20 hold endpoints. Every ``clk`` endpoint among them that this record also timed has the same slack here within 0.9 ps (func setup), 0.8 ps (shift setup) and 3.0 ps (hold). The ``ring_clk`` and scan output paths, with slacks of several ns, differ by up to 11.2 ps and 37.5 ps. The worst func setup and hold paths are the same endpoints in both. Nine endpoints of the flow's lists are missing from this session's 200 worst of their group, so this session times them higher. The cause was not traced.

* In shift, the first flops of chains 11 to 14 and the ports ``scan_out[8]`` and ``scan_out[11]``. The flow gives the path from ``scan_in[12]`` 7441 ps, and this session's worst ``clk`` path has 7566 ps.
* In hold, three ``ring_clk`` endpoints, ``u_ring.ring_out_data[53]`` at 21.5 ps in the flow among them. This session's 200 worst ``ring_clk`` hold pins reach 26.6 ps.

Routing density
---------------

``make pictures LAYOUT_COMMIT=16339fa``, with ``BUILD`` naming that build, drew the same layout's signal routing density, ``routing_density.png``. In each 2 um tile it divides the length of routed signal wire on a layer by the length of that layer's tracks, so the supply grid is not counted. The grid takes another 28.7% of the M6 tracks and 28.2% of the M7 tracks (run record "Outline containment").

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
     - 8.8%
     - 49%
     - 0
   * - M3
     - vertical
     - 16.3%
     - 77%
     - 0
   * - M4
     - horizontal
     - 18.9%
     - 81%
     - 0
   * - M5
     - vertical
     - 18.6%
     - 90%
     - 0
   * - M6
     - horizontal
     - 19.2%
     - 92%
     - 7
   * - M7
     - vertical
     - 9.8%
     - 87%
     - 0

M6 is the busiest layer over the payload block, because it is the only horizontal layer that can cross the macros, whose obstructions cover M1 to M4. Its seven tiles over 90% all lie over the payload block, between x = 56 and 102 um and up to its north edge. M4 is densest in the band just south of the notch, and its fullest tile stands 12 um below the notch's inner corner, where the framer's logic reaches the ``cph_*`` pins. The wire read from the DEF comes to 628,706 um, and to 98,212 um on M6 and 50,282 um on M7, as the router's log gives.

Not checked: only 200 endpoints of each path group were reported, the TT corner was not timed, and none of the changes above was tried at 866 ps. Sign-off has not yet timed this layout in full. The density counts wire length only, not vias or the tracks that pins and blockages take. The stage names come from rules in ``scripts/worst_paths.py`` and were checked by hand only for the paths in this record.
