#!/usr/bin/env python3
"""Judges the reports of the flat timing sessions: worst slack and the crossings between levels."""

import argparse
import re
import sys
from pathlib import Path

from common import Unreadable, target, verdict


def read_report(path):
    text = Path(path).read_text(errors="replace")
    if not re.search(r"^done$", text, re.M):
        raise Unreadable(f"{path} is incomplete: the session stopped early")
    head = re.search(r"^corner (\w+) paths (\w+) slices (.+)$", text, re.M)
    worst = re.search(r"^wns_ps (\S+)$", text, re.M)
    total = re.search(r"^tns_ps (\S+)$", text, re.M)
    if not (head and worst and total):
        raise Unreadable(f"{path} has no corner, wns_ps or tns_ps line")
    if len(head.group(3).split()) != 4:
        raise Unreadable(f"{path} times {len(head.group(3).split())} slices, not four")
    crossings = re.findall(r"^crossing (\S+) (\S+)$", text, re.M)
    if not crossings:
        raise Unreadable(f"{path} reports no crossing")
    worst_value = float("inf") if worst.group(1) == "INF" else float(worst.group(1))
    return head.group(1), head.group(2), worst_value, float(total.group(1)), crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="one a session")
    args = parser.parse_args()
    worst = {"setup": [], "hold": []}
    try:
        for path in args.report:
            corner, paths, wns, tns, crossings = read_report(path)
            worst[paths].append(wns)
            print(f"flat_timing: {corner} {paths}: worst slack {wns} ps, total negative {tns} ps")
            for label, slack in crossings:
                print(f"flat_timing: {corner} {paths}: {label.replace('_to_', ' to ')}: "
                      f"{'no path' if slack == 'none' else 'worst slack ' + slack + ' ps'}")
        if not worst["setup"] or not worst["hold"]:
            raise Unreadable("both a setup and a hold session are needed")
        setup = target("flat_setup_slack_ps")
        hold = target("flat_hold_slack_ps")
    except (Unreadable, OSError, ValueError) as error:
        print(f"flat_timing: cannot check: {error}")
        return 2
    status = verdict("flat_timing", "flat_setup_slack_ps", min(worst["setup"]), setup, " ps")
    status |= verdict("flat_timing", "flat_hold_slack_ps", min(worst["hold"]), hold, " ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
