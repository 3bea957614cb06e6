#!/usr/bin/env python3
"""Copies of a final DEF with one fault each in a spare island."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from spare_islands import ReadError, TIE_NET, read_lefs, read_plan, read_used  # noqa: E402

CASES = ("output_load", "signal_input", "far_cell", "missing_cell")
USED_CASES = ("used_tied", "unused_connected")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SHIFT_UM = 10


def fail(message):
    sys.exit(f"make_def.py: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output_dir")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--islands", required=True)
    parser.add_argument("--island", required=True)
    parser.add_argument("--used")
    parser.add_argument("--mix")
    arguments = parser.parse_args()
    if arguments.used and not arguments.mix:
        fail("--used needs --mix")

    try:
        macros = read_lefs(arguments.lef)
        used_rows = []
        if arguments.used:
            mix, plan_points, planned = read_plan(arguments.mix, arguments.islands)
            used_rows = read_used(arguments.used, mix, plan_points, macros)
    except ReadError as error:
        fail(error)
    for row in used_rows:
        if row["faults"]:
            fail(f"{arguments.used} line {row['line']}: {row['faults'][0]}")
    cases = CASES + (USED_CASES if used_rows else ())
    with open(arguments.islands, newline="") as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        points = {row["island"]: (float(row["x_um"]), float(row["y_um"])) for row in rows}
    if arguments.island not in points:
        fail(f"no island {arguments.island} in {arguments.islands}")
    island = arguments.island
    prefix = f"spare_{island}_"

    def signal_pins(master, direction):
        return [pin for pin, info in macros.get(master, {}).items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    # Spare pins and cells that the cases edit
    driver = (f"{prefix}inv_0", signal_pins("INVx1_ASAP7_75t_R", "OUTPUT")[0])
    moved_input = (f"{prefix}nand_0", signal_pins("NAND2x1_ASAP7_75t_R", "INPUT")[0])
    far_cell = f"{prefix}buf_1"
    missing_cell = f"{prefix}xor_2"
    tie_net = f"{prefix}tie_net"
    load_net = "spare_bad_load"
    listed = {row["instance"]: row for row in used_rows}
    for cell in (driver[0], moved_input[0], far_cell, missing_cell):
        if cell in listed:
            fail(f"{cell} is listed as used, so island {island} cannot hold the first four cases")

    # Spares that the used cases edit
    if used_rows:
        used = used_rows[0]
        directions = {pin: info["direction"] for pin, info in macros[used["cell"]].items()}
        used_tie_net = f"spare_{used['island']}_tie_net"
        tied_back = sorted(pin for pin, net in used["pins"].items() if directions[pin] == "INPUT" and not TIE_NET.match(net))
        opened = sorted(pin for pin, net in used["pins"].items() if directions[pin] == "OUTPUT")
        unlisted = [name for name, (place, _, _) in planned.items()
                    if place == used["island"] and name not in listed and not name.endswith("_tie")]
        unlisted.sort(key=lambda name: (planned[name][1] != used["kind"], name))
        if not unlisted:
            fail(f"every spare of island {used['island']} is listed as used")
        connected = (unlisted[0], signal_pins(planned[unlisted[0]][2], "INPUT")[0])
        connect_net = used["pins"][(tied_back + opened)[0]]
        removals = {(used["pins"][pin], (used["instance"], pin)) for pin in tied_back + opened}

    outputs = {case: open(Path(arguments.output_dir) / f"{case}.def", "w") for case in cases}
    load = None
    load_distance = None
    units = None
    section = None
    current_net = None
    edits = {case: 0 for case in cases}
    with open(arguments.source, errors="replace") as lines:
        for line in lines:
            texts = dict.fromkeys(cases, line)
            heading = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) (\d+) ;", line)
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif heading:
                section = heading.group(1)
                count = int(heading.group(2))
                if units is None:
                    fail("no UNITS DISTANCE MICRONS before the sections")
                if section == "COMPONENTS":
                    texts["missing_cell"] = f"COMPONENTS {count - 1} ;\n"
                elif section == "NETS":
                    if load is None:
                        fail("no ordinary cell found before the NETS section")
                    texts["output_load"] = f"NETS {count + 1} ;\n"
            elif line.startswith("END "):
                if section == "NETS" and line.startswith("END NETS"):
                    texts["output_load"] = (f"    - {load_net} ( {driver[0]} {driver[1]} ) ( {load[0]} {load[1]} ) "
                                            f"+ USE SIGNAL ;\n{line}")
                section = None

            # Nearest ordinary cell with a signal input
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and not match.group(1).startswith("spare_"):
                    inputs = signal_pins(match.group(2), "INPUT")
                    if inputs:
                        x, y = int(match.group(3)) / units, int(match.group(4)) / units
                        distance = max(abs(x - points[island][0]), abs(y - points[island][1]))
                        if load_distance is None or distance < load_distance:
                            load, load_distance = (match.group(1), inputs[0]), distance
                elif match and match.group(1) == far_cell:
                    shifted = int(match.group(3)) + SHIFT_UM * units
                    texts["far_cell"] = line.replace(f"( {match.group(3)} {match.group(4)} )",
                                                     f"( {shifted} {match.group(4)} )", 1)
                    edits["far_cell"] += 1
                elif match and match.group(1) == missing_cell:
                    texts["missing_cell"] = ""
                    edits["missing_cell"] += 1

            # Pins moved between nets
            elif section == "NETS":
                if line.startswith("    - "):
                    current_net = line.split()[1]
                if used_rows:
                    for net, pin in removals:
                        if current_net == net and f"( {pin[0]} {pin[1]} )" in line:
                            texts["used_tied"] = texts["used_tied"].replace(f"( {pin[0]} {pin[1]} )", "", 1)
                            edits["used_tied"] += 1
                    if line.startswith(f"    - {used_tie_net} ") and tied_back:
                        added = "".join(f" ( {used['instance']} {pin} )" for pin in tied_back)
                        texts["used_tied"] = texts["used_tied"].replace(f"- {used_tie_net}", f"- {used_tie_net}{added}", 1)
                        edits["used_tied"] += 1
                    moved = f"( {connected[0]} {connected[1]} )"
                    if current_net == used_tie_net and moved in line:
                        texts["unused_connected"] = texts["unused_connected"].replace(moved, "", 1)
                        edits["unused_connected"] += 1
                    if line.startswith(f"    - {connect_net} "):
                        texts["unused_connected"] = texts["unused_connected"].replace(
                            f"- {connect_net}", f"- {connect_net} {moved}", 1)
                        edits["unused_connected"] += 1
                load_text = f"( {load[0]} {load[1]} )"
                if load_text in line:
                    texts["output_load"] = line.replace(load_text, "", 1)
                    texts["signal_input"] = line.replace(load_text, f"{load_text} ( {moved_input[0]} {moved_input[1]} )", 1)
                    load_net_before = current_net
                    edits["output_load"] += 1
                    edits["signal_input"] += 1
                moved_text = f"( {moved_input[0]} {moved_input[1]} )"
                if moved_text in line and current_net == tie_net:
                    texts["signal_input"] = texts["signal_input"].replace(moved_text, "", 1)
                    edits["signal_input"] += 1
                if current_net == tie_net and f"( {missing_cell} " in line:
                    texts["missing_cell"] = re.sub(rf"\( {missing_cell} \S+ \) ?", "", line)
            for case in cases:
                if texts[case].strip() or not line.strip():
                    outputs[case].write(texts[case])
    for handle in outputs.values():
        handle.close()

    wanted = {"output_load": 1, "signal_input": 2, "far_cell": 1, "missing_cell": 1}
    if used_rows:
        wanted["used_tied"] = len(removals) + bool(tied_back)
        wanted["unused_connected"] = 2
    for case in cases:
        if edits[case] != wanted[case]:
            hint = f", so {arguments.source} is not the layout of {arguments.used}" if case in USED_CASES else ""
            fail(f"{case}: {edits[case]} edits made, {wanted[case]} wanted{hint}")
    print(f"make_def.py: output_load.def: {load[0]} {load[1]}, {load_distance:.3f} um from island {island}, "
          f"moved off net {load_net_before} onto new net {load_net}, driven by {driver[0]} {driver[1]}")
    print(f"make_def.py: signal_input.def: {moved_input[0]} {moved_input[1]} moved off {tie_net} "
          f"onto net {load_net_before}, beside {load[0]} {load[1]}")
    print(f"make_def.py: far_cell.def: {far_cell} moved {SHIFT_UM} um east")
    print(f"make_def.py: missing_cell.def: {missing_cell} and its pins on {tie_net} removed")
    if used_rows:
        print(f"make_def.py: used_tied.def: {used['instance']} {' '.join(tied_back) or 'with no input'} moved back onto "
              f"{used_tie_net}, {' '.join(opened)} taken off {', '.join(used['pins'][pin] for pin in opened)}")
        print(f"make_def.py: unused_connected.def: {connected[0]} {connected[1]} moved off {used_tie_net} "
              f"onto net {connect_net}, which {used['instance']} uses")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(f"cannot read or write {error.filename}: {error.strerror}")
