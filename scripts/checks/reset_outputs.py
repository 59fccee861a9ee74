#!/usr/bin/env python3
"""Runs the reset harness in the four-state simulator and finds unknown control outputs."""

# Exit status 1 on a miss and 2 when the check cannot run.

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path


def judge(text):
    names = re.search(r"^CONTROL NAMES (.+)$", text, re.M)
    if not names:
        raise ValueError("no CONTROL NAMES line")
    names = names.group(1).split()
    if not re.search(r"^CONTROL DONE$", text, re.M):
        raise ValueError("the simulation did not reach its end (no CONTROL DONE line)")
    rows = re.findall(r"^CONTROL (\d+) ((?:[01xXzZ] ?)+)$", text, re.M)
    if not rows:
        raise ValueError("no CONTROL lines")
    unknown = {}
    for cycle, bits in rows:
        values = bits.split()
        if len(values) != len(names):
            raise ValueError(f"cycle {cycle}: {len(values)} values for {len(names)} outputs")
        for name, value in zip(names, values):
            if value not in "01":
                unknown.setdefault(name, []).append(int(cycle))
    return names, len(rows), unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--files", required=True, help="file list for the simulator")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list given last")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    try:
        if not Path(args.files).is_file():
            raise ValueError(f"missing file list {args.files}")
        for line in Path(args.files).read_text().split():
            if not line.startswith(("-", "+")) and not Path(line).is_file():
                raise ValueError(f"missing source {line}")
        with open(args.log, "w") as log:
            result = subprocess.run(shlex.split(args.simulator) + [args.files], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        text = Path(args.log).read_text(errors="replace")
        if result.returncode != 0:
            tail = "\n".join(text.splitlines()[-15:])
            raise ValueError(f"the simulator ended with {result.returncode}:\n{tail}")
        names, cycles, unknown = judge(text)
    except subprocess.TimeoutExpired:
        print(f"reset_outputs: cannot check: the simulation ran past {args.timeout} s")
        return 2
    except (ValueError, OSError) as error:
        print(f"reset_outputs: cannot check: {error}")
        return 2

    for name, cycles_unknown in unknown.items():
        print(f"reset_outputs: MISS {name} is unknown in {len(cycles_unknown)} of {cycles} cycles after reset,"
              f" first in cycle {cycles_unknown[0]}, last in cycle {cycles_unknown[-1]}")
    if unknown:
        print(f"reset_outputs: FAIL, {len(unknown)} of {len(names)} control outputs unknown after reset ({args.log})")
        return 1
    print(f"reset_outputs: PASS, {len(names)} control outputs known in each of {cycles} cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
