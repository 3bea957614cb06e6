#!/usr/bin/env python3
# Copy of the rectangle's views whose abstract lost one port and the M7 VDD shape on one feed point

import os
import re
import sys

if len(sys.argv) != 7:
    sys.exit("usage: damage_abstract.py VIEWS COPY DESIGN X Y PORT")
views, copy, design = sys.argv[1:4]
x, y = float(sys.argv[4]), float(sys.argv[5])
port = sys.argv[6]
os.makedirs(copy, exist_ok=True)

# Link every view but the abstract
for name in os.listdir(views):
    if name != f"{design}.lef":
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(copy, name))
text = open(os.path.join(views, f"{design}.lef")).read()

# Drop the port
pin = re.search(rf"^\s*PIN {re.escape(port)}$.*?^\s*END {re.escape(port)}\n", text, re.M | re.S)
if not pin:
    sys.exit(f"damage_abstract: no pin {port} in the abstract")
text = text[:pin.start()] + text[pin.end():]

# Drop the VDD rectangles on M7 that cover the point
pin = re.search(r"^\s*PIN VDD$(.*?)^\s*END VDD$", text, re.M | re.S)
if not pin:
    sys.exit("damage_abstract: no pin VDD in the abstract")
dropped = 0
layer = None
lines = []
for line in pin.group(1).splitlines(keepends=True):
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
    sys.exit(f"damage_abstract: no M7 VDD shape covers ({x:g}, {y:g})")
text = text[:pin.start(1)] + "".join(lines) + text[pin.end(1):]
open(os.path.join(copy, f"{design}.lef"), "w").write(text)
print(f"damage_abstract: {copy}, pin {port} and {dropped} M7 VDD shapes on ({x:g}, {y:g}) dropped from the abstract")
