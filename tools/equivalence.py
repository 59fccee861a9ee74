#!/usr/bin/env python3
"""Proves a final netlist equal to the RTL with gatesyn ref and eqcheck."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST_EDIT = ROOT / "scripts" / "netlist_edit.py"

# eqcheck's exit codes
EXIT_WORDS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
              4: "job, library or golden refused", 5: "could not run"}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="folder of synthesize -stages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--wall", type=int, default=1800, help="eqcheck budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--invert-data", metavar="REGEX",
                        help="break the netlist at this register's data pin")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--spare-prefix", metavar="PREFIX",
                        help="the layout's spare registers start so: they are counted, and must be there")
    return parser.parse_args()


def fail(message):
    print(f"equivalence: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} still running after {timeout} s, see {log}")


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


SPARE_REGISTER = r"^\s*((?:SDF|DFF)\w+)\s+\\?({prefix}\S*)\s*\("


def spare_registers(netlist, prefix):
    """Registers of the netlist whose instance name starts with prefix."""
    pattern = re.compile(SPARE_REGISTER.format(prefix=re.escape(prefix)))
    found = []
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                found.append(match.group(2))
    return found


def main():
    args = parse_args()

    # inputs, each resolved past the build folder's symbolic link
    inputs = [args.netlist, args.stages, *args.rtl, *args.lib]
    missing = [name for name in inputs if not Path(name).exists()]
    if missing:
        fail("missing input: " + ", ".join(missing))
    if not (Path(args.stages) / "hints.lec").is_file():
        fail(f"no hints.lec in {args.stages}")
    netlist = Path(args.netlist).resolve()

    # Spare flops are placed with the floorplan for a later fix in metal: their
    # inputs are on tie cells and their outputs open, so no output reads them,
    # and the RTL has no such register. In mode replace with registers free, a
    # register that no output reads changes no output and is proved as it is,
    # so the job needs no key for them (the key 'unread: spare' is refused in
    # this mode). They are counted, and a flag with none in the netlist fails.
    spares = spare_registers(netlist, args.spare_prefix) if args.spare_prefix else []
    if args.spare_prefix and not spares:
        fail(f"no register named {args.spare_prefix}* in {netlist}, where the layout places spare islands")
    stages = Path(args.stages).resolve()
    rtl = [str(Path(name).resolve()) for name in args.rtl]
    libs = [str(Path(name).resolve()) for name in args.lib]

    # eqcheck takes no input in its own folder, so they go one below
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    for folder in ("in", "out"):
        shutil.rmtree(work / folder, ignore_errors=True)
        (work / folder).mkdir()

    # reference from the RTL, scan outputs left out
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(work / "in/ref.v"),
               "--findings", str(work / "in/ref.findings"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.drop_output:
        command += ["--remove-port", port]
    if run(command + rtl, work / "out/ref.log") != 0:
        fail(f"gatesyn ref failed, see {work / 'out/ref.log'}")
    findings = (work / "in/ref.findings").read_text().splitlines()
    if any(line.startswith("stop") for line in findings):
        fail("gatesyn ref stopped, see in/ref.findings")
    x_findings = [line for line in findings
                  if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]

    # candidate: scan outputs and unconnected fill and tap cells left out
    command = [sys.executable, str(NETLIST_EDIT), str(netlist), "-o", str(work / "in/net.v"),
               "--top", args.top, "--drop-empty"]
    for port in args.drop_output:
        command += ["--drop-output", port]
    if args.invert_data:
        command += ["--invert-data", args.invert_data]
    if run(command, work / "out/netlist_edit.log") != 0:
        fail(f"netlist edit failed, see {work / 'out/netlist_edit.log'}")

    shutil.copytree(stages, work / "in/st")

    # job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted_list(libs)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        f"constants: {{{constants}}}" if constants else None,
        "hints: ['in/st']",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    (work / "job.yaml").write_text("\n".join(line for line in job if line) + "\n")

    # proof; the budget ends the search, the time-out a hang
    start = time.monotonic()
    status = run(["eqcheck", "--config", "job.yaml"], work / "out/eqcheck.txt", cwd=work,
                 timeout=args.wall + 600)
    wall = time.monotonic() - start

    verdict = "none"
    why = ""
    try:
        report = json.loads((work / "out/report.json").read_text())
        verdict = report.get("verdict", "none")
        why = report.get("why", "")
    except (OSError, ValueError):
        why = "no readable report"
    verdict_line = ""
    for line in (work / "out/eqcheck.txt").read_text().splitlines():
        if "Verdict:" in line:
            verdict_line = line.split("Verdict:", 1)[1].strip()

    summary = [
        f"top: {args.top}",
        f"netlist: {netlist}",
        f"exit: {status} ({EXIT_WORDS.get(status, 'unknown')})",
        f"verdict: {verdict}",
        f"wall: {wall:.0f} s",
        f"golden_x: {args.golden_x} ({len(x_findings)} x findings in the reference)",
        f"spare registers: {len(spares)} named {args.spare_prefix}*, read by no output" if spares
        else "spare registers: none",
        f"detail: {verdict_line or why}",
    ]
    (work / "out/summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))

    if args.expect == "equivalent":
        if status != 0 or verdict != "EQUIVALENT":
            fail(f"{args.top} not proved: exit {status}, see {work / 'out'}")
    elif status != 1 or verdict != "NOT-EQUIVALENT":
        fail(f"broken {args.top} not rejected as different: exit {status}")
    else:
        print(f"broken {args.top} rejected, as it must be")


if __name__ == "__main__":
    main()
