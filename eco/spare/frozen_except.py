#!/usr/bin/env python3
# Frozen exceptions of release 1.2

import argparse
import csv
import sys
from pathlib import Path

BEGIN = "# Spares, tie cells and the cells that the recovery sizes or adds. Written by"
END = "# End of the cells that release 1.2 changes"
REASON = ("spares and their tie cells are new and drive nothing; the recovery sizes only cells of the 1.1 change "
          "and moves the 1.1 taps of slow 1.0 nets behind new buffers")


def names_in(path):
    if not path.is_file():
        sys.exit(f"spare-except: ERROR no stage record {path}")
    return [line.split()[0] for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path, help="report folder of the stage")
    parser.add_argument("--islands", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    args = parser.parse_args()

    # Collect the islands, the new recovery buffers and the changed 1.1 cells
    rows = [line for line in args.islands.read_text().splitlines() if line and not line.startswith("#")]
    islands = [row["island"] for row in csv.DictReader(rows)]
    if not islands:
        sys.exit(f"spare-except: ERROR no island in {args.islands}")
    added = names_in(args.reports / "added.txt")
    buffers = sorted(name for name in added if not name.startswith("spare_"))
    changed = sorted(set(names_in(args.reports / "resized.txt")) | set(names_in(args.reports / "rewired.txt")))
    spares = [name for name in added if name.startswith("spare_")]
    unplanned = [name for name in spares if name.split("_")[1] not in islands]
    if unplanned:
        sys.exit(f"spare-except: ERROR {len(unplanned)} spares outside the plan's islands, such as {unplanned[0]}")

    # Write the block between its markers
    text = args.config.read_text()
    if BEGIN not in text or END not in text:
        sys.exit(f"spare-except: ERROR {args.config} has no block to write")
    lines = [BEGIN, "# eco/spare/frozen_except.py from the stage record; run make spare-except after the stage changes."]
    lines.append(f'reason = "{REASON}"')
    lines.append("except = [")
    lines += [f'    "spare_{island}_*",' for island in islands]
    lines += [f'    "{name}",' for name in buffers + changed]
    lines.append("]")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    new_text = head + "\n".join(lines) + "\n" + END + tail
    count = f"{len(islands)} islands, {len(buffers)} recovery buffers and {len(changed)} changed 1.1 cells"
    if new_text != text:
        args.config.write_text(new_text)
        print(f"spare-except: {args.config} now lists {count}")
    else:
        print(f"spare-except: {args.config} already lists {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
