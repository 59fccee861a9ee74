#!/usr/bin/env python3
"""Standard-cell power in the idle window of the workload run, against the full-load window."""

# Exit status 1 on a miss and 2 when the check cannot run.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from common import PHYSICAL, Unreadable, target, verdict

WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SCOPE = "power_activity_tb/bench/dut"

# Synthesis keeps every register by its RTL name, so nearly all register outputs
# find their activity. A larger gap means that the names no longer match, and the
# figure would rest on propagated guesses.
UNANNOTATED_MAX_PCT = 1.0


# Bench runs

def run(command, log, timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{' '.join(command)} ran past {timeout} s")
    except OSError as error:
        raise Unreadable(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-10:])
        raise Unreadable(f"{' '.join(command)} ended with {result.returncode}:\n{tail}")


def run_bench(binary, period_ns, log, activity_files, timeout):
    """The whole workload run for its figures and verdict, then one run a window with its activity."""
    base = [str(binary), "+test=workload"]
    run(base + [f"+period_ns={period_ns}"], log, timeout)
    figures = read_figures(log)
    for window, (start, end) in WINDOWS.items():
        run(base + [f"+activity_from_ns={figures[start]}", f"+activity_to_ns={figures[end]}",
                    f"+activity_file={activity_files[window]}", f"+period_ns={period_ns}"],
            Path(activity_files[window]).with_suffix(".log"), timeout)


def read_figures(log):
    text = Path(log).read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise Unreadable(f"the workload run in {log} did not pass")
    figures = {}
    for name in [name for pair in WINDOWS.values() for name in pair]:
        found = re.findall(rf"^FIGURE {name} (-?[0-9.]+)$", text, re.M)
        if len(found) != 1:
            raise Unreadable(f"{log} gives {name} {len(found)} times, not once")
        figures[name] = found[0]
    for start, end in WINDOWS.values():
        if float(figures[end]) <= float(figures[start]):
            raise Unreadable(f"{end} {figures[end]} is not after {start} {figures[start]}")
    return figures


# SAIF

def read_saif(path, scope):
    """Duration in ps and, for every net under scope, its toggle count and time high in ps."""
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    scale = None
    duration = None
    stack = []
    depth = 0
    nets = {}
    instance = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
    net = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\).*\(TC (\d+)\)")
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            found = re.match(r"^\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", line)
            if found:
                scale = int(found.group(1)) * units[found.group(2)]
            found = re.match(r"^\s*\(DURATION\s+(\d+)\s*\)", line)
            if found:
                duration = int(found.group(1))
            found = instance.match(line)
            if found:
                stack.append((found.group(1).replace("\\", ""), depth))
            found = net.match(line)
            if found and stack:
                name = "/".join(name for name, _ in stack) + "/" + found.group(1).replace("\\", "")
                if name.startswith(scope + "/"):
                    nets[name[len(scope) + 1:]] = (int(found.group(4)), int(found.group(3)))
            depth += line.count("(") - line.count(")")
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if scale is None or duration is None:
        raise Unreadable(f"{path} has no TIMESCALE or DURATION")
    if depth != 0:
        raise Unreadable(f"{path} ends inside an open group")
    if not nets:
        raise Unreadable(f"{path} has no nets under {scope}")
    return duration * scale, {name: (toggles, high * scale) for name, (toggles, high) in nets.items()}


def write_activity(saif, start_ns, end_ns, period_ns, path):
    """Transitions per ns and duty of every net, over the window."""
    duration_ps, nets = read_saif(saif, SCOPE)
    window_ns = end_ns - start_ns
    # The simulator's SAIF counts time from zero, so its duration is the window's end.
    if abs(duration_ps / 1000.0 - end_ns) > period_ns:
        raise Unreadable(f"{saif} ends at {duration_ps / 1000.0:.1f} ns, not at the window's end {end_ns} ns")
    if "clk" not in nets:
        raise Unreadable(f"{saif} has no clk under {SCOPE}")
    cycles = nets["clk"][0] / 2.0
    if abs(cycles - window_ns / period_ns) > 0.01 * window_ns / period_ns:
        raise Unreadable(f"{saif} holds {cycles:.0f} clock cycles, {window_ns / period_ns:.0f} expected")
    # A net that is high when the window opens counts one transition too many, which
    # overstates it by at most one in the window's length.
    with open(path, "w") as stream:
        for name, (toggles, high_ps) in sorted(nets.items()):
            duty = min(1.0, max(0.0, high_ps / (window_ns * 1000.0)))
            stream.write(f"{name} {toggles / window_ns:.6g} {duty:.6g}\n")
    return len(nets), cycles


# Power session

def run_session(args, work):
    env = dict(os.environ)
    env.update({"SLICE_NETLIST": args.slice_netlist, "TOP_NETLIST": args.top_netlist, "SDC": args.sdc,
                "WORK": str(work), "WINDOWS": ",".join(WINDOWS), "SLICE_SPEF": args.slice_spef or "",
                "TOP_SPEF": args.top_spef or ""})
    script = Path(__file__).resolve().with_name("idle_power.tcl")
    log = work / "power.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=env,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the power session ran past {args.timeout} s")
    except OSError as error:
        raise Unreadable(f"sta did not start: {error}")
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("idle_power: ") and "cannot check" not in line:
            print(line)
    if result.returncode != 0 or "cannot check" in text:
        lines = [line for line in text.splitlines() if not line.startswith("Warning")]
        raise Unreadable(f"the power session ended with {result.returncode}:\n" + "\n".join(lines[-10:]))
    # Taps and fill have no Liberty and count nothing. Any other cell without one would drop out unseen.
    missing = sorted({name for name in re.findall(r"module (\S+) not found", text) if not PHYSICAL.match(name)})
    if missing:
        raise Unreadable(f"no Liberty for {', '.join(missing[:5])}")
    return text


def read_json(path):
    # Instance names keep the netlist's escaped brackets, which JSON does not allow.
    text = re.sub(r'\\(?=[^"\\/bfnrtu])', r"\\\\", Path(path).read_text())
    return json.loads(text)


def read_power(work, window, text):
    if not re.search(rf"^POWER {window} ", text, re.M):
        raise Unreadable(f"the power session reported no power for the {window} window")
    try:
        design = read_json(work / f"{window}_design.json")
        macros = read_json(work / f"{window}_macros.json")
        total = float(design["Total"]["total"])
        macro = sum(float(entry["total"]) for entry in macros)
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"unread power report of the {window} window: {error}")
    return total, macro, design


def annotation(text, window):
    counts = {}
    for group, annotated, total in re.findall(rf"^ANNOTATED {window} (\w+) (\d+) (\d+)$", text, re.M):
        counts[group] = (int(annotated), int(total))
    for group in ("slice", "top", "gates", "macro", "port"):
        if group not in counts:
            raise Unreadable(f"no annotation count of {group} in the {window} window")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-spef", help="parasitics of the slice, read for every instance")
    parser.add_argument("--top-spef", help="parasitics of the top")
    parser.add_argument("--sdc", required=True, help="function-mode constraints of the top")
    parser.add_argument("--log", required=True, help="log of the whole workload run, with its window figures")
    parser.add_argument("--load-saif", required=True, help="activity of the full-load window")
    parser.add_argument("--idle-saif", required=True, help="activity of the idle window")
    parser.add_argument("--bench", help="bench built with power_activity_tb.sv, run first to write the log and both SAIF files")
    parser.add_argument("--period-ns", type=float, default=0.769)
    parser.add_argument("--work", required=True, help="folder for activity tables and power reports")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each bench run and the power session")
    args = parser.parse_args()

    saifs = {"load": args.load_saif, "idle": args.idle_saif}
    results = {}
    try:
        entry = target("idle_power_pct")
        inputs = [args.slice_netlist, args.top_netlist, args.sdc] + [path for path in (args.slice_spef, args.top_spef) if path]
        if args.bench:
            inputs.append(args.bench)
        for path in inputs:
            if not Path(path).is_file():
                raise Unreadable(f"missing input {path}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        if args.bench:
            run_bench(Path(args.bench).resolve(), args.period_ns, args.log, saifs, args.timeout)
        figures = read_figures(args.log)
        for window, (start, end) in WINDOWS.items():
            nets, cycles = write_activity(saifs[window], float(figures[start]), float(figures[end]),
                                          args.period_ns, work / f"{window}.activity")
            print(f"idle_power: {window} window {figures[start]} to {figures[end]} ns, {cycles:.0f} cycles,"
                  f" {nets} nets from {saifs[window]}")

        text = run_session(args, work)
        for window in WINDOWS:
            counts = annotation(text, window)
            registers = sum(counts[level][1] for level in ("slice", "top"))
            annotated = sum(counts[level][0] for level in ("slice", "top"))
            if registers == 0:
                raise Unreadable("the netlists hold no registers")
            unannotated_pct = 100.0 * (registers - annotated) / registers
            print(f"idle_power: {window} annotation: register outputs {annotated} of {registers}"
                  f" (slices {counts['slice'][0]} of {counts['slice'][1]}, top {counts['top'][0]} of {counts['top'][1]}),"
                  f" clock gates {counts['gates'][0]} of {counts['gates'][1]},"
                  f" memory outputs {counts['macro'][0]} of {counts['macro'][1]},"
                  f" input ports {counts['port'][0]} of {counts['port'][1]}")
            if unannotated_pct > UNANNOTATED_MAX_PCT:
                raise Unreadable(f"{unannotated_pct:.1f}% of register outputs have no activity in the {window} window,"
                                 f" more than {UNANNOTATED_MAX_PCT}%")
            if counts["gates"][0] != counts["gates"][1]:
                raise Unreadable(f"{counts['gates'][1] - counts['gates'][0]} clock gates have no activity in the {window} window")
            total, macro, design = read_power(work, window, text)
            standard = total - macro
            if standard <= 0.0:
                raise Unreadable(f"standard-cell power of the {window} window is {standard * 1e3:.4f} mW")
            results[window] = standard
            groups = ", ".join(f"{group.lower()} {float(design[group]['total']) * 1e3:.3f}"
                               for group in ("Sequential", "Combinational", "Clock"))
            print(f"idle_power: {window} window: standard cells {standard * 1e3:.3f} mW ({groups} mW by group),"
                  f" memories {macro * 1e3:.3f} mW left out, total {total * 1e3:.3f} mW")
    except (Unreadable, OSError, ValueError) as error:
        print(f"idle_power: cannot check: {error}")
        return 2

    ratio = 100.0 * results["idle"] / results["load"]
    print(f"FIGURE idle_power_load_mw {results['load'] * 1e3:.3f}")
    print(f"FIGURE idle_power_idle_mw {results['idle'] * 1e3:.3f}")
    if ratio > entry["limit"]:
        print(f"MISS idle_power: standard-cell idle power is {ratio:.1f}% of full load, over {entry['limit']}%")
    return verdict("idle_power", "idle_power_pct", ratio, entry, "%")


if __name__ == "__main__":
    sys.exit(main())
