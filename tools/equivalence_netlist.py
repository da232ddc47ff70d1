#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import fnmatch
import re
import sys


def split_names(text):
    return [name.strip() for name in text.split(",") if name.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="OUTPUT")
    parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN")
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
