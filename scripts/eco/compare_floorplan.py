#!/usr/bin/env python3
"""Holds an ECO's floorplan DEF to the released one: die, rows, tracks, pins, macros, taps and grid."""

# Exit status 1 on any difference and 2 on an input that cannot be read.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from flow_settings import Settings, Unreadable  # noqa: E402

# Differences printed for each part; the count is always given.
SHOWN = 5


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path} has no {name} section")
    statements = [" ".join(part.split()) for part in found.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(found.group(1)):
        raise Unreadable(f"{path}: {name} announces {found.group(1)} entries and holds {len(statements)}")
    return statements


def named(statements, path, what):
    entries = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed {what} entry: {statement[:80]}")
        entries[words[1]] = words[2:]
    return entries


def read_floorplan(path, keep_masters):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    lines = [" ".join(line.split()) for line in text.splitlines()]
    parts = {}
    for keyword in ("UNITS", "DIEAREA"):
        found = [line for line in lines if line.startswith(keyword + " ")]
        if len(found) != 1:
            raise Unreadable(f"{path} has {len(found)} {keyword} lines, one expected")
        parts[keyword.lower()] = found[0]
    for keyword in ("ROW", "TRACKS", "GCELLGRID"):
        parts[keyword.lower()] = sorted(line for line in lines if line.startswith(keyword + " "))
    if not parts["row"] or not parts["tracks"]:
        raise Unreadable(f"{path} has no rows or no tracks")

    parts["pins"] = named(section(text, "PINS", path), path, "pin")

    # macros and taps by name; the other cells follow the netlist
    components = named(section(text, "COMPONENTS", path), path, "component")
    kept = {}
    for name, words in components.items():
        if any(re.fullmatch(pattern, words[0]) for pattern in keep_masters):
            kept[name] = words
    parts["components"] = kept

    # The grid's wiring, without the connection lists, which name the cells.
    wiring = {}
    for name, words in named(section(text, "SPECIALNETS", path), path, "special net").items():
        statement = " ".join(words)
        cut = statement.find("+")
        if cut < 0:
            raise Unreadable(f"{path}: special net {name} has no wiring")
        shapes = re.split(r" NEW | \+ (?:ROUTED|FIXED|COVER|SHIELD) ", " " + statement[cut:])
        wiring[name] = sorted(shape.strip() for shape in shapes if shape.strip())
    parts["grid"] = wiring

    vias = re.search(r"^VIAS \d+ ;", text, re.M)
    parts["vias"] = sorted(section(text, "VIAS", path)) if vias else []
    blockages = re.search(r"^BLOCKAGES \d+ ;", text, re.M)
    parts["blockages"] = sorted(section(text, "BLOCKAGES", path)) if blockages else []
    return parts


def compare_lists(label, start, eco):
    start_set, eco_set = set(start), set(eco)
    lost = sorted(start_set - eco_set)
    new = sorted(eco_set - start_set)
    if len(start) != len(eco) and not lost and not new:
        return [f"{label}: {len(start)} entries at the start and {len(eco)} in the ECO"]
    misses = [f"{label}: missing in the ECO: {item}" for item in lost[:SHOWN]]
    misses += [f"{label}: new in the ECO: {item}" for item in new[:SHOWN]]
    if len(lost) + len(new) > 2 * SHOWN:
        misses.append(f"{label}: {len(lost)} missing and {len(new)} new in all")
    return misses


def compare_named(label, start, eco):
    misses = []
    for name in sorted(set(start) | set(eco)):
        if name not in eco:
            misses.append(f"{label} {name}: missing in the ECO")
        elif name not in start:
            misses.append(f"{label} {name}: new in the ECO")
        elif start[name] != eco[name]:
            misses.append(f"{label} {name}: {' '.join(start[name])[:120]} became {' '.join(eco[name])[:120]}")
    if len(misses) > SHOWN:
        misses = misses[:SHOWN] + [f"{label}: {len(misses)} differences in all"]
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["qsf_slice"])
    parser.add_argument("--start", required=True, help="floorplan DEF of the released database")
    parser.add_argument("--eco", required=True, help="floorplan DEF of the ECO")
    parser.add_argument("--report", help="file for the verdict and the counts, written when they are equal")
    args = parser.parse_args()

    try:
        settings = Settings(args.level)
        masters = [settings.text("tap_master")]
        masters += [settings.text(name) for name in ("directory_master", "payload_master", "retry_master")]
        keep = [re.escape(master) for master in masters]
        start = read_floorplan(args.start, keep)
        eco = read_floorplan(args.eco, keep)
    except Unreadable as error:
        print(f"compare_floorplan: {error}")
        return 2

    misses = []
    for part in ("units", "diearea"):
        if start[part] != eco[part]:
            misses.append(f"{part}: {start[part]} became {eco[part]}")
    for part in ("row", "tracks", "gcellgrid", "vias", "blockages"):
        misses += compare_lists(part, start[part], eco[part])
    misses += compare_named("pin", start["pins"], eco["pins"])
    misses += compare_named("component", start["components"], eco["components"])
    for net in sorted(set(start["grid"]) | set(eco["grid"])):
        misses += compare_lists(f"grid {net}", start["grid"].get(net, []), eco["grid"].get(net, []))

    macros = sum(1 for words in start["components"].values() if words[0] != masters[0])
    taps = len(start["components"]) - macros
    shapes = sum(len(shapes) for shapes in start["grid"].values())
    counts = (f"{len(start['row'])} rows, {len(start['tracks'])} track patterns, {len(start['pins'])} pins, "
              f"{macros} macros, {taps} taps, {shapes} grid shapes on {len(start['grid'])} nets")
    lines = [f"compare_floorplan: {args.start} against {args.eco}", f"compare_floorplan: {counts}"]
    lines += [f"MISS {miss}" for miss in misses]
    lines.append("compare_floorplan: " + ("FAIL" if misses else "PASS, equal in every part"))
    print("\n".join(lines))
    if args.report and not misses:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
