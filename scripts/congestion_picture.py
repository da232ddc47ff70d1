#!/usr/bin/env python3
"""Congestion picture of a global route."""

import argparse
import re
import sys

from layout_picture import Canvas, read_layout, read_macro_sizes

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
TYPE = re.compile(r"violation type: (\S+)")
def read_boxes(report):
    """Read the overflowing gcells of a congestion report."""
    boxes = []
    kind = None
    with open(report) as handle:
        for line in handle:
            match = TYPE.search(line)
            if match:
                kind = match.group(1)
                continue
            match = BOX.search(line)
            if match:
                if kind is None:
                    sys.exit("congestion_picture: box without a violation type in " + report)
                boxes.append((kind, [float(value) for value in match.groups()]))
                kind = None
            elif line.strip() and not line.lstrip().startswith(("srcs:", "comment:")):
                sys.exit("congestion_picture: unparsed line in %s: %s" % (report, line.strip()))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    args = parser.parse_args()

    die, macros = read_layout(args.def_file, read_macro_sizes(args.lef))
    boxes = read_boxes(args.report)
    canvas = Canvas(die, macros, args.scale)

    # Draw the overflowing gcells, horizontal red and vertical blue
    counts = {}
    for kind, box in boxes:
        counts[kind] = counts.get(kind, 0) + 1
        canvas.fill(box, (220, 0, 0) if kind == "Horizontal" else (0, 0, 220))
    canvas.save(args.output)
    summary = ", ".join("%d %s" % (count, kind.lower()) for kind, count in sorted(counts.items()))
    print("congestion_picture: %d overflowing gcells (%s), %d macros, wrote %s" % (
        len(boxes), summary or "none", len(macros), args.output))


if __name__ == "__main__":
    main()
