#!/usr/bin/env python3
"""Judges a hand-off SDC read alone: its text, the warnings of its reading and its worst port slacks."""

import argparse
import re
import sys
from pathlib import Path

# commands that only name design objects, which a file may keep unresolved
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
                   "all_inputs", "all_outputs", "all_clocks", "all_registers"}
NUMBER = re.compile(r"^-?[0-9.]+(e-?[0-9]+)?$")


class Unreadable(Exception):
    pass


def commands(text):
    """Yields (line number, command) with continued lines joined and comments dropped."""
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if line.lstrip().startswith("#") or not line.strip():
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def unbraced(command):
    """The command with every braced word emptied, since Tcl substitutes nothing inside braces."""
    out, depth = [], 0
    for char in command:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    if depth:
        raise Unreadable(f"unbalanced braces in: {command[:80]}")
    return "".join(out)


def text_misses(path):
    misses = []
    delays = 0
    text = Path(path).read_text()
    for number, command in commands(text):
        bare = unbraced(command)
        words = bare.split()
        if words and words[0] == "source":
            misses.append(f"line {number} sources a file: {command.strip()[:100]}")
            continue
        if "$" in bare:
            misses.append(f"line {number} holds an unresolved variable: {command.strip()[:100]}")
        for called in re.findall(r"\[\s*(\S+)", bare):
            if called not in OBJECT_COMMANDS:
                misses.append(f"line {number} calls {called}: {command.strip()[:100]}")
        if words and words[0] in ("set_input_delay", "set_output_delay"):
            delays += 1
            values = [word for word in words[1:] if NUMBER.match(word)]
            if not values or "-clock" not in words or "-reference_pin" not in words:
                misses.append(f"line {number} is a port delay without a value, clock and reference pin: "
                              f"{command.strip()[:100]}")
    if not delays:
        misses.append("the file sets no port delay")
    return misses, delays


def warning_misses(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("sdc_alone: reading")]
    ends = [i for i, line in enumerate(lines) if line == "sdc_alone: read"]
    if not starts or not ends:
        raise Unreadable(f"{path} does not show the SDC read to its end")
    return [f"warning while reading: {line.strip()[:120]}" for line in lines[starts[0] + 1:ends[0]]
            if re.search(r"warning|error", line, re.I)]


def read_ports(path):
    """Worst slacks by direction and side, the ports that carry no delay and the reference pins."""
    text = Path(path).read_text(errors="replace")
    if not re.search(r"^done$", text, re.M):
        raise Unreadable(f"{path} is incomplete: its session stopped early")
    worst, bare, references = {}, set(), {}
    lines = [line for line in text.splitlines() if not line.startswith("#")]
    if not lines or lines[0].split()[:1] not in (["sdc"], ["mode"]):
        raise Unreadable(f"{path} does not open with its heading")
    for line in lines[1:]:
        words = line.split()
        if words and words[0] == "worst":
            if len(words) != 4 or not (words[3] == "none" or NUMBER.match(words[3])):
                raise Unreadable(f"{path}: unparsed line: {line}")
            worst[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words and words[0] == "no_delay":
            bare.add(" ".join(words[1:]))
        elif words and words[0] == "reference":
            if len(words) != 3 or words[1] not in ("clocked", "unclocked", "missing"):
                raise Unreadable(f"{path}: unparsed line: {line}")
            references[words[2]] = words[1]
        elif line != "done" and line.strip():
            raise Unreadable(f"{path}: unparsed line: {line}")
    expected = {(direction, side) for direction in ("input", "output") for side in ("max", "min")}
    if set(worst) != expected:
        raise Unreadable(f"{path} lacks a worst slack of {sorted(expected - set(worst))}")
    return worst, bare, references


def show(value):
    return "none" if value is None else f"{value:.3f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--log", required=True, help="log of the stand-alone session")
    parser.add_argument("--flow", required=True, help="port slacks of the session that wrote the file")
    parser.add_argument("--alone", required=True, help="port slacks of the stand-alone session")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--layout", help="port slacks of the layout tool on the flow's constraints, shown and not judged")
    args = parser.parse_args()
    name = Path(args.sdc).name
    try:
        misses, delays = text_misses(args.sdc)
        misses += warning_misses(args.log)
        flow = read_ports(args.flow)
        alone = read_ports(args.alone)
        layout = read_ports(args.layout) if args.layout else None
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"sdc_alone: cannot check {name}: {error}")
        return 2

    flow_worst, flow_bare, flow_references = flow
    alone_worst, alone_bare, alone_references = alone
    print(f"sdc_alone: {name}: {delays} port delays, worst port slacks within {args.tolerance} ps of the writing session's")
    for key in sorted(flow_worst):
        ours, theirs = flow_worst[key], alone_worst[key]
        label = f"worst {key[0]} {'setup' if key[1] == 'max' else 'hold'} slack"
        beside = f"; layout tool {show(layout[0][key])} (not judged)" if layout else ""
        print(f"sdc_alone: {name}: {label} {show(theirs)} alone, {show(ours)} as written{beside}")
        if (ours is None) != (theirs is None) or (ours is not None and abs(ours - theirs) > args.tolerance):
            misses.append(f"{label} {show(theirs)} alone against {show(ours)} as written")
    for entry in sorted(alone_bare - flow_bare):
        misses.append(f"{entry} has no delay alone, but has one as written")
    for entry in sorted(flow_bare - alone_bare):
        misses.append(f"{entry} has a delay alone, but none as written")
    if not alone_references:
        misses.append("the session alone lists no reference pin")
    for pin, state in sorted(alone_references.items()):
        print(f"sdc_alone: {name}: reference pin {pin} {state} alone")
        if state != "clocked":
            misses.append(f"reference pin {pin} is {state} alone, so the ports that count from it are not timed")
    if set(alone_references) != set(flow_references):
        misses.append(f"reference pins {sorted(alone_references)} alone against {sorted(flow_references)} as written")
    for miss in misses[:40]:
        print(f"MISS: {name}: {miss}")
    if len(misses) > 40:
        print(f"MISS: {name}: {len(misses) - 40} more")
    if misses:
        return 1
    print(f"sdc_alone: {name} stands alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
