#!/usr/bin/env python3
"""Sets an output arc and an input check of a block's Liberty view beside the same paths in flat timing."""

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def group_body(text, start):
    """The text between the brace that opens at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[opening + 1:position]
    raise Unreadable("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = group_body(text, match.end())
        indexes = re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)
        found[match.group(1)] = [numbers(values) for _, values in sorted(indexes)]
    return found


def timing_groups(text, pin):
    match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), text)
    if not match:
        raise Unreadable(f"no pin {pin}")
    body = group_body(text, match.end())
    groups = []
    for timing in re.finditer(r"timing\s*\(\s*\)", body):
        block = group_body(body, timing.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        tables = {}
        for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)", block):
            values = re.search(r"values\s*\(([^)]*)\)", group_body(block, table.end()))
            tables[table.group(1)] = (table.group(2), numbers(values.group(1)))
        groups.append((kind.group(1) if kind else "combinational", tables))
    return groups


def lookup(table, template, first, second):
    """The table's value at a point of its own indexes; no interpolation."""
    name, values = table
    indexes = template[name]
    try:
        row = indexes[0].index(first)
        column = indexes[1].index(second) if len(indexes) > 1 else 0
    except ValueError:
        raise Unreadable(f"{first}, {second} is no point of template {name} {indexes}")
    width = len(indexes[1]) if len(indexes) > 1 else 1
    return values[row * width + column]


def flat_figure(text, pattern):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Unreadable(f"flat report has no line {pattern}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="report of scripts/handoff/liberty_flat.tcl")
    parser.add_argument("--output", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("point", nargs=3, help="CLOCK_SLEW=ps DATA_SLEW=ps LOAD=fF")
    args = parser.parse_args()
    try:
        point = dict(entry.split("=", 1) for entry in args.point)
        clock_slew, data_slew, load = (float(point[key]) for key in ("CLOCK_SLEW", "DATA_SLEW", "LOAD"))
        text = Path(args.liberty).read_text()
        shapes = templates(text)
        flat = Path(args.flat).read_text(errors="replace")
        if not re.search(r"^done$", flat, re.M):
            raise Unreadable(f"{args.flat} is incomplete")

        # register to port: the clock-to-output arcs, worst and best over edges and groups
        arcs = [lookup(tables[key], shapes, clock_slew, load) for kind, tables in timing_groups(text, args.output)
                if kind == "rising_edge" for key in ("cell_rise", "cell_fall") if key in tables]
        if not arcs:
            raise Unreadable(f"{args.output} has no rising_edge arc")
        output_max = flat_figure(flat, r"^output max arrival (\S+)$")
        output_min = flat_figure(flat, r"^output min arrival (\S+)$")

        # port to register: the checks, against the flat slack less the uncertainty
        checks = {}
        for kind, tables in timing_groups(text, args.input):
            if kind in ("setup_rising", "hold_rising"):
                checks[kind] = max(lookup(tables[key], shapes, clock_slew, data_slew)
                                   for key in ("rise_constraint", "fall_constraint") if key in tables)
        if set(checks) != {"setup_rising", "hold_rising"}:
            raise Unreadable(f"{args.input} lacks a setup or hold check: {sorted(checks)}")
        setup_flat = args.period - flat_figure(flat, r"^input max slack (\S+)$") \
            - abs(flat_figure(flat, r"^input max uncertainty (\S+)$"))
        hold_flat = -flat_figure(flat, r"^input min slack (\S+)$") - abs(flat_figure(flat, r"^input min uncertainty (\S+)$"))
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"liberty_arcs: cannot compare: {error}")
        return 2

    rows = [
        (f"clk to {args.output}, late", max(arcs), output_max),
        (f"clk to {args.output}, early", min(arcs), output_min),
        (f"{args.input} setup to clk", checks["setup_rising"], setup_flat),
        (f"{args.input} hold from clk", checks["hold_rising"], hold_flat),
    ]
    print(f"liberty_arcs: {Path(args.liberty).name} at clock {clock_slew} ps, data {data_slew} ps, load {load} fF")
    for label, view, flat_value in rows:
        print(f"liberty_arcs: {label}: view {view:.2f} ps, flat {flat_value:.2f} ps, "
              f"view less flat {view - flat_value:+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
