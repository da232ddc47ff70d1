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
    parser.add_argument("--table", nargs="+", default=["cell_rise", "cell_fall"])
    parser.add_argument("--shift", type=float, default=40.0, help="added to every entry, in the file's time unit")
    args = parser.parse_args()
    text = open(args.input).read()

    # Find the pin's timing groups from the clock
    # A pin can have more than one arc from the clock (an output gated by two registers has one for each), and
    # the model's delay is the latest of them, so every one is shifted.
    pin = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(args.pin), text)
    if not pin:
        sys.exit(f"shift_liberty_arc: no pin {args.pin} in {args.input}")
    pin_end = group_end(text, pin.start())
    timings = []
    for match in re.finditer(r"\btiming\s*\(\s*\)", text[pin.start():pin_end]):
        start = pin.start() + match.start()
        end = group_end(text, start)
        body = text[start:end]
        if re.search(r"related_pin\s*:\s*\"?%s\"?" % re.escape(args.related_pin), body) \
                and re.search(r"timing_type\s*:\s*rising_edge", body):
            timings.append((start, end))
    if not timings:
        sys.exit(f"shift_liberty_arc: pin {args.pin} has no arc from {args.related_pin}")

    # Shift every entry of the delay tables, from the last arc back so that earlier offsets hold
    shifted_tables = 0
    table = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(re.escape(name) for name in args.table))
    for start, end in reversed(timings):
        for found in reversed(list(table.finditer(text, start, end))):
            table_end = group_end(text, found.start())
            values = re.search(r"values\s*\((.*?)\)\s*;", text[found.start():table_end], re.S)
            if not values:
                sys.exit(f"shift_liberty_arc: a {found.group(1)} table of {args.pin} has no values")
            values_start = found.start() + values.start(1)
            values_end = found.start() + values.end(1)
            shifted = re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?",
                             lambda number: "%.6g" % (float(number.group(0)) + args.shift),
                             text[values_start:values_end])
            text = text[:values_start] + shifted + text[values_end:]
            shifted_tables += 1
    if shifted_tables == 0:
        sys.exit(f"shift_liberty_arc: the arcs of {args.pin} have no {' or '.join(args.table)} table")
    open(args.output, "w").write(text)
    print(f"shift_liberty_arc: {shifted_tables} tables of {len(timings)} arcs from {args.related_pin} to {args.pin} "
          f"shifted by {args.shift}, written to {args.output}")


if __name__ == "__main__":
    main()
