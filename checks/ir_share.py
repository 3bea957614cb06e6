#!/usr/bin/env python3
# Static drop of the block and the top's share, per rail

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ir-share: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-dir", required=True, help="a sign-off run's folder, with report.json and ir/")
    parser.add_argument("--top-mohm", type=float, required=True, help="the top's delivery to the feed points, per rail")
    parser.add_argument("--limit-pct", type=float, required=True, help="the specification's drop per rail, top and block")
    arguments = parser.parse_args()
    folder = Path(arguments.signoff_dir)

    # The run's drop check, then the power and supply that its solver read
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder / 'report.json'}: {error}")
    if report.get("checks", {}).get("ir", {}).get("status") != "pass":
        fail(f"the ir check of {folder / 'report.json'} did not pass")
    power_mw = None
    volts = None
    drops = {}
    for rail in ("VDD", "VSS"):
        log = folder / "ir" / f"{rail}.log"
        try:
            text = log.read_text()
        except OSError as error:
            fail(f"cannot read {log}: {error}")
        drop = re.search(r"^Worstcase IR drop:\s*(\S+) V", text, re.M)
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
        if not drop or not supply:
            fail(f"no worst drop or supply voltage in {log}")
        drops[rail] = float(drop.group(1)) * 1000
        if rail == "VDD":
            volts = float(supply.group(1))
            power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
            if not power:
                fail(f"no total power in {log}")
            power_mw = float(power.group(1)) * 1000
    if not volts or volts <= 0:
        fail(f"no positive supply voltage in {folder / 'ir' / 'VDD.log'}")

    # Each rail carries the block's whole current
    current_ma = power_mw / volts
    limit_mv = arguments.limit_pct / 100 * volts * 1000
    top_mv = arguments.top_mohm * current_ma / 1000
    print(f"ir-share: {power_mw:.2f} mW at {volts:g} V, {current_ma:.1f} mA a rail; "
          f"the top's {arguments.top_mohm:g} mOhm take {top_mv:.2f} mV")
    failed = []
    for rail, block_mv in drops.items():
        total = block_mv + top_mv
        verdict = "ok" if total <= limit_mv else "over"
        print(f"ir-share: {rail} block {block_mv:.2f} mV + top {top_mv:.2f} mV = {total:.2f} mV "
              f"({100 * total / (volts * 1000):.2f}%), limit {limit_mv:.1f} mV: {verdict}")
        if total > limit_mv:
            failed.append(rail)
    if failed:
        fail(f"{' and '.join(failed)} over {arguments.limit_pct:g}% with the top's share")
    print("ir-share: PASS")


if __name__ == "__main__":
    main()
