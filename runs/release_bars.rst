Release bars
============

The release bars were run on the signed-off layout of commit f84656b, with the locked limits of commit 71528ac, which add the goal on ``die_area_um2`` (at most 43,673 um², the square of the frozen side S = 208.98 um). The command was ``signoff run signoff/idetx.toml -j 8 --release`` on the build of the clean checkout of f84656b, and it took 20 minutes.

::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=43673 core_area_um2=43673 ...
   SIGNOFF PASS idetx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict was SIGNOFF PASS. The report of this run was compared with that of the ordinary run of the same build, check by check and item by item. The two judged the same 29 checks with the same items and figures. The only new item is the goal ``die_area_um2``, which comes from the new limits and not from the release bars. On this design the release bars add the following, and none of them found anything:

* Nothing may be open. A row in ``signoff/pending`` would turn the verdict into SIGNOFF FAIL rather than SIGNOFF OPEN. The project has no such file.
* Faults marked for the release only would run. The configuration lists no fault, so the check is not applicable.
* The kit-specific extra rule decks of a release apply to IHP only, so ASAP7's DRC is the same as in an ordinary run (89 of the die's 441 windows).

There was nothing to fix. ``make signoff`` now passes ``--release`` to the sign-off command by default (``SIGNOFF_FLAGS``), so every later whole run is judged by the release bars. To write the run record anew, give ``SIGNOFF_FLAGS=--record``: the command refuses to record in a release run, which only compares.

The excerpt is in ``excerpts/release_f84656b.txt``.
