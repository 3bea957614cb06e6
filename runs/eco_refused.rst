Metal-only change of release 1.3
================================

Release 1.3 adds ``STATUS.write_refused`` and ID version 8'h03 in metal alone on the routed 1.2 layout (``make refused``, the ECO guide, section Release 1.3 metal-only change). This record gives the spares used, the nets rerouted, the timing of 1.2 beside 1.3, the ``[frozen]`` figures, the masks and what failed on the way. The figures come from the stage at commit 6d5d4fd and from ``signoff run signoff/idetx_refused.toml -j 8 --record`` on its layout, which gave SIGNOFF PASS with 29 checks passed.

Used spares
-----------

``eco/patch.py`` proved the patch logic of ``eco/refused/patch_logic.txt`` equal to the resynthesized 1.3 netlist at all 31,445 endpoints and wrote ``eco/refused/used_spares.csv``:

.. list-table::
   :header-rows: 1

   * - spare
     - drives
     - inputs
   * - ``spare_r00c07_and_0``
     - ``status_3``
     - ``D`` nets of ``ring_out_data[53]`` and ``[52]``
   * - ``spare_r00c06_and_0``
     - ``refused``
     - ``hit_write``, ``status_3``
   * - ``spare_r00c06_nand_0``
     - ``status_write_n``
     - ``hit_write``, ``at_status``
   * - ``spare_r00c06_inv_0``
     - ``data_4_n``
     - ``ring_in_data[4]``
   * - ``spare_r00c06_nor_0``
     - ``clear``
     - ``status_write_n``, ``data_4_n``
   * - ``spare_r00c06_nor_1``
     - ``hold``
     - ``write_refused_n``, ``clear``
   * - ``spare_r00c07_nor_1``
     - ``next_n``
     - ``refused``, ``hold``
   * - ``spare_r00c07_nor_0``
     - ``write_refused_next``
     - the ring reset, ``next_n``
   * - ``spare_r00c06_flop_0``
     - ``write_refused_n`` (register ``u_ring.write_refused``)
     - ``write_refused_next``; ``CLK`` on ``clknet_leaf_9_ring_clk``, ``SE`` on ``scan_en_l0_7_net``, ahead of ``u_ring.queue_field[0][4]`` in chain 15
   * - ``spare_r00c06_nand_1``
     - ``status_read_n``
     - ``hit_read``, ``at_status``
   * - ``spare_r00c05_nor_1``
     - ``status_read_set``
     - ``status_read_n``, ``write_refused_n``
   * - ``spare_r00c06_ao_0``
     - ``data_4_next``, to ``ring_out_data[4]``
     - the old ``D`` net of ``ring_out_data[4]`` twice, ``status_read_set`` twice
   * - ``spare_r00c06_inv_1``
     - ``data_0_n``
     - the old ``D`` net of ``ring_out_data[0]``
   * - ``spare_r00c07_nand_0``
     - ``data_0_next``, to ``ring_out_data[0]``
     - ``data_0_n``, ``not_hit_read_id``

That is 5 NOR2, 3 NAND2, 2 AND2, 2 INV, 1 AO22 and 1 SDFH, 14 of the 64 spares of the ring node's four islands and the next ones out, all in ``r00c06``, ``r00c07`` and one in ``r00c05``. No XOR2 or BUF was needed. The longest connection, from a spare pin to the nearest point of its net, is 27.2 um, from ``spare_r00c07_nor_0`` to the ring reset net. No cell lost its loads, because both endpoints take the OR of their old ``D`` net and the new term. The own check ``spare-islands`` found the 14 spares connected as listed and the other 530 on their tie nets with open outputs.

Nets rerouted
-------------

The edits moved pins on 30 nets. A comparison of the ``NETS`` sections of the 1.2 and 1.3 DEFs finds 14 new nets (``eco_refused_*``), 16 old nets with new pins and new wires, and no other net with a changed route, so the router took up no neighbour. Sign-off counts the same 30 (goal at most 90).

- Signals that the spares tap: ``u_ring._1436_`` (``hit_write``), ``u_ring._1611_`` (``hit_read``), ``u_ring._1361_`` (``at_status``), ``u_ring._2035_`` (``not_hit_read_id``), ``u_ring._1683_`` and ``u_ring._1684_`` (``D`` of ``ring_out_data[52]`` and ``[53]``), ``net1694`` (``ring_in_data[4]``) and ``_2482_`` (the ring reset).
- Old ``D`` nets that now feed a spare: ``u_ring._1678_`` and ``eco_tee_net_317``.
- Clock, scan enable and chain: ``clknet_leaf_9_ring_clk``, ``scan_en_l0_7_net`` and ``u_ring._0247_``.
- Tie nets: ``spare_r00c05_tie_net``, ``spare_r00c06_tie_net`` and ``spare_r00c07_tie_net``.

None of the four slowest 1.0 nets that 1.2 spaced was touched, and they keep their rule and wires.

Timing
------

Sign-off gives the same worst figures for 1.3 as for 1.2: setup +64.2 ps at func SS (to ``u_framer.align_fold[95]``), +194.7 ps at TT and +243.4 ps at FF, hold +13.5 ps at FF, +48.5 ps at SS and +30.6 ps at TT, and shift setup +265.1 ps at SS. The table splits them by clock. It comes from ``make clock-slack``, the project's timer with the project's constraints on the parasitics that sign-off extracted in each release's run, one corner a session. Paths from input ports use the constraints' port delays rather than sign-off's port budgets, so the ``clk`` hold at func FF reads +7.5 ps (at ``u_classify.in_data[502]``, from ``tl_data``) where sign-off reads +13.5 ps, in both releases.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` setup 1.2 / 1.3 (ps)
     - ``clk`` hold 1.2 / 1.3 (ps)
     - ``ring_clk`` setup 1.2 / 1.3 (ps)
     - ``ring_clk`` hold 1.2 / 1.3 (ps)
   * - func SS
     - +64.2 / +64.2
     - +46.6 / +46.6
     - +1687.3 / +1690.6
     - +58.8 / +58.8
   * - func TT
     - +195.5 / +195.5
     - +30.1 / +30.1
     - +2112.8 / +2114.8
     - +35.1 / +35.1
   * - func FF
     - +250.5 / +250.5
     - +7.5 / +7.5
     - +2334.7 / +2336.0
     - +19.2 / +19.2
   * - shift SS
     - +7574.0 / +7574.0
     - +49.2 / +49.2
     - +7753.4 / +7753.4
     - +58.8 / +58.8
   * - shift TT
     - +7700.1 / +7700.1
     - +31.7 / +31.7
     - +7828.7 / +7828.7
     - +35.1 / +35.1
   * - shift FF
     - +7773.7 / +7773.7
     - +13.5 / +13.5
     - +7871.6 / +7871.6
     - +19.2 / +19.2

Every ``clk`` figure is unchanged to 0.1 ps, so the new wires took nothing from the core's worst paths, which 1.2 showed to be the risk. The worst ``ring_clk`` setup path ends at ``u_ring.snapshot_outstanding[3]`` and its hold path at ``u_ring.held_data[15]``, both outside the change, and setup gained 1.3 to 3.3 ps where the tapped nets were rerouted. The new ``ring_clk`` paths needed no hold delay, so no spare buffer was used for it. The stage's own timing after the final extraction read setup +55.5 ps at SS and hold +16.7 ps at FF, as for 1.2.

Frozen
------

.. code-block:: text

    PASS  frozen       9 of 9 items passed
            note: netlist: frozen.except allows 17 changes
            note: clock_tree: frozen.except allows 1 changes
    base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, placement 0, netlist 0, clock_tree 0
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30
    SIGNOFF PASS idetx_refused: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 17 changes are the 14 used spares and the 3 registers whose pins move (``ring_out_data[0]``, ``ring_out_data[4]`` and the scan neighbour), and the clock tree change is the spare flop on its leaf.

Masks
-----

``make masks`` on the 1.2 and 1.3 GDS:

.. code-block:: text

    masks: placed cell instances only in the start GDS: 0, only in the new GDS: 0
    masks: M1 19/0: 101 unmatched items, 0 polygons differ
    masks: M2 20/0: 505 unmatched items, 117 polygons differ
    masks: V1 21/0: 101 unmatched items, 101 polygons differ
    masks: M6 60/0: 73 unmatched items, 23 polygons differ
    masks: V6 65/0: 2 unmatched items, 2 polygons differ
    masks: M7 70/0: 3 unmatched items, 3 polygons differ
    masks: to cut: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    PASS masks: 42 layers compared, 12 differ, none below V1, 12 masks to cut

The 101 M1 items are the pads of the new V1 vias, which lie inside the M1 of the cell pins, so the M1 mask does not change.

Proofs
------

- Sign-off's ``equiv`` (against the 1.3 synthesis) and ``rtl`` (against the 1.3 RTL) passed. ``rtl`` leaves 1,170 of 43,983 compare points, all framer registers, to 20,000 random cycles, as in earlier releases.
- The project's proof (``make equivalence-final-refused``) gives EQUIVALENT on the routed netlist with the spare flop named as its register.
- Its bad case, the inverter ahead of bit 0 of the answer on the old ``D`` net of bit 1, gives NOT-EQUIVALENT in under two minutes. It is the first proof tried with a spare wired into the logic.

Clear taken from data bit 3
---------------------------

The proof gave no verdict on this case, so it is planted as the release fault ``clear_from_data_bit_3`` of ``signoff/idetx_refused.toml``. Its build step, ``tests/cases/gatesim_refused_bad/wrong_clear.py``, moves the input of ``spare_r00c06_inv_0`` from ``net1694`` (the buffered ``ring_in_data[4]``) to ``net1683`` (the buffered ``ring_in_data[3]``) in the copy of the 1.3 DEF that sign-off makes, and the released layout is not touched. At commit f13db7f, ``signoff run signoff/idetx_refused.toml --release --out build/signoff/fault -j 4`` gave SIGNOFF PASS with 31 checks passed in 2,450 s, and the ``faults`` check took 444 s of that. The damaged netlist failed ``final/test=tee,refused`` from all four starts, first with ``STATUS.write_refused 1, expected 0`` after a clear, while the clean netlist passed all 24 gate-level runs. A run without ``--release`` leaves the fault out, and the release bars refuse ``--only``, so the whole configuration was run.

.. code-block:: text

    {"name": "clear_from_data_bit_3", "status": "pass", "text": "caught by gatesim:final/test=tee,refused: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [1407000] tee,refused ID version and STREAM_CFG bit 9: 0 TLPs sent, 0 checked at the egress, 0 discarded, 0 errors; see build/signoff/fault/faults/clear_from_data_bit_3/run/gatesim/final/run.test=tee,refused.seed1.log"}

What failed on the way
----------------------

- The resynthesized cones did not map onto the spares. The first run of ``eco/patch.py`` against the 1.2 netlist took two framer endpoints as changed, because ABC's sweep left them open, and its cones came to 93 cells, which ABC mapped onto 124 spare gates. With single SAT proofs of the open pairs (``--prove-each``, which then proved the framer endpoints equal), the changed cones came to 66 cells and 101 spare gates, 38 of them AND2, and the run stopped with no AND2 left. The patch logic was then written by hand in 13 gates.
- The project's proof of the routed netlist, with the spare under its own name, had no answer after 35 minutes of its hour's budget and was stopped. With the spare flop named as its register it gave EQUIVALENT in about two minutes.
- The bad case that the plan named, the clear taken from data bit 3, differs from the RTL only after a refused write and a ``STATUS`` write, and the proof ended without a verdict when its search used up its share of the hour at 2,294 s, with no trace that tells the netlist from the RTL. The bad case in ``make signoff`` is therefore the wrong bit of the answer, which the proof rejects. ``make equivalence-refused-clear-probe`` runs the data bit 3 case outside ``make signoff``.
- The planned number of rerouted nets was written into the configuration after the first run of the layout stage and before the first sign-off run. The stage's log had counted the nets whose pins moved (30), and the goal of 90 was set from that count and the factor of 1.2.
- While the masks check was written, a test of its bad case overwrote the 1.2 GDS in the working build. It was restored from the merged GDS that the flow copies to it, and the release run rebuilt every GDS from a clean checkout.

The layout
----------

.. image:: eco_refused.png

The used spares are marked and the wires of the nets that they join are drawn. They lie north of the ring node's pins on the south edge, beside the completion header queue. The long wires are those of the nets that the spares tap, the ring reset net, the clock leaf and the ``scan_en`` branch among them, which reach across the ring node.
