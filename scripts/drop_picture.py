#!/usr/bin/env python3
"""Static drop map of one supply rail, from the voltages that the sign-off's drop analysis wrote."""

import argparse
import csv
import sys

from layout_picture import Canvas, read_layout, read_macro_sizes

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def read_drops(voltage_file, supply):
    """Read each instance terminal's drop in volts, with its place."""
    drops = []
    with open(voltage_file, newline="") as handle:
        reader = csv.DictReader(handle)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            sys.exit("drop_picture: unexpected columns in %s: %s" % (voltage_file, reader.fieldnames))
        for row in reader:
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            drops.append((drop, float(row["X location"]), float(row["Y location"]), row["Instance"]))
    if not drops:
        sys.exit("drop_picture: no voltages in " + voltage_file)
    return drops


def colour(share):
    """Green for no drop through yellow to red at the largest."""
    share = min(1.0, max(0.0, share))
    if share < 0.5:
        return (int(510 * share), 170, 0)
    return (255, int(170 * (2.0 - 2.0 * share)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="voltage file of one rail")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for a ground rail")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage that the limit counts from")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    parser.add_argument("--spots", type=int, default=8, help="worst points to list")
    args = parser.parse_args()

    die, macros = read_layout(args.def_file, read_macro_sizes(args.lef))
    drops = read_drops(args.voltage, args.supply)
    canvas = Canvas(die, macros, args.scale)

    # Colour each point by its drop against the limit, the worst last so that it stays visible
    limit = args.limit / 100.0 * args.nominal
    size = 1.0 / args.scale
    for drop, x, y, _ in sorted(drops):
        canvas.fill((x, y, x + size, y + size), colour(drop / limit))
    canvas.save(args.output)

    worst = sorted(drops, reverse=True)[:args.spots]
    print("drop_picture: %d points, worst %.2f mV (%.3f%%) against %.2f mV, wrote %s" % (
        len(drops), 1000.0 * worst[0][0], 100.0 * worst[0][0] / args.nominal, 1000.0 * limit, args.output))
    for drop, x, y, instance in worst:
        print("  %.2f mV at (%.1f, %.1f) %s" % (1000.0 * drop, x, y, instance))


if __name__ == "__main__":
    main()
