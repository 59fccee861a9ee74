#!/usr/bin/env python3
"""Release 1.1 isolation targets, judged on the logs of the steady-state isolation runs."""

# Each slow run is compared with the on-time run of the same slow host, seed and stream.
# The on-time run is the one in which the named host answers like the others (480 cycles,
# limit 64). Every slow setting, host and seed given must have its on-time run.

import argparse
import re
import sys
from pathlib import Path

from common import Unreadable, target

ON_TIME = (480, 64)
SLOW_SETTINGS = [(1920, 8), (480, 1)]
SLICES = 4
MIN_BLOCKED = 100
MIN_SETTLE = 100000
MIN_CONTENDED = 200

NEEDED = ["seed", "slow_host", "slow_delay_cycles", "slow_window_limit", "outstanding_per_host", "stream_sets",
          "settle_cycles", "window_cycles", "windows", "steady", "other_bisnp_per_kcycle", "slow_bisnp_per_kcycle",
          "blocked_reads", "blocked_latency_mean", "blocked_latency_worst", "tracker_slow_mean", "tracker_other_mean",
          "all_slices_waiting_fraction", "slow_bisnp_while_all_waiting"]


def read_log(path):
    text = Path(path).read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        found = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)", line)
        if not found:
            raise Unreadable(f"{path}: cannot read the line '{line}'")
        figures[found.group(1)] = float(found.group(2))
    missing = [name for name in NEEDED if name not in figures]
    if figures.get("slow_bisnp_while_all_waiting", 0) > 0:
        missing += [f"slice{s}_slow_share" for s in range(SLICES) if f"slice{s}_slow_share" not in figures]
    if missing:
        raise Unreadable(f"{path} has no figure {', '.join(missing)}")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    return {
        "path": str(path),
        "figures": figures,
        "passed": bool(lines) and lines[-1] == "BENCH PASS" and not failures,
        "failure": failures[0] if failures else ("" if lines and lines[-1] == "BENCH PASS" else "no BENCH PASS line"),
    }


def key(run):
    f = run["figures"]
    return (int(f["slow_host"]), int(f["seed"]), int(f["outstanding_per_host"]), int(f["stream_sets"]))


def setting(run):
    f = run["figures"]
    return (int(f["slow_delay_cycles"]), int(f["slow_window_limit"]))


def run_misses(run, name):
    """Misses that a run has on its own: a failed bench run, no steady state, too few reads."""
    f = run["figures"]
    misses = []
    if not run["passed"]:
        misses.append(f"{name}: the bench run failed ({run['failure']})")
    if f["steady"] != 1:
        misses.append(f"{name}: not steady after {int(f['windows'])} windows")
    if f["blocked_reads"] < MIN_BLOCKED:
        misses.append(f"{name}: {int(f['blocked_reads'])} blocked reads, fewer than {MIN_BLOCKED}")
    if f["settle_cycles"] < MIN_SETTLE:
        misses.append(f"{name}: measured {int(f['settle_cycles'])} cycles after the host turned slow, before {MIN_SETTLE}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", action="append", required=True, help="isolation run logs")
    args = parser.parse_args()
    try:
        other_rate = target("isolation_other_rate_ratio")
        latency = target("isolation_blocked_latency_ratio")
        own_rate = target("isolation_slow_rate_of_limit")
        share = target("isolation_slice_share")
        runs = [read_log(path) for path in args.log]
    except (Unreadable, OSError) as error:
        print(f"isolation: cannot check: {error}")
        print("FAIL")
        return 2

    on_time = {}
    slow = []
    for run in runs:
        if setting(run) == ON_TIME:
            if key(run) in on_time:
                print(f"isolation: cannot check: two on-time runs for host {key(run)[0]}, seed {key(run)[1]}")
                print("FAIL")
                return 2
            on_time[key(run)] = run
        elif setting(run) in SLOW_SETTINGS:
            slow.append(run)
        else:
            print(f"isolation: cannot check: {run['path']} is neither on time nor a judged setting {setting(run)}")
            print("FAIL")
            return 2
    for host_seed in on_time:
        for wanted in SLOW_SETTINGS:
            if not any(key(run) == host_seed and setting(run) == wanted for run in slow):
                print(f"isolation: cannot check: no run of host {host_seed[0]}, seed {host_seed[1]} at {wanted[0]} cycles, limit {wanted[1]}")
                print("FAIL")
                return 2
    if not slow:
        print("isolation: cannot check: no slow run among the logs")
        print("FAIL")
        return 2

    misses = []
    print("host seed delay limit | other rate (on time) ratio | blocked mean (on time) ratio | own rate of limit | "
          "slice shares | all waiting | entries slow/others")
    for run in sorted(slow, key=lambda r: (key(r), setting(r))):
        f = run["figures"]
        host, seed = key(run)[0], key(run)[1]
        delay, limit = setting(run)
        name = f"host {host} seed {seed} at {delay} cycles, limit {limit}"
        base = on_time.get(key(run))
        if base is None:
            print(f"isolation: cannot check: no on-time run for {name}")
            print("FAIL")
            return 2
        b = base["figures"]
        misses += run_misses(run, name)
        misses += run_misses(base, f"host {host} seed {seed} on time")

        rate_ratio = f["other_bisnp_per_kcycle"] / b["other_bisnp_per_kcycle"] if b["other_bisnp_per_kcycle"] > 0 else 0.0
        latency_ratio = f["blocked_latency_mean"] / b["blocked_latency_mean"] if b["blocked_latency_mean"] > 0 else float("inf")
        limit_rate = 1000.0 * limit / delay
        own = f["slow_bisnp_per_kcycle"] / limit_rate
        shares = [f.get(f"slice{s}_slow_share") for s in range(SLICES)]
        shown_shares = " ".join("-" if value is None else f"{value:.2f}" for value in shares)
        print(f"{host:4d} {seed:4d} {delay:5d} {limit:5d} | {f['other_bisnp_per_kcycle']:7.2f} ({b['other_bisnp_per_kcycle']:.2f}) "
              f"{rate_ratio:.3f} | {f['blocked_latency_mean']:8.1f} ({b['blocked_latency_mean']:.1f}) {latency_ratio:.2f} | "
              f"{f['slow_bisnp_per_kcycle']:.3f} of {limit_rate:.3f} = {own:.3f} | {shown_shares} | "
              f"{f['all_slices_waiting_fraction']:.2f} | {f['tracker_slow_mean']:.1f}/{f['tracker_other_mean']:.1f}")

        if rate_ratio < other_rate["limit"]:
            misses.append(f"{name}: other hosts' rate {rate_ratio:.3f} of the on-time run, under {other_rate['limit']}")
        if latency_ratio > latency["limit"]:
            misses.append(f"{name}: blocked reads' mean latency {latency_ratio:.2f} times the on-time run, over {latency['limit']}")
        if own < own_rate["limit"]:
            misses.append(f"{name}: own rate {own:.3f} of its limit over its answer time, under {own_rate['limit']}")
        if f["slow_bisnp_while_all_waiting"] < MIN_CONTENDED:
            misses.append(f"{name}: only {int(f['slow_bisnp_while_all_waiting'])} BISnps to host {host} while all four slices"
                          f" had entries waiting for it, too few to judge the slice shares")
        else:
            low = min(shares)
            if low < share["limit"]:
                misses.append(f"{name}: a slice sent {low:.3f} of host {host}'s BISnps while all four waited, under {share['limit']}")

    print(f"isolation: {len(slow)} slow runs against {len(on_time)} on-time runs ({other_rate['source']})")
    for miss in misses:
        print(f"isolation: MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
