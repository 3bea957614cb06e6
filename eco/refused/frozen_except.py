#!/usr/bin/env python3
# Frozen exceptions of release 1.3

import argparse
import csv
import json
import sys
from pathlib import Path

BEGIN = "# Used spares and the cells whose pins move. Written by eco/refused/frozen_except.py"
END = "# End of the cells that release 1.3 reconnects"
REASON = ("the used spares are connected into the change and the spare flop joins a ring_clk leaf; "
          "the rewired registers take their D from the change, and the scan neighbour takes its scan input from the spare flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, type=Path, help="patch record (summary.json)")
    parser.add_argument("--used", required=True, type=Path, help="list of used spares")
    parser.add_argument("--config", required=True, type=Path)
    args = parser.parse_args()

    # Read the patch record and the used spares with their functions
    if not args.summary.is_file() or not args.used.is_file():
        sys.exit(f"refused-except: ERROR no patch record {args.summary} or used list {args.used}")
    record = json.loads(args.summary.read_text())
    rows = [line for line in args.used.read_text().splitlines() if line and not line.startswith("#")]
    function = {row["instance"]: row["function"] for row in csv.DictReader(rows)}
    if sorted(function) != sorted(record["used_spares"]):
        sys.exit("refused-except: ERROR the used list and the patch record name different spares")
    endpoints = {}
    for line in (args.summary.parent / "summary.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[1] == "from" and words[3] == "to":
            endpoints[words[0].rsplit("/", 1)[0]] = f"{words[0].rsplit('/', 1)[1]} moves to {words[4]}"
        if len(words) >= 7 and words[1] == "on" and words[3] == "ahead" and words[4] == "of":
            endpoints[words[5]] = f"SI moves to the output of {words[2]}"

    # Write the block between its markers, a reason above each cell
    text = args.config.read_text()
    if BEGIN not in text or END not in text:
        sys.exit(f"refused-except: ERROR {args.config} has no block to write")
    lines = [BEGIN, "# from the patch record; run make refused-except after the patch changes."]
    lines.append(f'reason = "{REASON}"')
    lines.append("except = [")
    for name in record["used_spares"]:
        lines.append(f"    # {function[name]}")
        lines.append(f'    "{name}",')
    for name in record["rewired_cells"]:
        if name not in endpoints:
            sys.exit(f"refused-except: ERROR no reason for {name} in the patch record")
        lines.append(f"    # {endpoints[name]}")
        lines.append(f'    "{name}",')
    lines.append("]")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    new_text = head + "\n".join(lines) + "\n" + END + tail
    count = f"{len(record['used_spares'])} used spares and {len(record['rewired_cells'])} rewired cells"
    if new_text != text:
        args.config.write_text(new_text)
        print(f"refused-except: {args.config} now lists {count}")
    else:
        print(f"refused-except: {args.config} already lists {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
