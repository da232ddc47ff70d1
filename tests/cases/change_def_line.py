#!/usr/bin/env python3
"""Move the first placed cell of a DEF by one unit, in place"""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()
    pattern = re.compile(r"^(\s*- \S+ \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;?\s*)$")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[number] = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}"
            with open(path, "w") as handle:
                handle.writelines(lines)
            print(f"change_def_line: line {number + 1} of {path} moved by one unit")
            return 0
    print(f"change_def_line: no placed component in {path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
