IDETX releases
==============

Seven releases stand in this repository, all of them signed off. Release 1.0 is the design as first signed off. Release 1.1 adds the T bit of the IDE prefix as an ECO on the 1.0 layout. Release 1.2 is the 1.1 function with spare cells for metal-only changes and the 1.0 setup margin taken back. Release 1.3 adds ``STATUS.write_refused`` in metal alone on the 1.2 layout. Release 2.0 is the 1.3 function at 1.2 GHz, a new layout in the same place, and release 2.1 is the 1.3 function at 1.1 GHz laid out again for lower power and area. Release 3.0 is the 2.1 function with four function mends, in a rectangular outline for a second top. Releases 1.0 to 2.1 carry the four defects that 3.0 mends. Each release has a section below with its deliverables, what it closed and what stays open.

Release 1.0 hands idetx to chip integration. It is one hardened level at four selective IDE streams (``NUM_STREAMS`` = 4), routed on the seven-layer ASAP7 stack at 1.1 GHz on the L outline of side 208.98 um. The RTL is the one frozen at commit 6db72fb, and the layout is the one that the flow has built since commit 16339fa. The README's table of releases names the run that signed off each release, and its target table gives the figures of each release with the run that made them.

Release 1.0
-----------

Deliverables
~~~~~~~~~~~~

The repository holds the sources and scripts. The views are built, not committed. ``make signoff`` builds them with everything else, and ``make views`` builds them alone from a routed build.

.. list-table::
   :header-rows: 1

   * - deliverable
     - where
   * - GDS with filler and tap cells (no metal fill), no shape above M7
     - ``build/views/idetx.gds``
   * - abstract of the L, notch open
     - ``build/views/idetx.lef``
   * - netlist, logical and with supplies, fill and taps
     - ``build/views/idetx.v``, ``build/views/idetx_lvs.v``
   * - timing models at SS, TT and FF, one session a corner
     - ``build/views/idetx_ss.lib``, ``idetx_tt.lib``, ``idetx_ff.lib``
   * - parasitics, one extraction copied for each of SS, TT and FF
     - ``build/views/idetx_ss.spef``, ``idetx_tt.spef``, ``idetx_ff.spef``
   * - constraints, each mode standing alone
     - ``build/views/idetx_func.sdc``, ``build/views/idetx_shift.sdc``
   * - constraints as written, by mode
     - ``constraints/``
   * - stack set-up script and its check
     - ``stack/`` (guide: ``stack/README.rst``)
   * - figures for IR drop, grid tracks and the layer check
     - the README's target table and the run record of the release
   * - integration notes
     - ``doc/integration.rst``

``make check-views`` reads the views back in a fresh session, as you would at the top, and ``make signoff`` runs it.

Closed
~~~~~~

The release commit is 6cd5424. Every target of the specification holds in the release run, ``make signoff`` on a clean checkout of that commit (run record "Whole sign-off from a clean checkout", section Release 1.0, short report ``runs/excerpts/signoff_6cd5424.txt``), and the sign-off command gives SIGNOFF PASS under its release bars, with the run record and the locked limits compared. The project's own checks of the targets that the command does not measure pass (utilization of the L, Vt mix, grid tracks on M6 and M7, the layer check, the outline, pin edges, the scan shift through every chain, the four-state reset simulation and the abstract), the routed netlist is proved equal to the RTL, the views read back, and every bad case is rejected. The 1.0 figures of the README come from this run.

Five of the command's checks have nothing to judge in this design:

.. list-table::
   :header-rows: 1

   * - check
     - reason
   * - ``frozen``
     - Release 1.0 is the first layout, so no earlier layout is frozen.
   * - ``antenna``
     - The kit has no antenna rules.
   * - ``rebuilt``
     - The repository commits no built view, so none is compared with a rebuilt one.
   * - ``levels``
     - idetx is one level, and its only macros are the kit's register files.
   * - ``faults``
     - No fault of the project's own is listed for the command to plant in a copy. Instead each own check, the views' read-back and the equivalence of the routed netlist has a bad input that it must reject (``tests/cases`` and the make targets that end in ``-bad``), and ``make signoff`` runs each of them on it.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - DRC covers part of the L in each run
     - The command checks 89 of the die's 441 windows of 10 um, drawn anew by each seed. The release run and 21 more draws on the same layout covered 280 of the 341 windows that touch the L, with no judged marker. The 61 never drawn lie along the die's edges and over the register files (run record of the release).
   * - LVS traces metal and vias only
     - The kit has no LVS deck, so no device is extracted. Each cell's layout is held to the kit's, and the GDS's metal is traced to every pin, supplies included.
   * - register file paths, power and IR drop are estimates
     - The register file has only a typical timing view, which is derated by 10% at every corner, and its power is the specification's 1.5 mW a macro with the view's leakage and pin power added.
   * - 61,469 routed cells against 48,000 planned
     - The classifier and the framer are over their estimates at four streams, the fewest accepted (the plan, section Size). The gap is reported and nothing was padded or cut.
   * - two mutants survive
     - The counters' top flag after a core reset and the classifier's data flag of later beats. No legal traffic shows either, because every stream leaves a core reset disabled and every beat after the first belongs to a TLP with data (the testbench guide, section Not checked).
   * - sign-off's RTL comparison leaves 1,169 framer registers to simulation
     - Of its 43,911 compare points, the next states of the skid buffer (507), the egress register (502), ``align_fold`` (128) and the PCRC state (32) get 20,000 random cycles. The equivalence proof of the routed netlist in ``make signoff``, and that of the placed netlist in the landing checks, compare every output except ``scan_out`` and every register file pin with the RTL from reset, so they cover those registers at the outputs, with ``scan_en`` at 0.
   * - limits of the testbench
     - The reset sweeps cross one register write at a time with ``test_mode`` low, group closes under finite credit are judged in directed cases only, and traffic that breaks the interface rules is not sent (the testbench guide, section Not checked).
   * - no test patterns
     - The chains are stitched and shifted, but no ATPG has been run and no pattern set is delivered.
   * - four function defects, mended in release 3.0
     - A disable and a later write of one stream that both wait behind an open group lose the disable, so the counters go on under the new key set. A group stays open while the framer cannot take its next TLP, and an ``fc_init`` applied then can leave the group waiting for credit, with every other queue held behind it. An ``fc_init`` whose data limit is below the cost of the TLP picked one edge after it wraps the available data credit to nearly 2^W, so the type's TLPs then leave without credit. ``tl_ready`` is high for one edge at which the core logic is already in reset (the edge after the one that samples ``rst_n`` low, or in test mode that edge itself), so a beat offered there is lost. The IDETX interface specification, section Releases, gives the behaviour of each release.

Release 1.1
-----------

Release 1.1 sends the T bit of the IDE prefix from the new stream setting ``tee`` and reads ID version 8'h02 (the IDETX interface specification, section Releases). It is made as an ECO on the routed 1.0 database (``make eco``, described in the ECO guide), and the 1.0 RTL, testbench and scripts are unchanged, so ``make gds`` still builds release 1.0 exactly. Its sign-off configuration is ``signoff/idetx_tee.toml``, with the same locked limits as 1.0.

Release 1.0 has no spare cells, so this change is not metal-only. The ECO adds 247 cells in free sites and deletes 58, so the base layers change with the metal. A metal-only change would need spare cells placed in the 1.0 layout before routing, and a patch mapped onto them (the ECO guide, section Metal-only changes).

Deliverables
~~~~~~~~~~~~

The views of 1.1 stand in ``build/eco/tee/views`` under the names of the 1.0 views, and ``make views`` writes both sets. The abstract equals that of 1.0 in pins and outline, and ``make check-views`` says so. The netlists, timing models, parasitics and GDS are new (the integration notes, section Release 1.1).

Closed
~~~~~~

``make signoff`` builds 1.0, makes the ECO, and runs the sign-off command, the own checks and the equivalence proof of the routed netlist on each release, then the views and read-back of each and every bad case. Release 1.1 is signed off at commit e81406f. ``make signoff`` from a clean checkout of it gave SIGNOFF PASS under the release bars for ``signoff/idetx.toml`` and ``signoff/idetx_tee.toml``, with every own check, both proofs, the read-back of both sets of views and all eleven bad cases passing (run record "Whole sign-off from a clean checkout", section Release 1.1, short report ``runs/excerpts/signoff_e81406f.txt``). The 1.1 figures of the README come from the run with ``--record`` on the layout of db521aa, which that run rebuilt byte for byte. For 1.1 the ``[frozen]`` check passes on ports, pins, pin order, outline, placement and clock tree, with the 58 removed cells and 23 new registers listed, and the ECO's goals hold: 247 cells added (at most 250), 58 removed (at most 60), none resized or moved, 648 nets rerouted (at most 1,000). Every limit of 1.0 holds on the 1.1 layout (the README's target table and the run record "ECO of release 1.1").

The checks with nothing to judge are those of 1.0 except ``frozen``, which judges the ECO: ``antenna``, ``rebuilt``, ``levels`` and ``faults``, for the same reasons.

Open
~~~~

Every open item of 1.0 stays open for 1.1, with these figures and additions:

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - sign-off's RTL comparison leaves 1,181 framer registers to simulation in 1.1
     - Of its 43,980 compare points, as in 1.0, the skid buffer (512), the egress register (509), ``align_fold`` (128) and the PCRC state (32) get 20,000 random cycles. The equivalence proof of the routed 1.1 netlist against the patched RTL covers them at the outputs.
   * - the reset value of the core's ``tee`` copy is not seen by the testbench
     - A stream leaves a core reset disabled, and the ring node sends its ``STREAM_CFG`` again, ``tee`` included, before the stream can send. A mutant that resets the copy to 1 survives every run (the testbench guide, section Not checked in release 1.1).
   * - the proof of the routed 1.1 netlist is not seen to catch a wrong T bit
     - It rejects a 1.1 netlist with an inverted ``cph_valid`` buffer (NOT-EQUIVALENT in 99 s, ``make equivalence-final-tee-bad``), but a T bit register that takes the P bit's next state, which differs only after a ring write has reached the core, got no verdict: a run with a 30-minute budget ended after 20 minutes with no verdict and no trace that tells the netlist from the RTL (``make equivalence-tee-t-bit``, outside ``make signoff``). The bench checks T on every IDE TLP.
   * - setup margin at SS
     - +29.7 ps in 1.1 against +60.7 ps in 1.0. The worst path now ends at ``align_fold[33]``, through five XOR stages that the patch copied from the resynthesized fold, and no repair of setup timing was run on the new cells (run record "ECO of release 1.1").

Release 1.2
-----------

Release 1.2 is the database that goes to masks. It has the function, RTL and testbench of 1.1, with 544 spare cells and 34 tie cells in 34 islands, so that a later fix can be made in metal alone, and with the setup margin that the 1.1 ECO gave away taken back. It is a stage on the routed 1.1 database (``make spare``, the ECO guide, sections Release 1.2 spare cells and Release 1.2 setup recovery), and ``make eco`` still builds release 1.1 exactly. Its sign-off configuration is ``signoff/idetx_spare.toml``, with the same locked limits.

Deliverables
~~~~~~~~~~~~

The views of 1.2 stand in ``build/eco/spare/views`` under the names of the 1.0 views, and ``make views`` writes all three sets. The abstract equals that of 1.0 in pins and outline, and ``make check-views`` says so. The netlists, timing models, parasitics and GDS are new (the integration notes, section Release 1.2).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix made on 1.2 or a later layout changes only the wires and vias of the routing layers, V1 and M2 to M7. No cell is added, removed, resized or moved, and fill cells stay where they are. The procedure was written with the plan and first run for release 1.3, which corrected it. It stands in section Release 1.3.

Closed
~~~~~~

``make signoff`` builds 1.0, makes the 1.1 ECO and the 1.2 stage, and runs the sign-off command, the own checks and the equivalence proof of the routed netlist on each release, then the views and read-back of all three and every bad case. In the release run of cbd1b36 (run record "Whole sign-off from a clean checkout", section Release 1.2) all three sign-offs gave SIGNOFF PASS under the release bars, 1.0 and 1.1 were rebuilt byte for byte, and all sixteen bad cases were rejected (short report ``runs/excerpts/signoff_cbd1b36.txt``). The 1.2 figures of the README come from the run with ``--record`` on the layout of 9635f9d, which that run rebuilt byte for byte. For 1.2 the ``[frozen]`` check passes on ports, pins, pin order, outline, placement, clock tree and netlist, with the islands, the recovery buffers and the changed 1.1 cells listed, and the goals hold: 601 cells added (at most 630), none removed, 14 resized and none moved (at most 224), 313 nets rerouted (at most 500), setup at func SS +64.2 ps (at least +60.7 ps) and hold at func FF +13.5 ps (at least +13.5 ps). The own checks include ``spare-islands``, which holds the layout to the plan. The figures are in the run record "Spares and setup recovery of release 1.2" and the README's target table.

The checks with nothing to judge are those of 1.1: ``antenna``, ``rebuilt``, ``levels`` and ``faults``, for the same reasons.

Open
~~~~

Every open item of 1.1 stays open for 1.2, apart from the setup margin, which is back above that of 1.0. These are added:

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the spares could absorb about 113 of the 247 cells of a change the size of 1.1
     - Most of a framer change fits, but the ring node has four islands near it and the arbiter two. A change of that size still needs a base-layer ECO (the ECO guide, section What the spares can absorb).
   * - no metal-only change has been made on 1.2
     - The procedure above is written from the plan and has not been run. ``spare-islands`` has judged a used list only on a test copy of the 1.2 DEF with two spares connected.
   * - the wider spacing of the slowest 1.0 nets is chosen on the project's timer
     - The project's timer ranks the nets and the trial run judges their length, while the 0.4 ps that coupling took was seen only by sign-off's timing. A later layout must check the result with sign-off, as this one was.
   * - software cannot tell 1.2 from 1.1
     - ``ID`` reads version 8'h02 in both. Release 1.3 reads 8'h03.
   * - the order of ``eco/patch.py``'s miters follows Python's hash seed
     - The cone walk takes the pins of a function from a set, so the miters are numbered anew in each run. Every output of the 1.1 patch came out the same in the runs before and after ``main()`` was split, but a prover that answers differently on a reordered miter would change the patch.

Release 1.3 closes two of these: it makes the first metal-only change, from 14 spares of the ring node's islands, and ``eco/patch.py`` now takes the pins of a function in name order, so that its miters are numbered the same under every hash seed (the 1.1 edits and chain report came out byte for byte the same under three seeds).

Release 1.3
-----------

Release 1.3 adds ``STATUS.write_refused``, set by every write to the ring node that is answered with status 3, and reads ID version 8'h03 (the IDETX interface specification, sections Refused writes and Releases). It is made in metal alone on the routed 1.2 database from 14 of its spares (``make refused``, the ECO guide, section Release 1.3 metal-only change), and ``make spare`` still builds release 1.2 exactly. Its sign-off configuration is ``signoff/idetx_refused.toml``, with the same locked limits.

Deliverables
~~~~~~~~~~~~

The views of 1.3 stand in ``build/eco/refused/views`` under the names of the 1.0 views, and ``make views`` writes all four sets. The abstract equals that of 1.0 in pins and outline. The netlists, timing models, parasitics and GDS are new (the integration notes, section Release 1.3).

Masks
~~~~~

``make masks`` compares the 1.2 and 1.3 GDS layer by layer. No cell instance was added, moved or swapped, and no layer below V1 differs, so no base-layer mask is cut. These twelve masks differ and must be cut:

.. list-table::
   :header-rows: 1

   * - masks
     - layers
   * - metal
     - M2, M3, M4, M5, M6, M7
   * - via
     - V1, V2, V3, V4, V5, V6

M7 and V6 change in three and two shapes, where the router took one rerouted net, ``u_ring._1436_`` (a write to this node), up to M7. The router's new V1 vias have their M1 pads inside the M1 of the cell pins, so M1 and every layer below it are those of 1.2.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix made on 1.2 or a later layout changes only the wires and vias of V1 and M2 to M7. Make it as follows. Steps 1, 2 and 6 were corrected when release 1.3 ran them.

1. Write the RTL change as a patch in ``eco/``, on top of the patches before it, and synthesize it. The resynthesized cones do not serve: synthesis restructures the logic around the change, and for 1.3 its cones came to 101 spare gates where 13 do. Write the change by hand as patch logic in the spare kinds instead, as ``eco/refused/patch_logic.txt`` does, on signals defined from the ports, on the ``D`` nets of layout registers and on named pins.
2. Let ``eco/patch.py`` find each signal's layout net by proof and prove that the layout with the patch logic equals the resynthesized netlist at every endpoint (``--prove-each``, since ABC's sweep alone leaves some pairs open). It gives each gate the nearest free spare of its kind and writes the edits and the list of used spares. Keep connections on ``clk`` paths within the 26 um pitch, since the plan's 45 ps for the wires of a fix holds only there. On ``ring_clk`` a longer one costs nothing that matters.
3. Take each used input off its island's tie net and connect it, and connect the spare's output. A spare register takes its clock from the nearest leaf net of its clock and ``SE`` from that leaf's ``scan_en`` branch, and enters the chain ahead of its nearest neighbour, with the chain report updated. Inputs left unused stay on the tie net. A register that needs a reset builds it into its ``D`` logic, because no spare flop has a reset pin.
4. Remove the wires of every net whose pins changed and route them again incrementally, without removing the fillers, and stop if any cell moved.
5. Sign off with a configuration of its own that starts ``[frozen]`` from the routed DEF of the layout that it changes and keeps ``base_layers`` with ports, pins, pin order, outline, placement, netlist and clock tree. List the used spares and the cells whose pins move under ``except``, written from the patch record. Its goals hold cells added, removed, resized and moved to 0.
6. For the project's own proof, name each used spare flop as its register in the proof's copy of the netlist. Under the spare's name the search had found no answer when it was stopped after 35 minutes.
7. Run ``make masks`` and put the masks to cut in the release note.

The own check ``spare-islands`` takes the committed list of used spares (``SPARE_USED``). Each listed spare must be connected exactly as listed, and every other spare stays on its tie net with its output open (Own checks, section Spare islands).

Closed
~~~~~~

``make signoff`` builds 1.0, makes the 1.1 ECO, the 1.2 stage and the 1.3 change, and runs the sign-off command, the own checks and the equivalence proof of the routed netlist on each release, then the clock slack of 1.2 and 1.3, the views and read-back of all four and every bad case. In the release run of 36628eb (run record "Whole sign-off from a clean checkout", section Release 1.3) all four sign-offs gave SIGNOFF PASS under the release bars, 1.0, 1.1 and 1.2 were rebuilt byte for byte, and all 21 bad cases were rejected (short report ``runs/excerpts/signoff_36628eb.txt``). Later commits add the records of that run and correct documents only. The 1.3 figures of the README come from the run with ``--record`` on the layout of 6d5d4fd.

On the layout of 6d5d4fd, a whole sign-off run of ``signoff/idetx_refused.toml`` passed every check but the run record, which was then written with ``--record`` (run record "Metal-only change of release 1.3"). The ``[frozen]`` check passes on base layers, ports, pins, pin order, outline, placement, netlist and clock tree, with the 14 used spares and 3 rewired registers listed, and the goals hold: no cell added, removed, resized or moved, 30 nets rerouted (at most 90), setup at func SS +64.2 ps (at least +60.7 ps) and hold at func FF +13.5 ps (at least +13.5 ps). Sign-off's ``equiv`` (against the 1.3 synthesis) and ``rtl`` (against the 1.3 RTL) pass, and the project's proof gives EQUIVALENT and rejects the netlist with bit 0 of the answer taken from bit 1. The own checks pass, ``masks`` included, and ``spare-islands`` finds the 14 used spares connected as listed and the other 530 on their tie nets with open outputs. The 1.3 views read back with the 1.0 abstract.

The checks with nothing to judge are ``antenna``, ``rebuilt`` and ``levels``, for the reasons of 1.2. ``faults`` has one fault to plant in a run with ``--release`` (section Open), and none in other runs.

Open
~~~~

Every open item of 1.2 stays open for 1.3, apart from the two closed above. These are added:

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the patch logic is written by hand
     - ``eco/patch.py`` proves it and places it, but it does not derive it. The resynthesized cones mapped onto 101 spare gates, so a later change must be written the same way.
   * - the project's proof reads the spare flop under its register's name
     - The name changes nothing in the function, and sign-off's ``equiv`` and ``rtl`` compare the netlist as routed, but the project's proof of the netlist as routed had found no answer when it was stopped after 35 minutes.
   * - the project's proof is not seen to catch a wrong clear of ``write_refused``
     - With the spare inverter that feeds the clear moved from data bit 4 to bit 3, the proof ended without a verdict after 2,294 s and with no trace (``make equivalence-refused-clear-probe``, outside ``make signoff``), since the two differ only after a refused write and a ``STATUS`` write. The bad case of ``make signoff`` is therefore a wrong bit of the answer, which it rejects. The testbench checks the clear on bit 4 alone.
   * - ``write_refused`` is seen at the ports only after a refusal
     - Its set at the edge that samples ``ring_rst_n`` low is cleared at the next edge, which answers nothing, so the testbench checks only the status 3 answer there. A refusal that wins over the ring reset's clear would pass every run, since no write is refused while the ring logic is in reset.
   * - the random runs never refuse a write
     - They read ``write_refused`` only while it is clear. The refused run covers every kind of refusal on its own edges.

The gate-level simulation of sign-off does reject the wrong clear. It is planted as the release fault ``clear_from_data_bit_3`` of ``signoff/idetx_refused.toml``, which moves the input of the spare inverter to the buffered ``ring_in_data[3]`` net in the copy of the 1.3 DEF that sign-off makes, so the released layout stays as it is. At commit f13db7f, ``signoff run signoff/idetx_refused.toml --release --out build/signoff/fault -j 4`` gave SIGNOFF PASS in 2,450 s, and its ``faults`` item reads ``caught by gatesim:final/test=tee,refused: fails from seed1, seed2, seed3, ones`` (444 s). The proof still gives that case no verdict. You must run the whole configuration with ``--release`` to plant the fault, because other runs leave it out and the release bars refuse ``--only`` (run record "Metal-only change of release 1.3", section Clear taken from data bit 3).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the 1.3 function: ``clk`` at 833 ps, ID version 8'h04, and nothing else different at the ports or in the registers (the IDETX interface specification, section Releases). It is a new layout from its own synthesis in the same L, with the signal pins and feed points of 1.0, so the top can take either grade in the same place. Its level is ``idetx_fast`` and its sign-off configuration ``signoff/idetx_fast.toml``, with the grade's locked limits: the static drop at most 2.6% per rail, since the top keeps the rest of the 3%, and 1.64 mW a register file. The plan of the grade is in the IDETX plan, section Release 2.0, the 1.2 GHz grade, and its review in the design review, section Release 2.0 review.

Sources
~~~~~~~

``make fast-sources`` makes the grade's RTL and testbench in ``build/fast/src`` from ``rtl/`` and ``tb/`` with the patches of 1.1 and 1.3 and then ``fast/rtl.patch`` and ``fast/bench.patch``. The RTL patch sets the version and loads the active configuration of each stream with an enable on the free-running clock in place of a clock gate. The bench patch changes only the expected version. ``make equivalence-fast-rtl`` proves the grade's RTL, with the version set back, equal to the 1.3 RTL.

Deliverables
~~~~~~~~~~~~

``make fast-gds`` builds the layout in ``build/fast/flow/results`` by the flow rules of 1.0 with the grade's settings (``fast/config.mk``: its constraints, grid, pin placement, spare islands), and ``make fast-views`` writes its views to ``build/fast/views`` under the names of the 1.0 views. The abstract equals 1.0's in signal pins, size, origin and obstructions, and its M7 supply pins cover the feed points of 1.0. The rest is new (the integration notes, section Release 2.0, the 1.2 GHz grade).

Masks
~~~~~

Every mask is new: the grade is placed and routed from its own synthesis, so its base layers, vias and metals all differ from those of 1.x, and nothing of 1.x is reused but the outline, the macro places, the pins and the feed points.

Closed
~~~~~~

``make signoff`` from a clean checkout of f1b4a50, with the grade first, gave SIGNOFF PASS under the release bars for all five configurations, with every run record compared (20 of 20 figures each), the grade's DEF byte for byte that of 3ee2e9c and 1.0 to 1.3 byte for byte as in the release run of 36628eb (run record "Whole sign-off from a clean checkout", section Release 2.0, short report ``runs/excerpts/signoff_f1b4a50.txt``). The own checks of the five layouts passed 11, 9, 9, 10 and 11, and the six proofs gave EQUIVALENT. The run took 165 minutes and rejected 24 of its 25 bad cases. The grade's spare-island case was rejected by the check but missed its expected line, which commit 622d01d corrected, after which ``make own-checks-fast-bad`` passed 11 of 11. On the layout of 3ee2e9c, ``signoff run signoff/idetx_fast.toml -j 8 --record`` gave SIGNOFF PASS, 28 checks passed and frozen, antenna, rebuilt, levels, faults and record with nothing to judge (run record "Release 2.0 layout"): setup +16.9 ps at func SS, hold +18.0 ps at FF, shift setup +575.4 ps, drop 2.36% on VDD and 2.58% on VSS at 74.0 mW, coverage 100% of lines and branches, 29 of 30 mutants and 18 of 20 in control logic caught. The project's own checks pass 11 of 11 with ``ir-share`` and ``spare-islands``, which finds 34 islands of 544 spares and 34 tie cells as planned on the grade's own placement. The proofs of the placed and routed netlists against the grade's RTL give EQUIVALENT, the read-back of its views against 1.0's abstract passes, and the bad cases of the grade (own checks, read-back, routed netlist, RTL proof) are rejected. The 2.0 figures of the README come from this run, its own checks and its run record.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the static drop has 0.02 points to spare on VSS
     - The grid passes the 2.6% by 0.13 mV, against the 0.2 points that the second reading of the plan asked for. M6 and M7 have no tracks left under 30%, the rule deck caps their straps at 0.64 um, and wider M5 straps are cut short at the south pins.
   * - the early clock tap of the port registers is not made
     - Three kinds of tap each took more hold buffers after input ports, not fewer. The grade has 2,085 there against 1,880 in 1.0, and 4,348 in all against 4,686.
   * - the shift mode bounds ``rst_n`` by the shift period
     - The grade's layout missed the functional period there by 19 ps, where 1.x kept 909 ps. In shift mode every clock runs at 10 ns and the tester holds ``rst_n`` steady.
   * - a new surviving mutant
     - ``active_load`` stuck at 1 for ``g_stream[3].active_key_q``: no test applies a stream key while that stream's group is open. The testbench defines the grade's function and is not changed for it.
   * - the split PCRC fold of the plan is not in the RTL
     - Its proof against the 1.3 RTL gave no verdict in 955 s, and the layout closed without it.
   * - the proof of the grade's RTL compares the version set back
     - With version 8'h04 the proof gave no verdict in 1,200 s, because the difference shows only in the ring node's read data, where the search finds no trace. A copy with the version set back is proved instead, and a script stops unless that one line differs.
   * - the four function defects of 1.0
     - The grade has the 1.3 function, so it carries them (release 1.0, Open). They are mended in release 3.0.

Release 2.1
-----------

Release 2.1 is the function of release 1.3 at 1.1 GHz (909 ps), laid out again from its own synthesis for lower power and cell area, as the block's next mask set at 1.1 GHz. ``ID`` reads version 8'h05, and nothing else differs at the ports or in the registers (the IDETX interface specification, section Releases). Its level is ``idetx_low_power`` and its sign-off configuration ``signoff/idetx_low_power.toml``, with the limits of 1.x, the static drop at most 2.6% per rail, and goals of power at most 66.3 mW on the bench's workload, standard cell area at most 10,030 um2 with the spares, setup at least +20 ps at func SS and hold at least +10 ps at FF. The plan is in the IDETX plan, section Release 2.1, power and area recovery at 1.1 GHz, and its review in the design review, section Release 2.1 review.

Sources
~~~~~~~

``make low-power-sources`` makes the RTL and testbench in ``build/low_power/src`` from ``rtl/`` and ``tb/`` with the patches of 1.1 and 1.3 and then ``low_power/rtl.patch`` and ``low_power/bench.patch``, which set the version alone. ``make bench-low-power`` runs sign-off's lock, design and bench checks on them, and ``make equivalence-low-power-rtl`` proves the RTL, with the version set back, equal to the 1.3 RTL.

Deliverables
~~~~~~~~~~~~

``make low-power-gds`` builds the layout in ``build/low_power/flow/results`` by the flow rules of 1.0 with the settings of 2.1 (``low_power/config.mk``: the grid and pin placement of 2.0, shared tie cells, the test enables of synthesis's clock gates, the margins, spare islands, the recovery stage). Synthesis weighs power on the bench's workload at the ports (``make low-power-activity``). ``make low-power-views`` writes the views to ``build/low_power/views`` under the names of the 1.0 views, and ``make check-views-low-power`` reads them back against the 1.0 abstract: signal pins, size, origin and obstructions equal, and M7 supply pins on the feed points of 1.0 (the integration notes, section Release 2.1).

Masks
~~~~~

Every mask is new, as for 2.0. Nothing of 1.x is reused but the outline, the macro places, the pins and the feed points.

Closed
~~~~~~

``make signoff`` from a clean checkout of 0107095, with 2.0 and 2.1 first, gave SIGNOFF PASS under the release bars for all six configurations, with every run record compared (20 of 20 figures each), the 2.1 DEF byte for byte that of f645e8a and 1.0 to 2.0 byte for byte as in the release run of f1b4a50 (run record "Whole sign-off from a clean checkout", section Release 2.1, short report ``runs/excerpts/signoff_0107095.txt``). The own checks of the six layouts passed 11, 11, 9, 9, 10 and 11, the eight proofs gave EQUIVALENT, six sets of views read back, and all 31 bad cases were rejected. The run took 225 minutes and exited 0. Commits after 0107095 change documents and records only.

On the layout of f645e8a, ``signoff run signoff/idetx_low_power.toml -j 8 --record`` gave SIGNOFF PASS, 28 checks passed and frozen, antenna, rebuilt, levels, faults and record with nothing to judge (run record "Release 2.1 layout", short report ``runs/excerpts/signoff_low_power_f645e8a.txt``), with every goal met. The 2.1 figures of the README come from this run and its own checks.

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - 2.1
     - 1.3
   * - power on the bench's workload at TT
     - at most 66.3 mW
     - 65.75 mW
     - 68.33 mW
   * - standard cell area with the spares
     - at most 10,030 um2
     - 9,612.1 um2
     - 10,237.1 um2
   * - setup at func SS
     - at least +20 ps
     - +48.5 ps
     - +64.2 ps
   * - hold at FF
     - at least +10 ps
     - +12.6 ps
     - +13.5 ps

The static drop is 2.41% on ``VSS`` and 2.14% on ``VDD`` against 2.6%, and with the top's 26 mOhm a rail 19.24 mV of 21 mV (own check ``ir-share``). Coverage is 100% of lines and branches, 30 of 30 mutants and 19 of 20 in control logic are caught. The project's own checks pass 11 of 11 with ``ir-share`` and ``spare-islands`` (34 islands of 544 spares and 34 tie cells on its own placement), the scan shift passing all 16 chains through the clock gates that synthesis added. The placed and routed netlists give EQUIVALENT against the 2.1 RTL, the RTL with its version set back gives EQUIVALENT against the 1.3 RTL, and the read-back of the views against 1.0's abstract passes. The bad cases of 2.1 (own checks, read-back, routed netlist, a gate's enable tied high, RTL proof, power split) are rejected.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - 6,913 hold buffers against 4,686 in 1.0
     - All are delay cells, so they take less power (0.97 against 1.43 mW) for 39 um2 more. The 23.4 ps margin lies just above the own slack of most scan links between two flops of one leaf net (2,854 of the buffered links), and the gated branches added 950 between flops; ordering cannot help the first.
   * - the power goal has 0.55 mW to spare
     - Trials with other clock gates or weights drew up to 2.2 mW more, nearly all in the clock trees, whose free-running part took 246 to 608 buffers for the same sinks. The release keeps the settings of the best trial, which rebuild it byte for byte.
   * - the recovery stage after global routing gained nothing
     - The router's repair at global routing already sizes every cell for slack and area. The stage stays as the place where the guard and hold rules are kept.
   * - power-priced placement and the router's slack-for-area setting are not used
     - Neither gained in its trial.
   * - the small root buffer applies to the free-running roots as well
     - The tree builder takes one root buffer for every tree. The insertion delay and slew of both clocks at each corner are in the integration notes.
   * - repair took delay cells for 1,301 port buffers and 118 repair buffers
     - Their slack allowed it, and sign-off's slew, capacitance and timing checks pass; the integrator sees smaller port drivers than in 1.x.
   * - a surviving control mutant
     - ``u_classify.packet_has_data`` stuck at 1 in the logic of ``beat_has_data``, as drawn for 2.1's RTL. The testbench defines the function and is not changed for a release.
   * - the proof of the 2.1 RTL compares the version set back
     - As for 2.0, the difference shows only in the ring node's read data, where the search finds no trace.
   * - the four function defects of 1.0
     - Release 2.1 has the 1.3 function, so it carries them (release 1.0, Open). They are mended in release 3.0.
   * - the plan's lever figures came from trial layouts
     - The trials were made before the plan was written and read; the plan took its figures from them, and the release is the best trial.

Release 3.0
-----------

Release 3.0 is the function of release 2.1 with four function mends, in a rectangular outline, 180.36 um wide and 175.23 um high (31,604 um2), for a second top whose cipher partition abuts the block's east edge instead of filling a notch. ``ID`` reads version 8'h06. The mends concern a disable and a later write of one stream behind an open group, a group whose M bit was decided at the pick while its next TLP waited for the framer (so that an ``fc_init`` could meet it), a consumed credit count that passes its limit, and ``tl_ready`` at the first edge of a core reset (the IDETX interface specification, section Releases). Its level is ``idetx_rectangle``, with the sign-off configuration ``signoff/idetx_rectangle.toml``.

Limits
~~~~~~

The locked limits in ``signoff/idetx_rectangle.limits.toml`` are those of 2.1 apart from the die area:

.. list-table::
   :header-rows: 1

   * - limit
     - 3.0
     - 2.1
   * - die area
     - at most 31,605 um2
     - at most 43,673 um2
   * - static drop
     - at most 2.6% per rail
     - at most 2.6% per rail
   * - power on the bench's workload at TT
     - at most 66.3 mW
     - at most 66.3 mW
   * - standard cell area with the spares
     - at most 10,030 um2
     - at most 10,030 um2
   * - setup at func SS
     - at least +20 ps
     - at least +20 ps
   * - hold at FF
     - at least +10 ps
     - at least +10 ps

The die area is the rectangle, which holds the macros and the cells of 2.1 at 52% utilization when the cell area is at its goal. The drop limit assumes that the second top delivers supply as the first does, about 26 mOhm a rail, which takes 0.35% of the 3% at about 93 mA. Clocks, modes and port budgets are those of 1.x, and the cipher budgets now apply at the east edge.

State
~~~~~

Release 3.0 is laid out from its own synthesis with the flow settings of 2.1 in the slot (``make rectangle-gds``), on the floorplan, pin plan and grid of the plan's section Release 3.0. The RTL and bench are the 1.3 sources with ``rectangle/rtl.patch`` and ``rectangle/bench.patch``, which set the version, make the four mends and add their tests. After detailed routing the route stage takes out hold buffers that the routed wires show unneeded on paths below the setup margin (``rectangle/detail_route_repair.tcl``). ``signoff run signoff/idetx_rectangle.toml -j 8 --record`` on the layout of 6806887 gave SIGNOFF PASS, 28 checks passed and every goal met (excerpt ``runs/excerpts/signoff_rectangle_6806887.txt``, run record "Release 3.0 layout", section Layout with whole groups). The layouts signed off before, those of c0c4984, 6b96c10 and a97094b, are replaced, and no ECO was made on them. The last release run, of 17b680c, was made on the layout of 6b96c10 (run record "Whole sign-off from a clean checkout", section Release 3.0).

Closed
~~~~~~

- The four mends, each with a test of the 3.0 bench that fails on the RTL before the mend and passes after it: ``test=group_restart`` (a disable and a later write behind an open group, on every stream), ``test=init_group`` and ``test=group_credit`` (an ``fc_init`` that meets requests held behind a stalled cipher), ``test=init_wrap`` (an ``fc_init`` whose data limit is below the cost of the TLP picked one edge later) and ``test=reset_ready`` (``tl_ready`` at every edge of a core reset, in both modes). The testbench guide, section Release 3.0, gives their results.
- Groups keep their level under backlog, for TLPs of any length and behind a held egress, because the M bit of a group's last picked TLP is decided at the edge that issues its first beat. ``test=whole_groups`` gives 6 MACs and 102 beats in 102 cycles for 24 writes of 59 DW queued behind a stalled cipher, where the RTL of a43982f gave 13 MACs and 109 cycles, and ``test=aggregation`` judges every close of its slow-cipher passes without an allowance. The workload still gives 3,002 beats and 639 MACs in 3,002 cycles, and the latency run 10 cycles.
- The outline is the slot, 180.36 x 175.23 um, 31,604 um2 against the limit of 31,605 um2, at 49.9% utilization (own check ``l-utilization`` on the rectangle).
- Every signal port of 1.0 is on its planned edge: ``tl_*`` west, all 600 ``cph_*`` east, the rest south (own check ``pin-edges``; the read-back of the views against the 1.0 port list).
- The M7 feed points lie on the second top's lattice, 20 a rail, and the static drop is 1.50% on ``VDD`` and 1.47% on ``VSS``, 1.85% with the top's 26 mOhm a rail (``ir-share``). The grid takes 28.7% of the M6 and 28.8% of the M7 tracks.
- Power 65.11 mW on the workload (goal 66.3 mW), cell area 9,436.5 um2 with the spares (goal 10,030 um2), setup +38.3 ps at func SS (goal +20 ps), hold +14.7 ps at FF (goal +10 ps).
- Hold buffers 3,734 against 6,913 in 2.1 and 4,686 in 1.0, with the scan links within one leaf net repaired to 21.1 ps (plan, Hold margin by class).
- The routed netlist is proved equal to the 3.0 RTL, and its bad copy is rejected.
- Views written and read back: 19 items pass (ports against 1.0, outline, feed points, timing models, SPEF, SDC, GDS), and the damaged copy fails.
- The clock tree stage drew 65.21 mW against 2.1's 65.88 mW (``make rectangle-cts-power``, limit +0.40 mW), with 1,094 tree buffers and inverters against 2.1's 1,091.
- CI takes the 3.0 bench and flow to placement with its floorplan check, equivalence and early sign-off: 30 checks in 752 s on a clean clone of 6806887, beside the sign-off of 3.0 on that commit.

Open
~~~~

- A counter load can be lost behind an open group (design review D1). A group now stays open until its last picked TLP issues its first beat, which under backlog takes tens of edges and behind a held egress has no bound. A disable, a ``CNT_LOAD`` and an enable written back to back then reach the core while the disable still waits, so the load is ignored as the interface states and the counters restart at 1. ``STATUS.busy`` does not show that wait, as in releases 1.0 to 2.1. The fix, a core that acknowledges a ``STREAM_CFG`` write only once it is in force, changes the register ring and is not made in 3.0.
- Global routing leaves an overflow of 1 track in a gcell over a register file at its pin column (1 to 3 on the earlier layouts and trials). Three attempts did not clear it, so detailed routing starts from it against the plan's rule. The route had no fault on this layout, and the repair stage of ``rectangle/detail_route_repair.tcl`` closed it on the earlier trials but one (R), on which it diverged and left 39 faults.
- The hold margin of the other classes stays at 23.4 ps, because no trial layout with a lower margin and its sign-off was made.
- Three mutants survive in the record run: ``u_counters.at_top`` with a lost reset and the control one in ``u_classify.packet_has_data``, as on c0c4984 and in 2.1, and ``pending_disable[s]`` stuck at 0, so 29 of 30 and 18 of 20 in control logic are caught. A disable and a later write that both wait behind one open group, which ``pending_disable`` serves, can occur again now that groups stay open, but no run of the bench reaches it.
- No release run (``make signoff`` on a clean checkout) has been made since the close and credit mends, so releases 1.0 to 2.1 were last rebuilt byte for byte in the release run of 17b680c.
- The 3.0 RTL is not proved equal to the 1.3 RTL, since it differs by the mends; the bench's new tests cover them.
- The read bus and egress bus figures of the plan are estimates from placement; the routed figures are in the run record.
