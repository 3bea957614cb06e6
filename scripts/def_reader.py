# Reading of LEF and DEF for the pictures

import re

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class LayoutError(Exception):
    pass


class Library:
    def __init__(self):
        self.macros = {}
        self.directions = {}


def read_lefs(paths):
    library = Library()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", body, re.M)
            if direction and re.search(r"^\s*TYPE\s+ROUTING", body, re.M):
                library.directions[name] = direction.group(1)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size:
                raise LayoutError(f"{path}: macro {name} has no SIZE")
            library.macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    if not library.macros:
        raise LayoutError("no macros in the LEF files " + " ".join(paths))
    return library


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.components = []
        self.pins = []
        self.blockages = []
        self.tracks = []
        self.wires = []


def statements(lines):
    """Yield each DEF statement, from '-' to ';', as one token list."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
        elif tokens and tokens[0] == "END":
            return
    raise LayoutError("DEF ends inside a section")


def parse_route(tokens, start, wires):
    """Append (layer, x1, y1, x2, y2) for each wire of a ROUTED statement."""
    layer = None
    previous = None
    i = start
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if i + 1 >= len(tokens):
                raise LayoutError("route without a layer")
            layer = tokens[i + 1]
            previous = None
            i += 2
            if token == "SHIELD":
                i += 1
            continue
        if token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if len(values) < 2:
                raise LayoutError("route point without two coordinates")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                wires.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            i = end + 1
            continue
        if token == "RECT":
            i = tokens.index(")", i) + 1
            continue
        if token == "VIRTUAL":
            previous = None
            i = tokens.index(")", i) + 1
            continue
        if token in ("+", ";"):
            return i
        i += 1
    return i


def read_def(path, wires=False, keep=lambda name, master: True, wire_nets=None):
    """Read the die, tracks, components, pins, blockages and optionally the routed signal wires."""
    design = Design()
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    seen = set()
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design.dbu = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = tuple(numbers[:4])
            elif head == "TRACKS":
                design.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
            elif head in SECTIONS:
                seen.add(head)
                if head == "COMPONENTS":
                    for tokens in statements(lines):
                        name, master = tokens[1], tokens[2]
                        if not keep(name, master):
                            continue
                        for mark in ("PLACED", "FIXED"):
                            if mark in tokens:
                                at = tokens.index(mark)
                                design.components.append(
                                    (name, master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]))
                                break
                elif head == "PINS":
                    for tokens in statements(lines):
                        design.pins.append(pin_shape(tokens))
                elif head == "BLOCKAGES":
                    for tokens in statements(lines):
                        numbers = [int(word) for word in tokens if re.fullmatch(r"-?\d+", word)]
                        design.blockages.append((tokens[1], tuple(numbers[-4:])))
                elif head == "NETS" and wires:
                    for tokens in statements(lines):
                        if "ROUTED" in tokens and (wire_nets is None or tokens[1] in wire_nets):
                            parse_route(tokens, tokens.index("ROUTED"), design.wires)
                else:
                    for _ in statements(lines):
                        pass
    missing = [name for name in ("COMPONENTS", "PINS") + (("NETS",) if wires else ()) if name not in seen]
    if design.dbu is None or design.die is None or missing:
        raise LayoutError(f"{path}: no {' or '.join(missing or ['UNITS or DIEAREA'])} section")
    return design


def pin_shape(tokens):
    """(name, layer, absolute rectangle) of a pin with one placed shape."""
    name = tokens[1]
    if "LAYER" not in tokens:
        return (name, None, None)
    at = tokens.index("LAYER")
    layer = tokens[at + 1]
    x1, y1, x2, y2 = (int(tokens[at + k]) for k in (3, 4, 7, 8))
    for mark in ("PLACED", "FIXED"):
        if mark in tokens:
            place = tokens.index(mark)
            x, y = int(tokens[place + 2]), int(tokens[place + 3])
            orient = tokens[place + 5]
            if orient in ("E", "W", "FE", "FW"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            return (name, layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    return (name, layer, None)
