#!/usr/bin/env python3
# Release 1.3 DEF with the clear taken from data bit 3

import argparse
import os
import re
import sys
from pathlib import Path

NET = re.compile(r"^\s+- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+)")


def fail(message):
    sys.exit(f"wrong_clear: {message}")


def say(message):
    print(f"wrong_clear: {message}", flush=True)


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start + 1, end


def read_nets(lines, start, end):
    """{net: [(line, instance, pin)]}, from the connection list of each net."""
    nets, name, listing = {}, None, False
    for index in range(start, end):
        line = lines[index]
        match = NET.match(line)
        if match:
            name, listing = match.group(1), True
            nets[name] = []
            line = line[match.end():]
        if not listing:
            continue
        text = re.split(r"\+|;", line, maxsplit=1)[0]
        nets[name] += [(index, instance, pin) for instance, pin in PIN.findall(text)]
        if text != line:
            listing = False
    return nets


def buffered(nets, port):
    """The net that the input buffer of a port drives."""
    if port not in nets:
        fail(f"no net {port}")
    loads = [instance for _, instance, _ in nets[port] if instance != "PIN"]
    if len(loads) != 1:
        fail(f"{port} drives {len(loads)} cells, 1 input buffer expected")
    driven = [name for name, pins in nets.items() if name != port and any(instance == loads[0] for _, instance, _ in pins)]
    if len(driven) != 1:
        fail(f"the input buffer {loads[0]} of {port} is on {len(driven)} other nets, 1 expected")
    return driven[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    arguments = parser.parse_args()

    # Read the layout
    say(f"reading {arguments.def_file}")
    lines = arguments.def_file.read_text().split("\n")
    masters = {}
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        match = COMPONENT.match(lines[index])
        if match and match.group(1).startswith("spare_"):
            masters[match.group(1)] = match.group(2)
    nets = read_nets(lines, *section(lines, "NETS"))
    say(f"{len(nets)} nets, {len(masters)} spare cells")

    # Find the buffered data bits
    right = buffered(nets, "ring_in_data[4]")
    wrong = buffered(nets, "ring_in_data[3]")
    say(f"ring_in_data[4] is buffered on {right}, ring_in_data[3] on {wrong}")

    # Find the spare inverter of the clear
    inputs = [(index, instance, pin) for index, instance, pin in nets[right]
              if instance in masters and masters[instance].startswith("INV") and pin == "A"]
    if len(inputs) != 1:
        fail(f"{len(inputs)} spare inverter inputs on {right}, 1 expected")
    index, instance, pin = inputs[0]
    say(f"{instance} ({masters[instance]}) takes {right}")

    # Move its input pin to the other net
    lines[index], count = re.subn(rf"\s*\(\s*{re.escape(instance)}\s+{pin}\s*\)", "", lines[index])
    if count != 1:
        fail(f"{count} copies of ( {instance} {pin} ) on line {index + 1}")
    first = nets[wrong][0][0]
    lines[first], count = re.subn(r"^(\s+- \S+ \([^)]*\))", rf"\g<1> ( {instance} {pin} )", lines[first])
    if count != 1:
        fail(f"line {first + 1} does not start the connections of {wrong}")
    say(f"{instance} {pin} moved from {right} to {wrong}, wires left as routed")

    # Write the DEF in place
    temporary = arguments.def_file.with_name(arguments.def_file.name + ".part")
    temporary.write_text("\n".join(lines))
    os.replace(temporary, arguments.def_file)
    say(f"wrote {arguments.def_file}")


if __name__ == "__main__":
    main()
