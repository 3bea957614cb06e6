IDETX integration
=================

``idetx`` is one hardened block of the root port, built on ASAP7 with M8 and M9 removed. Its outline is an L, and the AES-GCM cipher partition is placed in the notch, so the two blocks meet along the notch's two inner edges, where the 512-bit egress leaves. You place and connect it from the hand-off views that ``make views`` writes (see the layout guide, section Hand-off views): the abstract ``idetx.lef``, the netlists, a timing model for each of SS, TT and FF, the SPEF, the GDS and the constraints of both modes.

The figures on this page belong to release 1.0 (commit 6cd5424), whose layout is the one first built at commit 16339fa. They come from that layout's abstract, flow reports and own checks, from ``make integration-figures`` on its build, and from the sign-off that ``make signoff`` ran on a clean checkout of 6cd5424 (run record "Whole sign-off from a clean checkout", section Release 1.0). The tables name the build of 16339fa as their source. The builds of 93837e4, 6446c0e and 6cd5424 rebuilt the same layout, and their flow reports and ``make integration-figures`` (on 6446c0e) gave the same figures.

Outline and layers
------------------

The bounding box is a square of side S = 208.98 um with its origin at the southwest corner. The notch is the northeast quarter, from (104.49, 104.49) to (208.98, 208.98) um, and the L covers 32,754 um2.

.. list-table:: Layers over the L (grid tracks from the own check ``grid-tracks`` on the build of 16339fa)
   :header-rows: 1

   * - layer
     - signals
     - supply grid
   * - M1
     - cell pins only
     - rails on the rows
   * - M2
     - yes
     - rails on the rows
   * - M3, M4
     - yes
     - none (the register files' supply pins are on M4)
   * - M5
     - yes
     - vertical strap pairs every 2.7 um, and straps over each register file
   * - M6
     - yes
     - horizontal straps on 28.7% of the tracks
   * - M7
     - yes
     - vertical straps with the feed points, on 28.2% of the tracks

The abstract blocks M1 to M7 over the L exactly, with two rectangles on each layer, and leaves the whole notch open. The stack ends at M7, so the top has no layer left above the block, and no net of the top may cross the L. Route around it or through the notch.

No shape of the block lies outside the L (own check ``outline`` on the GDS of the build of 16339fa). The core, and with it the rows, starts one row (0.27 um) inside the south and north edges. The rows of the north half and the row just below the notch end at x = 104.49 um, and the routing blockage over the notch starts one spacing of its layer inside the notch (see the flow guide, section Outline). The pins on the inner edges, and the wires to them, end on the notch edge. The register files stand on the south and north edges (the north header row within 0.036 um), and the M5 straps over the south ones reach the south edge. A block that abuts an edge of the L, the cipher partition included, must therefore keep its own shapes the spacing rule of each layer away from that edge.

Pins
----

Each signal pin is a rectangle of 0.192 um by 0.024 um that touches the block's edge. Pins lie on the tracks of their layer at a pitch of 0.144 um (three tracks). A track that a supply strap of the pin layer reaches is skipped, so the M5 rows have a few gaps of 0.528 um or 0.576 um. Take the exact positions from ``idetx.lef``.

.. list-table:: Signal pins, centres from the abstract of the build of 16339fa
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order, first to last
     - span (um)
   * - west (x = 0)
     - M4
     - 651
     - ``tl_data[0]`` to ``[511]``, ``tl_valid``, ``tl_sop``, ``tl_eop``, ``tl_ready[0]`` to ``[2]``, ``tl_ide``, ``tl_stream[0]`` to ``[3]``, ``tl_hdr[0]`` to ``[127]``, south to north
     - y = 68.41 to 162.01
   * - notch, east-facing (x = 104.49)
     - M4
     - 344
     - ``cph_counter[0]`` to ``[63]``, ``cph_eop``, ``cph_ide``, ``cph_last_dw[0]`` to ``[3]``, ``cph_mac``, ``cph_mac_dw[0]`` to ``[3]``, ``cph_ready``, ``cph_sop``, ``cph_stream[0]`` to ``[7]``, ``cph_substream[0]`` and ``[1]``, ``cph_valid``, then ``cph_data[255]`` down to ``[0]``, north from the inner corner
     - y = 105.52 to 154.91
   * - notch, north-facing (y = 104.49)
     - M5
     - 256
     - ``cph_data[256]`` to ``[511]``, east from the inner corner
     - x = 105.90 to 148.57
   * - south (y = 0)
     - M5
     - 204
     - ``fc_data[0]`` to ``[15]``, ``fc_data_scale[0]`` and ``[1]``, ``fc_hdr[0]`` to ``[11]``, ``fc_hdr_scale[0]`` and ``[1]``, ``fc_init``, ``fc_type[0]`` and ``[1]``, ``fc_valid``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``, ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]`` to ``[63]``, ``ring_in_valid``, ``ring_out_data[0]`` to ``[63]``, ``ring_out_valid``, west to east
     - x = 160.52 to 194.51

``clk`` is at x = 166.52 um and ``ring_clk`` at x = 172.48 um on the south edge.

The cipher partition's pins must face these across the gap. Its ``cph_`` controls and ``cph_data[255:0]`` go on its west edge, on M4, at the y of the east-facing pins. Its ``cph_data[511:256]`` go on its south edge, on M5, at the x of the north-facing pins. Each connection is then a straight wire on the pin layer. The controls sit at the inner corner because ``cph_ready`` is registered and then enables the egress registers of both data halves.

Port budgets
------------

The constraints drive every input, clocks included, with a ``BUFx2_ASAP7_75t_L`` and put 5 fF on every port. The budgets count from the mean arrival of the clock at the block's registers, not from the clock port. An input budget of 410 ps means that the top's launch, counted from the clock edge as the block's registers see it, must reach the pin within 410 ps. If you balance the top's tree to the block's insertion (section Clocks), the top's logic on such a path gets exactly the budget. Every minimum delay is 0, so an input must not change before the clock has reached the block's registers.

.. list-table:: Budgets in the func mode (``idetx_func.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - input max (ps)
     - output max (ps)
   * - ``tl_*``
     - ``clk``
     - 410
     - 410
   * - ``cph_ready`` in, other ``cph_*`` out
     - ``clk``
     - 320
     - 320
   * - ``fc_*``
     - ``clk``
     - 500
     -
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2000
     - 2000

In the shift mode (``idetx_shift.sdc``) only the scan ports have budgets, 2000 ps in and out. ``scan_in[14:0]`` and ``scan_out[14:0]`` are on ``clk``, and ``scan_in[15]`` and ``scan_out[15]`` are on ``ring_clk``. The functional inputs are held at 0 in shift, and the functional outputs are bounded by one shift period (10 ns) because the tester does not strobe them.

A few ports have no budget. ``rst_n`` and ``ring_rst_n`` are asynchronous and enter their own synchronizers, so each is bounded by one period of its clock (909 ps and 5000 ps) with hold removed. ``scan_en`` and ``test_mode`` are held constant in each mode, and ``scan_in`` is held at 0 in func. In func ``scan_out`` is sampled by nothing and is bounded by one period of its chain's clock. The exceptions and their reasons are listed in Timing constraints, section Exceptions.

Clocks
------

``clk`` (909 ps) and ``ring_clk`` (5 ns) are asynchronous and each has its own tree inside the block. Each clock port drives only the input of its root buffer (BUFx24), within about 20 um of the pin, so the load at the port is that input and a short wire. The timing models count every arc from the clock port, so they include the insertion below.

``make integration-figures`` measures the final layout one corner a session, with the SPEF and the func constraints, and writes ``build/integration/clock_figures.txt``. Point it at another build with ``INTEGRATION_BUILD=/path/build``. It exits non-zero when an input is missing or an arrival can't be read. Insertion counts from the port to each clock pin, midway between the early and late arrival, which with the symmetric 5% derates of the constraints is the delay without derating. The constraints' BUFx2 driver is left out (24.5 ps at SS, 16.9 ps at TT and 12.4 ps at FF on ``clk``), but the slew that it gives at the port (59 ps at SS, 39 ps at TT and 29 ps at FF) is kept. The load is the block's own wire and pin capacitance on the port, from the smallest to the largest pin capacitance of the root buffer.

.. list-table:: Clock insertion from the port, ``make integration-figures`` on the build of 16339fa
   :header-rows: 1

   * - clock
     - corner
     - flops
     - min / mean / max (ps)
     - skew (ps)
     - register file clock pins (ps)
     - port load (fF)
   * - ``clk``
     - SS
     - 12,777
     - 305.3 / 315.2 / 332.4
     - 27.1
     - 271.0 to 316.7
     - 3.47 to 4.06
   * - ``clk``
     - TT
     - 12,777
     - 226.3 / 236.1 / 252.8
     - 26.5
     - 204.1 to 236.7
     - 3.66 to 4.24
   * - ``clk``
     - FF
     - 12,777
     - 181.2 / 191.3 / 207.8
     - 26.6
     - 166.2 to 191.5
     - 3.93 to 4.52
   * - ``ring_clk``
     - SS
     - 567
     - 85.5 / 88.6 / 89.7
     - 4.3
     -
     - 3.94 to 4.53
   * - ``ring_clk``
     - TT
     - 567
     - 62.8 / 64.8 / 66.0
     - 3.3
     -
     - 4.14 to 4.71
   * - ``ring_clk``
     - FF
     - 567
     - 49.5 / 51.0 / 52.3
     - 2.8
     -
     - 4.40 to 4.99

Balance the top's tree so that the block's port gets the clock the mean insertion earlier than the top's registers that talk to ``idetx`` (315 ps at SS for ``clk``). The 44 clock pins of the 22 register files are clocked from the same tree, through nine feeds three levels above the leaf buffers and a buffer at their pins. They are reached up to 44 ps before the mean flop at SS and at most 1.5 ps after it. The largest capacitance matches the pin capacitance of the timing models (4.06 fF for ``clk`` at SS).

Sign-off's clock check on the same layout (release run of 6cd5424) gives a mean ``clk`` arrival of 336.8, 251.4 and 202.8 ps at SS, TT and FF and a mean ``ring_clk`` arrival of 113.2, 81.9 and 63.7 ps, a skew of 27.4 ps, and the 1,309 ``clk`` registers at the ports within 12.7 ps of the mean at SS. Its largest clock slew at a register is 31.3 ps at TT.

In the shift mode (``scan_en`` and ``test_mode`` high) both clocks run at 10 ns through the same trees. Every clock gate is open, because its test enable is on ``scan_en``, and sign-off's mean arrivals in shift equal those in func. Chains 0 to 14 shift on ``clk`` and chain 15 on ``ring_clk``, so the tester must pulse both clocks.

Resets
------

Both resets are active low and asynchronous. Each is synchronized in its own clock by three flops, so the top needs no synchronizer for them.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - alone
   * - ``rst_n``
     - 32 ``clk`` cycles, with both clocks running
     - Discards every queued TLP, clears the credits and the stream enables, and holds ``tl_ready`` and ``cph_valid`` low. No TLP of a type leaves until an ``fc_init`` update of that type arrives. The ring node clears every stream enable, sets ``STATUS.core_reset_seen`` and sends the stream registers to the core again, so software must enable each stream again.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Stops the ring node, which neither consumes nor forwards packets. The core keeps its configuration and its traffic. After the reset the ring node sends its reset values, which disable every stream.

The two resets may be asserted together or in any order, and each must meet its own minimum length. With ``test_mode`` high and ``scan_en`` low the synchronizers are bypassed and each reset pin acts on its domain at every rising edge of its clock. Change ``test_mode`` only while both resets are high and at least three edges of each clock have passed since its reset was first sampled high. The exact cycle counts are in the IDETX interface specification, section Clocks and resets.

Supply
------

``VDD`` and ``VSS`` are the block's only supplies. The abstract gives each rail pin shapes on M1, M2, M5, M6 and M7, and the top joins them only at the M7 straps. The top must feed each rail at the M7 points below, which stand in for the redistribution layer. Sign-off placed ideal sources there. The exact coordinates, which lie up to 10 nm west of the round values on the strap centres, are in ``signoff/idetx.toml`` (``[power]`` sources).

.. list-table:: M7 feed points (sign-off configuration, the same for the layouts of f84656b and 16339fa)
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - points
   * - ``VDD``
     - 40, 80, 120, 160, 200
     - 20, 60, 100
     - 15
   * - ``VDD``
     - 40, 80
     - 140, 180
     - 4
   * - ``VSS``
     - 20, 60, 100, 140, 180
     - 40, 80
     - 10
   * - ``VSS``
     - 20, 60, 100
     - 120, 160, 200
     - 9

The release run of 6cd5424 gave 68.3 mW at TT over the workload run (``test=workload``), which is about 98 mA on each rail at 0.7 V, or 5 mA a feed point on average. Of this, 36.0 mW is in the register files (the specification's 1.5 mW each, with the view's leakage and pin power added) and 7.2 mW in the clock trees. With ideal sources at the feed points its static drop was 2.62% on ``VDD`` (18.4 mV, at (9.2, 31.9) um) and 2.64% on ``VSS`` (18.5 mV, at (9.8, 15.4) um), against the specification's 3% per rail (21 mV). The drops of the top and the block add, so the top's delivery to the feed points may drop at most what is left: 0.38% (2.6 mV) on ``VDD`` and 0.36% (2.5 mV) on ``VSS``, at the block's current. The grid leaves out seven via arrays between M5 and M6 on ``VSS`` over the completion header macros, whose M5 straps still meet the M6 ``VSS`` straps higher up (run record "Outline containment").

Timing margins
--------------

The slacks below are what the block leaves for flat timing at the top. Sign-off extracts its own parasitics, while the flow's final timing reads ``6_final.spef``, so the two differ by a few ps.

.. list-table:: Worst slack, release run of 6cd5424 and the flow's final timing reports of the build of 16339fa
   :header-rows: 1

   * - check
     - sign-off, 6cd5424 (ps)
     - flow, 16339fa (ps)
     - worst endpoint in the flow, 16339fa
   * - setup, func, SS
     - +60.7
     - +51.6
     - the enable of ``u_arbiter.g_stream[1].u_active_gate`` from ``u_classify.g_queue[1].g_head_reg[1].stored_length[0]``
   * - hold, func, FF
     - +13.5
     - +14.6
     - ``u_classify.in_data[455]`` from ``tl_data[455]``
   * - hold, func, SS
     - +47.9
     - +48.8
     - ``u_classify.in_valid`` from ``tl_valid``
   * - setup, shift, SS
     - +264.2
     - +246.5
     - ``u_framer.pay_read[15]`` from ``rst_n``

Hold at FF is the thinnest margin. Sign-off's worst hold at FF, +13.5 ps, ends at the write data of register file ``u_payload.u_bank_nc_4``. In the flow's timing it ends at the input ports, with the minimum input delay of 0: +14.6 ps on ``tl_data[455]`` and +15.5 ps on ``fc_hdr[7]`` in the flow. That sign-off figure is also the thinnest register file margin, so it is an estimate. The timing session of the run record "Worst paths of the layout of 16339fa" reads +16.7 ps on the same write data.

Scan
----

Every flop is an SDFH scan flop, and the flops are stitched into 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, in the order of the clock tree. The SDFH has only an inverting output, so every stage of a chain inverts.

.. list-table:: Chains (flow report ``scan_chains.txt`` of the build of 16339fa)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 13
     - ``clk``
     - 852
   * - 14
     - ``clk``
     - 849
   * - 15
     - ``ring_clk``
     - 567

That is 13,344 flops. To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at 10 ns. To capture, drop ``scan_en`` and keep ``test_mode`` high. The reset pins then act on the logic directly. In functional operation hold ``scan_en``, ``test_mode`` and ``scan_in`` low. ``scan_en`` reaches every flop and clock gate through a buffer tree inside the block.

Register ring
-------------

Connect ``ring_in_valid`` and ``ring_in_data`` to the previous node's ring outputs, and ``ring_out_valid`` and ``ring_out_data`` to the next node's inputs, all on ``ring_clk``. The node adds exactly one ``ring_clk`` cycle to the ring. A packet addressed to another node leaves unchanged one edge after it arrived. A request whose node ID (bits 63:56) equals ``NODE_ID`` (8'h2C by default) is answered in its place, also one edge later, with the response bit set. While ``ring_rst_n`` is low the node forwards nothing, so the ring is open until the node is out of reset. The registers are listed in the IDETX interface specification, section Register ring.

Estimates
---------

The register file has only a typical timing view, which sign-off reads at every corner with a derate of 10%. These figures rest on it and are estimates:

* Paths into and out of the register files, among them the register file hold margin at FF above.
* The insertion and load at the register files' clock pins.
* The power of 68.3 mW, which takes the specification's 1.5 mW for each register file, with the view's leakage and pin power on top. Its activity comes from a run without cell delays, so glitch power is left out.
* The static drop, which follows from that power.

Release 1.1
-----------

Release 1.1 (the T bit of the IDE prefix from ``STREAM_CFG`` bit 9, ID version 8'h02) is an ECO on the 1.0 layout, so nothing changes in how you place, connect, clock or power ``idetx``. ``make views`` writes the 1.1 views to ``build/eco/tee/views`` beside those of 1.0 in ``build/views``, with the same file names.

.. list-table::
   :header-rows: 1

   * - view
     - 1.1 against 1.0
   * - abstract ``idetx.lef``
     - unchanged: the read-back compares it with the 1.0 abstract and finds every pin's direction, use, layers and shapes, and the size, origin and obstructions of the L, equal
   * - netlists ``idetx.v``, ``idetx_lvs.v``
     - new: 23 more registers, the patch's cells, and the cells that it removed gone
   * - timing models ``idetx_ss.lib``, ``idetx_tt.lib``, ``idetx_ff.lib``
     - new, with the same pins; take them with the 1.1 netlist
   * - parasitics ``idetx_*.spef``
     - new, extracted from the 1.1 layout
   * - GDS ``idetx.gds``
     - new: new cells in free sites and rerouted nets, nothing outside the L or above M7
   * - constraints ``idetx_func.sdc``, ``idetx_shift.sdc``
     - resolved anew on the 1.1 layout from the same constraints

The scan chains keep their ports, and three of them are longer: chain 3 by 8 flops, chain 5 by 3 and chain 15 by 12, 13,367 flops in all. Software tells the releases apart by the version field of ``ID``. The supply feed points and the port budgets of this page hold for 1.1 unchanged. Sign-off's clock check of the 1.1 layout (run with ``--record`` on the layout of db521aa) gives the same mean ``clk`` arrival as 1.0, 336.9, 251.5 and 202.9 ps at SS, TT and FF, a skew of 28.0 ps against 27.4 ps, and a largest clock slew of 31.3 ps at TT. The timing margins of 1.1 are in the run record "ECO of release 1.1".

Release 1.2
-----------

Release 1.2 is the 1.1 function with 544 spare cells and 34 tie cells in 34 islands, and with the setup margin of 1.0 taken back by 23 buffers, 14 resized cells of the 1.1 change and a wider spacing on 4 slow nets. It is a stage on the 1.1 layout, so nothing changes in how you place, connect, clock or power ``idetx``. ``make views`` writes the 1.2 views to ``build/eco/spare/views`` beside those of 1.0 and 1.1, with the same file names.

.. list-table::
   :header-rows: 1

   * - view
     - 1.2 against 1.1
   * - abstract ``idetx.lef``
     - unchanged: the read-back compares it with the 1.0 abstract and finds every pin, the size, the origin and the obstructions of the L equal
   * - netlists ``idetx.v``, ``idetx_lvs.v``
     - new: the spare and tie cells, named ``spare_*``, whose outputs are open, the 23 buffers ``recover_tap*`` and the 14 resized cells
   * - timing models ``idetx_ss.lib``, ``idetx_tt.lib``, ``idetx_ff.lib``
     - new, with the same pins; take them with the 1.2 netlist
   * - parasitics ``idetx_*.spef``
     - new, extracted from the 1.2 layout
   * - GDS ``idetx.gds``
     - new: the islands in free sites and rerouted nets, nothing outside the L or above M7
   * - constraints ``idetx_func.sdc``, ``idetx_shift.sdc``
     - resolved anew on the 1.2 layout from the same constraints

The spare registers hold their clock on a tie cell, so the clock trees and the scan chains are those of 1.1, and the spares add no clock load. ``ID`` still reads version 8'h02, because the function is that of 1.1, so software cannot tell 1.1 from 1.2. A later metal-only fix would change the netlist, the timing models, the parasitics and the GDS again, but never the abstract or the placement of any cell (the IDETX release notes, section Release 1.2). The timing margins and the clock figures of 1.2 are in the run record "Spares and setup recovery of release 1.2": sign-off gives the 1.1 mean ``clk`` arrival, skew and clock slew, and the spares add 0.16 uW of leakage.

Release 1.3
-----------

Release 1.3 adds ``STATUS.write_refused`` and reads ID version 8'h03, so software can tell it from 1.1 and 1.2 (the IDETX interface specification, section Releases). Nothing changes at the ports. It is made in metal alone on the 1.2 layout, so nothing changes in how you place, connect, clock or power ``idetx``, and every cell stands where it stood in 1.2. ``make views`` writes the 1.3 views to ``build/eco/refused/views`` with the same file names.

.. list-table::
   :header-rows: 1

   * - view
     - 1.3 against 1.2
   * - abstract ``idetx.lef``
     - unchanged: the read-back compares it with the 1.0 abstract and finds every pin, the size, the origin and the obstructions of the L equal
   * - netlists ``idetx.v``, ``idetx_lvs.v``
     - new: 14 spares connected (listed in ``eco/refused/used_spares.csv``), 14 new nets, and the ``D`` pins of ``ring_out_data[0]`` and ``ring_out_data[4]`` on new nets
   * - timing models ``idetx_ss.lib``, ``idetx_tt.lib``, ``idetx_ff.lib``
     - new, with the same pins; take them with the 1.3 netlist
   * - parasitics ``idetx_*.spef``
     - new, extracted from the 1.3 layout, where 30 nets changed
   * - GDS ``idetx.gds``
     - new in V1 and M2 to M7 only; every layer below V1 equals that of 1.2
   * - constraints ``idetx_func.sdc``, ``idetx_shift.sdc``
     - resolved anew on the 1.3 layout from the same constraints

The spare flop that holds the new bit sits on a ``ring_clk`` leaf net and enters scan chain 15, so chain 15 is one flop longer (580 flops) and your test patterns for it must be regenerated from the 1.3 netlist. The ``clk`` tree and the other 15 chains are those of 1.2. ``clk`` timing is that of 1.2 (setup +64.2 ps at func SS, hold +13.5 ps at FF), and the ``ring_clk`` figures of both releases are in the run record "Metal-only change of release 1.3".

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is the function of 1.3 at 1.2 GHz (``clk`` at 833 ps) and reads ID version 8'h04 (the IDETX interface specification, section Releases). It is a new layout from its own synthesis in the same L, with every signal pin where 1.0 has it and its M7 supply pins on the 38 feed points of 1.0, so you place and connect it exactly as 1.0. ``make fast-views`` writes its views to ``build/fast/views`` under the names of the 1.0 views, and ``make check-views-fast`` reads them back against the 1.0 abstract.

.. list-table::
   :header-rows: 1

   * - view
     - 2.0 against 1.0
   * - abstract ``idetx.lef``
     - every signal pin, the size, the origin and the obstructions of the L equal; the M7 supply pins cover every 1.0 feed point, and the supply shapes on M6 and M7 differ, since the grid has five pairs of 0.64 um straps and two flanks on each side of each feed strap per 40 um
   * - netlists, timing models, parasitics, GDS
     - new, all masks
   * - constraints ``idetx_func.sdc``, ``idetx_shift.sdc``
     - resolved on the 2.0 layout from ``constraints/idetx_fast_func.sdc`` and ``idetx_fast_shift.sdc``, with ``clk`` at 833 ps and the same port budgets in ps

Take the timing models of one corner in a session of their own, as for 1.x. The models were written one corner a session from the views constraints, without the driving cell.

Clock
~~~~~

``make integration-figures`` on the grade's layout (with ``INTEGRATION_BUILD=build/fast``, the grade's constraints and the stack's LEFs) gives the insertion from the ``clk`` port, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - skew
     - register files
     - ``ring_clk`` mean
   * - SS
     - 304.0 ps
     - 31.2 ps
     - 246.5 to 274.8 ps
     - 90.1 ps
   * - TT
     - 227.4 ps
     - 27.6 ps
     - 186.5 to 207.6 ps
     - 65.9 ps
   * - FF
     - 184.0 ps
     - 26.4 ps
     - 152.5 to 171.3 ps
     - 52.0 ps

This is 11 ps earlier at SS than 1.0, and the timing models carry it. Against a top balanced to 1.0, paths into the grade lose about 11 ps of setup and paths out of it about 11 ps of hold. Sign-off's clock check on the layout gives a latency of 324.3 ps at SS, a skew of 31.6 ps, port registers within 14.6 ps of the mean and a clock slew of 30.7 ps at TT. The port budgets count from the mean arrival, as in 1.x.

Power and drop
~~~~~~~~~~~~~~

Sign-off gives 74.0 mW at TT over the workload run at 833 ps, 39.1 mW of it in the register files (the specification's 1.64 mW each, with the view's leakage and pin power) and 7.4 mW in the clock trees, which is about 106 mA a rail at 0.7 V, or 5.6 mA a feed point on average. With ideal sources at the feed points its static drop is 2.36% on ``VDD`` (16.5 mV) and 2.58% on ``VSS`` (18.1 mV), against the grade's limit of 2.6%. The 3% per rail is shared with the top, so the top's delivery may drop at most 4.5 mV on ``VDD`` and 2.9 mV on ``VSS`` at this current, which is 43 and 27 mOhm a rail. A top built to the 1.x notes (about 26 mOhm a rail) fits, with 0.15 mV to spare on ``VSS`` (own check ``ir-share``).

Release 2.1
-----------

Release 2.1 is the function of 1.3 at 1.1 GHz, laid out again for lower power and cell area, and reads ID version 8'h05 (the IDETX interface specification, section Releases). It is a new layout from its own synthesis in the same L, with every signal pin where 1.0 has it and its M7 supply pins on the 38 feed points of 1.0, so you place and connect it exactly as 1.0. The grid is that of 2.0. ``make low-power-views`` writes its views to ``build/low_power/views`` under the names of the 1.0 views, and ``make check-views-low-power`` reads them back against the 1.0 abstract. The constraints are those of 1.x.

Clock
~~~~~

``make integration-figures INTEGRATION_BUILD=build/low_power`` (with the stack's LEFs) gives the insertion from the clock ports, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - skew
     - register files
     - ``ring_clk`` mean
     - ``clk`` port load
   * - SS
     - 296.6 ps
     - 36.6 ps
     - 232.7 to 285.4 ps
     - 101.3 ps
     - 0.81 to 1.07 fF
   * - TT
     - 222.2 ps
     - 22.0 ps
     - 178.5 to 209.5 ps
     - 72.9 ps
     - 0.89 to 1.13 fF
   * - FF
     - 181.0 ps
     - 20.4 ps
     - 148.2 to 168.9 ps
     - 57.1 ps
     - 1.00 to 1.23 fF

The root of each tree is a BUFx4f in place of the BUFx24 of 1.x, so the clock ports carry about a quarter of the load of 1.0 (4.06 fF at SS). ``clk`` arrives about 18 ps earlier at SS than in 1.0, and the timing models carry it: against a top balanced to 1.0, paths into 2.1 lose about 18 ps of setup and paths out of it about 18 ps of hold. 10,426 of the 12,788 ``clk`` registers sit behind its 702 clock gates, 308 of which synthesis added. Sign-off's clock check gives a latency of 309.5 ps at SS, a skew of 33.5 ps, port registers within 9.9 ps of the mean and a clock slew of 33.0 ps.

Power and drop
~~~~~~~~~~~~~~

Sign-off gives 65.75 mW at TT over the workload run, 35.98 mW of it in the register files and 7.54 mW in the clock network, which is 94.0 mA a rail at 0.7 V. With ideal sources at the feed points its static drop is 2.14% on ``VDD`` (15.0 mV) and 2.41% on ``VSS`` (16.8 mV), against the limit of 2.6%. The top's delivery may drop at most 6.0 mV on ``VDD`` and 4.2 mV on ``VSS`` at this current, which is 64 and 45 mOhm a rail, so a top built to the 1.x notes (about 26 mOhm a rail, 2.44 mV) fits with 1.8 mV to spare on ``VSS`` (own check ``ir-share``).

Ports
~~~~~

Repair took delay cells (HB1xp67 and larger) for 710 input and 591 output port buffers where their slack allowed. The port budgets and the electrical limits hold in sign-off, and the timing models give the drive of each output.

Release 3.0
-----------

Release 3.0 is the function of 2.1 with four mends in the slot of a second top, and reads ID version 8'h06 (the IDETX interface specification, section Releases). One mend reaches the ports: ``tl_ready`` is low at every edge at which the core logic is in reset, so in test mode ``rst_n`` reaches it through the reset bypass, a path from input to output that the shift constraints bound by their 10 ns limits on ``rst_n`` and ``tl_ready``. The outline is a rectangle 180.36 um wide and 175.23 um high, 3,340 sites by 649 rows, with no notch: the cipher partition abuts the whole east edge. Every signal port of 1.0 keeps its name, direction and width, at new positions. ``make rectangle-views`` writes the views to ``build/rectangle/views`` under the names of the 1.0 views, and ``make check-views-rectangle`` reads them back against the port list of the 1.0 abstract, the outline and the feed points. The constraints are those of 1.x.

Pins
~~~~

The pins stand on the track grid at a pitch of 0.144 um (three tracks), 0.192 um deep and 0.024 um wide. Each group runs in increasing bit order in the direction given. The cipher nets can run straight across the abutment: ``cph_data[0]`` is the southernmost cipher pin.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - group in order
     - from (um)
     - to (um)
   * - west, M4, northward
     - ``tl_data[0:511]``, ``tl_valid``, ``tl_sop``, ``tl_eop``, ``tl_ready[0:2]``, ``tl_ide``, ``tl_stream[0:3]``, ``tl_hdr[0:127]``
     - y = 68.412
     - y = 162.012
   * - east, M4, northward
     - ``cph_data[0:511]``, then ``cph_counter[0:63]``, ``cph_eop``, ``cph_ide``, ``cph_last_dw[0:3]``, ``cph_mac``, ``cph_mac_dw[0:3]``, ``cph_ready``, ``cph_sop``, ``cph_stream[0:7]``, ``cph_substream[0:1]``, ``cph_valid``
     - y = 1.020 (``cph_data[0]``; ``cph_data[511]`` at 74.604)
     - y = 87.276
   * - south, M5, eastward
     - ``fc_data[0:15]``, ``fc_data_scale``, ``fc_hdr[0:11]``, ``fc_hdr_scale``, ``fc_init``, ``fc_type``, ``fc_valid``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:15]``, ``scan_out[0:15]``, ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0:63]``, ``ring_in_valid``, ``ring_out_data[0:63]``, ``ring_out_valid``
     - x = 128.796
     - x = 163.212

The east and west pins are evenly spaced. On the south edge the pins skip the M5 supply straps, so take each position from the abstract.

Supply
~~~~~~

The M7 supply pins lie on the second top's bump lattice: ``VDD`` at (10 + 40i, 30 + 40j) um and ``VSS`` at (30 + 40i, 10 + 40j) um from the south-west corner, 20 points a rail, each at least 5 um inside the outline (``signoff/idetx_rectangle.toml``, written by ``make rectangle-power-sources``). The grid inside is that of 2.0 and 2.1 with the feed straps' flanks on M7 for ``VDD`` and on M6 for ``VSS``.

Sign-off gives 65.11 mW at TT over the workload run, 35.92 mW of it in the register files and 7.65 mW in the clock network, which is 93.0 mA a rail at 0.7 V. With ideal sources at the feed points its static drop is 1.50% on ``VDD`` (10.5 mV) and 1.47% on ``VSS`` (10.3 mV), against the limit of 2.6%. The top's delivery may drop at most 10.5 mV a rail at this current, which is 113 mOhm a rail, so a top built to the 1.x notes (about 26 mOhm a rail, 2.42 mV) fits with 8.1 mV to spare (own check ``ir-share``).

Clock
~~~~~

``make integration-figures INTEGRATION_BUILD=build/rectangle`` (with the stack's LEFs) gives the insertion from the clock ports, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - skew
     - register files
     - ``ring_clk`` mean
     - ``clk`` port load
   * - SS
     - 297.2 ps
     - 32.6 ps
     - 253.4 to 271.6 ps
     - 137.5 ps
     - 2.41 to 2.67 fF
   * - TT
     - 214.5 ps
     - 25.2 ps
     - 183.5 to 198.6 ps
     - 101.0 ps
     - 2.49 to 2.73 fF
   * - FF
     - 168.5 ps
     - 24.5 ps
     - 144.9 to 157.9 ps
     - 80.7 ps
     - 2.60 to 2.83 fF

``clk`` arrives 0.6 ps later at SS than in 2.1 and about 17 ps earlier than in 1.0, and the timing models carry it. ``ring_clk`` arrives 36.2 ps later than in 2.1 at SS. The ``clk`` port carries about 2.5 fF of the block's own wire and pins, against about 1 fF in 2.1 and on the earlier 3.0 layout. The cause was not looked into, and the figure is within the port load that the constraints set.
