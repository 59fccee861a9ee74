#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit, from the unit path in each cell's name."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_lef
from flow_settings import Settings, Unreadable

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--depth", type=int, default=1, help="levels of the unit path to keep")
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        settings = Settings(args.level)
        masters = {}
        for lef in settings.words("cell_lefs") + settings.words("macro_lefs"):
            read_lef(lef, masters)
        text = open(args.netlist).read()
    except (Unreadable, OSError) as error:
        print(f"count_cells: {error}")
        return 2
    counts = Counter()
    areas = Counter()
    registers = Counter()
    unknown = set()
    for line in text.splitlines():
        found = INSTANCE.match(line)
        if not found or found.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        master, name = found.groups()
        path = re.split(r"[./]", name.lstrip("\\"))[:-1]
        unit = ".".join(path[:args.depth]) or "(top)"
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        counts[unit] += 1
        areas[unit] += width * height
        if master.startswith(("DFF", "SDF")):
            registers[unit] += 1
    print(f"{'unit':32} {'cells':>8} {'registers':>10} {'area_um2':>10}")
    for unit in sorted(counts):
        print(f"{unit:32} {counts[unit]:8d} {registers[unit]:10d} {areas[unit]:10.1f}")
    print(f"{'total':32} {sum(counts.values()):8d} {sum(registers.values()):10d} {sum(areas.values()):10.1f}")
    if unknown:
        print(f"not counted, no LEF: {' '.join(sorted(unknown))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
