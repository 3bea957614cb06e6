#!/usr/bin/env python3
# Abstract check: outline, open notch and pin edges

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--width", type=float, help="width of a rectangular outline in um; without it the outline is the L")
parser.add_argument("--height", type=float, help="height of the rectangle in um")
args = parser.parse_args()
if (args.width is None) != (args.height is None):
    parser.error("--width and --height go together")
lef_path = args.lef
text = open(lef_path).read()

failures = 0


def report(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<10} {detail}")
    if not ok:
        failures += 1


def rects(body):
    """(layer, x0, y0, x1, y1) for every RECT of a PORT or OBS body."""
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            yield (layer, *map(float, match.groups()))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


# Outline: a square whose northeast quarter is the notch, or the rectangle's slot
width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
rectangle = args.width is not None
if rectangle:
    report("size", abs(width - args.width) < 5e-4 and abs(height - args.height) < 5e-4,
           f"{width} x {height} um, slot {args.width} x {args.height} um, no notch")
    x_edge, y_edge = width, height
else:
    side = width
    notch = side / 2
    report("size", width == height, f"{width} x {height} um, notch from ({notch}, {notch})")
    x_edge = y_edge = side

# Obstructions: the L or the rectangle on every layer, and nothing in the notch
obstructions = {}
obs_start = text.find("\n  OBS")
obs_body = text[obs_start:text.index("\nEND ", obs_start)] if obs_start >= 0 else ""
for layer, *box in rects(obs_body):
    obstructions.setdefault(layer, []).append(box)
if rectangle:
    outline_boxes = [(0, 0, x_edge, y_edge)]
    outline_area = x_edge * y_edge
else:
    outline_boxes = [(0, 0, side, notch), (0, notch, notch, side)]
    outline_area = 0.75 * side * side
    open_area = (notch, notch, side, side)
uncovered = []
intruding = []
outside = []
for layer, boxes in obstructions.items():
    clipped = [(max(b[0], 0), max(b[1], 0), min(b[2], x_edge), min(b[3], y_edge)) for b in boxes]
    inside = union_area(clipped) + outline_area - union_area(clipped + outline_boxes)
    if inside < outline_area - 1e-6:
        uncovered.append(layer)
    for b in boxes:
        if not rectangle and b[2] > open_area[0] + 1e-6 and b[3] > open_area[1] + 1e-6:
            intruding.append(f"{layer} {b}")
        if min(b) < -1e-6 or b[2] > x_edge + 1e-6 or b[3] > y_edge + 1e-6:
            outside.append(f"{layer} {b}")
count = sum(len(boxes) for boxes in obstructions.values())
if rectangle:
    report("obs-rect", obstructions and not uncovered,
           f"{count} rectangles on {len(obstructions)} layers; rectangle not covered on: {uncovered}")
else:
    report("obs-l", obstructions and not uncovered, f"{count} rectangles on {len(obstructions)} layers; L not covered on: {uncovered}")
    report("obs-notch", not intruding, f"obstructions inside the notch: {intruding[:4]}")
report("obs-die", not outside, f"obstructions beyond the die: {outside[:4]}")

# Pins by interface: edge and layer
south_pins = r"(fc_|ring_|scan_|clk$|rst_n$|test_mode$)"
if rectangle:
    expected = [(r"tl_", "west", "M4"), (r"cph_", "east", "M4"), (south_pins, "south", "M5")]
else:
    expected = [
        (r"tl_", "west", "M4"),
        (r"cph_data\[(25[6-9]|2[6-9]\d|[34]\d\d|50\d|51[01])\]$", "north-facing", "M5"),
        (r"cph_", "east-facing", "M4"),
        (south_pins, "south", "M5"),
    ]
counts = {edge: 0 for _, edge, _ in expected}
wrong = []
pins = 0
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    pins += 1
    shapes = list(rects(body))
    x0 = min(s[1] for s in shapes)
    y0 = min(s[2] for s in shapes)
    x1 = max(s[3] for s in shapes)
    y1 = max(s[4] for s in shapes)
    layers = {s[0] for s in shapes}
    edge, layer = next(((e, l) for pattern, e, l in expected if re.match(pattern, name)), (None, None))
    on_edge = {
        "west": x0 == 0,
        "north-facing": not rectangle and y1 == notch and x0 >= notch,
        "east-facing": not rectangle and x1 == notch and y0 >= notch,
        "east": abs(x1 - x_edge) < 5e-4,
        "south": y0 == 0,
        None: False,
    }[edge]
    if on_edge and layers == {layer}:
        counts[edge] += 1
    else:
        wrong.append(f"{name} ({edge}, {sorted(layers)})")
# The rectangle's check also fails an edge without pins, so that an abstract without them cannot pass
empty = [edge for edge, number in counts.items() if number == 0] if rectangle else []
report("pins", not wrong and not empty, f"{pins} signal pins: " + ", ".join(f"{e} {n}" for e, n in counts.items())
       + f"; misplaced: {wrong[:4]}" + (f"; no pins on the {' and '.join(empty)} edge" if empty else ""))

sys.exit(1 if failures else 0)
