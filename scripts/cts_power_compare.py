#!/usr/bin/env python3
# Clock tree stage power of two releases

import argparse
import csv
import math
import re
import sys
from pathlib import Path

GROUPS = ["1", "2", "2a", "2b", "2c", "2d", "3", "4", "5", "6", "7"]
BUSES = ["8a", "8b", "8c"]
COLUMNS = ["key", "label", "cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
           "nets", "wire_length_um", "wire_pf", "load_pf"]


def fail(message):
    print(f"cts_power_compare: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# Rows of a power split by key, and the activity that its report names
def read_split(path):
    csv_path = Path(path)
    report_path = csv_path.with_suffix(".txt")
    for needed in (csv_path, report_path):
        if not needed.is_file():
            fail(f"no {needed}")
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{csv_path} has the header {header}, not that of a power split")
        rows = {}
        for line_number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{csv_path} line {line_number} has {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            rows[row["key"]] = row
    for key in GROUPS + BUSES + ["total"]:
        if key not in rows:
            fail(f"{csv_path} has no row {key}")

    # Check that the groups add up to the total, so that a cut or edited file stops here
    where = f"{csv_path} total"
    total = number(rows["total"]["total_mw"], where)
    groups = sum(number(rows[key]["total_mw"], f"{csv_path} row {key}") for key in GROUPS if len(key) == 1)
    if abs(groups - total) > 1e-3:
        fail(f"{csv_path}: the groups add up to {groups:.4f} mW, the total is {total:.4f} mW")

    first_line = report_path.read_text().splitlines()[:1]
    if not first_line or " from " not in first_line[0]:
        fail(f"{report_path} does not begin with the title of a power split")
    activity = first_line[0].split(" from ", 1)[1]
    return rows, activity


# Bench run of an activity, or the whole label where it names none
def bench_run(activity):
    match = re.search(r"test=\S+ \+seed=\S+", activity)
    return match.group(0) if match else activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="CSV of the split of the reference release")
    parser.add_argument("--new", required=True, help="CSV of the split of the release judged")
    parser.add_argument("--base-name", default="2.1")
    parser.add_argument("--new-name", default="3.0")
    parser.add_argument("--limit-mw", required=True, type=float, help="largest total allowed above the reference")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    base, base_activity = read_split(arguments.base)
    new, new_activity = read_split(arguments.new)
    if bench_run(base_activity) != bench_run(new_activity):
        fail(f"the splits rest on different activity: '{base_activity}' and '{new_activity}'")

    base_name = arguments.base_name
    new_name = arguments.new_name
    lines = [f"Power at the clock tree stage, {new_name} against {base_name}, in mW at TT",
             f"{base_name}: {arguments.base}",
             f"{new_name}: {arguments.new}",
             f"Activity: {base_activity}" if base_activity == new_activity
             else f"Activity: {base_activity} ({base_name}), {new_activity} ({new_name})",
             ""]

    # Groups and total
    lines.append(f"{'group':<44} {base_name + ' cells':>9} {new_name + ' cells':>9} {base_name:>9} {new_name:>9} "
                 f"{new_name + ' - ' + base_name:>10}")
    for key in GROUPS + ["total"]:
        label = base[key]["label"]
        if new[key]["label"] != label:
            fail(f"row {key} is '{label}' in {base_name} and '{new[key]['label']}' in {new_name}")
        first = number(base[key]["total_mw"], f"{base_name} row {key}")
        second = number(new[key]["total_mw"], f"{new_name} row {key}")
        name = label if len(key) == 1 or key == "total" else "  " + label
        lines.append(f"{key if key != 'total' else '':<4}{name:<40} {base[key]['cells'] or '-':>9} "
                     f"{new[key]['cells'] or '-':>9} {first:9.4f} {second:9.4f} {second - first:+10.4f}")

    # Buses, apart from the groups
    lines.append("")
    lines.append(f"{'bus switching':<44} {base_name + ' pF':>9} {new_name + ' pF':>9} {base_name:>9} {new_name:>9} "
                 f"{new_name + ' - ' + base_name:>10}")
    for key in BUSES:
        first = number(base[key]["switching_mw"], f"{base_name} bus {key}")
        second = number(new[key]["switching_mw"], f"{new_name} bus {key}")
        label = base[key]["label"].split(":")[0]
        lines.append(f"{key:<4}{label:<40} {number(base[key]['wire_pf'], key):9.3f} {number(new[key]['wire_pf'], key):9.3f} "
                     f"{first:9.4f} {second:9.4f} {second - first:+10.4f}")

    # Verdict on the total
    difference = number(new["total"]["total_mw"], "total") - number(base["total"]["total_mw"], "total")
    passed = difference <= arguments.limit_mw
    lines.append("")
    lines.append(f"verdict: {'PASS' if passed else 'FAIL'}, {new_name} draws {difference:+.3f} mW against {base_name}, "
                 f"{'within' if passed else 'over'} the limit of +{arguments.limit_mw:.2f} mW")

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
