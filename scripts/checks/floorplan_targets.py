#!/usr/bin/env python3
"""Slice utilization at placement and the channels between slices at the top, by the floorplan check."""

# The floorplan check holds both to its own rules. This script runs it, takes the utilization
# from its report and measures the channels with its own DEF and LEF readers, so that each
# figure is stated with its target.

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from common import ROOT, Unreadable, target, verdict

sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402


def run_floorplan_check(level, def_path, slice_lef):
    environment = dict(os.environ, SLICE_LEF=slice_lef)
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", level, "--def", def_path]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=600)
    for line in result.stdout.splitlines():
        print(line)
    if result.returncode not in (0, 1):
        raise Unreadable(f"the floorplan check could not read {def_path}: {result.stdout.strip()[-200:]}")
    return result.stdout, result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-def", required=True, help="the slice as placed")
    parser.add_argument("--top-def", required=True, help="the top's final layout")
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()
    try:
        entries = {name: target(name) for name in ("slice_utilization_pct", "slice_channel_um")}
        for path in (args.slice_def, args.top_def, args.slice_lef):
            if not Path(path).is_file():
                raise Unreadable(f"missing {path}")
        text, slice_status = run_floorplan_check("qsf_slice", args.slice_def, args.slice_lef)
        found = re.search(r"utilization (\d+(?:\.\d+)?)%", text)
        if not found:
            raise Unreadable("the floorplan check printed no utilization")
        utilization = float(found.group(1))
        _, top_status = run_floorplan_check("qsf_top", args.top_def, args.slice_lef)

        masters = {}
        check_floorplan.read_lef(args.slice_lef, masters)
        design = check_floorplan.read_def(args.top_def)
        boxes = {c["name"]: check_floorplan.box_of(c, masters) for c in design["components"]
                 if c["placed"] and c["master"] == "qsf_slice"}
        if sorted(boxes) != [f"u_slice{index}" for index in range(4)]:
            raise Unreadable(f"slices in {args.top_def}: {sorted(boxes)}")
        channels = {}
        for north, south in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
            channels[f"{north} and {south}"] = boxes[north][1] - boxes[south][3]
    except (Unreadable, check_floorplan.Unreadable, OSError, subprocess.TimeoutExpired) as error:
        print(f"floorplan_targets: cannot check: {error}")
        return 2
    for pair, width in channels.items():
        print(f"floorplan_targets: channel between {pair}: {width:.2f} um")
    status = verdict("floorplan_targets", "slice_utilization_pct", utilization, entries["slice_utilization_pct"], "%")
    status |= verdict("floorplan_targets", "slice_channel_um", max(channels.values()), entries["slice_channel_um"], " um")
    if slice_status or top_status:
        print("floorplan_targets: the floorplan check found misses, listed above")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
