#!/usr/bin/env python3
"""Cells of the block by kind, four slices and the top, from the netlists of one stage."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
NOT_CELLS = ("module", "wire", "input", "output", "inout", "assign", "reg", "endmodule")

# Kinds by master, then by the instance name that the flow gives each inserted cell.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fake|qsf_slice$)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|htree_|cts_)")
KINDS = [
    ("hold buffers", re.compile(r"^hold")),
    ("port and scan port buffers", re.compile(r"^(port_buffer|scan_in_|scan_out_|scan_port)")),
    ("repair buffers and sizing", re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout)")),
]


def kind_of(master, name):
    leaf = re.split(r"[./]", name.lstrip("\\"))[-1]
    if PHYSICAL.match(master) or leaf.startswith(("PHY_EDGE_ROW", "TAP_TAPCELL_ROW")):
        return None
    if MACRO.match(master):
        return "macros and slices"
    if master.startswith("ICG") or CLOCK_NAME.match(leaf):
        return "clock tree and clock gates"
    if REGISTER.match(master):
        return "registers"
    for kind, pattern in KINDS:
        if pattern.match(leaf):
            return kind
    return "logic from synthesis"


def count(path):
    kinds = Counter()
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"size_breakdown: cannot read {path}: {error}")
    for line in text.splitlines():
        found = INSTANCE.match(line)
        if not found or found.group(1) in NOT_CELLS:
            continue
        kind = kind_of(*found.groups())
        if kind:
            kinds[kind] += 1
    if not kinds:
        raise SystemExit(f"size_breakdown: no cell found in {path}")
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", required=True, help="top netlist, slices as instances")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()
    slice_kinds = count(args.slice)
    top_kinds = count(args.top)
    if top_kinds["macros and slices"] < args.copies:
        print(f"size_breakdown: the top holds fewer than {args.copies} macro or slice instances")
        return 2
    order = ["registers", "logic from synthesis", "repair buffers and sizing", "clock tree and clock gates",
             "hold buffers", "port and scan port buffers"]
    print(f"{'kind':30} {'slice':>8} {'top':>8} {'block':>9}")
    totals = [0, 0, 0]
    for kind in order:
        block = args.copies * slice_kinds[kind] + top_kinds[kind]
        print(f"{kind:30} {slice_kinds[kind]:8d} {top_kinds[kind]:8d} {block:9d}")
        totals = [totals[0] + slice_kinds[kind], totals[1] + top_kinds[kind], totals[2] + block]
    print(f"{'standard cells':30} {totals[0]:8d} {totals[1]:8d} {totals[2]:9d}")
    print(f"{'memories':30} {slice_kinds['macros and slices']:8d} {'':8} "
          f"{args.copies * slice_kinds['macros and slices']:9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
