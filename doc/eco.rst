IDETX ECO guide
===============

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

``eco/patch.py`` runs these steps in order, each a function of its own: ``read_design`` (the cell views, both netlists, the simulation patterns and the prover), ``compare_endpoints``, ``find_cones``, ``map_to_layout``, ``plan_placement`` (placement, taps and scan neighbours), ``trace_chains`` and ``enter_chains`` (the scan chains of the layout and the new registers in them), ``sweep_dead_cells``, and ``write_edits``, ``write_chain_report`` and ``write_summary``. Its output for the 1.1 patch did not change when ``main()`` was split into these steps: the edits, the chain report, the summaries and the log came out byte for byte as before, and the 1.1 layout built from them has the DEF of the release.

``eco/eco_layout.tcl`` then works on the 1.0 database. It removes the fillers, starts the global router in incremental mode, applies the edits, and legalizes the new cells with every start cell locked, so that no start cell moves. It then buffers the new nets whose slew or load is over its limit, with every start cell held untouched, so that the repair can only add buffers, and legalizes those. It removes the wires of every net whose pins changed, finishes the incremental global route, runs the detailed router on the open nets, and fills. The start cells keep their places and the clock tree keeps its cells, but the router may take up the wires of neighbouring nets again.

Sign-off of 1.1
---------------

``signoff/idetx_tee.toml`` has the limits of 1.0, both modes at SS, TT and FF, the same constraints and crossings, and the 1.0 feed points, since the grid does not change. Its ``[frozen]`` table starts from the routed 1.0 DEF and keeps ports, pins, pin order, outline, placement and clock tree. The cells that the patch removes and the registers that it adds are listed under ``except``; ``make eco-except`` writes that list from the patch record, and ``make signoff`` fails if the committed list differs. Its goals bound what the ECO may touch: cells added, removed, resized and moved, and nets rerouted, each with its reason in the file.

The equivalence checks compare the 1.1 netlist with the resynthesized netlist (``equiv``) and with the patched RTL (``rtl``), and the project's own proof of the routed netlist runs against the patched RTL too.

Release 1.2 spare cells
-----------------------

Release 1.2 is the 1.1 function with spare cells placed in the layout, so that a later fix can be made in metal alone, and with the setup margin that the 1.1 ECO gave away taken back (section Release 1.2 setup recovery). It is a stage on the routed 1.1 database, ``make spare``, and the RTL, testbench and patches of 1.1 stay as they are.

Mix
~~~

A metal-only fix of this block is most likely one of these: a control term inverted or gated, a select or enable changed, a register bit added, a parity or CRC bit, or a buffer for drive or hold. Each island holds the cells for one such fix and part of a second. The cells are those that the flow may use (no ``xp`` sizes) in the dominant RVT flavour, so a spare times like its neighbours and leaks least.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per island
     - use
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - register bit added or retimed
   * - ``xor``
     - ``XOR2x2_ASAP7_75t_R``
     - 3
     - parity or CRC term, fold bit
   * - ``ao``
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - select or AND-OR term
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - control term gated
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - control term gated, enable changed
   * - ``and``
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - enable qualified
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - control term inverted
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - drive or hold buffer
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the island low

``eco/spare/mix.csv`` holds this table for the stage and the check.

Pitch
~~~~~

A spare is used where it stands, so the wire to it and back is the cost of a metal-only fix. From the routed 1.1 paths an x1 driver at SS adds about 5 ps per fF (an ``INVx1`` on 8 fF takes 62 ps, a ``BUFx2`` on 20 fF 89 ps), and the extraction's average signal wire is 0.173 fF/um, so a wire costs about 0.87 ps per um. On a square grid of pitch P the nearest island is at most P away in Manhattan distance (P/2 in x and in y), and a fix runs a wire to the spare and one back, 2P in all, which costs 1.73 ps per um of pitch. The wires may take 45 ps at SS, 5% of the 909 ps period and three quarters of the +60.7 ps that the 1.0 layout keeps at its worst path, so P is 45 / 1.73 = 26 um.

Islands
~~~~~~~

The grid starts half a pitch from the core corner. Of its 64 points on the bounding square, 16 fall in the notch, and 14 lie on a register file or its 0.54 um halo or within 3 um of one or of the die edge. That leaves 34 islands, which ``eco/spare/plan.py`` writes to ``eco/spare/islands.csv`` from the routed 1.1 DEF (``make spare-plan``). The payload block and the header rows keep islands only in their pin channels.

At 16 spares and a tie cell an island, the plan places 544 spares and 34 tie cells, 578 cells in all, 0.94% of the 61,658 cells of 1.1. The plan started from about 1% (600 cells) and keeps the count that the pitch gives, because the pitch is what bounds the delay of a fix and a denser grid would only add leakage.

What the spares can absorb
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 change is the worked example. It added 23 registers and about 190 gates, mostly XOR terms in the framer's fold and AND-OR terms in the ring node and the arbiter. The plan counts its cells by the unit that stands around them, against the spares of the islands that lie near that unit (an island serves every unit that holds a fifth or more of the cells within half a pitch of it).

.. list-table::
   :header-rows: 1

   * - unit
     - islands
     - spares
     - 1.1 cells
     - could be absorbed
     - short of
   * - framer
     - 8
     - 128
     - 85
     - 69
     - 13 XOR, 1 AND-OR, 2 buffers
   * - ring node
     - 4
     - 64
     - 138
     - 32
     - 4 registers, 28 AND-OR, 49 AND or OR, 25 inverters
   * - arbiter
     - 2
     - 32
     - 20
     - 8
     - 5 registers, 7 buffers
   * - classifier
     - 19
     - 304
     - 3
     - 3
     -
   * - header queues
     - 2
     - 32
     - 1
     - 1
     -

So the spares could have absorbed about 113 of the 247 cells of a change the size of 1.1, most of the framer's part and little of the ring node's, whose cells fill a corner of about two pitches square above the south pins and so have four islands near them. A change of that size still needs a base-layer ECO. A fix of the likely kinds above, a few gates and a register or two in one unit, fits in the islands around it, and the classifier, the counters and the payload block, which hold most islands, have far more than that.

Spare registers
~~~~~~~~~~~~~~~

The spare registers are ``SDFHx1_ASAP7_75t_R``, the scan flop of the design. In the base their ``CLK``, ``D``, ``SE`` and ``SI`` are on the island's tie cell and ``QN`` is open. A clock pin on a leaf net would add 68 sinks to the clock tree, change its skew and burn clock power for cells that may never be used, and a spare in a chain would lengthen the chains and shift every test pattern. A fix that uses a spare register must connect its ``CLK`` to the nearest leaf net of its clock (``clk``, or ``ring_clk`` near the ring node), its ``SE`` to the ``scan_en`` branch of that leaf's registers, and enter it in a chain: ``SI`` from the output of the flop ahead of it and its ``QN`` to the ``SI`` of the flop after it, with the chain report updated and the chain one flop longer.

A spare register has no reset pin, like every flop of the design, and in the base its clock is tied, so it holds no defined value. A change that needs a register with a reset must build the reset into its ``D`` logic from the synchronized reset of the register's own domain (the output of ``u_ring_reset.u_bypass`` for ``ring_clk``, of ``u_core_reset.u_bypass`` for ``clk``), which clears the register at the clock edges at which that domain is in reset. The RTL of such a change must describe the same synchronous clear, so that the specification can state what it means at the first and last edges of the reset. Such a register is undefined from power-up until the first edge in reset.

Ties and names
~~~~~~~~~~~~~~

Every spare input is on the island's tie cell, never on a rail or a signal net, and no spare output is loaded. A tie cell drives the 36 inputs of its island, and a fix that needs a high input takes it from a spare inverter on the tie. Cells are named ``spare_ISLAND_KIND_INDEX`` and the tie cell ``spare_ISLAND_tie`` on the net ``spare_ISLAND_tie_net``, where the island is ``rRRcCC`` by grid row and column from the southwest (``spare_r03c02_xor_1``). The own check ``spare-islands`` holds the final layout to this plan.

Release 2.0 carries islands of the same mix and pitch on its own layout. ``make fast-spare-plan`` writes them to ``fast/islands.csv`` from the grade's placement by ``eco/spare/plan.py``, and the grade's flow places them after the clock tree's repair, once the scan chains are ordered, so that the spare flops enter no chain. They take the same 34 grid points as in 1.2, since the macros stand where they stand in 1.x.

Release 2.1 carries them too, planned on its own placement by ``make low-power-spare-plan`` into ``low_power/islands.csv`` and placed by the same script after its clock tree's repair. One island moved its unit list against 2.0 (``r07c00`` serves ``u_classify`` as well as ``u_hdrq``), and the points are the same.

Release 1.2 setup recovery
--------------------------

At func SS the worst setup slack fell from +60.7 ps in 1.0 to +29.7 ps in 1.1. The paths show three causes, all in cells or loads that the 1.1 ECO added.

- The 1.1 patch tapped 1.0 nets with its new logic and buffered a tap only below 120 ps of 1.0 slack. A tap above that could still eat most of the margin: ``rebuffer6159`` went from one load of 1.4 fF to eleven loads on 32.7 fF, and the slack at ``u_framer.data_fold_shift[30]`` fell from 164.7 to 47.8 ps on the project's timer.
- The slew repair of 1.1 split a 1.0 net behind a ``BUFx2`` with twelve loads (``load_slew15740``), and the slack at ``u_framer.egress[333]`` fell from 88.2 to 16.2 ps.
- The copied fold runs the T bit through five XOR stages into ``u_framer.align_fold[33]``.

The stage takes these back on the routed 1.1 database. A 1.0 net that a 1.1 logic cell taps, whose driver has under 100 ps of setup slack, keeps its old loads, and the new loads move behind a ``BUFx2`` beside the driver. Then the logic cells and buffers of the 1.1 change and the new buffers are sized and swapped in threshold voltage against a 75 ps setup margin, with every other cell held as it is. The 23 new registers of 1.1 are held too, so that the clock tree keeps its sinks. A better structure of the XOR chain was not needed, because sizing brought those paths past the target.

That leaves the 1.0 worst path itself, into the enable of ``u_arbiter.g_stream[1].u_active_gate``. It runs through 1.0 cells only and its wires are those of 1.0, but the 1.1 change routed new wires beside it (the nets of its slew buffers and of three ``scan_en`` branches), and the added coupling took 0.4 ps: sign-off gives +60.70 ps in 1.0, +60.29 ps in 1.1 and +60.28 ps after the sizing above. So the slowest 1.0 nets, those within 4 ps of the 1.0 worst net slack on the project's timer that kept their wires in 1.1, are routed again with twice the layer spacing. A wider spacing lengthens the route of a net that has no room, which slows it more than the coupling did, so a trial run of the stage routes all of them so, and the stage keeps the rule only on the nets whose route did not grow. For the 1.2 layout that is 4 of 54 nets.

How the stage is made
~~~~~~~~~~~~~~~~~~~~~

``eco/spare/layout.tcl`` works on the routed 1.1 database with its extracted parasitics. It removes the fillers, starts the global router in incremental mode, moves the taps and sizes the cells, and places each island's cells at its point. It ties their inputs, legalizes every new and resized cell with every other start cell locked, gives the spaced nets their rule, and removes the wires of every net whose pins changed or that is spaced. It then finishes the incremental global route, runs the detailed router on the open nets and fills. The cells that the 1.1 change added, which are the only cells that may be sized, are listed by ``eco/spare/changed_cells.py`` from the 1.0 and 1.1 DEFs.

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - result
   * - islands of the plan, committed
     - ``spare-plan``
     - ``eco/spare/islands.csv``
   * - cells of the 1.1 change
     - ``spare-change-cells``
     - ``build/eco/spare/tee_cells.txt``
   * - slowest 1.0 nets that kept their wires (``eco/spare/slow_nets.py``)
     - ``spare-slow-nets``
     - ``build/eco/spare/slow_nets.txt``
   * - trial run with all of them spaced, and the nets whose route kept its length
     - ``spare-spaced-nets``
     - ``build/eco/spare/trial/``, ``build/eco/spare/spaced_nets.txt``
   * - recovery, spares, incremental routing and fill on the 1.1 database
     - ``spare-layout``
     - ``build/eco/spare/flow/results/spare_route.odb``, and the records ``resized.txt``, ``rewired.txt`` and ``added.txt`` in ``build/eco/spare/flow/reports``
   * - final database, DEF, netlist, parasitics, timing of both modes
     - ``spare-final``
     - ``build/eco/spare/flow/results/6_final.*``
   * - GDS and picture
     - ``spare-gds``, ``spare``
     - ``build/eco/spare/flow/results/6_final.gds``, ``build/eco/spare/flow/final.png``

Sign-off of 1.2
~~~~~~~~~~~~~~~

``signoff/idetx_spare.toml`` has the locked limits of ``signoff/idetx_spare.limits.toml``, the sources and synthesis of 1.1 as its design, and the modes, crossings and feed points of 1.1. Its ``[frozen]`` table starts from the routed 1.1 DEF and keeps ports, pins, pin order, outline, placement, clock tree and netlist. The islands, the recovery buffers and the 1.1 cells that the recovery sized or rewired are listed under ``except``. ``make spare-except`` writes that list from the stage record, and ``make signoff`` fails if the committed list differs. Its goals bound the cells added (630: the 578 spares and tie cells and a buffer for each of about 50 taps), removed (0), resized and moved (224, the logic cells of 1.1), the nets rerouted (500), the setup slack at func SS (at least the 1.0 figure, +60.7 ps) and the hold slack at FF (at least the 1.1 figure, +13.5 ps). The bounds were set from the plan before the first sign-off run.

The equivalence checks compare the 1.2 netlist with the 1.1 synthesis (``equiv``) and with the 1.1 RTL (``rtl``), and the project's own proof of the routed netlist runs against the 1.1 RTL too.

Metal-only changes
------------------

Release 1.0 has no spare cells, so the 1.1 change adds cells in free sites and changes the base layers. From release 1.2 on, a fix can be mapped onto the spares so that only wires and vias change. Release 1.3 is the first such fix. The procedure, corrected where running it showed a step to be wrong, is in the IDETX release notes, section Release 1.3.

Release 1.3 metal-only change
-----------------------------

Release 1.3 adds ``STATUS.write_refused`` and ID version 8'h03 to the ring node (the IDETX interface specification, sections Refused writes and Releases), in metal alone on the routed 1.2 database. ``eco/refused/rtl.patch`` applies on top of the 1.1 patch. The register clears synchronously from the ring node's synchronized reset, because the spare flop that holds it has no reset pin.

Patch logic
~~~~~~~~~~~

The resynthesized 1.3 netlist does not map onto spares. Synthesis folds the new register into the read multiplexer of the ring node, so the changed cones of ``ring_out_data[0]``, ``ring_out_data[4]`` and the new register came to 66 cells that no layout net computes, and ABC mapped them onto 101 spare gates (38 AND) against the 4 ANDs of the ring node's islands. So the change is written by hand as patch logic in the spare kinds, ``eco/refused/patch_logic.txt``, and ``eco/patch.py`` proves it.

The patch logic names its inputs in four ways: a signal defined as a cube of input port bits, the ``D`` net of a layout register (the answer of the ring node before its output register, whose bits 53:52 carry the status), a buffered input port, and the net on a named pin (the ring reset at ``u_ring_reset.u_bypass/Y``). ``eco/patch.py`` finds the layout net of each signal by proof among the nets in the fan-in of the ring node's registers, so no anonymous net name is written by hand:

.. list-table::
   :header-rows: 1

   * - signal
     - definition
     - layout net
   * - ``hit_write``
     - a valid request to node 8'h2C with the write bit set
     - ``u_ring._1436_``
   * - ``hit_read``
     - the same with the write bit clear
     - ``u_ring._1611_``
   * - ``at_status``
     - address 16'h0001
     - ``u_ring._1361_``
   * - ``not_hit_read_id``
     - not a read of address 16'h0000 at this node
     - ``u_ring._2035_``

With those, the change takes 13 gates and one register. A refused write is ``hit_write`` with both status bits of the answer set. The clear is a ``STATUS`` write with bit 4 set, which is never refused, so a refusal and a clear never meet. The next state is the refusal or the held bit, cleared while the ring reset is high. Bit 4 of the answer takes the held bit on a ``STATUS`` read, and bit 0 takes the ID read, each as an OR onto the old ``D`` net, so no layout cell loses its loads.

The script then adds the gates and the register to a copy of the layout netlist, moves the two endpoints, and compares every endpoint with the resynthesized netlist, as it compares the patch of 1.1: in simulation, then by ABC's sweep, then each pair that the sweep leaves open by SAT, one at a time (``--prove-each``). All 31,445 endpoints are proved equal, so the patch logic has the function of the 1.3 RTL as synthesized.

Spares
~~~~~~

Each gate takes the nearest free spare of its kind to the point that its drivers and loads give it, the register first. The spare flop joins the leaf net and the ``scan_en`` branch of the nearest ``ring_clk`` register, and enters chain 15 ahead of it. The list of used spares, ``eco/refused/used_spares.csv``, is written by the script with the function and every pin of each spare.

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - in the ring node's four islands
   * - NOR2
     - 5
     - 8
   * - NAND2
     - 3
     - 8
   * - AND2
     - 2
     - 4
   * - INV
     - 2
     - 8
   * - AO22
     - 1
     - 8
   * - SDFH
     - 1
     - 8
   * - XOR2, BUF
     - 0
     - 12, 8

The 14 spares lie in islands ``r00c06`` and ``r00c07`` of the ring node and one NOR in ``r00c05`` next to them. The longest connection, from a spare pin to the nearest point of its net, is 27.2 um, from the NOR that applies the ring reset to the reset net. The plan's 26 um pitch and its 45 ps for the wires of a fix hold for ``clk``, and ``ring_clk`` has 5 ns.

How the stage is made
~~~~~~~~~~~~~~~~~~~~~

``eco/refused/layout.tcl`` reads the routed 1.2 database, records every cell with its master, place and status, fillers included, and starts the global router in incremental mode. It runs the edits that the patch wrote, which take each used input off its tie net and move the two endpoints and the scan input of the flop's neighbour, and removes the wires of every net whose pins changed. It then finishes the incremental global route and runs the detailed router with the fillers in place. It stops with an error if any cell was added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - result
   * - synthesis of the 1.3 RTL
     - ``refused-synth``
     - ``build/eco/refused/synth/idetx_synth.v``
   * - patch logic proved and placed on the spares, edits, chain report, used spares
     - ``refused-patch``
     - ``build/eco/refused/patch/``, ``build/eco/refused/flow/reports/scan_chains.txt``
   * - committed list of used spares, and its check
     - ``refused-used``, ``refused-used-check``
     - ``eco/refused/used_spares.csv``
   * - pins moved, incremental routing on the 1.2 database
     - ``refused-layout``
     - ``build/eco/refused/flow/results/refused_route.odb``
   * - final database, DEF, netlist, parasitics, timing of both modes
     - ``refused-final``
     - ``build/eco/refused/flow/results/6_final.*``
   * - GDS and picture
     - ``refused-gds``, ``refused``
     - ``build/eco/refused/flow/results/6_final.gds``, ``build/eco/refused/flow/final.png``

Sign-off of 1.3
~~~~~~~~~~~~~~~

``signoff/idetx_refused.toml`` has the locked limits of ``signoff/idetx_refused.limits.toml`` and the 1.3 sources and synthesis as its design. Its ``[frozen]`` table starts from the routed 1.2 DEF and keeps ``base_layers``, ports, pins, pin order, outline, placement, netlist and clock tree. The 14 used spares and the 3 registers whose pins move are listed under ``except``, each with its reason, by ``make refused-except`` from the patch record. Its goals allow no cell added, removed, resized or moved, at most 90 nets rerouted (the patch moves pins on 30 nets, and in 1.2 the router took up about two neighbours of each changed net again), setup at func SS of at least +60.7 ps and hold at FF of at least +13.5 ps.

The project's own proof of the routed netlist runs against the 1.3 RTL on a copy of the netlist in which each used spare flop bears the name of the register that it implements (``eco/refused/name_registers.py``). The name changes nothing in the function, and under the spare's name the proof's search had found no answer when it was stopped after 35 minutes of its hour. Its bad case is the 1.3 netlist with the spare inverter ahead of bit 0 of the answer moved to the old ``D`` net of bit 1, which the proof rejects in under two minutes. The same netlist with the inverter of data bit 4, which feeds the clear, moved to data bit 3 differs only after a refused write and a ``STATUS`` write. A probe of it (``make equivalence-refused-clear-probe``) ended without a verdict when its search used up its share of the hour at 2,294 s, with no trace that tells the netlist from the RTL.

The own check ``masks`` compares the 1.2 and 1.3 GDS layer by layer and lists the layers that differ, which are the masks to cut. It fails if any layer below V1 differs.
