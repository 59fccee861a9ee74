#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist and checks what comes out."""

# Exit status 1 on a miss and 2 when the check cannot run.

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

from common import PHYSICAL, Unreadable, netlist_ports, read_chains


class Miss(Exception):
    pass


# Cell models

def cell_masters(netlists):
    masters = set()
    instance = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s+\S")
    for path in netlists:
        with open(path) as stream:
            for line in stream:
                found = instance.match(line)
                if found:
                    masters.add(found.group(1))
    return masters


def model_ports(model_files):
    """Port list of each module in the kit's models, in declaration order."""
    ports = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
    for path in model_files:
        text = Path(path).read_text()
        for found in header.finditer(text):
            ports[found.group(1)] = [word.strip() for word in found.group(2).split(",") if word.strip()]
    return ports


def threshold_wrappers(masters, ports):
    """Models of the cells that the kit's models lack. These cover the regular-threshold
    cells only, and a low or super-low threshold cell has the same function, so it is
    modelled by its regular twin."""
    lines = []
    for master in sorted(masters):
        if master in ports:
            continue
        # Taps, fill and decap carry only the rails, and the kit's models leave them out.
        if PHYSICAL.match(master):
            lines += [f"module {master};", "endmodule", ""]
            continue
        regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if regular not in ports:
            raise Unreadable(f"no model for {master} or {regular}")
        pins = ports[regular]
        outputs = [pin for pin in pins if re.fullmatch(r"(Y|Q|QN|GCLK|CON|SN|H|L)", pin)]
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {'output' if pin in outputs else 'input'} {pin};")
        lines.append(f"  {regular} u_cell ({', '.join(f'.{pin}({pin})' for pin in pins)});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


# Harness

def harness(top, ports, width, cycles):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
        f"  logic [{width - 1}:0] scan_in = 'x;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
        "  always #5 clk = ~clk;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for name, (direction, msb) in ports.items():
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({'1' if msb is None else msb + 1}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
        '      $display("SCAN %0d %b", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        '    $display("SCAN DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def bit_of(port, width):
    found = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", port)
    if not found or int(found.group(2)) >= width:
        raise Unreadable(f"chain port {port} is not a bit of scan_in or scan_out[{width - 1}:0]")
    return int(found.group(2))


# Judgement

def judge(log_text, chains, stream, cycles, width, observed):
    seen = {}
    for line in log_text.splitlines():
        found = re.match(r"^SCAN (\d+) ([01xXzZ]+)$", line.strip())
        if found:
            if len(found.group(2)) != width:
                raise Unreadable(f"scan_out of {len(found.group(2))} bits in the log, {width} expected")
            seen[int(found.group(1))] = found.group(2)[::-1]
    if not re.search(r"^SCAN DONE$", log_text, re.M):
        raise Unreadable("the simulation did not reach its end (no SCAN DONE line)")
    missing = [cycle for cycle in range(cycles) if cycle not in seen]
    if missing:
        raise Unreadable(f"{len(missing)} cycles missing from the log, first {missing[0]}")
    misses = []
    for chain in chains:
        bit_in, bit_out = chain["in_bit"], chain["out_bit"]
        length, parity = chain["length"], chain["parity"]
        wrong = []
        for cycle in range(length, length + observed):
            expected = str(int(stream[cycle - length][bit_in]) ^ parity)
            got = seen[cycle][bit_out]
            if got != expected:
                wrong.append((cycle, expected, got))
        label = f"chain {chain['name']} ({chain['scan_in']} to {chain['scan_out']}, {length} flops, parity {parity})"
        if wrong:
            unknown = sum(1 for _, _, got in wrong if got not in "01")
            cycle, expected, got = wrong[0]
            misses.append(f"MISS {label}: {len(wrong)} of {observed} bits wrong ({unknown} unknown),"
                          f" first at cycle {cycle}: {got} for {expected}")
        else:
            print(f"scan_shift: {label}: {observed} bits out as shifted in")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's own first")
    parser.add_argument("--chains", required=True, help="chain description of the level")
    parser.add_argument("--slice-chains", help="chain description of the slice, for chains that pass through it")
    parser.add_argument("--model", action="append", default=[], help="simulation models of the macros")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True, help="folder for the harness and the log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list given last")
    parser.add_argument("--observed", type=int, default=96, help="bits checked at each scan output")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        for path in args.netlist + args.model + [args.chains] + ([args.slice_chains] if args.slice_chains else []):
            if not Path(path).is_file():
                raise Unreadable(f"missing input {path}")
        ports = netlist_ports(args.netlist[0], args.top)
        for name in ("clk", "scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise Unreadable(f"{args.top} has no port {name}")
        width = ports["scan_in"][1] + 1
        chains = read_chains(args.chains, args.slice_chains)
        if not chains:
            raise Unreadable(f"{args.chains} describes no chain")
        for chain in chains:
            chain["in_bit"] = bit_of(chain["scan_in"], width)
            chain["out_bit"] = bit_of(chain["scan_out"], width)
        if len(chains) != width or len({c["out_bit"] for c in chains}) != width:
            raise Miss(f"{len(chains)} chains described for {width} scan outputs")

        cycles = max(chain["length"] for chain in chains) + args.observed
        generator = random.Random(args.seed)
        stream = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]

        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        model_files = sorted(Path(args.cell_models).glob("asap7sc7p5t_*.v"))
        if not model_files:
            raise Unreadable(f"no cell models in {args.cell_models}")
        wrappers = threshold_wrappers(cell_masters(args.netlist), model_ports(model_files))
        (work / "threshold_cells.v").write_text(wrappers)
        (work / "scan_shift_tb.sv").write_text(harness(args.top, ports, width, cycles))
        # $readmemb takes the leftmost digit as the highest bit
        (work / "pattern.mem").write_text("".join(bits[::-1] + "\n" for bits in stream))
        files = [str(path.resolve()) for path in model_files]
        files += [str(work.resolve() / "threshold_cells.v")]
        files += [str(Path(path).resolve()) for path in args.model + args.netlist]
        files += [str(work.resolve() / "scan_shift_tb.sv")]
        (work / "files.f").write_text("\n".join(files) + "\n")

        command = shlex.split(args.simulator) + [str((work / "files.f").resolve())]
        log_path = work / "simulation.log"
        print(f"scan_shift: {args.top}: {len(chains)} chains, {cycles} shift cycles, log {log_path}")
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"the simulation ran past {args.timeout} s")
        except OSError as error:
            raise Unreadable(f"the simulator did not start: {error}")
        log_text = log_path.read_text(errors="replace")
        if result.returncode != 0:
            tail = "\n".join(log_text.splitlines()[-15:])
            raise Unreadable(f"the simulator ended with {result.returncode}:\n{tail}")
        misses = judge(log_text, chains, stream, cycles, width, args.observed)
    except Miss as miss:
        print(f"scan_shift: {args.top}: MISS {miss}")
        return 1
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: {args.top}: cannot check: {error}")
        return 2

    for text in misses:
        print(f"scan_shift: {args.top}: {text}")
    if misses:
        print(f"scan_shift: {args.top}: FAIL, {len(misses)} of {len(chains)} chains missed")
        return 1
    print(f"scan_shift: {args.top}: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
