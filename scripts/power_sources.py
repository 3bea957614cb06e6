#!/usr/bin/env python3
# Supply feed points for sign-off

import re
import sys
from pathlib import Path

PITCH_UM = 40.0
RAIL_OFFSET_UM = 20.0
LAYER = "M7"
BEGIN = "# Supply feed points on the M7 straps"
END = "# End of the supply feed points"


def read_straps(def_path):
    """Return the DEF units and, for VDD and VSS, the vertical M7 straps as (x, y_low, y_high)."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        pattern = rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        for x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            straps.setdefault(net, []).append((int(x1), low, high))
    return units, die, straps


def feed_points(units, die, straps, net, x_start, y_start):
    """Points of a 40 um grid from (x_start, y_start), each moved onto the nearest strap of the net that spans it."""
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    points = []
    y = y_start
    while y < height:
        x = x_start
        while x < width:
            spanning = [strap for strap in straps[net] if strap[1] <= y * units <= strap[2]]
            if spanning:
                nearest = min(spanning, key=lambda strap: abs(strap[0] - x * units))
                if abs(nearest[0] - x * units) <= PITCH_UM / 4 * units:
                    points.append((nearest[0] / units, y))
            x += PITCH_UM
        y += PITCH_UM
    return points


def toml_points(points):
    return "[" + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points) + "]"


def lattice_start(text):
    x, y = (float(value) for value in text.split(","))
    return x, y


def main():
    arguments = sys.argv[1:]
    # The lattice of 1.x unless given: VDD from (40, 20) um and VSS from (20, 40) um
    vdd_start = (PITCH_UM, PITCH_UM - RAIL_OFFSET_UM)
    vss_start = (PITCH_UM - RAIL_OFFSET_UM, PITCH_UM)
    inside = 0.0
    target = "power-sources"
    while len(arguments) > 2 and arguments[0].startswith("--"):
        option, value = arguments[0], arguments[1]
        if option == "--vdd":
            vdd_start = lattice_start(value)
        elif option == "--vss":
            vss_start = lattice_start(value)
        elif option == "--inside":
            inside = float(value)
        elif option == "--target":
            target = value
        else:
            sys.exit(f"power_sources: unknown option {option}")
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit("usage: power_sources.py [--vdd X,Y] [--vss X,Y] [--inside UM] [--target NAME] FINAL.def SIGNOFF.toml")
    def_path, toml_path = arguments
    units, die, straps = read_straps(def_path)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"power_sources: no {LAYER} straps of {net} in {def_path}")
    vdd = feed_points(units, die, straps, "VDD", *vdd_start)
    vss = feed_points(units, die, straps, "VSS", *vss_start)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    for net, points in (("VDD", vdd), ("VSS", vss)):
        for x, y in points:
            if min(x, y, width - x, height - y) < inside:
                sys.exit(f"power_sources: {net} feed point ({x:.3f}, {y:.3f}) lies within {inside:g} um of the die edge")
    print(f"power_sources: {len(vdd)} VDD and {len(vss)} VSS feed points on {LAYER}")

    if (vdd_start, vss_start) == ((PITCH_UM, PITCH_UM - RAIL_OFFSET_UM), (PITCH_UM - RAIL_OFFSET_UM, PITCH_UM)):
        lattice = [f"{BEGIN}, {PITCH_UM:g} um apart for each rail and",
                   f"# {RAIL_OFFSET_UM:g} um between the rails. Written by scripts/power_sources.py from"]
    else:
        lattice = [f"{BEGIN}, {PITCH_UM:g} um apart for each rail, VDD from",
                   f"# ({vdd_start[0]:g}, {vdd_start[1]:g}) um and VSS from ({vss_start[0]:g}, {vss_start[1]:g}) um."
                   " Written by scripts/power_sources.py from"]
    section = "\n".join(lattice + [
        f"# {def_path}; run make {target} after the grid changes.",
        "[power]",
        f"sources.VDD = {toml_points(vdd)}",
        f"sources.VSS = {toml_points(vss)}",
        END,
    ])
    toml = Path(toml_path).read_text()
    if BEGIN in toml:
        toml = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END), lambda match: section, toml, flags=re.S)
    else:
        toml = toml.rstrip("\n") + "\n\n" + section + "\n"
    Path(toml_path).write_text(toml)
    print(f"power_sources: wrote the [power] sources of {toml_path}")


if __name__ == "__main__":
    main()
