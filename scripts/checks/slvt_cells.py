#!/usr/bin/env python3
"""Share of super-low-threshold cells in the final netlists of the block."""

# Counted over standard cells, taps, fill and decap left out. Macros have no threshold.

import argparse
import sys

from common import Unreadable, block_cells, target, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    args = parser.parse_args()
    try:
        entry = target("slvt_cells_pct")
        levels, copies = block_cells(args.slice_netlist, args.top_netlist)
    except (Unreadable, OSError) as error:
        print(f"slvt_cells: cannot check: {error}")
        return 2
    total = 0
    slvt = 0
    for level, cells in levels.items():
        standard = [master for _, master in cells if "_ASAP7_75t_" in master]
        count = sum(1 for master in standard if master.endswith("_SL"))
        weight = copies if level == "qsf_slice" else 1
        print(f"slvt_cells: {level}: {count} of {len(standard)} cells end in _SL ({100.0 * count / len(standard):.1f}%)")
        total += weight * len(standard)
        slvt += weight * count
    print(f"slvt_cells: block, {copies} slices and the top: {slvt} of {total} cells")
    return verdict("slvt_cells", "slvt_cells_pct", 100.0 * slvt / total, entry, "%")


if __name__ == "__main__":
    sys.exit(main())
