#!/usr/bin/env python3
"""Window request-to-grant cycles from a bench run with the window monitor bound in."""

# The monitor counts cycles between the slice ports of the spine. The loop has one register
# more on each side, inside the slice: the request register ahead of the port and the
# capture register behind it.

import argparse
import re
import sys
from pathlib import Path

from common import Unreadable, target, verdict

SLICE_REGISTERS = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", action="append", required=True, help="bench logs with the monitor's WINDOW line")
    args = parser.parse_args()
    requests = measured = longest = 0
    try:
        entry = target("window_grant_cycles")
        for log in args.log:
            counts = read_log(log)
            requests += counts[0]
            measured += counts[1]
            longest = max(longest, counts[2])
        if measured == 0:
            raise Unreadable(f"no uncontended window request among {requests} in {len(args.log)} runs")
    except Miss as miss:
        print(f"window_grant: MISS {miss}")
        print("FAIL")
        return 1
    except (Unreadable, OSError) as error:
        print(f"window_grant: cannot check: {error}")
        return 2
    print(f"window_grant: {measured} uncontended of {requests} window requests in {len(args.log)} runs, longest {longest}"
          f" cycles between the slice ports, {SLICE_REGISTERS} more inside the slice")
    return verdict("window_grant", "window_grant_cycles", longest + SLICE_REGISTERS, entry, " cycles")


class Miss(Exception):
    pass


def read_log(log):
    text = Path(log).read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    fired = [line for line in lines if "not granted within four cycles" in line]
    if fired:
        raise Miss(f"the RTL bound assertion fired {len(fired)} times in {log}: {fired[0]}")
    found = re.search(r"^WINDOW requests (\d+) uncontended (\d+) longest_port_cycles (\d+)$", text, re.M)
    if not found:
        raise Unreadable(f"{log} has no WINDOW line")
    if "BENCH PASS" not in lines or "BENCH FAIL" in text:
        raise Unreadable(f"the bench run in {log} did not pass")
    return [int(value) for value in found.groups()]


if __name__ == "__main__":
    sys.exit(main())
