#!/usr/bin/env python3
"""Power of each level by kind of cell, from the idle power session's split (LEVEL_SPLIT=1)."""

import argparse
import json
import sys
from pathlib import Path

KINDS = ["clock", "registers", "logic", "memories"]
WINDOWS = ["load", "idle"]


def total(path):
    # Instance names keep the netlist's escapes, which are no JSON escapes.
    rows = json.loads(path.read_text().replace("\\", "\\\\"))
    if not isinstance(rows, list) or not rows:
        raise ValueError(f"{path} holds no instance")
    return sum(row["total"] for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="work folder of the idle power session")
    parser.add_argument("--design", action="store_true", help="also print the whole block's own total")
    args = parser.parse_args()
    work = Path(args.work)
    figures = {}
    try:
        for window in WINDOWS:
            for level in ["slice", "top"]:
                for kind in KINDS:
                    path = work / f"{window}_{level}_{kind}.json"
                    figures[window, level, kind] = total(path) if path.exists() else None
            design = json.loads((work / f"{window}_design.json").read_text())
            figures[window, "design"] = design["Total"]["total"]
    except (OSError, ValueError, KeyError) as error:
        print(f"power_by_level: cannot report: {error}")
        return 2
    if any(figures[window, "slice", "logic"] is None or figures[window, "top", "logic"] is None for window in WINDOWS):
        print("power_by_level: cannot report: no logic cells found at one level; was LEVEL_SPLIT set?")
        return 2
    print(f"{'level':6} {'kind':10} {'load_mw':>10} {'idle_mw':>10}")
    for level in ["slice", "top"]:
        for kind in KINDS:
            values = [figures[window, level, kind] for window in WINDOWS]
            text = " ".join(f"{value * 1e3:10.3f}" if value is not None else f"{'-':>10}" for value in values)
            print(f"{level:6} {kind:10} {text}")
    for window in WINDOWS:
        parts = sum(value for key, value in figures.items() if key[0] == window and len(key) == 3 and value)
        cells = sum(value for key, value in figures.items()
                    if key[0] == window and len(key) == 3 and key[2] != "memories" and value)
        print(f"{window}: parts {parts * 1e3:.3f} mW, standard cells {cells * 1e3:.3f} mW, "
              f"block total {figures[window, 'design'] * 1e3:.3f} mW")
        if abs(parts - figures[window, "design"]) > 0.001 * figures[window, "design"]:
            print(f"power_by_level: {window}: the parts do not add up to the block's total")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
