#!/usr/bin/env python3
"""Design description of a grade"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy the patched sources' design description with the grade's core clock, settings and "
        "constraints.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.input) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        print(f"grade_design: {args.input} has {len(clocks)} clocks on port {args.clock}, not one")
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    for path in [args.config] + args.sdc:
        if not os.path.isfile(path):
            print(f"grade_design: {path} is missing")
            return 1
    design["flow"] = {"config": args.config, "sdc": args.sdc}
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.output}, {args.clock} at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
