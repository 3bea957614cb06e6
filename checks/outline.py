"""Shapes outside the L outline of a GDS."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

from gds_layers import layer_names

# Marker layers that outline the die and the cells, not drawn shapes
MARKERS = ("BOUNDARY", "DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--side", type=float, required=True, help="side S of the square die in um")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    arguments = parser.parse_args()

    if not Path(arguments.gds).is_file():
        print(f"FAIL outline: no GDS at {arguments.gds}")
        return 1
    try:
        names = layer_names(arguments.lyt)
        print(f"outline: reading {arguments.gds}", flush=True)
        layout = db.Layout()
        layout.read(arguments.gds)
    except Exception as error:
        print(f"FAIL outline: {error}")
        return 1
    tops = sorted(layout.top_cells(), key=lambda cell: -cell.child_cells())
    if not tops:
        print(f"FAIL outline: {arguments.gds} holds no cell")
        return 1
    top = tops[0]

    # Outline in database units: the die and its northeast quarter
    side = round(arguments.side / layout.dbu)
    half = side // 2
    if 2 * half != side:
        print(f"FAIL outline: S = {arguments.side} um is not an even number of database units ({layout.dbu} um)")
        return 1
    die = db.Box(0, 0, side, side)
    notch = db.Box(half, half, side, side)
    l_region = db.Region(die) - db.Region(notch)
    print(f"outline: top cell {top.name}, die {arguments.side} x {arguments.side} um, "
          f"notch from ({half * layout.dbu:.3f}, {half * layout.dbu:.3f}) um, unit {layout.dbu * 1000:g} nm")

    # Die outline marker, where the layout has one, must match S
    markers = {key for key, name in names.items() if name in MARKERS}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if names.get((info.layer, info.datatype)) == "DIEAREA":
            marker = db.Region(top.begin_shapes_rec(index)).bbox()
            if not marker.empty() and marker != die:
                print(f"FAIL outline: die marker {marker} differs from the {arguments.side} um square")
                return 1

    # Search windows: the notch and four bands around the die
    far = 10 * side
    windows = [
        notch,
        db.Box(-far, -far, side + far, 0),
        db.Box(-far, side, side + far, side + far),
        db.Box(-far, -far, 0, side + far),
        db.Box(side, -far, side + far, side + far),
    ]

    # Take every shape of each layer that meets a window, and keep the part outside the L
    faults = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in markers:
            continue
        seen = set()
        beyond = []
        inside = []
        count = 0
        for window in windows:
            shapes = top.begin_shapes_rec_overlapping(index, window)
            while not shapes.at_end():
                shape = shapes.shape()
                transform = shapes.trans()
                identity = (shape.to_s(), str(transform))
                shapes.next()
                if identity in seen:
                    continue
                seen.add(identity)
                if shape.is_text():
                    point = transform * shape.text.trans.disp.to_p()
                    if point.x < 0 or point.x > side or point.y < 0 or point.y > side:
                        beyond.append(max(-point.x, point.x - side, -point.y, point.y - side))
                        count += 1
                    elif point.x > half and point.y > half:
                        inside.append(min(point.x - half, point.y - half))
                        count += 1
                    continue
                if not (shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon()):
                    continue
                part = db.Region(shape.polygon.transformed(transform)) - l_region
                if part.is_empty():
                    continue
                count += 1
                out_of_die = part - db.Region(die)
                if not out_of_die.is_empty():
                    edge = out_of_die.bbox()
                    beyond.append(max(-edge.left, edge.right - side, -edge.bottom, edge.top - side))
                in_notch = part & db.Region(notch)
                if not in_notch.is_empty():
                    edge = in_notch.bbox()
                    inside.append(min(edge.right - half, edge.top - half))
        if count:
            faults.append((key, names.get(key, ""), count, beyond, inside))

    # Report each layer with shapes outside the L
    nm = layout.dbu * 1000
    print(f"{'layer':8} {'gds':>7} {'shapes':>7} {'beyond die':>11} {'depth nm':>9} {'in notch':>9} {'depth nm':>9}")
    for key, name, count, beyond, inside in sorted(faults):
        print(f"{name or '-':8} {key[0]:>3}/{key[1]:<3} {count:7d} {len(beyond):11d} {max(beyond, default=0) * nm:9.2f} "
              f"{len(inside):9d} {max(inside, default=0) * nm:9.2f}")
    if faults:
        shapes = sum(fault[2] for fault in faults)
        worst = max(faults, key=lambda fault: max(fault[3] + fault[4]))
        print(f"FAIL outline: {shapes} shapes on {len(faults)} layers outside the L, deepest on "
              f"{worst[1] or '-'} {worst[0][0]}/{worst[0][1]} at {max(worst[3] + worst[4]) * nm:.2f} nm")
        return 1
    print(f"PASS outline: no shape on {len(layout.layer_indexes())} layers lies outside the die or inside the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
