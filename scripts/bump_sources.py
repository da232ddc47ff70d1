#!/usr/bin/env python3
"""Bump feed points of the power grid for sign-off."""

import argparse
import csv
import re
import sys


def read_straps(def_path, layer):
    units = None
    straps = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
            if match and net:
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 == x1:
                    straps.setdefault(net, []).append(
                        (int(x0), min(int(y0), int(y1)), max(int(y0), int(y1)), int(width)))
    if units is None:
        sys.exit(f"bump_sources: no UNITS line in {def_path}")
    return units, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--step", type=float, default=3.0, help="spacing of feed points along a strap, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, straps = read_straps(args.def_path, args.layer)
    print(f"bump_sources: {sum(len(s) for s in straps.values())} vertical {args.layer} straps "
          f"on {', '.join(sorted(straps))}")
    points = {}
    with open(args.bumps) as handle:
        bumps = list(csv.DictReader(handle))
    if not bumps:
        sys.exit("bump_sources: no bumps")
    for bump in bumps:
        net = bump["net"]
        x, y, size = (float(bump[key]) for key in ("x_um", "y_um", "size_um"))
        half = size / 2.0
        count = 0
        for strap_x, low, high, width in straps.get(net, []):
            centre = strap_x / units
            if abs(centre - x) > half - width / units / 2.0:
                continue
            offset = -half + args.step / 2.0
            while offset < half:
                point_y = y + offset
                if low / units <= point_y <= high / units:
                    points.setdefault(net, []).append((centre, point_y))
                    count += 1
                offset += args.step
        if count == 0:
            sys.exit(f"bump_sources: the {net} bump at ({x}, {y}) covers no {net} strap on {args.layer}")
        print(f"bump_sources: {net} bump at ({x:.1f}, {y:.1f}): {count} feed points")

    with open(args.output, "w") as out:
        out.write("# Power feed points under the bumps, written by scripts/bump_sources.py from the power grid\n")
        out.write("# stage's DEF and bump list. Regenerate with 'make bump-sources'; do not edit.\n\n")
        out.write("[power]\n")
        for net in sorted(points):
            entries = ", ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points[net])
            out.write(f"sources.{net} = [{entries}]\n")
    print(f"bump_sources: wrote {args.output}")


if __name__ == "__main__":
    main()
