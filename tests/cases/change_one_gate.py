#!/usr/bin/env python3
"""Netlist with one gate changed"""

import argparse
import re
import sys

# Swaps that keep the pins and change the function
SWAPS = [
    (r"XOR2(x[0-9p]+)_", r"XNOR2\1_"),
    (r"BUFx[0-9]+f?_", "INVx2_"),
    (r"INVx[0-9p]+_", "BUFx2_"),
]


def swapped(master):
    for pattern, replacement in SWAPS:
        if re.match(pattern, master):
            return re.sub(pattern, replacement, master, count=1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--port", help="change the buffer or inverter that drives this output")
    choice.add_argument("--instance", help="change this XOR2, buffer or inverter")
    choice.add_argument("--first-xor", action="store_true", help="change the first XOR2 of the netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the gate
    instance = re.compile(r"^([ \t]*)([A-Za-z_]\w*)[ \t]+(\S+)[ \t]*\(([^;]*)\)\s*;", re.M)
    target = None
    for match in instance.finditer(text):
        master, name, pins = match.group(2), match.group(3), match.group(4)
        if master == "module":
            continue
        if args.port:
            if re.search(r"\.Y\(\s*" + re.escape(args.port) + r"\s*\)", pins):
                target = match
                break
        elif args.instance:
            if name.lstrip("\\") == args.instance.lstrip("\\"):
                target = match
                break
        elif master.startswith("XOR2"):
            target = match
            break
    if target is None:
        sys.exit(f"change_one_gate: no gate found in {args.netlist}")

    # Swap its cell for one of another function
    master, name = target.group(2), target.group(3)
    new_master = swapped(master)
    if new_master is None:
        sys.exit(f"change_one_gate: no swap for {master} ({name})")
    start = target.start(2)
    with open(args.output, "w") as result:
        result.write(text[:start] + new_master + text[start + len(master):])
    print(f"change_one_gate: {name} changed from {master} to {new_master}")
    print(f"change_one_gate: wrote {args.output}")


if __name__ == "__main__":
    main()
