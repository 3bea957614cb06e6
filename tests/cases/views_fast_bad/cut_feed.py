#!/usr/bin/env python3
# Copy of the grade's views whose abstract lost the M7 VDD shape on one feed point

import os
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: cut_feed.py VIEWS COPY DESIGN X Y")
views, copy, design = sys.argv[1:4]
x, y = float(sys.argv[4]), float(sys.argv[5])
os.makedirs(copy, exist_ok=True)

# Link every view but the abstract
for name in os.listdir(views):
    if name != f"{design}.lef":
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(copy, name))

# Drop the VDD rectangles on M7 that cover the point
text = open(os.path.join(views, f"{design}.lef")).read()
pin = re.search(r"^\s*PIN VDD$(.*?)^\s*END VDD$", text, re.M | re.S)
if not pin:
    sys.exit("cut_feed: no pin VDD in the abstract")
body = pin.group(1)
dropped = 0
layer = None
lines = []
for line in body.splitlines(keepends=True):
    words = line.replace(";", " ").split()
    if words and words[0] == "LAYER":
        layer = words[1]
    if layer == "M7" and words and words[0] == "RECT":
        x0, y0, x1, y1 = map(float, words[1:5])
        if x0 <= x <= x1 and y0 <= y <= y1:
            dropped += 1
            continue
    lines.append(line)
if dropped == 0:
    sys.exit(f"cut_feed: no M7 VDD shape covers ({x:g}, {y:g})")
text = text[:pin.start(1)] + "".join(lines) + text[pin.end(1):]
open(os.path.join(copy, f"{design}.lef"), "w").write(text)
print(f"cut_feed: {copy}, {dropped} M7 VDD shapes on ({x:g}, {y:g}) dropped from the abstract")
