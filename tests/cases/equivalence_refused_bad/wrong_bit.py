#!/usr/bin/env python3
# Release 1.3 netlist with one spare input on the net of the next bit

import argparse
import re
import sys


def buffered(text, port):
    match = re.search(r"\(\.A\(" + re.escape(port) + r"\),\s*\.Y\((\S+?)\)\);", text)
    if not match:
        sys.exit(f"wrong_bit: no input buffer of {port}")
    return match.group(1)


def data_net(text, register):
    match = re.search(r" \\" + re.escape(register) + r"\s+\((?:[^;]*?)\.D\((\S+?)\)", text)
    if not match:
        sys.exit(f"wrong_bit: no D net of {register}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=["answer", "clear"], required=True,
                        help="answer: bit 0 of the answer takes bit 1; clear: the clear takes data bit 3")
    arguments = parser.parse_args()
    text = sys.stdin.read()

    # Pick the spare inverter and the net that it wrongly takes
    if arguments.case == "clear":
        output = "eco_refused_data_4_n"
        right = buffered(text, "ring_in_data[4]")
        wrong = buffered(text, "ring_in_data[3]")
    else:
        output = "eco_refused_data_0_n"
        match = re.search(r"INVx1_ASAP7_75t_R spare_\w+ \(\.A\((\S+?)\),\s*\.Y\(" + output + r"\)\);", text)
        if not match:
            sys.exit(f"wrong_bit: no spare inverter drives {output}")
        right = match.group(1)
        wrong = data_net(text, "u_ring.ring_out_data[1]$_DFF_P_")
    if right == wrong:
        sys.exit(f"wrong_bit: {right} is both nets")
    pattern = re.compile(r"(INVx1_ASAP7_75t_R spare_\w+ \(\.A\()" + re.escape(right) + r"(\),\s*\.Y\(" + output + r"\)\);)")
    text, count = pattern.subn(r"\g<1>" + wrong + r"\g<2>", text)
    if count != 1:
        sys.exit(f"wrong_bit: {count} spare inverters from {right} to {output} found, 1 expected")
    print(f"wrong_bit: the spare inverter to {output} now takes {wrong} in place of {right}", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
