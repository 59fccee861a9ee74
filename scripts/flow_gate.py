#!/usr/bin/env python3
"""Gate on a routed level: slack of the final stage and the router's faults."""

import argparse
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^(wns_setup_ps|tns_setup_ps|wns_hold_ps|tns_hold_ps|wns_hold_slow_ps) (\S+) (slow|fast)$")
NEEDED = ("wns_setup_ps", "wns_hold_ps", "wns_hold_slow_ps")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slack", required=True, help="the final stage's slack report")
    parser.add_argument("--drc", required=True, help="the router's last rule report")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        figures = {}
        for line in Path(args.slack).read_text().splitlines():
            match = SLACK_LINE.match(line.strip())
            if not match:
                print(f"flow_gate: unparsed line in {args.slack}: {line!r}")
                return 2
            figures[match.group(1)] = float(match.group(2))
        missing = [name for name in NEEDED if name not in figures]
        if missing:
            print(f"flow_gate: {args.slack} lacks {', '.join(missing)}")
            return 2
        violations = len(re.findall(r"^\s*violation type", Path(args.drc).read_text(), re.M))
        pending = pending_keys(args.pending)
    except OSError as error:
        print(f"flow_gate: {error}")
        return 2

    misses = []
    checks = [
        ("setup", figures["wns_setup_ps"], "setup slack at SS"),
        ("hold", min(figures["wns_hold_ps"], figures["wns_hold_slow_ps"]), "hold slack at FF and SS"),
    ]
    for key, value, what in checks:
        listed = f"flow/{args.level}/{key}" in pending
        print(f"flow_gate: {args.level} {what} {value:.1f} ps" + (" (listed as open)" if listed and value < 0 else ""))
        if value < 0 and not listed:
            misses.append(f"{what} {value:.1f} ps")
    listed = f"flow/{args.level}/drc" in pending
    print(f"flow_gate: {args.level} router rule violations {violations}" + (" (listed as open)" if listed and violations else ""))
    if violations and not listed:
        misses.append(f"{violations} router rule violations")

    for miss in misses:
        print(f"MISS {args.level}: {miss}, not listed in {args.pending}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
