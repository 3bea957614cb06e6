#!/usr/bin/env python3
# Used spare flops named as the registers that they implement

import csv
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: name_registers.py USED_SPARES < NETLIST > NETLIST")
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(line for line in handle if line.strip() and not line.startswith("#")))
    text = sys.stdin.read()

    # Rename each used flop in place; its pins and function stay as they are
    for row in rows:
        if row["kind"] != "flop":
            continue
        match = re.match(r"register (\S+),", row["function"])
        if not match:
            sys.exit(f"name_registers: no register named for {row['instance']}")
        pattern = re.compile(r"^(\s*" + re.escape(row["cell"]) + r") " + re.escape(row["instance"]) + r" \(", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)} \\{match.group(1)}  (", text)
        if count != 1:
            sys.exit(f"name_registers: {count} instances of {row['instance']} found, 1 expected")
        print(f"name_registers: {row['instance']} is named {match.group(1)} for the proof", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
