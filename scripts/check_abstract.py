#!/usr/bin/env python3
# Abstract check: outline, open notch and pin edges

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: check_abstract.py BLOCK.lef")
lef_path = sys.argv[1]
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


# Outline: a square whose northeast quarter is the notch
width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
side = width
notch = side / 2
report("size", width == height, f"{width} x {height} um, notch from ({notch}, {notch})")

# Obstructions: the L on every layer and nothing in the notch
obstructions = {}
obs_start = text.find("\n  OBS")
obs_body = text[obs_start:text.index("\nEND ", obs_start)] if obs_start >= 0 else ""
for layer, *box in rects(obs_body):
    obstructions.setdefault(layer, []).append(box)
l_boxes = [(0, 0, side, notch), (0, notch, notch, side)]
l_area = 0.75 * side * side
open_area = (notch, notch, side, side)
uncovered = []
intruding = []
outside = []
for layer, boxes in obstructions.items():
    clipped = [(max(b[0], 0), max(b[1], 0), min(b[2], side), min(b[3], side)) for b in boxes]
    inside_l = union_area(clipped) + l_area - union_area(clipped + l_boxes)
    if inside_l < l_area - 1e-6:
        uncovered.append(layer)
    for b in boxes:
        if b[2] > open_area[0] + 1e-6 and b[3] > open_area[1] + 1e-6:
            intruding.append(f"{layer} {b}")
        if min(b) < -1e-6 or max(b) > side + 1e-6:
            outside.append(f"{layer} {b}")
count = sum(len(boxes) for boxes in obstructions.values())
report("obs-l", obstructions and not uncovered, f"{count} rectangles on {len(obstructions)} layers; L not covered on: {uncovered}")
report("obs-notch", not intruding, f"obstructions inside the notch: {intruding[:4]}")
report("obs-die", not outside, f"obstructions beyond the die: {outside[:4]}")

# Pins by interface: edge and layer
expected = [
    (r"tl_", "west", "M4"),
    (r"cph_data\[(25[6-9]|2[6-9]\d|[34]\d\d|50\d|51[01])\]$", "north-facing", "M5"),
    (r"cph_", "east-facing", "M4"),
    (r"(fc_|ring_|scan_|clk$|rst_n$|test_mode$)", "south", "M5"),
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
        "north-facing": y1 == notch and x0 >= notch,
        "east-facing": x1 == notch and y0 >= notch,
        "south": y0 == 0,
        None: False,
    }[edge]
    if on_edge and layers == {layer}:
        counts[edge] += 1
    else:
        wrong.append(f"{name} ({edge}, {sorted(layers)})")
report("pins", not wrong, f"{pins} signal pins: " + ", ".join(f"{e} {n}" for e, n in counts.items())
       + f"; misplaced: {wrong[:4]}")

sys.exit(1 if failures else 0)
