#!/usr/bin/env python3
"""Judges the reports of the flat timing sessions: worst slack, the crossings between levels and the clock gates."""

import argparse
import re
import sys
from pathlib import Path

from common import Unreadable, target, verdict

PIN_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
GATE_LINE = re.compile(r"^gate (\S+) (\S+) (\S+) registers (\d+) with_arrival (\d+) (timed|untimed)$")


def clock_pins(lines, owner, where):
    """(pin, time) of the clock path up to the clock pin of register owner, and the lines after it."""
    path = []
    for index, line in enumerate(lines):
        found = PIN_LINE.match(line)
        if not found:
            continue
        pin = found.group(4)
        path.append((pin, float(found.group(2))))
        if pin.rpartition("/")[0] == owner:
            return path, lines[index + 1:]
    raise Unreadable(f"{where}: the clock path never reaches {owner}")


def crossing_row(label, text, where):
    """Registers, common point, uncommon clock delays and reconvergence credit of one crossing's path."""
    start = re.search(r"^Startpoint: (\S+)\s+\(([^)]+)\)$", text, re.M)
    end = re.search(r"^Endpoint: (\S+)\s+\(([^)]+)\)$", text, re.M)
    crpr = re.search(r"^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$", text, re.M)
    if not (start and end and crpr):
        raise Unreadable(f"{where}: path of {label} lacks its startpoint, endpoint or reconvergence line")
    if "flip-flop" not in start.group(2) or "flip-flop" not in end.group(2):
        return {"launch": start.group(1), "capture": end.group(1), "common": "none (port)",
                "launch_uncommon": None, "capture_uncommon": None, "crpr": abs(float(crpr.group(1)))}
    parts = re.split(r"^\s*-?[0-9.]+\s+data arrival time$", text, maxsplit=1, flags=re.M)
    if len(parts) != 2:
        raise Unreadable(f"{where}: path of {label} has no data arrival line")
    launch, _ = clock_pins(parts[0].splitlines(), start.group(1), f"{where}, {label} launch")
    capture, _ = clock_pins(parts[1].splitlines(), end.group(1), f"{where}, {label} capture")
    common = None
    for (launch_pin, launch_time), (capture_pin, capture_time) in zip(launch, capture):
        if launch_pin != capture_pin:
            break
        common = (launch_pin, launch_time, capture_time)
    if common is None:
        raise Unreadable(f"{where}: launch and capture clock paths of {label} share no pin")
    return {"launch": start.group(1), "capture": end.group(1), "common": common[0],
            "launch_uncommon": launch[-1][1] - common[1], "capture_uncommon": capture[-1][1] - common[2],
            "crpr": abs(float(crpr.group(1)))}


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
    crossings = []
    for found in re.finditer(r"^crossing (\S+) (\S+)\n(.*?)(?=^crossing |^gate |^gates |\Z)", text, re.M | re.S):
        label, slack, body = found.groups()
        row = None if slack == "none" else crossing_row(label, body, path)
        crossings.append((label, slack, row))
    if not crossings:
        raise Unreadable(f"{path} reports no crossing")
    gates = []
    for line in re.findall(r"^gate .*$", text, re.M):
        found = GATE_LINE.match(line)
        if not found:
            raise Unreadable(f"{path}: unread gate line: {line}")
        gates.append(found.groups())
    count = re.search(r"^gates (\d+) timed (\d+)$", text, re.M)
    if not count:
        raise Unreadable(f"{path} has no total of clock gates")
    if int(count.group(1)) != len(gates) or int(count.group(2)) != sum(gate[5] == "timed" for gate in gates):
        raise Unreadable(f"{path}: the gate total does not match its gate lines")
    worst_value = float("inf") if worst.group(1) == "INF" else float(worst.group(1))
    return head.group(1), head.group(2), worst_value, float(total.group(1)), crossings, gates


def shown(value):
    return "-" if value is None else f"{value:.2f}"


def print_table(rows):
    header = ("corner", "paths", "crossing", "slack", "launch register", "capture register", "common point",
              "launch uncommon", "capture uncommon", "crpr credit")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("flat_timing: | " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="one a session")
    parser.add_argument("--require-gates", action="store_true",
                        help="fail unless both levels hold a clock gate (the block's own netlists)")
    args = parser.parse_args()
    worst = {"setup": [], "hold": []}
    table = []
    untimed = []
    try:
        for path in args.report:
            corner, paths, wns, tns, crossings, gates = read_report(path)
            worst[paths].append(wns)
            print(f"flat_timing: {corner} {paths}: worst slack {wns} ps, total negative {tns} ps")
            for label, slack, row in crossings:
                print(f"flat_timing: {corner} {paths}: {label.replace('_to_', ' to ')}: "
                      f"{'no path' if slack == 'none' else 'worst slack ' + slack + ' ps'}")
                if row:
                    table.append((corner, paths, label, slack, row["launch"], row["capture"], row["common"],
                                  shown(row["launch_uncommon"]), shown(row["capture_uncommon"]),
                                  shown(row["crpr"])))
            for name, level, cell, registers, with_arrival, state in gates:
                print(f"flat_timing: {corner} {paths}: gate {name} ({level}, {cell}): {registers} registers, "
                      f"{with_arrival} with a clock arrival, {state}")
                if state != "timed":
                    untimed.append(f"clock gate {name} is out of the timed tree at {corner} {paths}")
            levels = {gate[1] for gate in gates}
            print(f"flat_timing: {corner} {paths}: {len(gates)} clock gates, "
                  f"{sum(gate[5] == 'timed' for gate in gates)} timed")
            if args.require_gates and len(levels) < 2:
                untimed.append(f"{corner} {paths} finds clock gates at {', '.join(sorted(levels)) or 'no level'}, "
                               "not at both levels")
        if not worst["setup"] or not worst["hold"]:
            raise Unreadable("both a setup and a hold session are needed")
        setup = target("flat_setup_slack_ps")
        hold = target("flat_hold_slack_ps")
    except (Unreadable, OSError, ValueError) as error:
        print(f"flat_timing: cannot check: {error}")
        return 2
    if table:
        print_table(table)
    status = 0
    for miss in untimed:
        print(f"MISS flat_timing: {miss}")
        status = 1
    status |= verdict("flat_timing", "flat_setup_slack_ps", min(worst["setup"]), setup, " ps")
    status |= verdict("flat_timing", "flat_hold_slack_ps", min(worst["hold"]), hold, " ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
