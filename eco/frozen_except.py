#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's sign-off configuration."""

import json
import sys
from pathlib import Path

BEGIN = "# Cells that the patch removes and the registers that it adds. Written by eco/frozen_except.py"
END = "# End of the cells that the patch changes"


def main():
    record = json.loads(Path(sys.argv[1]).read_text())
    config = Path(sys.argv[2])
    text = config.read_text()
    if BEGIN not in text or END not in text:
        print(f"frozen-except: ERROR {config} has no block to write")
        sys.exit(1)
    names = sorted(record["removed_cells"]) + sorted(record["new_registers"])
    lines = [BEGIN, "# from the patch record; run make eco-except after the patch changes."]
    lines.append('reason = "the removed cells drove only the cones that the patch replaces, and the new registers join the clock tree on the leaf nets of their scan neighbours"')
    lines.append("except = [")
    lines += [f'    "{name}",' for name in names]
    lines.append("]")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    new_text = head + "\n".join(lines) + "\n" + END + tail
    if new_text != text:
        config.write_text(new_text)
        print(f"frozen-except: {config} now lists {len(names)} cells")
    else:
        print(f"frozen-except: {config} already lists the {len(names)} cells")


if __name__ == "__main__":
    main()
