#!/usr/bin/env python3
"""Port traces of the design against those of the reference RTL, cycle for cycle."""

import argparse
import sys
from pathlib import Path

from common import Unreadable


def read_trace(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[-1].startswith("end "):
        raise Unreadable(f"{path} has no end line; the run stopped early")
    changes = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise Unreadable(f"{path}:{number} is not a trace line: {line[:80]}")
        changes.append((int(fields[0]), fields[1], fields[2]))
    return changes, int(lines[-1].split()[1])


def first_difference(design, reference):
    for (cycle, block, slices), (ref_cycle, ref_block, ref_slices) in zip(design, reference):
        if (cycle, block, slices) != (ref_cycle, ref_block, ref_slices):
            where = "block ports" if (cycle, block) != (ref_cycle, ref_block) else "slice ports"
            return min(cycle, ref_cycle), where
    if len(design) != len(reference):
        shorter = design if len(design) < len(reference) else reference
        return (shorter[-1][0] if shorter else 0), "trace length"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", action="append", required=True, metavar="NAME:DESIGN:REFERENCE")
    args = parser.parse_args()
    status = 0
    try:
        for pair in args.pair:
            name, design_path, reference_path = pair.split(":")
            design, design_end = read_trace(design_path)
            reference, reference_end = read_trace(reference_path)
            found = first_difference(design, reference)
            if found is None and design_end != reference_end:
                found = (min(design_end, reference_end), "run length")
            if found is None:
                print(f"port_trace: {name}: {len(design)} changes over {design_end} cycles, equal to the reference")
            else:
                cycle, where = found
                print(f"MISS port_trace: {name}: {where} differ from the reference at cycle {cycle}")
                status = 1
    except (Unreadable, OSError, ValueError) as error:
        print(f"port_trace: cannot check: {error}")
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
