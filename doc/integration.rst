IDETX integration
=================

``idetx`` is one hardened block of the root port, built on ASAP7 with M8 and M9 removed. Its outline is an L, and the AES-GCM cipher partition is placed in the notch, so the two blocks meet along the notch's two inner edges, where the 512-bit egress leaves. You place and connect it from the hand-off views that ``make views`` writes (see the layout guide, section Hand-off views): the abstract ``idetx.lef``, the netlists, a timing model for each of SS, TT and FF, the SPEF, the GDS and the constraints of both modes.

The figures on this page come from commit f84656b, whose layout is the signed-off one. They come either from its whole sign-off (run record "Whole sign-off from a clean checkout", section Final run) or from the build of that commit: its abstract, its flow reports, or ``make integration-figures`` on it. Each table names its source.

Outline and layers
------------------

The bounding box is a square of side S = 208.98 um with its origin at the southwest corner. The notch is the northeast quarter, from (104.49, 104.49) to (208.98, 208.98) um, and the L covers 32,754 um2.

.. list-table:: Layers over the L (grid tracks from the own check ``grid-tracks``, whole sign-off of f84656b)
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
     - vertical straps with the feed points, on 28.3% of the tracks

The abstract blocks M1 to M7 over the whole L. The stack ends at M7, so the top has no layer left above the block, and no net of the top may cross the L. Route around it or through the notch. The notch is free for the cipher partition, but the block's own metal reaches up to 77 nm into it along both inner edges (the rail along the notch's south edge and the wires to the inner-edge pins). The abstract's obstructions therefore take the first 0.1 um of the notch and end at x = 104.59 um and y = 104.59 um, and the cipher partition must stand at least 0.1 um off both inner edges plus the spacing rule of the layer. The obstructions also reach 23 nm past the south and north edges of the box (y = -0.023 um and 209.003 um), which a block abutting those edges must keep clear.

Pins
----

Each signal pin is a rectangle of 0.192 um by 0.024 um that touches the block's edge. Pins lie on the tracks of their layer at a pitch of 0.144 um (three tracks). A track that a supply strap of the pin layer reaches is skipped, so the M5 rows have a few gaps of 0.672 um or 0.72 um. Take the exact positions from ``idetx.lef``.

.. list-table:: Signal pins, centres from the abstract of the build of f84656b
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
     - x = 106.09 to 151.98
   * - south (y = 0)
     - M5
     - 204
     - ``fc_data[0]`` to ``[15]``, ``fc_data_scale[0]`` and ``[1]``, ``fc_hdr[0]`` to ``[11]``, ``fc_hdr_scale[0]`` and ``[1]``, ``fc_init``, ``fc_type[0]`` and ``[1]``, ``fc_valid``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``, ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]`` to ``[63]``, ``ring_in_valid``, ``ring_out_data[0]`` to ``[63]``, ``ring_out_valid``, west to east
     - x = 160.52 to 196.76

``clk`` is at x = 166.81 um and ``ring_clk`` at x = 173.58 um on the south edge.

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

``make integration-figures`` measures the final layout one corner a session, with the SPEF and the func constraints, and writes ``build/integration/clock_figures.txt``. Point it at another build with ``INTEGRATION_BUILD=/path/build``. It exits non-zero when an input is missing or an arrival can't be read. Insertion counts from the port to each clock pin, midway between the early and late arrival, which with the symmetric 5% derates of the constraints is the delay without derating. The constraints' BUFx2 driver is left out (23.9 ps at SS, 16.5 ps at TT and 12.2 ps at FF on ``clk``), but the slew that it gives at the port (57 ps at SS, 38 ps at TT and 28 ps at FF) is kept. The load is the block's own wire and pin capacitance on the port, from the smallest to the largest pin capacitance of the root buffer.

.. list-table:: Clock insertion from the port, ``make integration-figures`` on the build of f84656b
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
     - 331.3 / 342.2 / 359.8
     - 28.5
     - 362.6 to 386.9
     - 3.27 to 3.86
   * - ``clk``
     - TT
     - 12,777
     - 240.5 / 250.1 / 268.0
     - 27.5
     - 265.3 to 284.9
     - 3.46 to 4.04
   * - ``clk``
     - FF
     - 12,777
     - 188.2 / 197.6 / 215.7
     - 27.5
     - 210.2 to 226.9
     - 3.73 to 4.32
   * - ``ring_clk``
     - SS
     - 567
     - 84.1 / 86.0 / 87.6
     - 3.5
     -
     - 3.99 to 4.58
   * - ``ring_clk``
     - TT
     - 567
     - 61.0 / 62.5 / 64.1
     - 3.1
     -
     - 4.18 to 4.76
   * - ``ring_clk``
     - FF
     - 567
     - 47.7 / 49.1 / 50.7
     - 3.0
     -
     - 4.45 to 5.04

Balance the top's tree so that the block's port gets the clock the mean insertion earlier than the top's registers that talk to ``idetx`` (342 ps at SS for ``clk``). The 44 clock pins of the 22 register files are clocked from the same tree, through a buffer at their pins, and are reached later than the flops. The largest capacitance matches the pin capacitance of the timing models (3.86 fF for ``clk`` at SS).

Sign-off counts from the driver's input and gives a mean ``clk`` arrival of 365.4, 266.5 and 210.0 ps at SS, TT and FF (whole sign-off of f84656b). With the driver added, the figures above agree with these within 1 ps, and those of ``ring_clk`` within 2 ps. Sign-off's clock check gives a skew of 27.0 ps at SS, and the 1,309 ``clk`` registers at the ports lie within 9.3 ps of the mean.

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

``VDD`` and ``VSS`` are the block's only supplies, and their pins in the abstract are the M7 straps. The top must feed each rail at the M7 points below, which stand in for the redistribution layer. Sign-off placed ideal sources there. The exact coordinates, which lie up to 10 nm west of the round values on the strap centres, are in ``signoff/idetx.toml`` (``[power]`` sources).

.. list-table:: M7 feed points (sign-off configuration of f84656b)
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

Sign-off gives 68.2 mW at TT over the workload run (``test=workload``), which is about 97 mA on each rail at 0.7 V, or 5 mA a feed point on average. Of this, 36.0 mW is in the register files and 6.4 mW in the clock trees. With ideal sources at the feed points the static drop is 2.62% on ``VDD`` (18.3 mV, at (9.2, 31.6) um) and 2.67% on ``VSS`` (18.7 mV, at (86.4, 10.8) um), against the specification's 3% per rail (21 mV). The drops of the top and the block add, so the top's delivery to the feed points may drop at most what is left: 0.38% (2.7 mV) on ``VDD`` and 0.33% (2.3 mV) on ``VSS``, at the block's current.

Timing margins
--------------

The slacks below are what the block leaves for flat timing at the top. Sign-off extracts its own parasitics, while the flow's final timing reads ``6_final.spef``, so the two differ by a few ps.

.. list-table:: Worst slack, whole sign-off of f84656b and the flow's final timing reports of its build
   :header-rows: 1

   * - check
     - sign-off (ps)
     - flow (ps)
     - worst endpoint
   * - setup, func, SS
     - +22.1
     - +13.2
     - ``u_arbiter.data_available[0][15]`` from ``u_arbiter.head_cost[0][2]`` at sign-off, ``u_framer.align_fold[59]`` from ``u_framer.data_beat[182]`` in the flow
   * - hold, func, FF
     - +8.6
     - +10.6
     - write data of ``u_payload.u_bank_p_3`` from ``u_classify.cls_data[237]``
   * - hold, func, SS
     - +42.4
     - +44.3
     - scan input of ``u_counters.g_counter[1].stored_q[52]`` from ``u_arbiter.fc_hdr_q[4]``
   * - setup, shift, SS
     - +154.7
     - +126.3
     - ``u_framer.pay_read[6]`` from ``rst_n``

Hold at FF is the thinnest margin, and it ends at a register file, so it is an estimate. At the ports, the flow's worst hold at FF is +17.3 ps on ``fc_data[2]`` and +19.2 ps on ``tl_hdr[4]``, both with the minimum input delay of 0.

Scan
----

Every flop is an SDFH scan flop, and the flops are stitched by location into 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. The SDFH has only an inverting output, so every stage of a chain inverts.

.. list-table:: Chains (flow report ``scan_chains.txt`` of the build of f84656b)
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

* Paths into and out of the register files, among them the hold margin at FF above.
* The insertion and load at the register files' clock pins.
* The power of 68.2 mW, which takes the specification's 1.5 mW for each register file. Its activity comes from a run without cell delays, so glitch power is left out.
* The static drop, which follows from that power.
