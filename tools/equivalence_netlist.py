#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import fnmatch
import gzip
import re
import sys


def split_names(text):
    return [name.strip() for name in text.split(",") if name.strip()]


INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_functions(paths):
    """Output functions of the single-output cells in Liberty files"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return {cell: pins for cell, pins in functions.items() if len(pins) == 1}


def truth_tables(nets, drivers, functions, limit=22):
    """Truth tables of nets over the registers, ports and other cells where their cones start"""
    leaves = []
    order = []
    seen = set()
    stack = [(net, False) for net in reversed(nets)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            leaves.append(net)
            continue
        stack.append((net, True))
        for pin, source in sorted(drivers[net][1].items(), reverse=True):
            if pin != "Y":
                stack.append((source, False))
    if len(leaves) > limit:
        return None

    size = 1 << len(leaves)
    mask = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        width = 1 << index
        block = ((1 << width) - 1) << width
        values[leaf] = block * (mask // ((1 << (2 * width)) - 1)) if 2 * width < size else block & mask
    for net in order:
        master, pins = drivers[net]
        expression = functions[master]["Y"]
        python = re.sub(r"\b([A-Za-z]\w*)\b", r"_v['\1']", expression)
        python = python.replace("!", "~").replace("*", "&").replace("+", "|")
        arguments = {pin: values[source] for pin, source in pins.items() if pin != "Y"}
        values[net] = eval(python, {"__builtins__": {}}, {"_v": arguments}) & mask
    return [values[net] for net in nets]


def clock_root(net, drivers):
    """The net ahead of a chain of clock buffers"""
    for _ in range(200):
        if net not in drivers or not drivers[net][0].startswith("BUF"):
            return net
        net = drivers[net][1]["A"]
    sys.exit(f"equivalence_netlist: no end of the buffers ahead of {net}")


def merge_gate_copies(body, pattern, functions):
    """Merge copies of clock gates into their original

    The layout copies a clock gate for each region that its registers span. Each copy must take its enable and test
    enable from logic with the same truth table as the original's, over the registers and ports where their cones
    start, and its clock through buffers from the same clock input. Its gated clock then carries the original's, so
    the copy's net is renamed to the original's and the copy is dropped.
    """
    drivers = {}
    gates = {}
    for match in INSTANCE.finditer(body):
        master, name = match.group(1), plain(match.group(2))
        pins = dict(PIN.findall(match.group(3)))
        if fnmatch.fnmatchcase(master, pattern):
            gates[name] = (master, pins, match.group(0))
        elif master in functions and "Y" in functions[master] and "Y" in pins:
            drivers[pins["Y"]] = (master, pins)

    renames = {}
    dropped = []
    for name, (master, pins, text) in gates.items():
        copy = re.fullmatch(r"(.*)_copy\d+", name)
        if not copy:
            continue
        original = copy.group(1)
        if original not in gates:
            sys.exit(f"equivalence_netlist: clock gate copy {name} has no original {original}")
        original_master, original_pins, _ = gates[original]
        if master != original_master:
            sys.exit(f"equivalence_netlist: copy {name} is a {master}, its original a {original_master}")
        for pin in sorted(set(pins) | set(original_pins)):
            if pin not in pins or pin not in original_pins:
                sys.exit(f"equivalence_netlist: copy {name} and {original} differ in pin {pin}")
            if pin == "GCLK":
                continue
            if pin == "CLK":
                ours, theirs = clock_root(pins[pin], drivers), clock_root(original_pins[pin], drivers)
            else:
                tables = truth_tables([pins[pin], original_pins[pin]], drivers, functions)
                if tables is None:
                    sys.exit(f"equivalence_netlist: the {pin} cones of copy {name} and {original} have too many "
                             f"inputs to compare")
                ours, theirs = tables
            if ours != theirs:
                sys.exit(f"equivalence_netlist: copy {name} and its original {original} differ at {pin} "
                         f"({pins[pin]} and {original_pins[pin]})")
        renames[pins["GCLK"]] = original_pins["GCLK"]
        dropped.append(text)

    for text in dropped:
        body = body.replace(text, "", 1)

    # Rename the copies' gated clocks and drop their declarations
    def undeclare(match):
        names = [name for name in split_names(match.group(3)) if name not in renames]
        if not names:
            return ""
        return f"{match.group(1)}wire {match.group(2) + ' ' if match.group(2) else ''}{', '.join(names)};"

    body = re.sub(r"^([ \t]*)wire\s*(\[[^\]]*\])?\s*([^;]+);", undeclare, body, flags=re.M)
    if renames:
        names = "|".join(re.escape(name) for name in sorted(renames, key=len, reverse=True))
        body = re.sub(r"(?<![\w$\\])(" + names + r")(?![\w$])", lambda match: renames[match.group(1)], body)
    print(f"equivalence_netlist: merged {len(dropped)} clock gate copies into their originals")
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="OUTPUT")
    parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--merge-gate-copies", metavar="PATTERN",
                        help="clock gate masters whose copies (NAME_copyN) are merged into their original")
    parser.add_argument("--liberty", action="append", default=[], metavar="FILE",
                        help="cell functions for comparing the copies' enables")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    ports = set(args.remove_port)

    # Find the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equivalence_netlist: no module {args.top} in {args.netlist}")
    listed = split_names(header.group(1))
    missing = ports - set(listed)
    if missing:
        sys.exit(f"equivalence_netlist: {', '.join(sorted(missing))} not in the port list of {args.top}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"equivalence_netlist: module {args.top} has no endmodule")
    body = text[header.end():body_end]

    # Drop physical cells that have no pins
    # Tap, fill and decap cells have no Liberty function, and the check would otherwise drop them on a guess.
    dropped = {}

    def drop(match):
        master = match.group(1)
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in args.drop_cell):
            return match.group(0)
        dropped[master] = dropped.get(master, 0) + 1
        return ""

    body = re.sub(r"^[ \t]*([A-Za-z_][\w$]*)\s+\S+\s*\(\s*\)\s*;[ \t]*\n", drop, body, flags=re.M)
    if dropped:
        print(f"equivalence_netlist: dropped {sum(dropped.values())} cells without pins, of {len(dropped)} types")

    # Refuse a listed cell that still has pins
    for match in re.finditer(r"^[ \t]*([A-Za-z_][\w$]*)\s+\S+\s*\(\s*\.", body, re.M):
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in args.drop_cell):
            sys.exit(f"equivalence_netlist: {match.group(1)} has connected pins and can't be dropped")

    if args.merge_gate_copies:
        if not args.liberty:
            sys.exit("equivalence_netlist: --merge-gate-copies needs --liberty")
        body = merge_gate_copies(body, args.merge_gate_copies, read_functions(args.liberty))

    # Note the nets that are already wires
    declared = set()
    for match in re.finditer(r"^[ \t]*wire\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        declared.update(split_names(match.group(2)))

    # Turn the removed outputs into wires
    found = set()

    def rewrite(match):
        indent, width, names = match.group(1), match.group(2), split_names(match.group(3))
        removed = [name for name in names if name in ports]
        if not removed:
            return match.group(0)
        found.update(removed)
        width = width + " " if width else ""
        lines = []
        rest = [name for name in names if name not in ports]
        if rest:
            lines.append(f"{indent}output {width}{', '.join(rest)};")
        wires = [name for name in removed if name not in declared]
        if wires:
            lines.append(f"{indent}wire {width}{', '.join(wires)};")
        return "\n".join(lines)

    body = re.sub(r"^([ \t]*)output\s*(\[[^\]]*\])?\s*([^;]+);", rewrite, body, flags=re.M)
    missing = ports - found
    if missing:
        sys.exit(f"equivalence_netlist: no output declaration for {', '.join(sorted(missing))}")
    for name in sorted(ports):
        print(f"equivalence_netlist: output {name} is now a wire")

    # Write the copy
    port_list = ",\n    ".join(name for name in listed if name not in ports)
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + f"module {args.top}({port_list});" + body + text[body_end:])
    print(f"equivalence_netlist: wrote {args.output}")


if __name__ == "__main__":
    main()
