"""Shapes outside the L or rectangular outline of a GDS."""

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
    parser.add_argument("--side", type=float, help="side S of the square die of the L in um")
    parser.add_argument("--width", type=float, help="width of a rectangular die in um, with --height")
    parser.add_argument("--height", type=float, help="height of the rectangular die in um")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    arguments = parser.parse_args()
    rectangle = arguments.width is not None or arguments.height is not None
    if rectangle == (arguments.side is not None) or (arguments.width is None) != (arguments.height is None):
        print("FAIL outline: give either --side, or --width and --height")
        return 1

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

    # Outline in database units: the die and its northeast quarter, or the rectangle alone
    if rectangle:
        width = round(arguments.width / layout.dbu)
        height = round(arguments.height / layout.dbu)
        if abs(width * layout.dbu - arguments.width) > 1e-6 or abs(height * layout.dbu - arguments.height) > 1e-6:
            print(f"FAIL outline: {arguments.width} x {arguments.height} um is not a whole number of database units "
                  f"({layout.dbu} um)")
            return 1
        die = db.Box(0, 0, width, height)
        notch = None
        region = db.Region(die)
        outline_name = "rectangle"
        print(f"outline: top cell {top.name}, die {arguments.width} x {arguments.height} um, no notch, "
              f"unit {layout.dbu * 1000:g} nm")
    else:
        side = round(arguments.side / layout.dbu)
        half = side // 2
        if 2 * half != side:
            print(f"FAIL outline: S = {arguments.side} um is not an even number of database units ({layout.dbu} um)")
            return 1
        width = height = side
        die = db.Box(0, 0, side, side)
        notch = db.Box(half, half, side, side)
        region = db.Region(die) - db.Region(notch)
        outline_name = "L"
        print(f"outline: top cell {top.name}, die {arguments.side} x {arguments.side} um, "
              f"notch from ({half * layout.dbu:.3f}, {half * layout.dbu:.3f}) um, unit {layout.dbu * 1000:g} nm")

    # Die outline marker, where the layout has one, must match the die
    markers = {key for key, name in names.items() if name in MARKERS}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if names.get((info.layer, info.datatype)) == "DIEAREA":
            marker = db.Region(top.begin_shapes_rec(index)).bbox()
            if not marker.empty() and marker != die:
                size = f"{arguments.width} x {arguments.height} um rectangle" if rectangle else f"{arguments.side} um square"
                print(f"FAIL outline: die marker {marker} differs from the {size}")
                return 1

    # Search windows: the notch and four bands around the die
    far = 10 * max(width, height)
    windows = [notch] if notch is not None else []
    windows += [
        db.Box(-far, -far, width + far, 0),
        db.Box(-far, height, width + far, height + far),
        db.Box(-far, -far, 0, height + far),
        db.Box(width, -far, width + far, height + far),
    ]

    # Take every shape of each layer that meets a window, and keep the part outside the outline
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
                    if point.x < 0 or point.x > width or point.y < 0 or point.y > height:
                        beyond.append(max(-point.x, point.x - width, -point.y, point.y - height))
                        count += 1
                    elif notch is not None and point.x > half and point.y > half:
                        inside.append(min(point.x - half, point.y - half))
                        count += 1
                    continue
                if not (shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon()):
                    continue
                part = db.Region(shape.polygon.transformed(transform)) - region
                if part.is_empty():
                    continue
                count += 1
                out_of_die = part - db.Region(die)
                if not out_of_die.is_empty():
                    edge = out_of_die.bbox()
                    beyond.append(max(-edge.left, edge.right - width, -edge.bottom, edge.top - height))
                in_notch = part & db.Region(notch) if notch is not None else db.Region()
                if not in_notch.is_empty():
                    edge = in_notch.bbox()
                    inside.append(min(edge.right - half, edge.top - half))
        if count:
            faults.append((key, names.get(key, ""), count, beyond, inside))

    # Report each layer with shapes outside the outline
    nm = layout.dbu * 1000
    notch_columns = f" {'in notch':>9} {'depth nm':>9}" if notch is not None else ""
    print(f"{'layer':8} {'gds':>7} {'shapes':>7} {'beyond die':>11} {'depth nm':>9}{notch_columns}")
    for key, name, count, beyond, inside in sorted(faults):
        notch_columns = f" {len(inside):9d} {max(inside, default=0) * nm:9.2f}" if notch is not None else ""
        print(f"{name or '-':8} {key[0]:>3}/{key[1]:<3} {count:7d} {len(beyond):11d} {max(beyond, default=0) * nm:9.2f}"
              f"{notch_columns}")
    if faults:
        shapes = sum(fault[2] for fault in faults)
        worst = max(faults, key=lambda fault: max(fault[3] + fault[4]))
        print(f"FAIL outline: {shapes} shapes on {len(faults)} layers outside the {outline_name}, deepest on "
              f"{worst[1] or '-'} {worst[0][0]}/{worst[0][1]} at {max(worst[3] + worst[4]) * nm:.2f} nm")
        return 1
    where = "outside the die" if rectangle else "outside the die or inside the notch"
    print(f"PASS outline: no shape on {len(layout.layer_indexes())} layers lies {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
