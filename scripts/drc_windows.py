# DRC windows drawn by sign-off runs

import argparse
import glob
import itertools
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc/ folder of window GDS files")
parser.add_argument("--side", type=float, required=True, help="die side in um")
parser.add_argument("--windows", type=int, default=21, help="windows along one side")
args = parser.parse_args()

pitch = args.side / args.windows
notch = args.side / 2

# Locate each window by the centre of its drawn cell shapes
drawn = {}
for run in args.runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {run}/drc")
    cells = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = top.dbbox_per_layer(layout.find_layer(1, 0)) if layout.find_layer(1, 0) is not None else db.DBox()
        if box.empty():
            sys.exit(f"drc_windows: {path} has no shape on layer 1/0 to place it by")
        centre = box.center()
        cells.add((int(centre.x // pitch), int(centre.y // pitch)))
    drawn[run] = cells
    print(f"drc_windows: {run}: {len(files)} window files, {len(cells)} windows")

# Count the windows that touch the L
in_l = sum(1 for i in range(args.windows) for j in range(args.windows)
           if not (i * pitch >= notch and j * pitch >= notch))
for first, second in itertools.combinations(args.runs, 2):
    print(f"drc_windows: {first} and {second} share {len(drawn[first] & drawn[second])}")
union = set().union(*drawn.values())
print(f"drc_windows: {len(union)} different windows of the {in_l} that touch the L")
