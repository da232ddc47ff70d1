#!/usr/bin/env python3
"""Bad input of the ECO layout comparison: move one wire of a net that the ECO did not touch

Copies the ECO's final DEF and moves the first routed point of the first untouched net with routing by one
M2 pitch (36 nm) in x, so that the comparison must name that net as changed without being touched.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.touched) as handle:
        touched = set(handle.read().split())
    in_nets = False
    net = None
    moved = None
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and moved is None:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                elif net not in touched and stripped.startswith("+ ROUTED M"):
                    match = re.search(r"\(\s*(\d+)\s", line)
                    if match:
                        x = int(match.group(1)) + 36
                        line = line[:match.start(1)] + str(x) + line[match.end(1):]
                        moved = net
            target.write(line)
    if moved is None:
        sys.exit("shift_untouched_wire: no untouched net with routing found")
    print(f"shift_untouched_wire: moved the first point of net {moved} by 36 nm, written to {args.output}")


if __name__ == "__main__":
    main()
