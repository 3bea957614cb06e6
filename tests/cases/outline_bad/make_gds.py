"""Write a small L layout with one shape past the die edge and two in the notch."""

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: make_gds.py OUTPUT.gds SIDE_UM")

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("idetx")
side = round(float(sys.argv[2]) / layout.dbu)
half = side // 2
nm = 4

# Mark the die and draw legal shapes: a rail one row in, a wire up to the notch's west edge
top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, side, side))
top.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, side, side))
top.shapes(layout.layer(19, 0)).insert(db.Box(0, 1080 - 36, side, 1080 + 36))
top.shapes(layout.layer(30, 0)).insert(db.Box(half - 72, 0, half, side))
top.shapes(layout.layer(40, 2)).insert(db.Text("tl_valid", db.Trans(db.Point(0, half))))

# Run an M5 strap 23 nm past the south edge, an M2 wire 77 nm into the notch,
# and a box on an unmapped layer over the whole notch
top.shapes(layout.layer(50, 0)).insert(db.Box(4000, -23 * nm, 4480, half))
top.shapes(layout.layer(20, 0)).insert(db.Box(half - 4000, half + 60 * nm, half + 77 * nm, half + 78 * nm))
top.shapes(layout.layer(26, 0)).insert(db.Box(half, half, side, side))

layout.write(sys.argv[1])
print(f"make_gds.py: wrote {sys.argv[1]}, a {sys.argv[2]} um L with 3 shapes outside it")
