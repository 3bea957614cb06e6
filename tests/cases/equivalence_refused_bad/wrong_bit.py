#!/usr/bin/env python3
# Release 1.3 netlist with the write_refused clear taken from data bit 3

import re
import sys


def buffered(text, port):
    match = re.search(r"\(\.A\(" + re.escape(port) + r"\),\s*\.Y\((\S+?)\)\);", text)
    if not match:
        sys.exit(f"wrong_bit: no input buffer of {port}")
    return match.group(1)


def main():
    text = sys.stdin.read()
    bit_4 = buffered(text, "ring_in_data[4]")
    bit_3 = buffered(text, "ring_in_data[3]")

    # Move the spare inverter of data bit 4, whose output feeds the clear, to bit 3
    pattern = re.compile(r"(INVx1_ASAP7_75t_R spare_\w+ \(\.A\()" + re.escape(bit_4) + r"(\),\s*\.Y\(eco_refused_data_4_n\)\);)")
    text, count = pattern.subn(r"\g<1>" + bit_3 + r"\g<2>", text)
    if count != 1:
        sys.exit(f"wrong_bit: {count} spare inverters of data bit 4 found, 1 expected")
    print(f"wrong_bit: the clear now takes {bit_3} (ring_in_data[3]) in place of {bit_4}", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
