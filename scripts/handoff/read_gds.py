#!/usr/bin/env python3
"""Reads a hand-off GDS in KLayout and writes its top cell, outline and cells, one line a fact."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may hold no shape")
    parser.add_argument("--blocks", default="qsf_.*|fake.*", help="pattern of the blocks and macros to count")
    args = parser.parse_args()
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"read_gds: cannot check: {args.gds}: {error}")
        return 2
    tops = layout.top_cells()
    lines = [f"gds {args.gds}", f"top_cells {len(tops)}"]
    for top in tops:
        box = top.dbbox()
        lines.append(f"top {top.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()
             and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name))]
    lines.append(f"cells {layout.cells()}")
    lines += [f"empty {name}" for name in sorted(empty)]
    if len(tops) == 1:
        children = {}
        for instance in tops[0].each_inst():
            name = instance.cell.name
            children[name] = children.get(name, 0) + (instance.na * instance.nb if instance.is_regular_array() else 1)
        lines += [f"child {name} {count}" for name, count in sorted(children.items())
                  if re.fullmatch(args.blocks, name)]
    lines.append("done")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"read_gds: {args.gds}: {len(tops)} top cells, {layout.cells()} cells, {len(empty)} empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
