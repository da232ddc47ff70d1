#!/usr/bin/env python3
"""Clock gates of a netlist open through an activity window."""

import argparse
import re
import sys


def read_gates(netlist_path, cell_pattern):
    with open(netlist_path) as handle:
        text = handle.read()
    gates = {}
    instance = re.compile(r"^\s*(" + cell_pattern + r")\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        output = re.search(r"\.GCLK\s*\(\s*(\\\S+|[^\s)]+)\s*\)", match.group(3))
        if not output:
            continue
        gates[match.group(2).lstrip("\\")] = output.group(1).lstrip("\\")
    return gates


def read_toggles(activity_path, scope):
    # Net toggle counts of one scope, with the escapes of its names removed
    toggles = {}
    duration = None
    path = []
    pending = None
    with open(activity_path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"\(DURATION\s+(\d+)", line)
            if match:
                duration = int(match.group(1))
                continue
            match = re.match(r"\(INSTANCE\s+(\S+)", line)
            if match:
                path.append(match.group(1).replace("\\", ""))
                pending = None
                continue
            if line == "(NET":
                pending = "net"
                continue
            if line == ")" and pending is None and path:
                path.pop()
                continue
            if line == ")" and pending == "net":
                pending = None
                continue
            if pending == "net" and "/".join(path) == scope:
                match = re.match(r"\((\S+)\s.*\(TC\s+(\d+)\)", line)
                if match:
                    toggles[match.group(1).replace("\\", "")] = int(match.group(2))
    return toggles, duration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", default="mcs_tb/dut")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--cells", default=r"ICG\w+")
    options = parser.parse_args()

    gates = read_gates(options.netlist, options.cells)
    toggles, duration = read_toggles(options.activity, options.scope)
    print(f"virus_gates: {len(gates)} clock gates in {options.netlist}")
    if not gates or duration is None or options.clock not in toggles:
        print(f"virus_gates: FAIL no clock gates, duration or {options.clock} activity to judge")
        return 1

    # The clock itself must run at its period through the window
    clock_toggles = toggles[options.clock]
    cycles = duration / 1000.0 / options.period_ns
    print(f"virus_gates: window {duration / 1000.0:.3f} ns, {options.clock} toggled {clock_toggles} times "
          f"for {cycles:.1f} cycles")
    if abs(clock_toggles - 2 * cycles) > 0.01 * 2 * cycles:
        print(f"virus_gates: FAIL {options.clock} is not at {options.period_ns} ns within 1%")
        return 1

    # Every gated clock must toggle with the clock, allowing an edge at each end of the window
    closed = []
    for name, net in sorted(gates.items()):
        count = toggles.get(net)
        if count is None or count < clock_toggles - 2:
            closed.append((name, net, count))
    for name, net, count in closed[:20]:
        print(f"virus_gates: gate {name} (clock {net}) toggled {count} of {clock_toggles} times")
    if closed:
        print(f"virus_gates: FAIL {len(closed)} of {len(gates)} clock gates closed in part of the window")
        return 1
    print(f"virus_gates: PASS every one of {len(gates)} clock gates open in every cycle of the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
