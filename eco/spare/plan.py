#!/usr/bin/env python3
# Spare cell islands

import argparse
import collections
import csv
import re
import sys

MACRO_HALO_UM = 0.54


def log(message):
    print(f"spare-plan: {message}", flush=True)


def read_mix(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    blockages = [tuple(float(value) / units for value in box)
                 for box in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    components = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, blockages, cells


def unit_of(name):
    match = re.match(r"(u_[a-z]+)\.", name)
    return match.group(1) if match else None


def kind_of(master):
    for prefixes, kind in ((("SDF", "DFF"), "flop"), (("XOR", "XNOR"), "xor"), (("AO", "OA"), "ao"),
                           (("NAND",), "nand"), (("NOR",), "nor"), (("AND", "OR"), "and"),
                           (("INV",), "inv"), (("BUF", "HB"), "buf")):
        if master.startswith(prefixes):
            return kind
    return "other"


def inside(point, box, margin):
    x, y = point
    return box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-def", required=True, help="layout before the change that is counted by unit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    mix = read_mix(args.mix)
    sizes = read_macro_sizes(args.lef)
    die, blockages, cells = read_def(args.def_path)
    log(f"die {die[2]:.2f} x {die[3]:.2f} um, {len(blockages)} placement blockages, {len(cells)} cells")

    # Keep-outs: the notch and every register file with its halo
    keepouts = list(blockages)
    macros = 0
    for name, master, x, y, orient in cells:
        if master in sizes and master.startswith("fakeregfile"):
            width, height = sizes[master]
            keepouts.append((x - MACRO_HALO_UM, y - MACRO_HALO_UM, x + width + MACRO_HALO_UM, y + height + MACRO_HALO_UM))
            macros += 1
    log(f"{macros} register files kept clear with a {MACRO_HALO_UM} um halo")

    # Grid points on the pitch, offset by half a pitch from the core corner
    pitch = args.pitch
    islands = []
    row = 0
    y = die[1] + pitch / 2
    while y < die[3]:
        column = 0
        x = die[0] + pitch / 2
        while x < die[2]:
            point = (x, y)
            on_die = die[0] + args.margin <= x <= die[2] - args.margin and die[1] + args.margin <= y <= die[3] - args.margin
            if on_die and not any(inside(point, box, args.margin) for box in keepouts):
                islands.append({"island": f"r{row:02d}c{column:02d}", "x_um": x, "y_um": y})
            column += 1
            x += pitch
        row += 1
        y += pitch
    log(f"{len(islands)} islands on a {pitch:g} um pitch, {args.margin:g} um clear of edges and keep-outs")

    # Units near an island: every unit with a fifth or more of the named cells within half a pitch
    named = [(unit_of(name), x, y) for name, master, x, y, orient in cells if unit_of(name)]
    for island in islands:
        count = collections.Counter(unit for unit, x, y in named
                                    if abs(x - island["x_um"]) <= pitch / 2 and abs(y - island["y_um"]) <= pitch / 2)
        total = sum(count.values())
        near = sorted(unit for unit, cells_of_unit in count.items() if cells_of_unit >= 0.2 * total)
        island["unit"] = " ".join(near) if near else "none"

    # Cells of the change since the start layout by spare kind: registers by name,
    # other cells by the unit that holds most named cells within 5 um
    start_names = {name for name, *_ in read_def(args.start_def)[2]}
    change = collections.defaultdict(collections.Counter)
    for name, master, x, y, orient in cells:
        if name in start_names or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        unit = unit_of(name)
        if not unit:
            count = collections.Counter(other for other, other_x, other_y in named if abs(other_x - x) <= 5 and abs(other_y - y) <= 5)
            unit = count.most_common(1)[0][0] if count else "none"
        change[unit][kind_of(master)] += 1

    # Spares within reach of each unit against the change, kind by kind
    kinds = [row["kind"] for row in mix if row["kind"] != "tie"]
    supply = {row["kind"]: int(row["per_island"]) for row in mix}
    spares_per_island = sum(supply[kind] for kind in kinds)
    log(f"{spares_per_island} spares and {supply.get('tie', 0)} tie cell an island: "
        f"{spares_per_island * len(islands)} spares and {supply.get('tie', 0) * len(islands)} tie cells")
    units = collections.Counter(unit for island in islands for unit in island["unit"].split())
    log("unit        islands  spares  change  absorbed  " + "  ".join(f"{kind:>9}" for kind in kinds))
    for unit in sorted(set(units) | set(change)):
        need = change[unit]
        absorbed = sum(min(need[kind], supply[kind] * units[unit]) for kind in kinds)
        columns = "  ".join(f"{need[kind]:>4}/{supply[kind] * units[unit]:<4}" for kind in kinds)
        log(f"{unit:<11} {units[unit]:>7}  {spares_per_island * units[unit]:>6}  {sum(need.values()):>6}  {absorbed:>8}  {columns}")
    log("each kind column gives the cells of the change against the spares within reach")

    with open(args.output, "w", newline="") as handle:
        handle.write("# Spare islands of release 1.2. Written by eco/spare/plan.py from the routed 1.1 DEF;\n")
        handle.write("# run make spare-plan after the 1.1 layout changes.\n")
        writer = csv.DictWriter(handle, fieldnames=["island", "x_um", "y_um", "unit"], lineterminator="\n")
        writer.writeheader()
        for island in islands:
            writer.writerow({"island": island["island"], "x_um": f"{island['x_um']:.3f}", "y_um": f"{island['y_um']:.3f}", "unit": island["unit"]})
    log(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
