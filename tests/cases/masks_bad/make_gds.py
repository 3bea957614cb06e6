"""Copy a final GDS with one standard cell moved east by one site."""

import re
import sys
import time
from pathlib import Path

import klayout.db as db

SITE_UM = 0.054
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

if len(sys.argv) != 3:
    sys.exit("usage: make_gds.py START.gds OUTPUT.gds")
source, output = sys.argv[1:]
started = time.monotonic()

# Refuse to write over the start GDS, which other checks and releases read
if Path(output).exists() and Path(output).samefile(source):
    sys.exit(f"make_gds.py: the output {output} is the start GDS itself")

print(f"make_gds.py: reading {source}", flush=True)
layout = db.Layout()
layout.read(source)
tops = list(layout.top_cells())
if len(tops) != 1:
    sys.exit(f"make_gds.py: {source} holds {len(tops)} top cells, not one")
top = tops[0]

# Take the logic cell nearest the origin, so that every run moves the same one
candidates = [instance for instance in top.each_inst()
              if STANDARD_CELL.search(instance.cell.name) and not PHYSICAL_CELL.match(instance.cell.name)]
if not candidates:
    sys.exit(f"make_gds.py: no logic cell in the top cell of {source}")
instance = min(candidates, key=lambda item: (item.bbox().bottom, item.bbox().left, item.cell.name))
before = instance.dbbox()

# Move it by one site, in database units
step = round(SITE_UM / layout.dbu)
if abs(step * layout.dbu - SITE_UM) > 1e-9:
    sys.exit(f"make_gds.py: a site of {SITE_UM} um is not a whole number of database units ({layout.dbu} um)")
instance.transform(db.Trans(step, 0))
layout.write(output)
print(f"make_gds.py: moved {instance.cell.name} from ({before.left:.3f}, {before.bottom:.3f}) "
      f"to ({instance.dbbox().left:.3f}, {instance.dbbox().bottom:.3f}), wrote {output} "
      f"in {time.monotonic() - started:.0f} s")
