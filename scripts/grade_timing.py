#!/usr/bin/env python3
# Failing and near endpoints of a layout at a new period, grouped by bus

import argparse
import collections
import json
import re
import sys


def read_checks(path):
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"grade_timing: no path report in {path}")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        sys.exit(f"grade_timing: {path} lists no endpoint")
    return checks


def bus(pin):
    name = pin.split("/")[0] if "/" in pin else pin
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", action="append", nargs=2, metavar=("NAME", "JSON"), required=True)
    parser.add_argument("--near-ps", type=float, default=30.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []
    for mode, path in arguments.mode:
        checks = read_checks(path)
        slacks = [check["slack"] * 1e12 for check in checks]
        failing = [slack for slack in slacks if slack < 0]
        lines.append(f"{mode}: {len(checks)} endpoints reported (the worst of each path group), {len(failing)} failing, "
                     f"worst {min(slacks):.1f} ps, total {sum(failing):.1f} ps")

        # Group the endpoints under the near bound by start and end bus
        groups = collections.defaultdict(list)
        for check in checks:
            slack = check["slack"] * 1e12
            if slack < arguments.near_ps:
                groups[(bus(check["startpoint"]), bus(check["endpoint"]))].append(slack)
        lines.append(f"{mode}: groups under {arguments.near_ps:.0f} ps: {len(groups)}")
        lines.append(f"{'worst ps':>9} {'< 0':>5} {'< near':>7}  start -> end")
        for (start, end), values in sorted(groups.items(), key=lambda item: min(item[1])):
            below = sum(1 for value in values if value < 0)
            lines.append(f"{min(values):9.1f} {below:5d} {len(values):7d}  {start} -> {end}")
        lines.append("")

    with open(arguments.output, "w") as report:
        report.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
