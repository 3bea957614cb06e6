#!/usr/bin/env python3
"""Bad input of the 1.1 equivalence proof: the T bit of the prefix takes the P bit's next state."""

import re
import sys

TARGET = r"\u_framer.read_prefix[21]$_DFFE_PP_"
SOURCE = r"\u_framer.read_prefix[20]$_DFFE_PP_"


def data_net(text, name):
    match = re.search(re.escape(name) + r"\s+\((.*?)\);", text, flags=re.S)
    if not match:
        sys.exit(f"swap_t_bit: no instance {name}")
    pin = re.search(r"\.D\(([^)]*)\)", match.group(1))
    if not pin:
        sys.exit(f"swap_t_bit: {name} has no D pin")
    return match, pin


def main():
    text = sys.stdin.read()
    _, source_pin = data_net(text, SOURCE)
    target, target_pin = data_net(text, TARGET)
    body = target.group(1)
    edited = body[:target_pin.start()] + f".D({source_pin.group(1)})" + body[target_pin.end():]
    text = text[:target.start(1)] + edited + text[target.end(1):]
    print(f"swap_t_bit: {TARGET} D now on {source_pin.group(1).strip()}", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
