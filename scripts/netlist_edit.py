#!/usr/bin/env python3
"""Edits a copy of a flat gate-level netlist for the equivalence check."""

import argparse
import re
import sys

PORT_DECL = re.compile(r"^(\s*)(input|output|inout)(\s+\[[^\]]+\])?\s+([^;]+);\s*$")
MODULE_HEAD = re.compile(r"^\s*module\s+(\S+)\s*\(")
EMPTY_CELL = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", required=True, help="module whose ports are edited")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="output port that becomes a plain wire")
    parser.add_argument("--drop-empty", action="store_true",
                        help="leave out cells without connections (fill and tap cells)")
    parser.add_argument("--invert-data", metavar="REGEX",
                        help="put an inverter before the data pin of the first matching register")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    return parser.parse_args()


def split_statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        stripped = line.strip()
        if stripped.endswith(";") or stripped == "endmodule" or stripped == "" and len(statement) == 1:
            yield statement
            statement = []
    if statement:
        yield statement


def drop_from_head(text, ports):
    for port in ports:
        pattern = re.compile(r"(,\s*" + re.escape(port) + r"\b(?!\[))|(\b" + re.escape(port) + r"\b(?!\[)\s*,)")
        text, count = pattern.subn("", text, count=1)
        if count != 1:
            sys.exit(f"netlist_edit: port {port} not in the module head")
    return text


def main():
    args = parse_args()
    with open(args.netlist) as handle:
        lines = handle.readlines()

    out = []
    in_top = False
    dropped_ports = set()
    dropped_cells = 0
    inverted = None
    for statement in split_statements(lines):
        text = "".join(statement)
        head = MODULE_HEAD.match(text)
        if head:
            in_top = head.group(1) == args.top
            if in_top and args.drop_output:
                text = drop_from_head(text, args.drop_output)
            out.append(text)
            continue
        if text.strip() == "endmodule":
            in_top = False
            out.append(text)
            continue
        if not in_top:
            out.append(text)
            continue

        declaration = PORT_DECL.match(text)
        if declaration and declaration.group(2) == "output":
            names = [name.strip() for name in declaration.group(4).split(",")]
            if any(name in args.drop_output for name in names):
                if len(names) != 1:
                    sys.exit("netlist_edit: several ports in one declaration are not handled")
                dropped_ports.add(names[0])
                out.append(f"{declaration.group(1)}wire{declaration.group(3) or ''} {names[0]};\n")
                continue

        if args.drop_empty and EMPTY_CELL.match(text):
            dropped_cells += 1
            continue

        if args.invert_data and inverted is None:
            cell = re.match(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", text)
            pin = re.search(r"\.%s\(([^()]*)\)" % re.escape(args.data_pin), text)
            if cell and pin and re.search(args.invert_data, cell.group(2).lstrip("\\")):
                inverted = pin.group(1).strip()
                if not inverted or inverted.startswith(("1'b", "1'h")):
                    sys.exit(f"netlist_edit: {cell.group(2)} has a constant data pin")
                # declared ahead of the register, since a use before the
                # declaration makes an implicit net of the same name
                text = (f" wire eq_mutant_data;\n {args.inverter} eq_mutant_inverter "
                        f"(.A({inverted} ), .Y(eq_mutant_data));\n"
                        + text[:pin.start(1)] + "eq_mutant_data" + text[pin.end(1):])
                print(f"inverted data pin of {cell.group(2).strip()} ({cell.group(1)}), "
                      f"net {inverted}")
        out.append(text)

    missing = set(args.drop_output) - dropped_ports
    if missing:
        sys.exit(f"netlist_edit: no output declaration for {', '.join(sorted(missing))}")
    if args.invert_data and inverted is None:
        sys.exit(f"netlist_edit: no register matches {args.invert_data}")

    with open(args.output, "w") as handle:
        handle.writelines(out)
    if args.drop_empty:
        print(f"left out {dropped_cells} cells without connections")


if __name__ == "__main__":
    main()
