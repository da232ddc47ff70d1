#!/usr/bin/env python3
"""Activity of every cell pin from the activity of the nets."""

import argparse
import re
import sys


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_cells(netlist_path):
    # Cell instances with their pins and nets, without the cells that have no pins
    with open(netlist_path) as handle:
        text = handle.read()
    body = text.split("endmodule")[0]
    cells = []
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
    for match in instance.finditer(body):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = [(pin, unescape(net.strip())) for pin, net in connection.findall(match.group(3))]
        if pins:
            cells.append((unescape(match.group(2)), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="activity of the nets, with the design as scope")
    parser.add_argument("--scope", default="dut", help="instance of the design in the activity file")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.activity) as handle:
        lines = handle.read().splitlines()

    # Find the design's own nets and the end of their list
    start = next((i for i, line in enumerate(lines) if line.strip() == f"(INSTANCE {options.scope}"), None)
    if start is None or lines[start + 1].strip() != "(NET":
        print(f"saif_pins: no net list of instance {options.scope} in {options.activity}")
        return 1
    end = start + 2
    records = {}
    present = set()
    while lines[end].strip() != ")":
        match = re.match(r"\s*\((\S+)\s+(.*)\)\s*$", lines[end])
        if match:
            records[unescape(match.group(1))] = match.group(2)
        end += 1
    for line in lines[end:]:
        match = re.match(r"\(INSTANCE\s+(\S+)", line.strip())
        if match:
            present.add(unescape(match.group(1)))

    # Give each pin of each cell its net's record; constants and unconnected pins have none
    cells = read_cells(options.netlist)
    blocks = []
    pins_total = 0
    pins_given = 0
    for name, pins in cells:
        if name in present:
            continue
        given = [(pin, records[net]) for pin, net in pins if net in records]
        pins_total += len(pins)
        pins_given += len(given)
        if given:
            blocks.append(f"(INSTANCE {escape(name)}\n(NET\n"
                          + "".join(f"({pin} {record})\n" for pin, record in given) + ")\n)")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines[:end + 1] + blocks + lines[end + 1:]) + "\n")
    share = 100.0 * pins_given / pins_total if pins_total else 0.0
    print(f"saif_pins: {len(records)} nets, {len(cells)} cells, {pins_given} of {pins_total} cell pins "
          f"({share:.1f}%) given their net's activity in {options.output}")
    if share < 95.0:
        print("saif_pins: FAIL fewer than 95% of the cell pins have activity")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
