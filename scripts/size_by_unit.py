#!/usr/bin/env python3
"""Cell count and area by unit"""

import re
import sys
from collections import Counter

HEADER = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+([0-9.E+-]+)\s+cells$")


def unit_of(module):
    # Yosys names a kept module TYPE$TOP.PATH; the first level of the path is the unit
    if "$" not in module:
        return "top level"
    path = module.split("$", 1)[1].split(".", 1)
    return path[1].split(".")[0] if len(path) > 1 else "top level"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: size_by_unit.py SYNTH_STAT")
    counts = Counter()
    areas = Counter()
    unit = None
    modules = 0
    with open(sys.argv[1]) as stat:
        for line in stat:
            header = HEADER.match(line.rstrip())
            if header:
                unit = None if header.group(1) == "design hierarchy" else unit_of(header.group(1))
                continue
            cells = CELLS.match(line.rstrip())
            if cells and unit is not None:
                counts[unit] += int(cells.group(1))
                areas[unit] += float(cells.group(2))
                modules += 1
                unit = None
    if modules == 0:
        sys.exit("size_by_unit: FAIL no module cell counts in " + sys.argv[1])

    total = sum(counts.values())
    print(f"{'unit':24s} {'cells':>8s} {'share':>7s} {'area um2':>10s}")
    for name, count in counts.most_common():
        print(f"{name:24s} {count:8d} {100.0 * count / total:6.1f}% {areas[name]:10.1f}")
    print(f"{'total':24s} {total:8d} {100.0:6.1f}% {sum(areas.values()):10.1f}")
    print(f"size_by_unit: PASS {modules} modules")


if __name__ == "__main__":
    main()
