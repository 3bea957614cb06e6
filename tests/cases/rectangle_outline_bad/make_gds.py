"""Write a small rectangular layout with three shapes past its edges."""

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: make_gds.py OUTPUT.gds WIDTH_UM HEIGHT_UM")

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("idetx")
width = round(float(sys.argv[2]) / layout.dbu)
height = round(float(sys.argv[3]) / layout.dbu)
nm = 4

# Mark the die and draw legal shapes: a rail one row in, a strap and a wire in the
# north-east quarter, where the L has its notch, and a pin label on the east edge
top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, width, height))
top.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, width, height))
top.shapes(layout.layer(19, 0)).insert(db.Box(0, 1080 - 36, width, 1080 + 36))
top.shapes(layout.layer(50, 0)).insert(db.Box(width - 4000, 0, width - 3520, height))
top.shapes(layout.layer(20, 0)).insert(db.Box(width // 2, height - 4000, width, height - 3928))
top.shapes(layout.layer(40, 2)).insert(db.Text("cph_valid", db.Trans(db.Point(width, height // 2))))

# Run an M5 strap 23 nm past the north edge, an M2 wire 77 nm past the east edge,
# and a pin label 1 um west of the west edge
top.shapes(layout.layer(50, 0)).insert(db.Box(4000, 0, 4480, height + 23 * nm))
top.shapes(layout.layer(20, 0)).insert(db.Box(width // 2, 8000, width + 77 * nm, 8072))
top.shapes(layout.layer(40, 2)).insert(db.Text("tl_valid", db.Trans(db.Point(-1000 * nm, height // 2))))

layout.write(sys.argv[1])
print(f"make_gds.py: wrote {sys.argv[1]}, a {sys.argv[2]} x {sys.argv[3]} um rectangle with 3 shapes outside it")
