#!/usr/bin/env python3
"""Copy a rail's voltage file with one point lowered"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--line", type=int, required=True, help="line of the point, the header being line 1")
    parser.add_argument("--volts", type=float, required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.input):
        print(f"lower_voltage_point: {arguments.input} is missing")
        return 1
    with open(arguments.input) as handle:
        lines = handle.readlines()
    if arguments.line < 2 or arguments.line > len(lines):
        print(f"lower_voltage_point: {arguments.input} has no line {arguments.line}")
        return 1
    fields = lines[arguments.line - 1].rstrip("\n").split(",")
    if len(fields) != 6 or float(fields[5]) <= arguments.volts:
        print(f"lower_voltage_point: line {arguments.line} is not a point above {arguments.volts} V")
        return 1
    before = fields[5]
    fields[5] = f"{arguments.volts:.6f}"
    lines[arguments.line - 1] = ",".join(fields) + "\n"
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"lower_voltage_point: {fields[0]} at ({float(fields[3]):.2f}, {float(fields[4]):.2f}) lowered from "
          f"{before} to {fields[5]} V in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
