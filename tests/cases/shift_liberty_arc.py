#!/usr/bin/env python3
"""Liberty model with one arc shifted"""

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", default="die0_valid")
    parser.add_argument("--related-pin", default="clk_core")
    parser.add_argument("--table", default="cell_rise")
    parser.add_argument("--shift", type=float, default=40.0, help="added to every entry, in the file's time unit")
    args = parser.parse_args()
    text = open(args.input).read()

    # Find the pin's timing group from the clock
    pin = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(args.pin), text)
    if not pin:
        sys.exit(f"shift_liberty_arc: no pin {args.pin} in {args.input}")
    pin_end = group_end(text, pin.start())
    timing = None
    for match in re.finditer(r"\btiming\s*\(\s*\)", text[pin.start():pin_end]):
        start = pin.start() + match.start()
        end = group_end(text, start)
        if re.search(r"related_pin\s*:\s*\"?%s\"?" % re.escape(args.related_pin), text[start:end]):
            timing = (start, end)
            break
    if timing is None:
        sys.exit(f"shift_liberty_arc: pin {args.pin} has no arc from {args.related_pin}")

    # Shift every entry of the table
    table = re.compile(r"\b%s\s*\([^)]*\)\s*\{" % re.escape(args.table))
    found = table.search(text, timing[0], timing[1])
    if not found:
        sys.exit(f"shift_liberty_arc: the arc has no {args.table} table")
    table_end = group_end(text, found.start())
    values = re.search(r"values\s*\((.*?)\)\s*;", text[found.start():table_end], re.S)
    values_start = found.start() + values.start(1)
    values_end = found.start() + values.end(1)
    shifted = re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?",
                     lambda number: "%.6g" % (float(number.group(0)) + args.shift),
                     text[values_start:values_end])
    open(args.output, "w").write(text[:values_start] + shifted + text[values_end:])
    print(f"shift_liberty_arc: {args.table} of {args.related_pin} to {args.pin} shifted by {args.shift}, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
