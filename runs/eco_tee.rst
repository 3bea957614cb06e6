ECO of release 1.1 on the routed 1.0 layout
===========================================

Release 1.1 adds ``STREAM_CFG`` bit 9 (``tee``), sends it as the T bit of the IDE prefix and reads ID version 8'h02 (the IDETX interface specification, section Releases). It was made as a scripted ECO on the routed database of release 1.0 (``make eco``, described in the ECO guide ``doc/eco.rst``). This record gives what the patch changed, what the ECO touched, the timing before and after, and what failed on the way.

The patch
---------

``eco/tee/rtl.patch`` adds 29 lines to five RTL files and replaces 6. ``eco/patch.py`` compared the resynthesized netlist (49,378 cells) with the routed 1.0 netlist (61,491 cells) at 31,443 endpoints: the inputs of registers, clock gates and register files, and the outputs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints alike in simulation (4,096 patterns)
     - 31,395, of which the ABC sweep proved 31,388 equal
   * - endpoints changed
     - 55: the 46 inputs of the 23 new registers, 2 that simulation told apart, and 7 that the sweep left unproved
   * - new registers
     - 23: ``tee`` of each stream in the ring node (4), the ring's write queue (8), the pending and active copies in the arbiter (8), the arbiter's pick register (1), the framer's pick queue (2)
   * - existing registers rewired
     - 9: ``u_framer.read_prefix[21]`` (the T bit), ``u_ring.held_data[9]``, ``u_ring.ring_out_data[0]``, ``[1]`` and ``[9]`` (version and read-back), and ``u_framer.align_fold[1]``, ``[5]``, ``[33]`` and ``[90]``
   * - nets in the changed cones
     - 1,350, of which 910 proved equal to a layout net and taken from the layout
   * - cells of the patch
     - 223: 23 registers, 190 cone cells, 10 buffers that isolate slow layout nets
   * - cells left without loads and deleted
     - 58

The four ``align_fold`` bits were not expected from the RTL diff. Their 1.0 cones took the T bit of the prefix, always 0 there, as a constant, so they change with it. Only the comparison of functions found them.

The layout
----------

.. image:: eco_tee.png

The picture is the 1.1 layout of commit db521aa with each cell that the ECO added marked in green (``make eco-picture``). The new cells gather at the framer's prefix and fold registers, the arbiter's stream settings and the ring node, with isolation buffers beside the drivers that they tap.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added (the patch and 24 repair buffers)
     - 247 (goal: at most 250)
   * - cells removed
     - 58 (at most 60)
   * - cells resized, cells moved
     - 0, 0 (at most 0)
   * - nets whose wires the ECO removed
     - 291
   * - nets rerouted, as the ``[frozen]`` check counts them
     - 648 (at most 1,000)
   * - router violations after the detailed route
     - 0
   * - routed cells
     - 61,658 (61,469 in 1.0)

Timing before and after
-----------------------

Worst slack in ps from sign-off's slack check: for 1.0 the release run of 6cd5424, for 1.1 the run with ``--record`` on the ECO layout of commit db521aa (``signoff run signoff/idetx_tee.toml -j 8 --record``), which gave SIGNOFF PASS with 29 checks passed.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func, SS
     - +60.7
     - +29.7
     - +47.9
     - +48.3
   * - func, TT
     - +194.1
     - +192.4
     - +29.8
     - +28.2
   * - func, FF
     - +245.4
     - +244.3
     - +13.5
     - +13.5
   * - shift, SS
     - +264.2
     - +265.1
     - +48.3
     - +48.3
   * - shift, TT
     - +467.5
     - +468.2
     - +31.2
     - +31.2
   * - shift, FF
     - +574.2
     - +574.6
     - +13.5
     - +13.5

The worst setup path of 1.1 at SS runs from ``u_framer.data_beat[94]`` to ``u_framer.align_fold[33]``, through an isolation buffer and five XOR stages that the patch copied from the resynthesized fold (the flow's report ``final_func_setup.rpt`` of the ECO build, where this path has +18.3 ps). The ECO leaves the fold as synthesis wrote it, and no repair of setup timing was run on the new cells. The worst hold path is the same register file input as in 1.0. In the same run the clock slew peaked at 31.3 ps at TT, the clock skew was 28.0 ps (27.4 ps in 1.0), the static drop 2.64% on ``VSS`` at 68.3 mW, and sign-off's ``[frozen]`` check counted 247 cells added, 58 removed, none resized or moved, and 648 nets rerouted.

What failed on the way
----------------------

A structural comparison of the two synthesized netlists came first. It found 8,105 endpoints changed, in the classifier and the counters too, because synthesis times the whole design and restructures units that the patch does not touch. The functions had to be compared instead. A first try proved each endpoint alone with an SMT solver and had not finished after four minutes of solver time. One miter for all endpoints, swept by ABC after random simulation, takes under a minute.

The first placement put each new cell at the mean of all the cells that it connects. A cell that feeds ``align_fold[1]`` stood 50 um from that register, beside the drivers of its enable inputs, and global route timing gave -311.6 ps. Cells are now placed where their outputs are used, which gave -36.1 ps at global route and +16.2 ps in the flow's final timing.

That layout took a net of the arbiter's stream decode as the source of a new cone, and the added load and wire took the worst 1.0 path from +100 ps of slack at that net to +16.2 ps. Isolating every tapped net with under 120 ps of slack put a buffer into the new ``align_fold`` paths as well and gave -0.3 ps. Isolation is now limited to nets whose new loads lie over 20 um away. Without any isolation the final timing was -8.9 ps.

The first whole sign-off of the 1.1 layout found four failures. The new registers' names had unescaped brackets in the DEF, so sign-off's extraction read 81 nets at those registers as open. Two new cells tapped ``ring_in_data`` bits ahead of the hold buffers that those ports drive, which the port buffer check refused. Thirteen pins were over the 320 ps slew limit. After those fixes, the clock slew at ``active_tee_q`` of stream 1 was 70.3 ps at TT against 60 ps, because the register stood away from the other sinks of its gated clock. The patch now names registers as the database does, taps ports after their buffers, repairs the slew with buffers only, and places each new register beside the scan neighbour whose clock net it joins.

Two sign-off runs were stopped, because ``make eco`` rewrote the 1.1 layout while they read it.

Not checked
-----------

The ECO was judged on one layout only: the stages were not repeated at another thread count. Sign-off's ``rtl`` check leaves 1,181 compare points of the framer to 20,000 random cycles (1,169 in 1.0), and the project's proof of the routed 1.1 netlist against the patched RTL covers them at the outputs. That proof was not seen to fail on a 1.1 netlist with the change left out. A run of the 1.0 routed netlist against the patched RTL gave no answer in 30 minutes and was stopped, and a 1.1 netlist whose T bit register takes the P bit's next state got no verdict either: a run with a 30-minute budget ended after 20 minutes with no verdict and no trace that tells the netlist from the RTL (``make equivalence-tee-t-bit``). Both differ from the RTL only after a ring write has crossed to the core, many cycles deep. After the release the proof got a bad case of its own, the 1.1 netlist with an inverted ``cph_valid`` buffer, which it rejects in 99 s (``make equivalence-final-tee-bad``, one of the bad cases of ``make signoff``).
