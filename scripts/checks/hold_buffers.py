#!/usr/bin/env python3
"""Area of the buffers that hold repair inserted, against the standard-cell area of the block."""

# Hold repair names each buffer it inserts with a fixed prefix, which is how they are found here.
# With --before, a cell counts instead when its name is not in the netlist from ahead of hold repair.

import argparse
import re
import sys

from common import Unreadable, block_cells, lef_sizes, netlist_cells, target, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold repair")
    parser.add_argument("--slice-before", help="slice netlist from ahead of hold repair")
    parser.add_argument("--top-before", help="top netlist from ahead of hold repair")
    args = parser.parse_args()
    try:
        entry = target("hold_buffer_area_pct")
        sizes = lef_sizes(args.lef)
        levels, copies = block_cells(args.slice_netlist, args.top_netlist)
        before = {}
        if args.slice_before or args.top_before:
            if not (args.slice_before and args.top_before):
                raise Unreadable("--slice-before and --top-before go together")
            before["qsf_slice"] = {i for i, _ in netlist_cells(args.slice_before, "qsf_slice")}
            before["qsf_top"] = {i for i, _ in netlist_cells(args.top_before, "qsf_top")}
        total = 0.0
        hold = 0.0
        for level, cells in levels.items():
            level_total = 0.0
            level_hold = 0.0
            found = 0
            for instance, master in cells:
                if master not in sizes:
                    raise Unreadable(f"no LEF size for {master} ({instance})")
                width, height = sizes[master]
                area = width * height
                level_total += area
                if before:
                    inserted = instance not in before[level] and re.match(r"^(BUF|HB\d)", master)
                else:
                    inserted = instance.split("/")[-1].split(".")[-1].startswith(args.prefix)
                if inserted:
                    level_hold += area
                    found += 1
            weight = copies if level == "qsf_slice" else 1
            print(f"hold_buffers: {level}: {found} hold buffers, {level_hold:.1f} of {level_total:.1f} um2")
            total += weight * level_total
            hold += weight * level_hold
        if hold == 0.0 and not before:
            raise Unreadable(f"no instance is named {args.prefix}*: either hold repair did not run or it names"
                             " its buffers otherwise; give the netlists from ahead of hold repair")
    except (Unreadable, OSError) as error:
        print(f"hold_buffers: cannot check: {error}")
        return 2
    method = "new buffers since the netlist before hold repair" if before else f"instances named {args.prefix}*"
    print(f"hold_buffers: block, {copies} slices and the top: {hold:.1f} of {total:.1f} um2 ({method})")
    return verdict("hold_buffers", "hold_buffer_area_pct", 100.0 * hold / total, entry, "%")


if __name__ == "__main__":
    sys.exit(main())
