#!/usr/bin/env python3
"""Compare the ECO's final DEF with the base's: which sections, nets and layers changed

Every section but NETS must be identical (components, pins, special nets, rows, tracks, blockages, regions,
groups), and the nets whose text changed, or that are new, must be exactly the nets that the ECO stage wrote
as touched. For those nets the wire segments, patches and vias on each layer are counted in both layouts, and a
layer counts as changed when its set of shapes differs. Any line of a touched net's routing that does not parse
stops the comparison with an error.
"""

import argparse
import collections
import hashlib
import re
import sys

TOP_KEYWORDS = re.compile(r"^([A-Z][A-Z_]*)\b")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    sys.exit(f"layout_diff: FAIL {message}")


def read_def(path):
    """Split a DEF into its top-level sections (name -> digest), its via definitions and its nets' texts"""
    sections = {}
    nets = {}
    vias = {}
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = TOP_KEYWORDS.match(line)
        if not match:
            index += 1
            continue
        keyword = match.group(1)
        if keyword in {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "REGIONS",
                       "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"}:
            end = index + 1
            while end < len(lines) and not lines[end].startswith(f"END {keyword}"):
                end += 1
            if end == len(lines):
                fail(f"{path}: section {keyword} has no end")
            body = lines[index + 1:end]
            if keyword == "NETS":
                nets = split_nets(body, path)
            else:
                digest = hashlib.sha256("".join([line] + body).encode()).hexdigest()
                sections[keyword] = digest
            if keyword == "VIAS":
                vias = via_cuts(body, path)
            index = end + 1
            continue
        # One-line statements (VERSION, DIEAREA, ROW, TRACKS, GCELLGRID and the like) are kept as a whole
        key = keyword if keyword not in {"ROW", "TRACKS", "GCELLGRID"} else f"{keyword} lines"
        sections[key] = hashlib.sha256((sections.get(key, "") + line).encode()).hexdigest()
        index += 1
    if not nets:
        fail(f"{path}: no NETS section")
    return sections, nets, vias


def split_nets(body, path):
    nets = {}
    name = None
    text = []
    for line in body:
        stripped = line.strip()
        if stripped.startswith("- "):
            if name is not None:
                nets[name] = "".join(text)
            name = stripped.split()[1]
            text = [line]
        elif name is None:
            fail(f"{path}: text before the first net: {stripped[:60]}")
        else:
            text.append(line)
    if name is not None:
        nets[name] = "".join(text)
    return nets


def via_cuts(body, path):
    """Cut layer of each via defined in the DEF"""
    cuts = {}
    for line in body:
        stripped = line.strip()
        if not stripped.startswith("- "):
            continue
        name = stripped.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", stripped)
        rects = re.findall(r"\+ RECT (V\d+)", stripped)
        if layers:
            cuts[name] = layers.group(2)
        elif rects:
            cuts[name] = rects[0]
        else:
            fail(f"{path}: via {name} names no cut layer")
    return cuts


def cut_of(via, vias):
    if via in vias:
        return vias[via]
    match = re.fullmatch(r"VIA(\d)\d\w*", via)
    if match:
        return f"V{match.group(1)}"
    fail(f"via {via} is neither defined in the DEF nor named after its layers")


def shapes(text, vias, net):
    """Shapes of a net's routing: (layer, kind, geometry)"""
    found = collections.Counter()
    routing = text.split("+ ROUTED", 1)
    if len(routing) == 1:
        return found
    statements = re.split(r"\bNEW\b", routing[1].split(" + USE", 1)[0].rstrip().rstrip(";"))
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        # Other net attributes after the routing end it
        statement = re.split(r"\s\+\s", statement)[0]
        match = re.match(r"(M\d+)\s+(.*)$", statement)
        if not match:
            fail(f"net {net}: routing statement does not parse: {statement[:80]}")
        layer, rest = match.groups()
        points = POINT.findall(rest)
        tail = POINT.sub(" ", rest).split()
        if not points:
            fail(f"net {net}: routing statement without a point: {statement[:80]}")
        if tail[:1] == ["RECT"]:
            found[(layer, "patch", statement)] += 1
        elif len(tail) == 1:
            found[(cut_of(tail[0], vias), "via", statement)] += 1
            if len(points) > 1:
                found[(layer, "segment", statement)] += 1
        elif not tail and len(points) > 1:
            found[(layer, "segment", statement)] += 1
        elif not tail and len(points) == 1:
            found[(layer, "point", statement)] += 1
        else:
            fail(f"net {net}: routing statement does not parse: {statement[:80]}")
    return found


def layer_key(layer):
    return (layer[0] != "M", int(layer[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--touched", required=True, help="nets that the ECO stage wrote as touched")
    parser.add_argument("--output", required=True, help="table of shapes per layer (TSV)")
    args = parser.parse_args()

    base_sections, base_nets, base_vias = read_def(args.base)
    eco_sections, eco_nets, eco_vias = read_def(args.eco)
    with open(args.touched) as handle:
        touched = set(handle.read().split())
    if not touched:
        fail(f"{args.touched} lists no net")
    print(f"layout_diff: base {args.base}, ECO {args.eco}")

    failures = []
    for name in sorted(set(base_sections) | set(eco_sections)):
        if base_sections.get(name) != eco_sections.get(name):
            failures.append(f"section {name} differs")
        else:
            print(f"layout_diff: section {name} identical")

    changed = {name for name in eco_nets if name in base_nets and eco_nets[name] != base_nets[name]}
    added = {name for name in eco_nets if name not in base_nets}
    removed = {name for name in base_nets if name not in eco_nets}
    print(f"layout_diff: nets: {len(base_nets)} in the base, {len(eco_nets)} in the ECO; "
          f"{len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for name in sorted(removed):
        failures.append(f"net {name} of the base is gone")
    untouched = sorted((changed | added) - touched)
    if untouched:
        failures.append(f"{len(untouched)} nets changed that the ECO did not touch: {' '.join(untouched[:10])}")
    unchanged = sorted(touched - changed - added)
    if unchanged:
        print(f"layout_diff: note: {len(unchanged)} touched nets kept their text: {' '.join(unchanged[:10])}")
    print(f"layout_diff: {len(changed | added)} nets changed or added, {len(touched)} touched")

    # Shapes per layer of the changed and added nets
    before = collections.Counter()
    after = collections.Counter()
    for name in sorted(changed | added):
        before += shapes(base_nets.get(name, ""), base_vias, name)
        after += shapes(eco_nets[name], eco_vias, name)
    layers = sorted({key[0] for key in before} | {key[0] for key in after}, key=layer_key)
    rows = []
    for layer in layers:
        row = {"layer": layer}
        for kind in ("segment", "patch", "via", "point"):
            row[f"base_{kind}"] = sum(count for key, count in before.items() if key[:2] == (layer, kind))
            row[f"eco_{kind}"] = sum(count for key, count in after.items() if key[:2] == (layer, kind))
        old = collections.Counter({key: count for key, count in before.items() if key[0] == layer})
        new = collections.Counter({key: count for key, count in after.items() if key[0] == layer})
        row["removed"] = sum((old - new).values())
        row["added"] = sum((new - old).values())
        rows.append(row)
    columns = ["layer", "base_segment", "eco_segment", "base_patch", "eco_patch", "base_via", "eco_via",
               "base_point", "eco_point", "removed", "added"]
    with open(args.output, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")
    print("layout_diff: shapes of those nets, base/ECO, and the shapes removed and added")
    print(f"{'layer':6} {'segments':>11} {'patches':>9} {'vias':>9} {'removed':>8} {'added':>6}")
    for row in rows:
        print(f"{row['layer']:6} {row['base_segment']:>5}/{row['eco_segment']:<5} {row['base_patch']:>4}/{row['eco_patch']:<4} "
              f"{row['base_via']:>4}/{row['eco_via']:<4} {row['removed']:>8} {row['added']:>6}")
    changed_layers = [row["layer"] for row in rows if row["removed"] or row["added"]]
    print(f"layout_diff: layers changed: {' '.join(changed_layers) if changed_layers else 'none'}")

    if failures:
        for failure in failures:
            print(f"layout_diff: FAIL {failure}")
        sys.exit(1)
    print("layout_diff: PASS only the touched nets' wires differ")


if __name__ == "__main__":
    main()
