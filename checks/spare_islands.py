#!/usr/bin/env python3
"""Spare islands of the final layout against their plan."""

import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict

MAX_PRINTED = 20
PLACED = ("PLACED", "FIXED")


class ReadError(Exception):
    pass


def read_lefs(paths):
    """Direction and use of every pin, by macro and pin name."""
    macros = {}
    for path in paths:
        macro = pin = None
        try:
            with open(path, errors="replace") as lines:
                for number, line in enumerate(lines, 1):
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        macros[macro] = {}
                    elif macro is None:
                        continue
                    elif words[0] == "PIN" and len(words) == 2 and pin is None:
                        pin = words[1]
                        macros[macro][pin] = {"direction": None, "use": "SIGNAL"}
                    elif words[0] == "DIRECTION" and pin is not None:
                        macros[macro][pin]["direction"] = words[1].rstrip(";")
                    elif words[0] == "USE" and pin is not None:
                        macros[macro][pin]["use"] = words[1].rstrip(";")
                    elif words[0] == "END" and len(words) == 2:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            if pin is not None:
                                raise ReadError(f"{path}:{number}: pin {pin} of {macro} not closed")
                            macro = None
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}")
        if macro is not None:
            raise ReadError(f"{path}: macro {macro} not closed")
    if not macros:
        raise ReadError("no macro in the LEFs")
    return macros


def read_csv(path, columns):
    """Rows of a plan table, comment lines left out."""
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    rows = list(csv.DictReader(lines))
    if not rows:
        raise ReadError(f"{path}: no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise ReadError(f"{path}: no column {', '.join(missing)}")
    return rows


def read_plan(mix_path, islands_path):
    """Expected spare cells by name: island, kind and master, and the island points."""
    mix = []
    for row in read_csv(mix_path, ("kind", "cell", "per_island")):
        try:
            count = int(row["per_island"])
        except ValueError:
            raise ReadError(f"{mix_path}: per_island of {row['kind']} is not a count: {row['per_island']}")
        if row["kind"] == "tie" and count != 1:
            raise ReadError(f"{mix_path}: an island has one tie cell, the plan has {count}")
        mix.append((row["kind"], row["cell"], count))
    if "tie" not in [kind for kind, _, _ in mix]:
        raise ReadError(f"{mix_path}: no tie cell")

    points = {}
    for row in read_csv(islands_path, ("island", "x_um", "y_um")):
        try:
            point = (float(row["x_um"]), float(row["y_um"]))
        except (TypeError, ValueError):
            raise ReadError(f"{islands_path}: island {row['island']} has no point")
        if row["island"] in points:
            raise ReadError(f"{islands_path}: island {row['island']} twice")
        points[row["island"]] = point

    cells = {}
    for island in points:
        for kind, master, count in mix:
            if kind == "tie":
                cells[f"spare_{island}_tie"] = (island, kind, master)
            else:
                for index in range(count):
                    cells[f"spare_{island}_{kind}_{index}"] = (island, kind, master)
    return mix, points, cells


USED_COLUMNS = ("instance", "island", "kind", "index", "cell", "function", "connections")
TIE_NET = re.compile(r"^spare_(\S+)_tie_net$")


def signal_pins(macro):
    return {pin: info["direction"] for pin, info in macro.items() if info["use"] not in ("POWER", "GROUND")}


def check_used_row(row, kinds, points, macros):
    """Faults of one row of the used list that the DEF is not needed for."""
    faults = []
    for column in USED_COLUMNS:
        if not row[column].strip():
            faults.append(f"no {column}")
        elif row[column] != row[column].strip():
            faults.append(f"{column} '{row[column]}' has spaces around it")
    if faults:
        return faults

    island, kind, index, cell = row["island"], row["kind"], row["index"], row["cell"]
    if island not in points:
        faults.append(f"island {island} is not in the plan")
    if kind not in kinds:
        faults.append(f"kind {kind} is not a spare kind of the plan")
    elif cell != kinds[kind][0]:
        faults.append(f"cell {cell}, the plan has {kinds[kind][0]} for kind {kind}")
    if not re.fullmatch(r"0|[1-9][0-9]*", index):
        faults.append(f"index {index} is not a count")
    elif kind in kinds and int(index) >= kinds[kind][1]:
        faults.append(f"index {index}, an island has {kinds[kind][1]} spares of kind {kind}")
    if row["instance"] != f"spare_{island}_{kind}_{index}":
        faults.append(f"instance {row['instance']} does not agree with island {island}, kind {kind} and index {index}")

    # Connections as PIN=NET
    pins = {}
    words = row["connections"].split(" ")
    if "" in words:
        faults.append("connections are not separated by single spaces")
        return faults
    for word in words:
        pin, equals, net = word.partition("=")
        if not equals or not pin or not net or "=" in net:
            faults.append(f"connection '{word}' is not PIN=NET")
            return faults
        if pin in pins:
            faults.append(f"pin {pin} listed twice")
            return faults
        pins[pin] = net
    row["pins"] = pins

    # Pins against the cell's own
    if cell not in macros:
        faults.append(f"cell {cell} is in no LEF")
        return faults
    directions = signal_pins(macros[cell])
    if set(pins) != set(directions):
        faults.append(f"pins {' '.join(sorted(pins))} listed, {cell} has {' '.join(sorted(directions))}")
    for pin, net in sorted(pins.items()):
        tie = TIE_NET.match(net)
        if not tie or pin not in directions:
            continue
        if directions[pin] != "INPUT":
            faults.append(f"output {pin} listed on the tie net {net}")
        elif tie.group(1) != island:
            faults.append(f"{pin} listed on {net}, not on its own island's spare_{island}_tie_net")
    return faults


def read_used(path, mix, points, macros):
    """Rows of the used spare list, each with the faults found in the row alone."""
    try:
        with open(path, newline="") as handle:
            numbered = [(number, line) for number, line in enumerate(handle, 1)
                        if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if not numbered:
        raise ReadError(f"{path}: no header line")
    try:
        header = next(csv.reader([numbered[0][1]], strict=True))
    except csv.Error as error:
        raise ReadError(f"{path} line {numbered[0][0]}: header not read: {error}")
    unknown = [column for column in header if column not in USED_COLUMNS]
    if unknown:
        raise ReadError(f"{path} line {numbered[0][0]}: unknown column {', '.join(unknown)}")
    missing = [column for column in USED_COLUMNS if column not in header]
    if missing:
        raise ReadError(f"{path} line {numbered[0][0]}: no column {', '.join(missing)}")
    if len(header) != len(set(header)):
        raise ReadError(f"{path} line {numbered[0][0]}: a column is named twice")
    if len(numbered) == 1:
        raise ReadError(f"{path}: no used spare listed")

    kinds = {kind: (master, count) for kind, master, count in mix if kind != "tie"}
    rows = []
    first_line = {}
    for number, line in numbered[1:]:
        row = {"line": number, "instance": None, "pins": None}
        try:
            fields = next(csv.reader([line], strict=True))
        except csv.Error as error:
            fields = None
            row["faults"] = [f"not read as CSV: {error}"]
        if fields is not None and len(fields) != len(header):
            row["faults"] = [f"{len(fields)} fields, the header has {len(header)}"]
        elif fields is not None:
            row.update(zip(header, fields))
            row["faults"] = check_used_row(row, kinds, points, macros)
            if row["instance"] in first_line:
                row["faults"].append(f"{row['instance']} listed again, first on line {first_line[row['instance']]}")
            first_line.setdefault(row["instance"], number)
        rows.append(row)
    return rows


def statement(lines, first):
    """Tokens of a COMPONENTS statement, which may run over several lines."""
    words = first.split()
    while words[-1:] != [";"]:
        line = next(lines, None)
        if line is None:
            raise ReadError("file ends inside a component")
        words += line.split()
    return words


def parse_component(words):
    """Master, status and origin of one component; None where a word is not understood."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = words[1], words[2]
    status, origin = "UNPLACED", None
    position = 3
    while position < len(words) - 1:
        if words[position] != "+" or position + 1 >= len(words):
            return None
        keyword = words[position + 1]
        position += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[position:position + 4:3] != ["(", ")"]:
                return None
            try:
                origin = (int(words[position + 1]), int(words[position + 2]))
            except ValueError:
                return None
            status = keyword
            position += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            position += 1
        else:
            return None
    return name, master, status, origin


def read_nets(lines, path, section, keep):
    """Connections of every net that keep() selects, and the count of nets read."""
    nets = []
    count = 0
    current = None
    connecting = False
    for line in lines:
        if line.startswith(f"END {section}"):
            if current is not None:
                raise ReadError(f"{path}: net {current['name']} has no ';' before END {section}")
            return nets, count
        if current is not None and not connecting:
            if "+ USE " in line:
                words = line.split()
                current["use"] = words[words.index("USE") + 1]
            stripped = line.rstrip()
            if stripped.endswith(";"):
                current = None
            elif ";" in stripped:
                raise ReadError(f"{path}: unparsed line in {section}: {stripped.strip()}")
            continue
        words = line.split()
        if not words:
            continue
        position = 0
        if current is None:
            if words[0] != "-" or len(words) < 2 or words[1] == "MUSTJOIN":
                raise ReadError(f"{path}: unparsed line in {section}: {line.strip()}")
            current = {"name": words[1], "pins": [], "use": None}
            connecting = True
            count += 1
            position = 2
        while connecting and position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position) if ")" in words[position:] else -1
                if end < 0 or end - position < 3 or (end - position > 3 and words[position + 3] != "+"):
                    raise ReadError(f"{path}: unparsed connection in {section}: {line.strip()}")
                current["pins"].append((words[position + 1], words[position + 2]))
                position = end + 1
            elif word in ("+", ";"):
                connecting = False
                if keep(current):
                    nets.append(current)
                if word == "+" and words[position + 1:position + 2] == ["USE"]:
                    current["use"] = words[position + 2] if position + 2 < len(words) else None
                if words[-1] == ";":
                    current = None
            else:
                raise ReadError(f"{path}: unparsed line in {section}: {line.strip()}")
    raise ReadError(f"{path}: no END {section}")


def spare_related(net):
    return net["name"].startswith("spare_") or any(cell.startswith("spare_") for cell, _ in net["pins"])


def read_def(path):
    """Units, components and the nets that touch a spare_* cell or are named so."""
    units = None
    components = {}
    declared = {}
    nets = special = None
    try:
        with open(path, errors="replace") as handle:
            lines = iter(handle)
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                    continue
                heading = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) (\d+) ;", line)
                if not heading:
                    continue
                section = heading.group(1)
                declared[section] = int(heading.group(2))
                print(f"spare-islands: reading {section}", flush=True)
                if section == "COMPONENTS":
                    for line in lines:
                        if line.startswith("END COMPONENTS"):
                            break
                        if not line.strip():
                            continue
                        component = parse_component(statement(lines, line))
                        if component is None:
                            raise ReadError(f"{path}: unparsed component: {line.strip()}")
                        name, master, status, origin = component
                        if name in components:
                            raise ReadError(f"{path}: component {name} twice")
                        components[name] = (master, status, origin)
                    else:
                        raise ReadError(f"{path}: no END COMPONENTS")
                    read = len(components)
                elif section == "NETS":
                    nets, read = read_nets(lines, path, section, spare_related)
                else:
                    special, read = read_nets(lines, path, section, lambda net: True)
                if read != declared[section]:
                    raise ReadError(f"{path}: {read} {section} read, {declared[section]} declared")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    except (ValueError, IndexError) as error:
        raise ReadError(f"{path}: unparsed line: {error}")
    for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if section not in declared:
            raise ReadError(f"{path}: no {section} section")
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, nets, special


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--islands", required=True)
    parser.add_argument("--radius-um", type=float, default=6.0)
    parser.add_argument("--used", help="list of the spares that a metal-only change connects")
    arguments = parser.parse_args()
    radius = arguments.radius_um

    try:
        print(f"spare-islands: reading {len(arguments.lef)} LEFs", flush=True)
        macros = read_lefs(arguments.lef)
        mix, points, planned = read_plan(arguments.mix, arguments.islands)
        tie_master = next(master for kind, master, _ in mix if kind == "tie")
        spares = sum(count for kind, _, count in mix if kind != "tie")
        print(f"spare-islands: plan of {len(points)} islands, {spares} spares and a tie cell ({tie_master}) each", flush=True)
        rows = None
        if arguments.used:
            print(f"spare-islands: reading the used spares in {arguments.used}", flush=True)
            rows = read_used(arguments.used, mix, points, macros)
            print(f"spare-islands: {len(rows)} rows of used spares read", flush=True)
        print(f"spare-islands: reading {arguments.def_file}", flush=True)
        units, components, nets, special = read_def(arguments.def_file)
    except ReadError as error:
        print(f"FAIL spare-islands: {error}")
        return 1
    print(f"spare-islands: {len(components)} components, {len(nets)} nets touch a spare_* cell", flush=True)

    faults = []

    # Masters known to the LEFs
    unknown = Counter(master for master, _, _ in components.values() if master not in macros)
    unknown.update(master for _, _, master in planned.values() if master not in macros)
    for master, count in unknown.most_common():
        faults.append(f"master {master} of {count} cells or plan rows is in no LEF")

    # Cells against the plan
    found = Counter()
    for name, (island, kind, master) in planned.items():
        if name not in components:
            faults.append(f"island {island} lacks {name} ({master})")
        elif components[name][0] != master:
            faults.append(f"{name} is {components[name][0]}, the plan has {master}")
        else:
            found[kind] += 1
    for name, (master, _, _) in sorted(components.items()):
        if name.startswith("spare_") and name not in planned:
            faults.append(f"{name} ({master}) is not in the plan")
    print("spare-islands: cells by kind, found of planned: " + ", ".join(
        f"{kind} {found[kind]}/{len(points) * count}" for kind, _, count in mix), flush=True)

    # Pins of the spare cells
    present = {name: place for name, place in planned.items() if name in components and components[name][0] in macros}
    inputs, outputs = set(), set()
    for name in present:
        for pin, info in macros[components[name][0]].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            if info["direction"] == "INPUT":
                inputs.add((name, pin))
            elif info["direction"] == "OUTPUT":
                outputs.add((name, pin))
            else:
                faults.append(f"{name} {pin} has direction {info['direction']}, neither input nor output")

    # Rows of the used list against the DEF
    used = {}
    for row in rows or []:
        row_faults = list(row["faults"])
        name = row["instance"]
        if not row_faults and name not in components:
            row_faults.append(f"{name} is not in the DEF")
        elif not row_faults and components[name][0] != row["cell"]:
            row_faults.append(f"{name} is {components[name][0]} in the DEF, listed as {row['cell']}")
        faults.extend(f"used list line {row['line']}: {fault}" for fault in row_faults)
        if name in present and name not in used:
            used[name] = dict(row, faults=row_faults)
    unlisted = " (not listed as used)" if rows is not None else ""

    # Rails and regular nets of each pin
    on_rail = {}
    for net in special:
        for cell, pin in net["pins"]:
            for spare_pin in inputs | outputs:
                if spare_pin[1] == pin and fnmatch.fnmatchcase(spare_pin[0], cell):
                    on_rail[spare_pin] = net["name"]
    net_of = defaultdict(list)
    by_name = {}
    for net in nets:
        by_name[net["name"]] = net
        for pin in net["pins"]:
            net_of[pin].append(net)
    for pin, names in sorted(on_rail.items()):
        faults.append(f"{pin[0]} {pin[1]} is on the rail {names}")
    for pin, held in sorted(net_of.items()):
        if len(held) > 1:
            faults.append(f"{pin[0]} {pin[1]} is on {len(held)} nets: {', '.join(net['name'] for net in held)}")

    # Tie cell and tie net of each island
    tie_nets = {}
    for island in points:
        tie = f"spare_{island}_tie"
        if tie not in present:
            continue
        tie_outputs = [pin for pin in outputs if pin[0] == tie]
        if len(tie_outputs) != 1:
            faults.append(f"{tie} has {len(tie_outputs)} outputs, not one")
            continue
        held = net_of.get(tie_outputs[0], [])
        if not held:
            faults.append(f"{tie} {tie_outputs[0][1]} drives no net")
            continue
        net = held[0]
        tie_nets[island] = net["name"]
        if net["name"] != f"{tie}_net":
            faults.append(f"{tie} drives {net['name']}, not {tie}_net")
        if net["use"] not in (None, "SIGNAL"):
            faults.append(f"tie net {net['name']} is USE {net['use']}")
        for cell, pin in net["pins"]:
            if (cell, pin) == tie_outputs[0]:
                continue
            if cell == "PIN":
                faults.append(f"tie net {net['name']} holds the port {pin}")
            elif (cell, pin) not in inputs:
                faults.append(f"tie net {net['name']} holds {cell} {pin}, not an input of a spare")
            elif present[cell][0] != island:
                faults.append(f"tie net {net['name']} holds {cell} {pin} of island {present[cell][0]}")

    # Used spares connected as listed
    connected = Counter()
    for name, row in sorted(used.items()):
        island, kind, master = present[name]
        own_inputs = sorted(pin for cell, pin in inputs if cell == name)
        own_outputs = sorted(pin for cell, pin in outputs if cell == name)
        held = {pin: [net["name"] for net in net_of.get((name, pin), [])] for pin in own_inputs + own_outputs}
        tie_net = f"spare_{island}_tie_net"
        spare_faults = []
        if all(held[pin] == [tie_net] for pin in own_inputs) and not any(held[pin] for pin in own_outputs):
            spare_faults.append(f"{name} is listed as used, but every input is on {tie_net} and its output is open")
        elif row["pins"] is not None:
            for pin in own_inputs + own_outputs:
                if pin not in row["pins"]:
                    continue
                listed = row["pins"][pin]
                if held[pin] == [listed]:
                    continue
                where = f"on {', '.join(held[pin])}" if held[pin] else "on no net"
                spare_faults.append(f"{name} {pin} is {where}, listed on {listed}")

        # One driver on each output net
        loads = 0
        for pin in own_outputs:
            for net in net_of.get((name, pin), []):
                for cell, other in net["pins"]:
                    if (cell, other) == (name, pin):
                        continue
                    loads += 1
                    master_of = components.get(cell, (None,))[0]
                    if macros.get(master_of, {}).get(other, {}).get("direction") == "OUTPUT":
                        loads -= 1
                        spare_faults.append(f"{name} {pin} shares net {net['name']} with the output {cell} {other}")
        faults.extend(spare_faults)

        pins_listed = row["pins"] or {}
        matched = sum(held[pin] == [pins_listed.get(pin)] for pin in held)
        off_tie = sum(held[pin] != [tie_net] for pin in own_inputs)
        ok = not row["faults"] and not spare_faults
        connected[kind] += ok
        output_text = " ".join(f"{pin} on {', '.join(held[pin]) or 'no net'}" for pin in own_outputs)
        print(f"spare-islands: used {name} {master}, {matched} of {len(held)} pins as listed, "
              f"{off_tie} of {len(own_inputs)} inputs off the tie net, {output_text} with {loads} "
              f"load{'' if loads == 1 else 's'}, {'connected as listed' if ok else 'FAULT'}: {row.get('function', '')}",
              flush=True)
    if rows is not None:
        listed = Counter(present[name][1] for name in used)
        by_kind = [f"{kind} {listed[kind]}/{connected[kind]}" for kind, _, _ in mix if listed[kind]]
        print(f"spare-islands: used spares by kind, listed/connected as listed: {', '.join(by_kind) or 'none'}, "
              f"{len(used)}/{sum(connected.values())} in all", flush=True)

    # Every input of an unused spare on its own island's tie net
    tied = 0
    for name, pin in sorted(inputs):
        if name in used:
            continue
        island = present[name][0]
        held = net_of.get((name, pin), [])
        if not held:
            if (name, pin) not in on_rail:
                faults.append(f"{name} {pin} is on no net")
            continue
        for net in held:
            if net["name"] == tie_nets.get(island):
                tied += 1
            else:
                faults.append(f"{name} {pin} is on net {net['name']}, which spare_{island}_tie does not drive{unlisted}")

    # No load on the output of an unused spare
    for name, pin in sorted(outputs):
        if name.endswith("_tie") or name in used:
            continue
        for net in net_of.get((name, pin), []):
            loads = [other for other in net["pins"] if other != (name, pin)]
            if loads:
                first = " ".join(loads[0]).replace("PIN ", "port ")
                faults.append(f"{name} {pin} drives {len(loads)} load{'s' if len(loads) > 1 else ''} "
                              f"on net {net['name']}, first {first}{unlisted}")

    # Place of every cell of its island
    farthest = 0.0
    for name, (island, _, _) in sorted(present.items()):
        _, status, origin = components[name]
        if status not in PLACED or origin is None:
            faults.append(f"{name} is {status}")
            continue
        x, y = origin[0] / units, origin[1] / units
        distance = max(abs(x - points[island][0]), abs(y - points[island][1]))
        farthest = max(farthest, distance)
        if distance > radius:
            faults.append(f"{name} at ({x:.3f}, {y:.3f}) is {distance:.3f} um from island {island} "
                          f"at ({points[island][0]:.3f}, {points[island][1]:.3f}), over {radius:g} um")
    unused_inputs = sum(name not in used for name, _ in inputs)
    unused_outputs = sum(not name.endswith("_tie") and name not in used for name, _ in outputs)
    if rows is None:
        print(f"spare-islands: {tied} of {unused_inputs} spare inputs on their tie nets, "
              f"{unused_outputs} spare outputs checked, "
              f"farthest cell {farthest:.3f} um from its island", flush=True)
    else:
        print(f"spare-islands: {tied} of {unused_inputs} inputs of unused spares on their tie nets, "
              f"{unused_outputs} outputs of unused spares checked, "
              f"farthest cell {farthest:.3f} um from its island", flush=True)

    if faults:
        for fault in faults[:MAX_PRINTED]:
            print(f"FAIL spare-islands: {fault}")
        if len(faults) > MAX_PRINTED:
            print(f"FAIL spare-islands: {len(faults) - MAX_PRINTED} more faults")
        print(f"FAIL spare-islands: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    if rows is None:
        print(f"PASS spare-islands: {len(points)} islands, {len(points) * spares} spares and {len(points)} tie cells as planned, "
              f"every input on its island's tie cell, no output loaded, every cell within {radius:g} um of its island")
    else:
        print(f"PASS spare-islands: {len(points)} islands, {len(points) * spares} spares and {len(points)} tie cells as planned, "
              f"{len(used)} used spare{'' if len(used) == 1 else 's'} connected as listed, every other input on its "
              f"island's tie cell and no other output loaded, every cell within {radius:g} um of its island")
    return 0


if __name__ == "__main__":
    sys.exit(main())
