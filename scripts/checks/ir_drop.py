#!/usr/bin/env python3
"""Static IR drop of each level from its sign-off report, and their sum per rail."""

# The slice grid's drop adds to the top grid's, because the slice takes its supply from the
# top at its own power pins. Where a report gives only the worst net, that figure stands for
# both rails, which can only overstate the sum.

import argparse
import json
import re
import sys
from pathlib import Path

from common import Unreadable, target, verdict

RAILS = ("VDD", "VSS")


def level_drops(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unreadable(f"{path} has no ir check; run sign-off on the routed level first")
    if check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"the ir check in {path} did not run to an end ({check.get('status')})")
    figure = check.get("figures", {}).get("ir_drop_pct")
    worst = figure.get("value") if isinstance(figure, dict) else figure
    if worst is None:
        raise Unreadable(f"the ir check in {path} gives no ir_drop_pct")
    drops = {}
    for item in check.get("items", []):
        for rail in RAILS:
            if re.search(rf"\b{rail}\b", item.get("name", "")):
                found = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
                if found:
                    drops[rail] = float(found.group(1))
    for rail in RAILS:
        drops.setdefault(rail, float(worst))
    return drops, max(float(worst), *drops.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    args = parser.parse_args()
    try:
        entries = {name: target(name) for name in ("ir_drop_slice_pct", "ir_drop_top_pct", "ir_drop_total_pct")}
        slice_drops, slice_worst = level_drops(args.slice_report)
        top_drops, top_worst = level_drops(args.top_report)
    except Unreadable as error:
        print(f"ir_drop: cannot check: {error}")
        return 2
    for rail in RAILS:
        print(f"ir_drop: {rail}: top {top_drops[rail]:.3f}% and slice {slice_drops[rail]:.3f}%,"
              f" {top_drops[rail] + slice_drops[rail]:.3f}% together")
    status = verdict("ir_drop", "ir_drop_slice_pct", slice_worst, entries["ir_drop_slice_pct"], "%")
    status |= verdict("ir_drop", "ir_drop_top_pct", top_worst, entries["ir_drop_top_pct"], "%")
    total = max(top_drops[rail] + slice_drops[rail] for rail in RAILS)
    status |= verdict("ir_drop", "ir_drop_total_pct", total, entries["ir_drop_total_pct"], "%")
    return status


if __name__ == "__main__":
    sys.exit(main())
