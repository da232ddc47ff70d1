#!/usr/bin/env python3
"""Netlist with one clock gate copy held open"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Tie the enable of the first copy high
    # The registers keep their own load enables, so the function is unchanged and only the copy check can see it.
    pattern = re.compile(r"(ICG\w*\s+\\?\S+_copy\d+\s*\([^;]*?\.ENA\()\s*([^()]*?)\s*(\))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("open_gate_copy: no clock gate copy in the netlist")
    print(f"open_gate_copy: enable {match.group(2)} of the first copy tied high")
    with open(args.output, "w") as target:
        target.write(text[:match.start()] + match.group(1) + "1'b1" + match.group(3) + text[match.end():])


if __name__ == "__main__":
    main()
