#!/usr/bin/env python3
"""Logic power per tile

Sums the power of every placed cell, without the macros, over square tiles of
the layout for several runs of sign-off's power check, and lists the tiles in
which another run draws more than the leading run.

    tile_power.py --def FINAL.def --tile 27 --tile 54 --lead virus \
        virus=DIR/power/instances.tsv random=DIR2/power/instances.tsv
"""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"tile_power: FAIL {message}")
    sys.exit(1)


# Read cell origins from the DEF
def read_def(path):
    units = None
    die = None
    places = {}
    count = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        die = [int(value) for value in match.groups()]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or die is None or section is None:
        fail(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    count = int(section.group(1))
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(f"unparsed component in {path}: {statement[:120]}")
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if len(places) != count:
        fail(f"{path} declares {count} components and holds {len(places)}")
    return die[2] / units, die[3] / units, places


# Read sign-off's power per instance
def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} has an unexpected header: {header}")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                power[fields[0]] = (fields[1], float(fields[column]))
            except ValueError:
                fail(f"{path} line {number} has no number in total_w")
    if not power:
        fail(f"{path} holds no instance")
    return power


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "top level"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile", type=float, action="append", required=True)
    parser.add_argument("--lead", required=True)
    parser.add_argument("--exclude", default="^fakeram", help="cells left out, as a regular expression")
    parser.add_argument("runs", nargs="+", help="NAME=instances.tsv")
    arguments = parser.parse_args()

    width, height, places = read_def(arguments.def_path)
    print(f"tile_power: {len(places)} components on a die of {width:g} x {height:g} um")
    exclude = re.compile(arguments.exclude)
    runs = {}
    for item in arguments.runs:
        if "=" not in item:
            fail(f"run {item} is not NAME=FILE")
        name, path = item.split("=", 1)
        runs[name] = read_power(path)
    if arguments.lead not in runs:
        fail(f"the leading run {arguments.lead} is not given")

    # Every powered instance must be placed, and every run must cover the same cells
    for name, power in runs.items():
        missing = [instance for instance in power if instance not in places]
        if missing:
            fail(f"{len(missing)} instances of run {name} are not in the DEF, {missing[0]} first")
        if set(power) != set(runs[arguments.lead]):
            fail(f"run {name} and run {arguments.lead} list different instances")

    totals = {}
    for name, power in runs.items():
        logic = sum(watts for cell, watts in power.values() if not exclude.search(cell))
        macros = sum(watts for cell, watts in power.values() if exclude.search(cell))
        totals[name] = (logic, macros)
        print(f"tile_power: run {name}: {logic * 1e3:.2f} mW in logic, {macros * 1e3:.2f} mW in excluded cells")

    status = 0
    for tile in arguments.tile:
        columns = int(-(-width // tile))
        rows = int(-(-height // tile))
        sums = {}
        units = {}
        for name, power in runs.items():
            grid = defaultdict(float)
            split = defaultdict(lambda: defaultdict(float))
            for instance, (cell, watts) in power.items():
                if exclude.search(cell):
                    continue
                _, x, y = places[instance]
                key = (min(int(x // tile), columns - 1), min(int(y // tile), rows - 1))
                grid[key] += watts
                split[key][unit_of(instance)] += watts
            sums[name] = grid
            units[name] = split
        lead = sums[arguments.lead]
        tiles = sorted(set().union(*[set(grid) for grid in sums.values()]))
        print(f"tile_power: tiles of {tile:g} um: {len(tiles)} hold logic")
        for name, grid in sums.items():
            hottest = max(tiles, key=lambda key: grid[key])
            print(f"tile_power:   {name}: hottest tile x {hottest[0] * tile:g} y {hottest[1] * tile:g} um, "
                  f"{grid[hottest] * 1e3:.3f} mW")
        beaten = []
        for key in tiles:
            for name, grid in sums.items():
                if name == arguments.lead or grid[key] <= lead[key]:
                    continue
                excess = (grid[key] / lead[key] - 1) * 100 if lead[key] > 0 else float("inf")
                top = sorted(units[name][key].items(), key=lambda item: -item[1])[:3]
                share = ", ".join(f"{unit} {watts * 1e3:.3f}" for unit, watts in top)
                beaten.append((key, name, excess, grid[key], lead[key], share))
        keys = sorted(set(item[0] for item in beaten))
        print(f"tile_power: tiles of {tile:g} um in which another run leads {arguments.lead}: {len(keys)} of {len(tiles)}")
        for key, name, excess, value, base, share in sorted(beaten, key=lambda item: -item[2]):
            print(f"tile_power:   x {key[0] * tile:g} to {(key[0] + 1) * tile:g} um, y {key[1] * tile:g} to "
                  f"{(key[1] + 1) * tile:g} um: {name} {value * 1e3:.3f} mW against {base * 1e3:.3f} mW "
                  f"(+{excess:.1f}%), mW by unit: {share}")
        if keys:
            status = 3
    print(f"tile_power: {'the leading run leads every tile' if status == 0 else 'another run leads some tiles'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
