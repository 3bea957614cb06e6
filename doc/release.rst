IDETX release 1.0
=================

Release 1.0 hands idetx to chip integration. It is one hardened level at four selective IDE streams (``NUM_STREAMS`` = 4), routed on the seven-layer ASAP7 stack at 1.1 GHz on the L outline of side 208.98 um. The RTL is the one frozen at commit 6db72fb, and the layout is the one that the flow has built since commit 16339fa. The README's status names the release commit, the sign-off run made from a clean checkout of it, and the figures of that run.

Deliverables
------------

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
------

Every target of the specification holds in the release run, ``make signoff`` on a clean checkout of the release commit (run record "Whole sign-off from a clean checkout", section Release 1.0), and the sign-off command gives SIGNOFF PASS under its release bars, with the run record and the locked limits compared. The project's own checks of the targets that the command does not measure pass (utilization of the L, Vt mix, grid tracks on M6 and M7, the layer check, the outline, pin edges, the scan shift through every chain, the four-state reset simulation and the abstract), the routed netlist is proved equal to the RTL, and the views read back.

Five of the command's checks have nothing to judge in this design:

.. list-table::
   :header-rows: 1

   * - check
     - reason
   * - ``frozen``
     - No ECO has been made, so no earlier layout is frozen.
   * - ``antenna``
     - The kit has no antenna rules.
   * - ``rebuilt``
     - The repository commits no built view, so none is compared with a rebuilt one.
   * - ``levels``
     - idetx is one level, and its only macros are the kit's register files.
   * - ``faults``
     - No fault of the project's own is listed for the command to plant in a copy. Instead each own check, the views' read-back and the equivalence of the routed netlist has a bad input that it must reject (``tests/cases`` and the make targets that end in ``-bad``), and ``make signoff`` runs each of them on it.

Open
----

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
     - The next states of the skid buffer, the egress register, ``align_fold`` and the PCRC state get 20,000 random cycles. The equivalence proof of the routed netlist compares every output except ``scan_out`` and every register file pin with the RTL from reset, so it covers those registers at the outputs, with ``scan_en`` at 0.
   * - limits of the testbench
     - The reset sweeps cross one register write at a time with ``test_mode`` low, group closes under finite credit are judged in directed cases only, and traffic that breaks the interface rules is not sent (the testbench guide, section Not checked).
   * - no test patterns
     - The chains are stitched and shifted, but no ATPG has been run and no pattern set is delivered.
