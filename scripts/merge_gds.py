#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with every cell and block taken from its own GDS."""

# Exit status 1 when a cell has no layout and is not allowed to stay empty.

import argparse
import re
import sys

import klayout.db as db


def block_sizes(lef_files):
    """Width and height in um of each macro of CLASS BLOCK, from the LEF files."""
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", body, re.M)
            if origin and (float(origin.group(1)) != 0.0 or float(origin.group(2)) != 0.0):
                raise SystemExit(f"merge_gds: block {match.group(1)} has an ORIGIN other than 0 0, not handled")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def block_places(def_file, masters):
    """DEF location (lower left of the placed outline, um) of each instance of the given masters."""
    places = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = pattern.match(line)
            if found and found.group(2) in masters:
                places[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    return places


def place_blocks(layout, top, def_file, lef_files):
    """Puts each block instance where the DEF places its outline.

    The DEF reader mirrors an FN or FS block about its own origin without the
    outline's shift, which left the top's east slices 168.9 um west of their
    places. Each block's LEF outline, taken through the instance's
    transformation, must land on the DEF location; any difference is moved.
    Exit status 1 if an instance cannot be matched."""
    sizes = block_sizes(lef_files)
    places = block_places(def_file, set(sizes))
    lines = []
    seen = set()
    for inst in list(top.each_inst()):
        master = inst.cell.name
        if master not in sizes:
            continue
        width, height = sizes[master]
        outline = db.DBox(0.0, 0.0, width, height).transformed(inst.dcplx_trans)
        # the instance is known by its DEF location after any shift
        candidates = [key for key, (cell, x, y) in places.items() if cell == master and key not in seen
                      and any(abs(cx - x) < 1e-3 and abs(cy - y) < 1e-3
                              for cx in (outline.left, outline.right) for cy in (outline.bottom, outline.top))]
        if len(candidates) != 1:
            raise SystemExit(f"merge_gds: cannot match the {master} instance at {outline} to one DEF component")
        key = candidates[0]
        seen.add(key)
        _, x, y = places[key]
        dx, dy = x - outline.left, y - outline.bottom
        if abs(dx) > 1e-4 or abs(dy) > 1e-4:
            inst.transform(db.DCplxTrans(1.0, 0.0, False, dx, dy))
            lines.append(f"{key} ({master}) moved by {dx:.3f} {dy:.3f} um onto its DEF place")
    if len(seen) != len(places):
        missing = sorted(set(places) - seen)
        raise SystemExit(f"merge_gds: DEF blocks not found in the layout: {', '.join(missing[:10])}")
    return lines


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

    moved = place_blocks(layout, top, args.def_file, args.lef)
    for line in moved:
        print(f"merge_gds: {line}")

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
