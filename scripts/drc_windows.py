# DRC windows drawn by sign-off runs

import argparse
import glob
import multiprocessing
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc/ folder of window GDS files")
parser.add_argument("--side", type=float, required=True, help="die side in um")
parser.add_argument("--windows", type=int, default=21, help="windows along one side")
parser.add_argument("--missing", help="file to list the windows of the L that no run drew")
parser.add_argument("--jobs", type=int, default=4, help="window files read in parallel")
args = parser.parse_args()

pitch = args.side / args.windows
notch = args.side / 2


# Place a window file on its grid cell. A file holds the cells that reach into
# its window whole, and the wires and vias clipped about 0.6 um outside it, so
# every via above V0 lies within 1 um of the window, while any other cell of
# the grid leaves vias some 10 um away.
VIA_LAYERS = (21, 25, 35, 45, 55, 65)
MARGIN = 1.0
CELL_LAYER = 100


class PlacementError(Exception):
    pass


def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = db.Region()
    shapes.merged_semantics = False
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
    # Place a window with no via, at an end of a row, by its cells
    if shapes.count() == 0:
        index = layout.find_layer(CELL_LAYER, 0)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
    # Every row of the L is filled, so only a window in the notch is empty
    if shapes.count() == 0:
        return None
    # A window in the notch holds only the shapes at the notch's edges
    dbu = layout.dbu
    notch_reach = db.DBox(notch, notch, args.side, args.side).enlarged(MARGIN, MARGIN)
    if shapes.not_inside(db.Region(notch_reach.to_itype(dbu))).count() == 0:
        return None

    box = shapes.bbox()
    found = []
    for i in range(max(0, int(box.left * dbu // pitch)), min(args.windows - 1, int(box.right * dbu // pitch)) + 1):
        for j in range(max(0, int(box.bottom * dbu // pitch)), min(args.windows - 1, int(box.top * dbu // pitch)) + 1):
            reach = db.DBox(i * pitch, j * pitch, (i + 1) * pitch, (j + 1) * pitch).enlarged(MARGIN, MARGIN)
            if shapes.not_interacting(db.Region(reach.to_itype(dbu))).count() == 0:
                found.append((i, j))
    if len(found) != 1:
        raise PlacementError(f"{path}: {len(found)} grid cells within {MARGIN} um of all "
                             f"{shapes.count()} vias or cells, expected 1")
    return found[0]


# Place every window of every run
drawn = {}
pool = multiprocessing.Pool(args.jobs)
for run in args.runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: FAIL no window GDS in {run}/drc")
    try:
        places = pool.map(place, files)
    except PlacementError as error:
        sys.exit(f"drc_windows: FAIL {error}")
    cells = set(cell for cell in places if cell is not None)
    in_notch = places.count(None)
    if len(cells) + in_notch != len(files):
        sys.exit(f"drc_windows: FAIL {run}: {len(files) - in_notch} window files of the L on {len(cells)} grid cells")
    drawn[run] = cells
    print(f"drc_windows: {run}: {len(files)} windows, {len(cells)} with shapes of the L, {in_notch} in the notch")

# Count the windows that touch the L
in_l = {(i, j) for i in range(args.windows) for j in range(args.windows)
        if not (i * pitch >= notch and j * pitch >= notch)}
union = set().union(*drawn.values())
if union - in_l:
    sys.exit(f"drc_windows: FAIL grid cells {sorted(union - in_l)} hold shapes but lie in the notch")
missing = sorted(in_l - union)
print(f"drc_windows: {len(union)} different windows of the {len(in_l)} that touch the L, {len(missing)} not drawn")
if args.missing:
    with open(args.missing, "w") as output:
        for i, j in missing:
            output.write(f"{i} {j} {i * pitch:.3f} {j * pitch:.3f}\n")
    print(f"drc_windows: wrote {args.missing}")
