#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("views", help="folder of the views")
parser.add_argument("--design", default="idetx")
parser.add_argument("--libs-ss", required=True, help="cell Liberty files of the SS corner")
parser.add_argument("--libs-tt", required=True)
parser.add_argument("--libs-ff", required=True)
parser.add_argument("--sta", default="sta")
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--logs", help="folder for the timing sessions' logs; default: the views folder")
parser.add_argument("--reference-lef", help="abstract whose pins and outline the views' abstract must keep")
parser.add_argument("--feed-points", help="sign-off configuration whose [power] sources the views' M7 supply pins must "
                    "cover; supply shapes and obstructions may then differ from the reference and are listed")
parser.add_argument("--ports-lef", help="abstract whose ports, by name, direction and width, the views' abstract must "
                    "keep, wherever they stand")
parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                    help="size in um of the rectangle that the abstract must have, with its origin at (0, 0)")
parser.add_argument("--feed-lattice", nargs="+", metavar="NET:X,Y",
                    help="first feed point of each rail in um from the south-west corner, for example VDD:10,30")
parser.add_argument("--feed-pitch", type=float, help="pitch of the feed points in x and y, um")
parser.add_argument("--feed-inset", type=float, help="least distance of a feed point from the outline, um")
parser.add_argument("--feed-layer", default="M7")
args = parser.parse_args()
if args.feed_lattice and (not args.outline or args.feed_pitch is None or args.feed_inset is None):
    parser.error("--feed-lattice needs --outline, --feed-pitch and --feed-inset")

design = args.design
corners = ("ss", "tt", "ff")
modes = ("func", "shift")
corner_libs = {"ss": args.libs_ss.split(), "tt": args.libs_tt.split(), "ff": args.libs_ff.split()}
logs = args.logs or args.views
script_dir = os.path.dirname(os.path.abspath(__file__))
start = time.time()
failures = 0


def progress(text):
    print(f"check_views: {text} ({time.time() - start:.0f} s)", flush=True)


def report(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<12} {detail}", flush=True)
    if not ok:
        failures += 1


def view(suffix):
    return os.path.join(args.views, design + suffix)


def bits_to_ports(bits):
    """{base: (direction, (msb, lsb) or None)} from {bit name: direction}."""
    ports = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, (set(), set()))
        ports[base][0].add(direction)
        if index is not None:
            ports[base][1].add(index)
    described = {}
    for base, (directions, indices) in ports.items():
        direction = directions.pop() if len(directions) == 1 else "mixed"
        if indices and indices != set(range(min(indices), max(indices) + 1)):
            described[base] = (direction, f"bits {sorted(indices)[:4]}... with gaps")
        else:
            described[base] = (direction, (max(indices), min(indices)) if indices else None)
    return described


def compare_ports(expected, found):
    """Differences between two {base: (direction, range)} maps, as short strings."""
    problems = [f"missing {base}" for base in sorted(set(expected) - set(found))]
    problems += [f"extra {base}" for base in sorted(set(found) - set(expected))]
    for base in sorted(set(expected) & set(found)):
        (want_direction, want_range), (got_direction, got_range) = expected[base], found[base]
        if want_direction != got_direction:
            problems.append(f"{base} is {got_direction}, not {want_direction}")
        if want_range != got_range:
            problems.append(f"{base} is {got_range}, not {want_range}")
    return problems


def port_summary(ports):
    width = sum(1 if r is None else abs(r[0] - r[1]) + 1 for _, r in ports.values())
    return f"{len(ports)} ports, {width} bits"


# Files
names = [".lef", ".v", "_lvs.v", ".gds", "_func.sdc", "_shift.sdc"]
names += [f"_{corner}.lib" for corner in corners] + [f"_{corner}.spef" for corner in corners]
missing = [design + name for name in names if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
report("files", not missing, f"{len(names) - len(missing)} of {len(names)} views in {args.views}; missing or empty: {missing}")
if missing:
    progress("stopped, since a view is missing")
    sys.exit(1)

# Start the timing sessions, which run while the files are parsed here
sessions = {}
for corner in corners:
    for mode in modes:
        env = dict(os.environ, LIB_FILES=" ".join(corner_libs[corner]), NETLIST=view(".v"), DESIGN=design,
                   SDC=view(f"_{mode}.sdc"))
        if mode == "func":
            env.update(SPEF=view(f"_{corner}.spef"), MODEL=view(f"_{corner}.lib"))
        log_path = os.path.join(logs, f"read_views_{corner}_{mode}.log")
        log = open(log_path, "w")
        process = subprocess.Popen([args.sta, "-no_splash", "-threads", "1", "-exit",
                                    os.path.join(script_dir, "read_views.tcl")],
                                   env=env, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        sessions[corner, mode] = (process, log, log_path)
progress(f"{len(sessions)} timing sessions started, logs in {logs}/read_views_*.log")


# Netlists: ports of the logical one, and the same with supplies in the physical one
def netlist_ports(path):
    bits = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if not in_module:
                in_module = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if match:
                direction, msb, lsb, names_text = match.groups()
                for name in (n.strip() for n in names_text.split(",")):
                    if msb is None:
                        bits[name] = direction
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        bits.update({f"{name}[{i}]": direction for i in range(low, high + 1)})
            elif re.match(r"\s*(wire|assign|endmodule|[A-Za-z_\\]\S*\s+\S+\s*\()", line):
                break
    return bits


progress("reading the netlists")
netlist_bits = netlist_ports(view(".v"))
netlist = bits_to_ports(netlist_bits)
physical = bits_to_ports(netlist_ports(view("_lvs.v")))
report("netlist", bool(netlist), f"{design}.v: {port_summary(netlist)}")


# Abstract: macro name, outline and pins
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    signals, supplies = {}, {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        direction = direction.group(1).lower() if direction else "none"
        use = re.search(r"USE\s+(\w+)", pin)
        (supplies if use and use.group(1) in ("POWER", "GROUND") else signals)[name] = direction
    return {
        "name": macro.group(1),
        "size": tuple(map(float, size.groups())) if size else None,
        "origin": tuple(map(float, origin.groups())) if origin else (0.0, 0.0),
        "signals": signals,
        "supplies": supplies,
    }


progress("reading the abstract")
lef = read_lef(view(".lef"))
if not lef or not lef["size"] or not lef["signals"]:
    report("lef-pins", False, f"{design}.lef: no MACRO with SIZE and pins")
    lef = None
else:
    problems = compare_ports(netlist, bits_to_ports(lef["signals"]))
    report("lef-pins", lef["name"] == design and not problems,
           f"MACRO {lef['name']}, {len(lef['signals'])} signal pins against the netlist; differences: {problems[:4]}")
    with_supplies = dict(netlist, **{name: (direction, None) for name, direction in lef["supplies"].items()})
    problems = compare_ports(with_supplies, physical)
    report("lvs-netlist", bool(lef["supplies"]) and not problems,
           f"{design}_lvs.v: {port_summary(physical)}, the netlist's and the abstract's supplies "
           f"{sorted(lef['supplies'])}; differences: {problems[:4]}")



# Abstract against the reference: every pin's direction, use, layers and shapes,
# and the size, origin and obstructions that make the outline of the L
def lef_geometry(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    unread = []

    def shapes(block):
        layer, found = None, []
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("PORT", "END", "CLASS"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                numbers = [round(float(word), 4) for word in words[1:] if word != "MASK"]
                found.append((layer, words[0], tuple(numbers)))
            else:
                unread.append(line.strip())
        return sorted(found)

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      shapes("\n".join(ports)))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    outline = {
        "size": tuple(map(float, size.groups())) if size else None,
        "origin": tuple(map(float, origin.groups())) if origin else (0.0, 0.0),
        "obstructions": shapes(obstructions.group(1)) if obstructions else [],
    }
    if unread:
        raise ValueError(f"{len(unread)} lines not read, first '{unread[0]}'")
    return pins, outline


if args.reference_lef:
    progress(f"comparing the abstract with {args.reference_lef}")
    try:
        pins, outline = lef_geometry(view(".lef"))
        reference_pins, reference_outline = lef_geometry(args.reference_lef)
    except (ValueError, OSError) as error:
        report("lef-match", False, f"{design}.lef against {args.reference_lef}: {error}")
    else:
        # Feed points of the reference, each of which an M7 shape of its net must cover
        feeds = {}
        if args.feed_points:
            for net, points in re.findall(r"^sources\.(\w+)\s*=\s*(\[.*\])\s*$", open(args.feed_points).read(), re.M):
                feeds[net] = [(layer, float(x), float(y))
                              for layer, x, y in re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', points)]
            if not feeds:
                report("lef-match", False, f"no [power] sources in {args.feed_points}")
        listed = []
        problems = [f"missing pin {name}" for name in sorted(set(reference_pins) - set(pins))]
        problems += [f"extra pin {name}" for name in sorted(set(pins) - set(reference_pins))]
        for name in sorted(set(pins) & set(reference_pins)):
            (direction, use, shapes), (want_direction, want_use, want_shapes) = pins[name], reference_pins[name]
            if (direction, use) != (want_direction, want_use):
                problems.append(f"{name} is {direction} {use}, not {want_direction} {want_use}")
            elif feeds and use in ("POWER", "GROUND"):
                for layer, x, y in feeds.get(name, []):
                    covered = any(shape_layer == layer and kind == "RECT" and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                  for shape_layer, kind, box in shapes)
                    if not covered:
                        problems.append(f"{name} has no {layer} shape on its feed point ({x:g}, {y:g})")
                if not feeds.get(name):
                    problems.append(f"{name} has no feed point in {args.feed_points}")
                for layer in sorted({shape[0] for shape in shapes} | {shape[0] for shape in want_shapes}):
                    here = [shape for shape in shapes if shape[0] == layer]
                    there = [shape for shape in want_shapes if shape[0] == layer]
                    if sorted(here) != sorted(there):
                        listed.append(f"{name} {layer}: {len(here)} shapes, {len(there)} in the reference")
            elif shapes != want_shapes:
                here = sorted(set(shapes) - set(want_shapes))
                there = sorted(set(want_shapes) - set(shapes))
                problems.append(f"{name} shapes differ: {here[:1] or len(shapes)} here, "
                                f"{there[:1] or len(want_shapes)} in the reference")
        for key in ("size", "origin", "obstructions"):
            if feeds and key == "obstructions" and outline[key] != reference_outline[key]:
                listed.append(f"obstructions: {len(outline[key])} shapes, {len(reference_outline[key])} in the reference")
            elif outline[key] != reference_outline[key]:
                problems.append(f"{key} differs" if key == "obstructions" else
                                f"{key} {outline[key]}, reference {reference_outline[key]}")
        report("lef-match", bool(reference_pins) and not problems,
               f"{design}.lef against {args.reference_lef}: {len(reference_pins)} pins with their directions, "
               f"layers and shapes, size {reference_outline['size']} um and "
               f"{len(reference_outline['obstructions'])} obstruction shapes; differences: {problems[:4]}"
               + (f"; supply pins judged by the {sum(len(points) for points in feeds.values())} feed points of "
                  f"{args.feed_points}" if feeds else ""))
        for line in listed:
            progress(f"differs from the reference, as allowed: {line}")


# Abstract of a new outline: the ports of the reference wherever they stand, the
# size of the outline, and a supply shape on every feed point of the lattice
if args.ports_lef:
    progress(f"comparing the abstract's ports with {args.ports_lef}")
    reference = read_lef(args.ports_lef) if os.path.isfile(args.ports_lef) else None
    if not lef or not reference or not reference["signals"]:
        report("lef-ports", False, f"{design}.lef against {args.ports_lef}: "
               f"{'no MACRO with pins in the reference' if lef else 'the abstract was not read'}")
    else:
        expected_ports = bits_to_ports(reference["signals"])
        problems = compare_ports(expected_ports, bits_to_ports(lef["signals"]))
        if sorted(lef["supplies"]) != sorted(reference["supplies"]):
            problems.append(f"supply pins {sorted(lef['supplies'])}, reference {sorted(reference['supplies'])}")
        report("lef-ports", not problems,
               f"{design}.lef against {args.ports_lef}: {port_summary(expected_ports)} and supplies "
               f"{sorted(reference['supplies'])} by name, direction and width; differences: {problems[:4]}")

if args.outline:
    width, height = args.outline
    if not lef:
        report("lef-outline", False, f"{design}.lef was not read")
    else:
        size_ok = abs(lef["size"][0] - width) < 5e-4 and abs(lef["size"][1] - height) < 5e-4
        report("lef-outline", size_ok and lef["origin"] == (0.0, 0.0),
               f"size {lef['size'][0]} x {lef['size'][1]} um at origin {lef['origin']}, "
               f"the rectangle {width:g} x {height:g} um at (0, 0)")

if args.feed_lattice:
    width, height = args.outline
    progress(f"looking for the {args.feed_layer} supply shape on every feed point of the lattice")
    try:
        pins, _ = lef_geometry(view(".lef"))
    except (ValueError, OSError) as error:
        report("lef-feeds", False, f"{design}.lef: {error}")
    else:
        problems = []
        counts = {}
        for start_text in args.feed_lattice:
            match = re.fullmatch(r"(\w+):([-\d.]+),([-\d.]+)", start_text)
            if not match:
                problems.append(f"'{start_text}' is not NET:X,Y")
                continue
            net, x_start, y_start = match.group(1), float(match.group(2)), float(match.group(3))
            shapes = pins.get(net, (None, None, []))[2]
            points = [(x_start + i * args.feed_pitch, y_start + j * args.feed_pitch)
                      for i in range(int(width / args.feed_pitch) + 1) for j in range(int(height / args.feed_pitch) + 1)]
            points = [(x, y) for x, y in points
                      if args.feed_inset <= x <= width - args.feed_inset and args.feed_inset <= y <= height - args.feed_inset]
            counts[net] = len(points)
            if net not in pins:
                problems.append(f"no pin {net}")
            elif not points:
                problems.append(f"{net} has no feed point inside the outline")
            for x, y in points:
                covered = any(layer == args.feed_layer and kind == "RECT" and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                              for layer, kind, box in shapes)
                if not covered:
                    problems.append(f"{net} has no {args.feed_layer} shape on its feed point ({x:g}, {y:g})")
        report("lef-feeds", bool(counts) and not problems,
               f"{design}.lef: " + ", ".join(f"{net} {count}" for net, count in counts.items())
               + f" feed points on a {args.feed_pitch:g} um lattice at least {args.feed_inset:g} um inside; "
               f"differences: {problems[:4]}")


# Timing models: the cell's pins, buses and supply pins
def read_liberty(path):
    text = open(path).read().replace("\\\n", " ")
    token = re.compile(r'\s*(?:/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))', re.S)
    stack = []
    types, cells = {}, {}
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ValueError(f"line {line}: cannot read '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        group, group_args, opener, attribute, value, closer = match.groups()
        if opener == "{":
            name = group_args.strip().strip('"')
            stack.append((group, name, {}))
        elif closer:
            if not stack:
                raise ValueError("unbalanced braces")
            kind, name, attributes = stack.pop()
            parent = stack[-1] if stack else None
            if kind == "type":
                types[name] = attributes
            elif kind == "cell":
                cells[name] = attributes
            elif parent and kind in ("pin", "bus", "pg_pin"):
                parent[2].setdefault("_" + kind, []).append((name, attributes))
        elif attribute and stack:
            stack[-1][2][attribute] = value.strip('"')
    if stack:
        raise ValueError(f"{len(stack)} groups left open at the end")
    return types, cells


def liberty_bits(types, cell):
    bits = {}
    for name, attributes in cell.get("_pin", []):
        bits[name] = attributes.get("direction", "none")
    for name, attributes in cell.get("_bus", []):
        bus_type = types.get(attributes.get("bus_type"), {})
        low, high = sorted((int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1))))
        if int(bus_type.get("bit_width", 0)) != high - low + 1 or low < 0:
            bits[name] = "bus without a type"
            continue
        for i in range(low, high + 1):
            bits[f"{name}[{i}]"] = attributes.get("direction", "none")
        for bit, bit_attributes in attributes.get("_pin", []):
            if bit not in bits:
                bits[bit] = "outside its bus"
            elif "direction" in bit_attributes:
                bits[bit] = bit_attributes["direction"]
    return bits


for corner in corners:
    progress(f"reading the {corner.upper()} timing model")
    try:
        types, cells = read_liberty(view(f"_{corner}.lib"))
    except (ValueError, OSError) as error:
        report(f"lib-{corner}", False, f"{design}_{corner}.lib: {error}")
        continue
    if design not in cells:
        report(f"lib-{corner}", False, f"{design}_{corner}.lib: no cell {design}, cells {sorted(cells)[:4]}")
        continue
    problems = compare_ports(netlist, bits_to_ports(liberty_bits(types, cells[design])))
    power = sorted(name for name, _ in cells[design].get("_pg_pin", []))
    if lef and power != sorted(lef["supplies"]):
        problems.append(f"supply pins {power}, abstract {sorted(lef['supplies'])}")
    report(f"lib-{corner}", not problems,
           f"cell {design}, {len(cells[design].get('_bus', []))} buses and {len(cells[design].get('_pin', []))} pins "
           f"against the netlist, supplies {power}; differences: {problems[:4]}")

# Layout: one top cell, named as the abstract's macro, inside its outline
progress("reading the GDS")
try:
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(view(".gds"))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None
except Exception as error:
    report("gds", False, f"{design}.gds: {error}")
else:
    if box is None or not lef:
        report("gds", False, f"top cells {tops[:4]}, abstract {'read' if lef else 'unread'}")
    else:
        x0, y0 = lef["origin"]
        x1, y1 = x0 + lef["size"][0], y0 + lef["size"][1]

        # Name the layers that reach past the outline, by how far
        def beyond(b):
            return max(x0 - b.left, y0 - b.bottom, b.right - x1, b.top - y1)

        top = layout.top_cells()[0]
        layers = []
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if not layer_box.empty() and beyond(layer_box) > 0.5 * layout.dbu:
                layers.append((beyond(layer_box), str(layout.get_info(index))))
        layers = [f"{name} {1000 * far:.0f} nm" for far, name in sorted(layers, reverse=True)]
        report("gds", tops[0] == lef["name"] and not layers,
               f"top cell {tops[0]} (abstract {lef['name']}), box ({box.left:.3f}, {box.bottom:.3f}) to "
               f"({box.right:.3f}, {box.top:.3f}) um, outline ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um; "
               f"layers beyond it: {layers[:5]}{' ...' if len(layers) > 5 else ''}")

# Constraints: plain SDC commands only, with no file or tool named
sdc_commands = {
    "all_clocks", "all_inputs", "all_outputs", "create_clock", "create_generated_clock", "current_design",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "group_path",
    "set_case_analysis", "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_input_delay",
    "set_input_transition", "set_load", "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_timing_derate", "set_units",
    "set_max_capacitance", "set_sense", "set_ideal_network", "list",
}
standalone = {}
for mode in modes:
    text = open(view(f"_{mode}.sdc")).read().replace("\\\n", " ")
    foreign = set()
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            line = re.sub(r"\{[^{}]*\}", "{}", line)
            foreign.update(word for word in [line.split()[0]] + re.findall(r"\[(\w+)", line) if word not in sdc_commands)
    paths = re.findall(r"(?<![\w}\]])/(?:opt|work|var|tmp|home|usr)/\S*|\bbuild/\S*", text)
    standalone[mode] = (sorted(foreign), paths[:2])


# Timing sessions: the constraints at each corner, then the parasitics
def session_lines(corner, mode):
    process, log, log_path = sessions[corner, mode]
    try:
        process.wait(timeout=max(1, args.timeout - (time.time() - start)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        log.close()
        return None, f"timed out after {args.timeout} s"
    log.close()
    lines = open(log_path, errors="replace").read().splitlines()
    if "read_views: done" not in lines:
        return None, f"ended with {process.returncode} before the end, see {log_path}"
    return lines, None


def between(lines, begin, end):
    inside = False
    for line in lines:
        if line.startswith(begin):
            inside = True
        elif line.startswith(end):
            return
        elif inside:
            yield line


progress("waiting for the timing sessions")
results = {key: session_lines(*key) for key in sessions}
progress("timing sessions ended")

for mode in modes:
    foreign, paths = standalone[mode]
    warnings, errors = [], []
    for corner in corners:
        lines, error = results[corner, mode]
        if error:
            errors.append(f"{corner}: {error}")
            continue
        errors += [f"{corner}: {line}" for line in lines if re.match(r"read_views: error (netlist|sdc)", line)]
        warnings += [f"{corner}: {line}" for line in between(lines, "read_views: begin sdc", "read_views: end sdc")
                     if re.match(r"\s*(Warning|Error)", line)]
    not_found = [line for line in warnings if "not found" in line]
    report(f"sdc-{mode}", not (foreign or paths or warnings or errors),
           f"{design}_{mode}.sdc read at SS, TT and FF: {len(not_found)} objects not found, "
           f"{len(warnings)} warnings {warnings[:3]}, errors {errors[:2]}; other commands {foreign[:4]}, paths {paths}")

for corner in corners:
    lines, error = results[corner, "func"]
    if error:
        report(f"spef-{corner}", False, f"{design}_{corner}.spef: {error}")
        continue
    errors = [line for line in lines if re.match(r"read_views: error (netlist|spef)", line)]
    errors += [line for line in between(lines, "read_views: begin spef", "read_views: end spef")
               if re.match(r"\s*(Warning|Error)", line)]
    linked = next((line.split() for line in lines if line.startswith("read_views: linked")), [])
    annotation = list(between(lines, "read_views: begin annotation", "read_views: end annotation"))
    counts = [re.match(r"Found (\d+) (unannotated|partially unannotated) drivers", line) for line in annotation]
    counts = {match.group(2): int(match.group(1)) for match in counts if match}
    unloaded, loaded = [], []
    for line in lines:
        match = re.match(r"read_views: unannotated (\S+) loads (\d+)", line)
        if match:
            (loaded if int(match.group(2)) else unloaded).append(match.group(1))
    read = len(counts) == 2 and len(loaded) + len(unloaded) == counts["unannotated"]
    nets = linked[4] if len(linked) > 4 else "?"
    # A driver whose net has no load has no wire, so extraction writes nothing for it
    report(f"spef-{corner}", read and not errors and not loaded and not counts.get("partially unannotated"),
           f"{design}_{corner}.spef on {nets} nets: {len(loaded)} drivers with loads unannotated {loaded[:4]}, "
           f"{counts.get('partially unannotated', '?')} in part; {len(unloaded)} without a load carry no wire "
           f"({', '.join(unloaded[:2])}{' ...' if len(unloaded) > 2 else ''}); warnings and errors {errors[:2]}")
    model = next((line.split()[2] for line in lines if line.startswith("read_views: model")), "no")
    report(f"model-{corner}", model == "1" and "read_views: error model" not in " ".join(lines),
           f"{design}_{corner}.lib read in the timing session after the netlist: {model} cell {design}")

progress(f"{failures} failed")
sys.exit(1 if failures else 0)
