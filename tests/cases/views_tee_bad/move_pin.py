#!/usr/bin/env python3
# Copy of the views with one pin of the abstract moved

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: move_pin.py VIEWS COPY DESIGN")
views, copy, design = sys.argv[1:]
os.makedirs(copy, exist_ok=True)

# Link every view but the abstract
for name in os.listdir(views):
    if name != f"{design}.lef":
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(copy, name))

# Move tl_valid 0.864 um north along the west edge, on the same layer
text = open(os.path.join(views, f"{design}.lef")).read()
pin = re.search(r"^\s*PIN tl_valid$(.*?)^\s*END tl_valid$", text, re.M | re.S)
if not pin:
    sys.exit("move_pin: no pin tl_valid in the abstract")


def north(match):
    x0, y0, x1, y1 = match.group(2), float(match.group(3)), match.group(4), float(match.group(5))
    return f"{match.group(1)}{x0} {y0 + 0.864:.3f} {x1} {y1 + 0.864:.3f} ;"


body, count = re.subn(r"(RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", north, pin.group(1))
if count != 1:
    sys.exit(f"move_pin: tl_valid has {count} shapes, expected 1")
text = text[:pin.start(1)] + body + text[pin.end(1):]
open(os.path.join(copy, f"{design}.lef"), "w").write(text)
print(f"move_pin: {copy}, tl_valid moved 0.864 um north in the abstract")
