#!/usr/bin/env python3
# Picture of the routed layout (generates doc/layout.png)

import argparse
import csv
import re
import sys

from def_reader import LayoutError, read_def, read_lefs
from drawing import Canvas

# Colours of the cells by top-level unit, then the cells that the flow added at the top
UNITS = [
    ("u_classify", 0x4E79A7),
    ("u_framer", 0xF28E2B),
    ("u_arbiter", 0xE15759),
    ("u_payload", 0x76B7B2),
    ("u_hdrq", 0x59A14F),
    ("u_counters", 0xEDC948),
    ("u_ring", 0xB07AA1),
]
CLOCK_TREE = ("clock tree", 0xFF9DA7, r"^(clkbuf_|clkload|macro_clock_buffer)")
HOLD = ("hold buffers", 0x9C755F, r"^hold")
TOP = ("top level and repair", 0xA0A0A0, r"")

# Pin colours by interface
INTERFACES = [
    ("tl_*", 0x0B3C8C, r"^tl_"),
    ("cph_*", 0xB2182B, r"^cph_"),
    ("fc_*", 0x1B7837, r"^fc_"),
    ("ring_*", 0x762A83, r"^ring_"),
    ("clocks, resets, scan", 0x000000, r""),
]

SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")


def unit_of(name):
    head = name.split(".", 1)[0]
    for unit, _ in UNITS:
        if head == unit:
            return unit
    for label, _, pattern in (CLOCK_TREE, HOLD):
        if re.search(pattern, name):
            return label
    return TOP[0]


def interface_of(name):
    for label, _, pattern in INTERFACES:
        if re.search(pattern, name):
            return label
    return INTERFACES[-1][0]


def macro_label(name):
    """Short label of a register file instance, such as 'bank NC 3' or 'HQ CPL 0'."""
    bank = re.search(r"u_bank_(p|nc)_(\d+)", name)
    if bank:
        return f"bank {bank.group(1).upper()} {bank.group(2)}"
    header = re.search(r"u_hdr_(p|np|cpl)_(\d+)", name)
    if header:
        return f"HQ {header.group(1).upper()} {header.group(2)}"
    return name.split(".")[-2] if "." in name else name


def main():
    parser = argparse.ArgumentParser(description="Draw the routed layout: the L, macros, cells by unit and pins.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--commit", required=True, help="commit of the layout, for the caption")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    parser.add_argument("--start", help="DEF of the layout that an ECO started from; cells not in it are marked")
    parser.add_argument("--used", help="list of used spares of a metal-only change; they and their nets are marked")
    arguments = parser.parse_args()

    # Read the used spares and the nets that they join, tie nets left out
    used = {}
    used_nets = set()
    if arguments.used:
        with open(arguments.used) as handle:
            for row in csv.DictReader(line for line in handle if line.strip() and not line.startswith("#")):
                used[row["instance"]] = row["kind"]
                for pin_net in row["connections"].split():
                    net = pin_net.split("=", 1)[1]
                    if not net.endswith("_tie_net"):
                        used_nets.add(net)
        print(f"layout-picture: {len(used)} used spares on {len(used_nets)} nets")

    try:
        library = read_lefs(arguments.lef)
        print(f"layout-picture: reading {arguments.layout}")
        design = read_def(arguments.layout, keep=lambda name, master: not master.startswith(SKIPPED_MASTERS),
                          wires=bool(used), wire_nets=used_nets or None)
        start_names = None
        if arguments.start:
            print(f"layout-picture: reading {arguments.start}")
            start = read_def(arguments.start, keep=lambda name, master: not master.startswith(SKIPPED_MASTERS))
            start_names = {name for name, *_ in start.components}
            start_masters = {name: master for name, master, *_ in start.components}
    except LayoutError as error:
        print(f"layout-picture: FAIL {error}", file=sys.stderr)
        return 1

    dbu = design.dbu
    x0, y0, x1, y1 = (value / dbu for value in design.die)
    side = x1 - x0
    notches = [box for kind, box in design.blockages if kind == "PLACEMENT" and box[2] == design.die[2]
               and box[3] == design.die[3]]
    # A die without any blockage is the rectangle of release 3.0, whose east edge
    # abuts the cipher partition
    rectangle = not notches and not design.blockages
    if not notches and not rectangle:
        print("layout-picture: FAIL no placement blockage at the die's northeast corner", file=sys.stderr)
        return 1
    notch_x, notch_y = (x1, y1) if rectangle else (notches[0][0] / dbu, notches[0][1] / dbu)

    canvas = Canvas()
    core = canvas.layer(0xF2F2F2)
    notch_layer = canvas.layer(0x999999)
    cell_layers = {unit: canvas.layer(colour) for unit, colour in UNITS}
    for label, colour, _ in (CLOCK_TREE, HOLD, TOP):
        cell_layers[label] = canvas.layer(colour)
    macro_layer = canvas.layer(0xE8E8E8, 0x202020, pattern=0, width=2)
    outline = canvas.layer(0x000000, 0x000000, pattern=1, width=2)
    pin_layers = {label: canvas.layer(colour) for label, colour, _ in INTERFACES}
    added_layer = canvas.layer(0x00A000, 0x000000, pattern=0, width=1)
    spare_layer = canvas.layer(0xD000D0, 0x000000, pattern=0, width=1)
    resized_layer = canvas.layer(0xFF8000, 0x000000, pattern=0, width=1)
    used_layer = canvas.layer(0x00C8FF, 0x000000, pattern=0, width=1)
    wire_layer = canvas.layer(0x000000)
    words = canvas.layer(0x000000)

    # Draw the L and the notch, or the rectangle
    if rectangle:
        corner_points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        canvas.polygon(core, corner_points)
        canvas.polygon(outline, corner_points)
        canvas.text(words, "cipher partition", x1 + 9, (y0 + y1) / 2, 4.0, upright=False, align="center")
    else:
        corner_points = [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]
        canvas.polygon(core, corner_points)
        for offset in range(0, round(2 * (x1 - notch_x)), 4):
            start = (notch_x + max(0, offset - (y1 - notch_y)), notch_y + min(offset, y1 - notch_y))
            end = (notch_x + min(offset, x1 - notch_x), notch_y + max(0, offset - (x1 - notch_x)))
            canvas.path(notch_layer, [start, end], 0.25)
        canvas.polygon(outline, corner_points)
        canvas.text(words, "notch", (notch_x + x1) / 2, (notch_y + y1) / 2 + 5, 5.0, align="center")
        canvas.text(words, "cipher partition", (notch_x + x1) / 2, (notch_y + y1) / 2 - 3, 4.0, align="center")

    # Draw the cells by unit, and the macros
    counts = {}
    macros = []
    added = []
    spares = []
    resized = []
    used_marks = []
    for name, master, x, y, orient in design.components:
        if master not in library.macros:
            print(f"layout-picture: FAIL no LEF macro {master} for {name}", file=sys.stderr)
            return 1
        width, height, kind = library.macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind == "BLOCK":
            macros.append((name, x / dbu, y / dbu, width, height))
            continue
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        canvas.box(cell_layers[unit], x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        centre = (x / dbu + width / 2, y / dbu + height / 2)
        if name in used:
            used_marks.append(centre)
        elif start_names is not None and name not in start_names:
            (spares if name.startswith("spare_") else added).append(centre)
        elif start_names is not None and start_masters[name] != master:
            resized.append(centre)
    # Mark each cell that the ECO added or resized, larger than the cell so that it shows
    for layer, marked in ((added_layer, added), (resized_layer, resized), (spare_layer, spares), (used_layer, used_marks)):
        for cx, cy in marked:
            canvas.box(layer, cx - 0.9, cy - 0.9, cx + 0.9, cy + 0.9)
    if len(used_marks) != len(used):
        print(f"layout-picture: FAIL {len(used) - len(used_marks)} used spares are not in {arguments.layout}", file=sys.stderr)
        return 1

    # Draw the wires of the nets that the used spares join
    for _, wx0, wy0, wx1, wy1 in design.wires:
        canvas.path(wire_layer, [(wx0 / dbu, wy0 / dbu), (wx1 / dbu, wy1 / dbu)], 0.3)
    for name, x, y, width, height in macros:
        canvas.box(macro_layer, x, y, x + width, y + height)
        upright = width > height
        canvas.text(words, macro_label(name), x + width / 2, y + height / 2, 2.6, upright=upright, align="center")

    # Draw the pins as marks standing out of their edge
    reach = 2.5
    pin_counts = {}
    for name, layer, box in design.pins:
        if box is None or name in ("VDD", "VSS"):
            continue
        bx0, by0, bx1, by1 = (value / dbu for value in box)
        cx, cy = (bx0 + bx1) / 2, (by0 + by1) / 2
        if abs(cx - x0) < 0.5:
            mark = (x0 - reach, by0, x0, by1)
        elif abs(cy - y0) < 0.5:
            mark = (bx0, y0 - reach, bx1, y0)
        elif abs(cx - notch_x) < 0.5 and cy > notch_y:
            mark = (notch_x, by0, notch_x + reach, by1)
        elif abs(cy - notch_y) < 0.5 and cx > notch_x:
            mark = (bx0, notch_y, bx1, notch_y + reach)
        elif abs(cx - x1) < 0.5:
            mark = (x1, by0, x1 + reach, by1)
        else:
            mark = (bx0, y1, bx1, y1 + reach)
        interface = interface_of(name)
        pin_counts[interface] = pin_counts.get(interface, 0) + 1
        canvas.box(pin_layers[interface], *mark)

    # Write the caption and the legend below the L
    cells = sum(counts.values())
    size = f"{x1 - x0:.2f} x {y1 - y0:.2f} um" if rectangle else f"S = {side:.2f} um"
    canvas.text(words, f"idetx, commit {arguments.commit}: {size}, {cells:,} cells", x0, y1 + 8, 4.6)
    if start_names is not None:
        removed = len(start_names - {name for name, *_ in design.components})
        if used:
            canvas.text(words, f"{len(used)} used spares (marked), their {len(used_nets)} nets drawn, "
                        f"{len(added)} cells added, {removed} removed", x0, y1 + 3, 3.4)
        elif spares or resized:
            canvas.text(words, f"{len(spares)} spare and tie cells, {len(added)} other cells added, "
                        f"{len(resized)} resized (marked), {removed} removed", x0, y1 + 3, 3.4)
        else:
            canvas.text(words, f"{len(added)} cells added by the ECO (marked), {removed} removed", x0, y1 + 3, 3.4)
    columns = [
        [(cell_layers[unit], f"{unit} ({counts.get(unit, 0):,})") for unit, _ in UNITS],
        [(cell_layers[label], f"{label} ({counts.get(label, 0):,})") for label, _, _ in (CLOCK_TREE, HOLD, TOP)]
        + [(macro_layer, f"register file ({len(macros)})")]
        + ([(added_layer, f"added by the ECO ({len(added)})")] if start_names is not None else [])
        + ([(spare_layer, f"spare or tie cell ({len(spares)})")] if spares else [])
        + ([(resized_layer, f"resized by the ECO ({len(resized)})")] if resized else [])
        + ([(used_layer, f"used spare ({len(used_marks)})"), (wire_layer, "their nets")] if used else []),
        [(pin_layers[label], f"pins {label} ({pin_counts.get(label, 0)})") for label, _, _ in INTERFACES],
    ]
    row = 6.5
    top = y0 - 9
    legend_width = max(side, 209.0) if rectangle else side
    starts = [x0, x0 + 0.25 * legend_width, x0 + 0.61 * legend_width]
    for x, entries in zip(starts, columns):
        for line, (layer, label) in enumerate(entries):
            y = top - line * row
            canvas.box(layer, x, y - 2.0, x + 4.0, y + 2.0)
            canvas.text(words, label, x + 6.0, y, 2.9)
    per_column = max(len(entries) for entries in columns)

    area = (x0 - 8, top - per_column * row - 2, max(x1 + 14, x0 + legend_width + 8) if rectangle else x1 + 8, y1 + 14)
    width, height = canvas.save(arguments.output, area, arguments.width)
    print(f"layout-picture: wrote {arguments.output}, {width} x {height} px, {cells} cells, "
          f"{len(macros)} macros, {sum(pin_counts.values())} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
