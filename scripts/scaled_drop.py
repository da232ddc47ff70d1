#!/usr/bin/env python3
"""Scaled static drop of each rail"""

import argparse
import csv
import math
import os
import sys

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PHYSICAL = ("FILLER_", "TAP_", "PHY_")
RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


# Find the worst point of one rail's voltage file
def worst_point(path, supply):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    worst = None
    count = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise Unreadable(f"{path} has the columns {header}, not {COLUMNS}")
        for row in reader:
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path} line {reader.line_num} has {len(row)} fields: {','.join(row)[:100]}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path} line {reader.line_num} is unreadable: {','.join(row)[:100]}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path} line {reader.line_num} holds a value that is not finite")
            drop = supply - volts if supply > 0 else volts
            count += 1

            # Name a logic cell rather than a filler, tap or edge cell at the same drop
            if worst is None or drop > worst[0] or (drop == worst[0] and worst[3].startswith(PHYSICAL)
                                                    and not row[0].startswith(PHYSICAL)):
                worst = (drop, x, y, row[0])
    if worst is None:
        raise Unreadable(f"{path} holds no point")
    return worst, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--scale", type=float, required=True, help="factor on each rail's drop")
    parser.add_argument("--limit", type=float, required=True, help="largest scaled drop in percent of the supply")
    arguments = parser.parse_args()

    failed = 0
    for net in RAILS:
        path = os.path.join(arguments.run, "ir", f"{net}.voltage.csv")
        print(f"scaled_drop: reading {path}", flush=True)
        try:
            (drop, x, y, instance), count = worst_point(path, arguments.supply if net == "VDD" else 0.0)
        except (Unreadable, OSError, UnicodeDecodeError, csv.Error) as error:
            print(f"FAIL scaled_drop_{net}: {error}")
            failed += 1
            continue
        percent = 100.0 * drop / arguments.supply
        scaled = percent * arguments.scale
        verdict = "PASS" if scaled <= arguments.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} scaled_drop_{net}: {percent:.2f}% x {arguments.scale:g} = {scaled:.2f}% "
              f"(at most {arguments.limit:g}%), {1000.0 * drop:.1f} mV at ({x:.2f}, {y:.2f}) on {instance}, "
              f"worst of {count} points")

    if failed:
        print(f"check_scaled_drop: FAIL on {failed} of {len(RAILS)} rails")
        return 1
    print(f"check_scaled_drop: PASS on {len(RAILS)} rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
