IDETX release 1.1 ECO
=====================

Release 1.1 sends the T bit of the IDE prefix from a new stream setting, ``tee`` (the IDETX interface specification, section Releases). The change is made as an ECO on the routed database of release 1.0, so that the 1.0 layout stays what was signed off and the 1.1 layout can be compared with it cell by cell. The RTL, the testbench and the flow scripts of 1.0 are frozen, and ``make gds`` still rebuilds the 1.0 database exactly.

How the change is kept
----------------------

The RTL and testbench changes are patches in ``eco/tee``. ``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/tee/src`` and applies every patch there in name order, and a patch that does not apply stops the build.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/tee/rtl.patch``
     - ``STREAM_CFG`` bit 9 in the ring node, its crossing to the core with the other stream settings, pending and active copies per stream in the arbiter, the T bit through the framer's pick queue into the prefix, ID version 8'h02
   * - ``eco/tee/bench.patch``
     - the reference model and the testbench of 1.1, with the run ``test=tee``
   * - ``eco/tee/design.json``
     - the design description of 1.1, naming the patched copies
   * - ``signoff/idetx_tee.toml``
     - the sign-off configuration of 1.1, with the locked limits of ``signoff/idetx_tee.limits.toml``

Every new field of the RTL patch lies above the old ones (the top bit of the ring's stream field, the leading field of the framer's TLP record), so every register of 1.0 keeps its name and bit in 1.1. A patch that renumbers registers makes the ECO rewire every one of them.

How the ECO is made
-------------------

``make eco`` runs these stages, each restarted only when its inputs change.

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - result
   * - synthesis of the patched RTL, with the settings of 1.0
     - ``eco-synth``
     - ``build/eco/tee/synth/idetx_synth.v``
   * - setup slack of each net of the 1.0 layout
     - (part of ``eco-patch``)
     - ``build/eco/tee/patch/net_slack.txt``
   * - the patch: cones, placement plan, scan insertion
     - ``eco-patch``
     - ``build/eco/tee/patch/edits.tcl``, ``summary.txt``
   * - placement, incremental routing and fill on the 1.0 database
     - ``eco-layout``
     - ``build/eco/tee/flow/results/eco_route.odb``
   * - final database, DEF, netlist, parasitics, timing of both modes
     - ``eco-final``
     - ``build/eco/tee/flow/results/6_final.*``
   * - GDS and picture
     - ``eco-gds``, ``eco``
     - ``build/eco/tee/flow/results/6_final.gds``, ``build/eco/tee/flow/final.png``

No tool computes a functional patch, so ``eco/patch.py`` finds it. It reads the resynthesized netlist and the routed 1.0 netlist and compares them at every register, clock gate and register file input and at every output, with register, register file and port names as the common cut points. Both netlists are simulated with the same 4,096 random patterns at the cut points, and every endpoint that agrees is proved equal in one miter that ABC sweeps. An endpoint that differs, or that the sweep leaves unproved, is changed. For the 1.1 patch this gives 23 new registers and 9 changed register inputs: the prefix register of the T bit, one bit of the ring node's command crossing, three bits of its answer register, and four bits of the framer's ``align_fold``, whose 1.0 cones took the always-zero T bit as a constant.

Each changed cone is then copied from the resynthesized netlist into the layout, down to the nearest layout net that is proved to compute the same function (the same simulation, then the sweep). Synthesis buffers are left out, because the layout buffers the new nets itself. The register input is moved to the new cone, and the cells of the old cone that are left without loads are deleted.

Each new cell is planned beside the cells that use its output, and each new register between its input cone and its loads. A new cell that taps a 1.0 net with under 120 ps of setup slack from over 20 um away taps it through a buffer placed beside the net's driver, so that the new wire does not slow the net's own paths. Each new register is the scan twin of its synthesized flop, takes the clock net and ``scan_en`` branch of the nearest register on the same clock, and enters the chain just ahead of it. The chain report of the 1.1 layout is written with the new lengths.

``eco/eco_layout.tcl`` then works on the 1.0 database. It removes the fillers, starts the global router in incremental mode, applies the edits, and legalizes the new cells with every start cell locked, so that no start cell moves. It then buffers the new nets whose slew or load is over its limit, with every start cell held untouched, so that the repair can only add buffers, and legalizes those. It removes the wires of every net whose pins changed, finishes the incremental global route, runs the detailed router on the open nets, and fills. The start cells keep their places and the clock tree keeps its cells, but the router may take up the wires of neighbouring nets again.

Sign-off of 1.1
---------------

``signoff/idetx_tee.toml`` has the limits of 1.0, both modes at SS, TT and FF, the same constraints and crossings, and the 1.0 feed points, since the grid does not change. Its ``[frozen]`` table starts from the routed 1.0 DEF and keeps ports, pins, pin order, outline, placement and clock tree. The cells that the patch removes and the registers that it adds are listed under ``except``; ``make eco-except`` writes that list from the patch record, and ``make signoff`` fails if the committed list differs. Its goals bound what the ECO may touch: cells added, removed, resized and moved, and nets rerouted, each with its reason in the file.

The equivalence checks compare the 1.1 netlist with the resynthesized netlist (``equiv``) and with the patched RTL (``rtl``), and the project's own proof of the routed netlist runs against the patched RTL too.

Metal-only changes
------------------

Release 1.0 has no spare cells, so this change adds cells in free sites and changes the base layers. A metal-only change would need spare cells in the 1.0 layout, placed after global placement with their inputs tied and kept from the optimizer, and a patch mapped onto those spares so that only wires and vias change. The ``[frozen]`` table would then also keep ``base_layers``. Flops kept from the optimizer stop the clock tree builder, so spare flops would be left free of that setting.
