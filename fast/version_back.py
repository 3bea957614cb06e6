#!/usr/bin/env python3
"""Grade RTL with the ring node's version set back"""

import argparse
import difflib
import pathlib
import re
import shutil
import sys


def fail(message):
    print(f"version_back: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="folder of the grade's RTL")
    parser.add_argument("--out", required=True, help="folder of the copy, written anew")
    parser.add_argument("--from", dest="old", required=True, help="version of the grade, such as 8'h04")
    parser.add_argument("--to", dest="new", required=True, help="version of the copy, such as 8'h03")
    args = parser.parse_args()

    grade = pathlib.Path(args.grade)
    out = pathlib.Path(args.out)
    version = re.compile(r"^(\s*localparam\s+logic\s*\[7:0\]\s+RING_VERSION\s*=\s*)" + re.escape(args.old) + r"(\s*;\s*)$")

    # Copy the grade's RTL
    if not grade.is_dir():
        fail(f"no folder {grade}")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(grade, out)
    files = sorted(path.relative_to(grade) for path in grade.rglob("*") if path.is_file())
    print(f"version_back: copied {len(files)} files of {grade} to {out}")

    # Set the version back
    edits = 0
    for name in files:
        lines = (out / name).read_text().splitlines(keepends=True)
        for index, line in enumerate(lines):
            match = version.match(line)
            if match:
                lines[index] = match.group(1) + args.new + match.group(2)
                edits += 1
        (out / name).write_text("".join(lines))
    if edits != 1:
        shutil.rmtree(out)
        fail(f"RING_VERSION = {args.old} found {edits} times in {grade}, expected once")

    # Compare the copy with the grade, line by line
    changed = []
    for name in files:
        before = (grade / name).read_text().splitlines()
        after = (out / name).read_text().splitlines()
        for tag, first, last, other_first, other_last in difflib.SequenceMatcher(None, before, after, autojunk=False).get_opcodes():
            if tag == "equal":
                continue
            changed.append((str(name), before[first:last], after[other_first:other_last]))
    only = len(changed) == 1 and len(changed[0][1]) == 1 and len(changed[0][2]) == 1
    if not only or not version.match(changed[0][1][0]) or "RING_VERSION" not in changed[0][2][0]:
        shutil.rmtree(out)
        for name, before, after in changed:
            print(f"version_back: {name}: {before} -> {after}")
        fail(f"the copy differs from the grade in {len(changed)} places, expected the version line alone")
    name, before, after = changed[0]
    print(f"version_back: {name}: {before[0].strip()} -> {after[0].strip()}")
    print(f"version_back: PASS the copy differs from {grade} in that line alone")


if __name__ == "__main__":
    main()
