Outline containment
===================

The block is an L: a square die of side S = 208.98 um whose northeast quarter, above and east of (104.49, 104.49) um, is left to the cipher partition, which abuts the notch's two inner edges. The layout of commit 14ceaab drew shapes past the die's south and north edges and inside the notch, and it kept 16 tie cells that drove nothing. These runs measured the shapes with a new own check, traced each group to a script of the flow and moved every shape inside the L. The die stays 208.98 x 208.98 um (43,673 um²).

Finding
-------

``make outline`` (``checks/outline.py``) reads the final GDS with KLayout and fails on any shape that passes a die edge or enters the notch, except on the die and cell outline markers. The depths are in nm, at the GDS unit of 0.25 nm. On the GDS of 14ceaab it printed, shortened:

::

   layer        gds  shapes  beyond die  depth nm  in notch  depth nm
   GATE       7/0      5405        3470      5.00      1935      5.50
   -         10/0      2456        1665     22.00       791     22.00
   M1        19/0      2476        1683      9.00       793      9.00
   M2        20/0       181          88      9.00        93     77.00
   V1        21/0      8108        5205      9.00      2903      9.00
   V2        25/0       342         210      9.00       132     72.00
   -         26/0         1           0      0.00         1 104490.00
   M3        30/0       355         210     17.00       145     72.00
   M4        40/0       272         140     12.00       132     12.00
   M5        50/0       219         124     23.00        95     30.00
   M6        60/0         3           0      0.00         3     41.00
   M7        70/0        82          82      9.00        41     28.00
   FAIL outline: 25828 shapes on 20 layers outside the L, deepest on - 26/0 at 104490.00 nm

The 16 cells ``_2542__1`` to ``_2557__16`` (TIELOx1) drove the nets ``net1`` to ``net16``, each with no other pin.

Causes
------

The core was the whole die, so the first and last rows ran along the south and north edges. A rail is centred on a row's edge, so half of each M1 and M2 rail (9 nm) lay past the die, with the via stacks that the grid puts on it (M3 pads 17 nm, M4, V3 and V4 12 nm) and the ends of the M5 and M7 straps that reach those stacks (23 nm and 9 nm). The cells of those rows also draw their gate and cut shapes 5 to 22 nm over their boundary (GDS layers 7, 10 and 16). The west and east edges were clean, since no cell shape passes a row's ends.

The row just below the notch ran the full width of the die. Its upper rail, its V1 cuts and its cells' shapes stood 9 nm and 5 to 22 nm into the notch. The routing blockage over the notch started 0.1 um inside it, so the router used that band for wires and vias to the pins on the inner edges (up to 77 nm on M2 and 72 nm on M3), and the grid's straps, which stop at the blockage, reached 28 nm (M7) to 41 nm (M6) into it.

The box on GDS layer 26 covers the whole notch. It is the notch's placement blockage: the kit's KLayout technology writes placement blockages on a layer of their own, which its layer map does not name, and the GDS merge wrote it as GDS layer 26.

Synthesis ties each ``scan_out`` port low through a BUFx2 from one TIELOx1, and the floorplan's tie repair gives each buffer a tie cell of its own. When stitching moved a port to the last flop of its chain, it deleted the net that the port left and the buffer on it, but not the tie cell behind the buffer.

Fix
---

``floorplan.tcl`` sets the core one row (0.27 um) inside the south and north edges and leaves the die as it was. ``macros.tcl`` sets each macro's corner in the database, because ``place_macro`` refuses a macro outside the core, so the macros keep their places on the die edges (``make check-floorplan``: largest gap to the edge 0.036 um, the north header row). ``pdn.tcl`` takes the 0.27 um off the M6 offsets, which pdngen counts from the core. The M6 straps of the placed DEF are the same 83 as in 14ceaab, and ``make power-sources`` wrote the same feed points into ``signoff/idetx.toml``.

``outline.tcl`` cuts the row just below the notch back to x = S/2, as it already did for the rows above it. The routing blockage now starts one spacing of its layer inside the notch: 18 nm on V0 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7, and 0 on V3 to V6, for which the technology gives no plain spacing. The router keeps that spacing from a blockage, so a wire edge can reach the notch edge but not pass it. The blockage is read at its layer's minimum width, because at its real size it would ask the wide-metal spacing of M4 and M5 (72 nm). The first run had the blockage on the notch edge itself. It touched the 344 M4 and 256 M5 pins that end on the inner edges, and the router finished with 1,200 violations, a short and an end-of-line fault at each pin. The floorplan log reads:

::

   Routing blocked over the notch from one spacing inside its edges (um): V0 0.018, M1 0.018, V1 0.018, M2 0.018, V2 0.018, M3 0.018, V3 0.000, M4 0.024, V4 0.000, M5 0.024, V5 0.000, M6 0.032, V6 0.000, M7 0.032

The GDS merge now reads a copy of the stack's KLayout technology with placement blockages turned off. A first version turned them off in the stack's own copy, but the stack script changes nothing but the two top metal layers, so the copy is made for the GDS merge alone. ``scan_stitch.tcl`` now follows a net that drives nothing back through its drivers and deletes each net and cell that is left driving nothing:

::

   Scan: 32 cells that tied scan_out removed

The 32 cells are the 16 buffers, which were removed before too, and the 16 tie cells.

The checks were tightened with it. ``scripts/check_floorplan.tcl`` fails on a row closer than one row to the south or north edge, a row that ends on the notch's south edge, a supply shape that reaches into the notch, a signal wire point or via anywhere in the notch, and a routing blockage that starts more than one spacing inside it. On the placed and final DEFs of 14ceaab it fails ``notch-rows``, ``edge-rows``, ``notch-route`` and ``notch-grid``. ``scripts/write_views.tcl`` opens the whole notch in the abstract, and ``scripts/check_abstract.py`` fails on an obstruction in the notch or beyond the die. The abstract of 14ceaab fails both (its threshold layers ran from y = -0.023 to 209.003 um and 0.1 um into the notch). The new abstract holds two rectangles on each of 13 layers, which cover the L exactly.

Results
-------

The "before" column is the build of 14ceaab, whose layout is that of 2b85995 (run record "Hold repair by class"), and the "after" column the flow of commit 7e83d7c. The flow's timing figures are its final extracted timing, at SS for setup and at FF for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - 14ceaab
     - 7e83d7c
   * - shapes outside the L (own check ``outline``)
     - 25,828 on 20 layers
     - none
   * - tie cells that drive nothing
     - 16
     - 0
   * - cells without fillers and taps
     - 61,269
     - 61,469
   * - cell area (um²)
     - 10,117
     - 10,139
   * - utilization of the L (own check ``l-utilization``)
     - 50.3%, 1.7% left
     - 50.3%, 1.7% left
   * - setup WNS at SS, func, flow's final timing (ps)
     - +20.5
     - +51.6
   * - hold WNS at FF, func, flow's final timing (ps)
     - +15.8
     - +14.6
   * - setup / hold, shift, flow's final timing (ps)
     - +85.4 / +19.5
     - +246.5 / +17.7
   * - setup at SS / hold at FF, sign-off (ps)
     - +30.9 / +17.7
     - +60.7 / +14.7
   * - global route overflow (tracks)
     - 7
     - 33
   * - router violations
     - 0
     - 0
   * - hold buffers (``make hold-buffers``)
     - 4,457
     - 4,686
   * - grid share of the M6 and M7 tracks
     - 28.7%, 28.3%
     - 28.7%, 28.2%
   * - ``make check-floorplan``, placed and final DEF, new rules
     - FAIL, 4 of 19 checks
     - PASS
   * - own checks
     - 7 of 9 (``outline`` and ``abstract`` fail)
     - 9 of 9

The placement changed with the rows, which moved by one row and now start upright at y = 0.27 um, so each rail carries the other supply than before. The timing and the hold buffer count moved within the spread seen between placements: setup at placement with ideal clocks read -16.4 ps (TNS -19.0 ps), which repair after the clock tree cleared, and write data took 776 hold buffers against 517. The overflow sits in the pin channels of the payload block, the known hot spot (tightest area at (69.5, 19.4) um, against (101.5, 19.4) um before), and the detailed route closed with none. The core area that sign-off reports fell from 43,673 to 43,560 um², and the die area is unchanged.

With the rails swapped, pdngen now leaves out seven via arrays of 12 cuts between M5 and M6 on VSS at y = 34.36 um, over the completion header macros (x = 130.15 to 159.85 um). Each of those M5 straps still meets the M6 VSS straps higher up. The static drop was not measured.

What was run
------------

Every run used four threads. ``make stack test-stack test-stack-bad``, then ``make floorplan`` and ``make final gds`` twice from the floorplan (two minutes each), the first with the blockage on the notch edge. The netlist was the synthesis of 14ceaab, whose inputs differed from this build only by the folder's path. A third run, of commit 563012f, which shortens comments of ``outline.tcl``, wrote the same final DEF byte for byte. ``make outline`` on the GDS of 14ceaab (FAIL) and of 7e83d7c (PASS), ``make outline-bad`` (the check failed on its bad input), ``make check-floorplan``, ``make check-floorplan-final`` and ``make check-floorplan-bad``, ``make own-checks`` (nine passed), ``make own-checks-bad`` (nine passed), the own checks on the files of 14ceaab, ``make hold-buffers`` and ``make hold-buffers-bad``, ``make power-sources`` (no change), ``make equivalence`` on the placed netlist (equivalent) and, on the final layout, ``signoff run signoff/idetx.toml --only slack,electrical,placement,routing --out build/signoff/partial`` (PASS in all four groups, 7 minutes, ``excerpts/partial_signoff_7e83d7c.txt``):

::

   PASS  placement    4 of 4 items passed, 36 s
   PASS  electrical   13 of 13 items passed, 166 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  routing      6 of 6 items passed, 426 s
   figures: die_area_um2=43673 core_area_um2=43560 cell_area_um2=10139 wire_length_um=6.2871e+05 period_ns=0.909 setup_slack_ns=0.060696 hold_slack_ns=0.01473

Not run: the rest of sign-off, among it DRC, LVS, the static drop, the clock checks and the run record, whose recorded cell area of 10,628 um² already lies 4.6% from this layout, as it did from 14ceaab. The hand-off views other than the abstract were not written again.
