#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with every cell and block taken from its own GDS."""

# Exit status 1 when a cell has no layout and is not allowed to stay empty.

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Cells come as empty references, filled from their GDS below.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(empty):
        print(f"merge_gds: {name} has no layout and stays empty")
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")
        return 1

    # Only the design and what it uses are written.
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    for index in keep:
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            cell.ghost_cell = False
    layout.write(args.out)
    print(f"merge_gds: {args.out}, top {top.name}, {len(keep)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
