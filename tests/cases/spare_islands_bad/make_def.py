#!/usr/bin/env python3
"""Copies of a final DEF with one fault each in a spare island."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from spare_islands import ReadError, read_lefs  # noqa: E402

CASES = ("output_load", "signal_input", "far_cell", "missing_cell")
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
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
    except ReadError as error:
        fail(error)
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

    outputs = {case: open(Path(arguments.output_dir) / f"{case}.def", "w") for case in CASES}
    load = None
    load_distance = None
    units = None
    section = None
    current_net = None
    edits = {case: 0 for case in CASES}
    with open(arguments.source, errors="replace") as lines:
        for line in lines:
            texts = dict.fromkeys(CASES, line)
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
            for case in CASES:
                if texts[case].strip() or not line.strip():
                    outputs[case].write(texts[case])
    for handle in outputs.values():
        handle.close()

    wanted = {"output_load": 1, "signal_input": 2, "far_cell": 1, "missing_cell": 1}
    for case in CASES:
        if edits[case] != wanted[case]:
            fail(f"{case}: {edits[case]} edits made, {wanted[case]} wanted")
    print(f"make_def.py: output_load.def: {load[0]} {load[1]}, {load_distance:.3f} um from island {island}, "
          f"moved off net {load_net_before} onto new net {load_net}, driven by {driver[0]} {driver[1]}")
    print(f"make_def.py: signal_input.def: {moved_input[0]} {moved_input[1]} moved off {tie_net} "
          f"onto net {load_net_before}, beside {load[0]} {load[1]}")
    print(f"make_def.py: far_cell.def: {far_cell} moved {SHIFT_UM} um east")
    print(f"make_def.py: missing_cell.def: {missing_cell} and its pins on {tie_net} removed")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(f"cannot read or write {error.filename}: {error.strerror}")
