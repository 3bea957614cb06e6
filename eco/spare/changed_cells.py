#!/usr/bin/env python3
# Cells that a layout adds to its start

import argparse
import re
import sys


def components(path):
    text = open(path).read()
    if "\nCOMPONENTS" not in text:
        sys.exit(f"changed-cells: no COMPONENTS section in {path}")
    section = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    return dict(re.findall(r"^\s*- (\S+) (\S+)", section, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = components(args.start)
    layout = components(args.layout)
    added = [(name, master) for name, master in layout.items()
             if name not in start and not master.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if not added:
        sys.exit("changed-cells: the layout adds no cell to its start")

    # Write one cell a line: name as the database gives it, then its master
    with open(args.output, "w") as handle:
        for name, master in added:
            handle.write(f"{name} {master}\n")
    print(f"changed-cells: {len(added)} cells of {args.layout} are not in {args.start}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
