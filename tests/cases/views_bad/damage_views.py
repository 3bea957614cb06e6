#!/usr/bin/env python3
# Damaged copy of the hand-off views

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: damage_views.py VIEWS COPY DESIGN")
views, copy, design = sys.argv[1:]
os.makedirs(copy, exist_ok=True)

# Link every view that stays whole
for name in os.listdir(views):
    if name not in (f"{design}.lef", f"{design}_func.sdc"):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(copy, name))

# Rename the tl_valid pin of the abstract
text = open(os.path.join(views, f"{design}.lef")).read()
text, count = re.subn(r"^(\s*(?:PIN|END)) tl_valid$", r"\1 tl_valid_n", text, flags=re.M)
if count != 2:
    sys.exit(f"damage_views: found {count} PIN and END lines of tl_valid, expected 2")
open(os.path.join(copy, f"{design}.lef"), "w").write(text)

# Name a port that does not exist in the functional constraints
text = open(os.path.join(views, f"{design}_func.sdc")).read()
text += "set_input_delay 410 -clock [get_clocks {clk}] -max [get_ports {tl_vald}]\n"
open(os.path.join(copy, f"{design}_func.sdc"), "w").write(text)
print(f"damage_views: {copy}, tl_valid renamed in the abstract, tl_vald named in the functional constraints")
