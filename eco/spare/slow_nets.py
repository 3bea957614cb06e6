#!/usr/bin/env python3
# Slowest nets of a start layout that a change left in place

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d)(?: \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")


def log(message):
    print(f"slow-nets: {message}", flush=True)


def read_wires(path):
    text = open(path).read()
    if "\nNETS " not in text:
        sys.exit(f"slow-nets: no NETS section in {path}")
    section = text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    return {match.group(1): tuple(SEGMENT.findall(match.group(2)))
            for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--layout", required=True, help="DEF after the change")
    parser.add_argument("--net-slack", required=True, help="setup slack of each net of the start, in ps")
    parser.add_argument("--margin-ps", type=float, required=True, help="nets within this of the start's worst slack")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the slack of each start net
    slack = {}
    for line in open(args.net_slack):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"slow-nets: unparsed line in {args.net_slack}: {line.strip()}")
        slack[words[0]] = float(words[1])
    if not slack:
        sys.exit(f"slow-nets: no net in {args.net_slack}")
    limit = min(slack.values()) + args.margin_ps

    # Keep the slow nets whose wires the change did not touch
    start = read_wires(args.start)
    layout = read_wires(args.layout)
    slow = sorted(name for name, value in slack.items() if value < limit)
    kept = [name for name in slow if name in start and start[name] and start[name] == layout.get(name)]
    with open(args.output, "w") as handle:
        for name in kept:
            handle.write(f"{name}\n")
    log(f"{len(slow)} nets of the start under {limit:.1f} ps, within {args.margin_ps:g} ps of its worst; "
        f"{len(kept)} keep their wires, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
