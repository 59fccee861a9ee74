#!/usr/bin/env python3
"""Failing setup endpoints of a placed level, by group of paths, with the ten worst."""

import argparse
import re
import sys
from pathlib import Path

# first match wins; a pattern is tried on "startpoint endpoint"
GROUPS = [
    ("set capture to victim", r"^u_directory\.set_data\S* u_pipeline\.u_lookup\."),
    ("tracker CAM and bypass", r"(^|\s|/)u_tracker\.|u_slice\d/u_tracker\."),
    ("window loop", r"u_window\.|win_(req|grant|rel)|u_spine\.u_window\."),
    ("memory ready", r"^mem\d_ready\b"),
    ("spine crossings", r"(^|\s)u_slice\d($|\s|/[a-z_]+(\[\d+\])?$)|^[a-z_]+(\[\d+\])?\s|\s[a-z_]+(\[\d+\])?$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the endpoints report of flow/common/endpoints.tcl")
    args = parser.parse_args()
    lines = Path(args.report).read_text().splitlines()
    if not lines or not lines[0].startswith("# stage "):
        print(f"timing_groups: {args.report} is not an endpoints report")
        return 2
    paths = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3:
            print(f"timing_groups: {args.report}:{number} cannot be read: {line[:80]}")
            return 2
        start = fields[1].rsplit("/", 1)[0] if "/" in fields[1] else fields[1]
        end = fields[2].rsplit("/", 1)[0] if "/" in fields[2] else fields[2]
        paths.append((float(fields[0]), start, end))
    totals = {name: [0, 0.0, 0.0] for name, _ in GROUPS}
    totals["other"] = [0, 0.0, 0.0]
    for slack, start, end in paths:
        group = next((name for name, pattern in GROUPS if re.search(pattern, f"{start} {end}")), "other")
        entry = totals[group]
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] += slack
    print(f"{lines[0][2:]}: {len(paths)} failing endpoints")
    print(f"{'group':<26}{'endpoints':>10}{'WNS ps':>10}{'TNS ps':>12}")
    for name, (count, worst, total) in totals.items():
        print(f"{name:<26}{count:>10}{worst:>10.1f}{total:>12.1f}")
    print("ten worst:")
    for slack, start, end in sorted(paths)[:10]:
        print(f"{slack:8.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
