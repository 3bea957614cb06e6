#!/usr/bin/env python3
"""Verdict of one target from the lines of the floorplan check."""

import re
import sys
from pathlib import Path

if len(sys.argv) < 4:
    sys.exit("usage: floorplan_lines.py TARGET LOG CHECK...")
target, log, checks = sys.argv[1], sys.argv[2], sys.argv[3:]

try:
    lines = Path(log).read_text(errors="replace").splitlines()
except OSError as error:
    print(f"FAIL {target}: {error}")
    sys.exit(1)

# The check must have run to its last line
if not any(re.fullmatch(r"PASS|FAIL \(\d+ checks?\)", line) for line in lines):
    print("\n".join(lines[-5:]))
    print(f"FAIL {target}: the floorplan check stopped before its verdict ({log})")
    sys.exit(1)

failures = 0
details = []
for check in checks:
    found = [line for line in lines if re.match(rf"(PASS|FAIL) +{re.escape(check)} ", line)]
    if len(found) != 1:
        print(f"FAIL {target}: {len(found)} lines for {check} in {log}")
        failures += 1
        continue
    line = found[0]
    print(line)
    verdict, detail = line.split(None, 2)[0], line.split(None, 2)[2]
    details.append(detail.split(";")[0].strip())
    if verdict != "PASS":
        failures += 1

    # Every interface must have pins on its edge, or an empty DEF would pass.
    # The L has the notch's two inner edges, the rectangle the east edge.
    if check == "pins":
        counts = dict((edge, int(count)) for edge, count in re.findall(r"([\w-]+) (\d+)", detail.split(";")[0]))
        edges = ("west", "east", "south") if "east" in counts else ("west", "east-facing", "north-facing", "south")
        empty = [edge for edge in edges if counts.get(edge, 0) == 0]
        if empty:
            names = ", ".join(empty[:-1]) + " and " + empty[-1] if len(empty) > 1 else empty[0]
            print(f"FAIL {target}: no pins on the {names} edge{'s' if len(empty) > 1 else ''}")
            failures += 1

print(f"{'FAIL' if failures else 'PASS'} {target}: {'; '.join(details)}")
sys.exit(1 if failures else 0)
