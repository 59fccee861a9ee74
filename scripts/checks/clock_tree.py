#!/usr/bin/env python3
"""Insertion delay and skew of the clock tree, from each register's arrival in the flat session."""

# A line a register clock pin: pin, master, early and late arrival in ps. Insertion delay is the
# latest late arrival. Skew is the spread of the arrivals midway between early and late, so that
# the derates do not count as skew, over the block and within each slice.

import argparse
import re
import sys
from pathlib import Path

from common import Unreadable, target, verdict

FLOP = re.compile(r"^(DFF|SDF)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--arrivals", required=True)
    args = parser.parse_args()
    try:
        entries = {name: target(name) for name in ("clock_insertion_ps", "clock_skew_block_ps", "clock_skew_slice_ps")}
        lines = Path(args.arrivals).read_text().splitlines()
        if not lines:
            raise Unreadable(f"{args.arrivals} is empty")
        late = []
        middle = {}
        macros = 0
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 4:
                raise Unreadable(f"{args.arrivals}:{number}: unread line: {line[:80]}")
            pin, master, early_text, late_text = words
            if not FLOP.match(master):
                macros += 1
                continue
            early, latest = float(early_text), float(late_text)
            late.append((latest, pin))
            owner = pin.split("/")[0] if re.match(r"^u_slice\d/", pin) else "spine"
            middle.setdefault(owner, []).append(((early + latest) / 2, pin))
        slices = sorted(owner for owner in middle if owner != "spine")
        if len(slices) != 4 or "spine" not in middle:
            raise Unreadable(f"registers found in {', '.join(sorted(middle))}, not in four slices and the spine")
        if max(late)[0] <= 0.0:
            raise Unreadable("every arrival is zero: the clock is ideal or the tree is missing")
    except (Unreadable, OSError, ValueError) as error:
        print(f"clock_tree: cannot check: {error}")
        return 2

    insertion, pin = max(late)
    print(f"clock_tree: {len(late)} flops; {macros} other clock pins (macros) left out")
    print(f"clock_tree: latest arrival {insertion:.1f} ps at {pin}")
    everything = [item for items in middle.values() for item in items]
    block = max(everything)[0] - min(everything)[0]
    print(f"clock_tree: block from {min(everything)[0]:.1f} ps ({min(everything)[1]}) to {max(everything)[0]:.1f} ps ({max(everything)[1]})")
    spreads = {}
    for owner in slices + ["spine"]:
        values = middle[owner]
        spreads[owner] = max(values)[0] - min(values)[0]
        print(f"clock_tree: {owner}: {len(values)} flops, mean {sum(v for v, _ in values) / len(values):.1f} ps,"
              f" spread {spreads[owner]:.1f} ps")
    status = verdict("clock_tree", "clock_insertion_ps", insertion, entries["clock_insertion_ps"], " ps")
    status |= verdict("clock_tree", "clock_skew_block_ps", block, entries["clock_skew_block_ps"], " ps")
    status |= verdict("clock_tree", "clock_skew_slice_ps", max(spreads[owner] for owner in slices),
                      entries["clock_skew_slice_ps"], " ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
