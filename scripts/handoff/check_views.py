#!/usr/bin/env python3
"""Judges the hand-off views as their tools read them back: abstracts, layouts, Liberty views and netlists."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Signal pins by edge, as the floorplans place them, and the top's abstract as the integration notes give it.
PIN_EDGES = {"qsf_slice": {"east"}, "qsf_top": {"north", "south"}}
CLOSED_LAYERS = {"qsf_top": [f"M{number}" for number in range(1, 8)]}
POWER_LAYER = {"qsf_top": "M9"}
BLOCKS_INSIDE = {"qsf_top": ("qsf_slice", 4)}
CORNERS = ("slow", "typical", "fast")
# Shapes may stand past the outline by half a rail at most, or they reach a neighbour's rows.
OUTLINE_MARGIN_UM = 0.1


class Unreadable(Exception):
    pass


def lines_of(path):
    text = Path(path).read_text(errors="replace")
    if not re.search(r"^done$", text, re.M):
        raise Unreadable(f"{path} is incomplete: its session stopped early")
    return [line.split() for line in text.splitlines() if line.strip()]


def read_lef(path):
    blocks = {}
    for words in lines_of(path):
        if words[0] == "macro":
            blocks[words[1]] = {"type": words[2], "size": (float(words[3]), float(words[4])), "pins": [],
                                "obstructions": {}}
        elif words[0] == "pin":
            blocks[words[1]]["pins"].append(tuple(words[2:]))
        elif words[0] == "obstruction":
            blocks[words[1]]["obstructions"].setdefault(words[2], set()).add(words[3])
    return blocks


def read_gds(path):
    facts = {"tops": [], "empty": [], "children": {}}
    for words in lines_of(path):
        if words[0] == "top":
            facts["tops"].append((words[1], tuple(float(value) for value in words[2:6])))
        elif words[0] == "empty":
            facts["empty"].append(words[1])
        elif words[0] == "child":
            facts["children"][words[1]] = int(words[2])
    return facts


def read_views(path):
    facts = {"views": {}, "view_pins": {}, "ports": {}, "annotation": []}
    for words in lines_of(path):
        if words[0] == "view":
            facts["views"][Path(words[1]).name] = (words[3], int(words[5]))
        elif words[0] == "view_pin":
            facts["view_pins"].setdefault(words[1], {})[words[2]] = words[3]
        elif words[0] == "port":
            facts["ports"][words[1]] = words[2]
        elif words[0] == "annotation":
            facts["annotation"].append(" ".join(words[1:]))
    return facts


def check_level(level, lef, gds, views, misses):
    if level not in lef:
        misses.append(f"{level}: no abstract read")
        return
    block = lef[level]
    width, height = block["size"]
    print(f"check_views: {level}: abstract {block['type']} {width:.3f} x {height:.3f} um")
    if block["type"] != "BLOCK":
        misses.append(f"{level}: abstract of class {block['type']}, not BLOCK")

    # layout
    if [name for name, _ in gds["tops"]] != [level]:
        misses.append(f"{level}: layout top cells {[name for name, _ in gds['tops']]}, not {level} alone")
    else:
        left, bottom, right, top = gds["tops"][0][1]
        print(f"check_views: {level}: layout {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um")
        overhang = max(-left, -bottom, right - width, top - height)
        shortfall = max(left, bottom, width - right, height - top)
        if overhang > OUTLINE_MARGIN_UM or shortfall > OUTLINE_MARGIN_UM:
            misses.append(f"{level}: layout extent {left} {bottom} {right} {top} against outline {width} x {height}")
    misses += [f"{level}: layout cell {name} holds no shape" for name in gds["empty"]]
    if level in BLOCKS_INSIDE:
        name, count = BLOCKS_INSIDE[level]
        found = gds["children"].get(name, 0)
        print(f"check_views: {level}: layout places {found} {name}")
        if found != count:
            misses.append(f"{level}: layout places {found} {name}, not {count}")

    # pins of the abstract against the netlist
    ports = views["ports"]
    signal = {}
    power = Counter()
    edges = Counter()
    for name, direction, use, layer, edge in block["pins"]:
        if use in ("POWER", "GROUND"):
            power[(name, layer)] += 1
            continue
        signal.setdefault(name, direction.lower())
        edges[(edge, layer)] += 1
        if not set(edge.split(",")) <= PIN_EDGES[level]:
            misses.append(f"{level}: pin {name} on the {edge} edge")
    for (edge, layer), count in sorted(edges.items()):
        print(f"check_views: {level}: {count} signal pin shapes on the {edge} edge on {layer}")
    for (name, layer), count in sorted(power.items()):
        print(f"check_views: {level}: {name} pin on {count} {layer} shapes")
    if not ports:
        misses.append(f"{level}: the netlist read back has no port")
    for name in sorted(set(ports) - set(signal)):
        misses.append(f"{level}: port {name} has no pin in the abstract")
    for name in sorted(set(signal) - set(ports)):
        misses.append(f"{level}: abstract pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signal)):
        if signal[name] != ports[name]:
            misses.append(f"{level}: pin {name} is {signal[name]} in the abstract and {ports[name]} in the netlist")

    # the top's own abstract: closed layers and supply pins
    if level in CLOSED_LAYERS:
        for layer in CLOSED_LAYERS[level]:
            if "whole" not in block["obstructions"].get(layer, set()):
                misses.append(f"{level}: {layer} is not closed over the outline")
        power_layer = POWER_LAYER[level]
        if power_layer in block["obstructions"]:
            misses.append(f"{level}: {power_layer} carries a blockage over the power pins")
        print(f"check_views: {level}: blockages on {' '.join(sorted(block['obstructions'], key=layer_order))}")
        supplies = {name for name, _ in power}
        if supplies != {"VDD", "VSS"}:
            misses.append(f"{level}: supply pins {sorted(supplies)}, not VDD and VSS")
        for name, layer in sorted(power):
            if layer != power_layer:
                misses.append(f"{level}: {name} pin on {layer}, not on {power_layer} alone")

    # Liberty views: one cell of the level each, its pins those of the netlist
    for corner in CORNERS:
        view = f"{level}_{corner}.lib"
        if view not in views["views"]:
            misses.append(f"{level}: view {view} not read")
            continue
        library, cells = views["views"][view]
        pins = views["view_pins"].get(view, {})
        buses = {name for name in pins if any(port.startswith(name + "[") for port in ports)}
        bits = {name: direction for name, direction in pins.items() if name not in buses}
        print(f"check_views: {level}: {view}: library {library}, {cells} cell, {len(bits)} pins")
        if cells != 1 or library != f"{level}_{corner}":
            misses.append(f"{level}: {view} holds {cells} cells in library {library}")
        if bits != ports:
            missing = sorted(set(ports) - set(bits))[:5]
            extra = sorted(set(bits) - set(ports))[:5]
            turned = sorted(name for name in set(bits) & set(ports) if bits[name] != ports[name])[:5]
            misses.append(f"{level}: {view} pins differ from the netlist ports: missing {missing}, extra {extra}, "
                          f"direction {turned}")

    # parasitics: a net that is partly annotated is a broken file
    partial = [line for line in views["annotation"] if "partially unannotated" in line]
    if not views["annotation"] or not partial:
        misses.append(f"{level}: no parasitic annotation report")
    for line in views["annotation"]:
        print(f"check_views: {level}: typical SPEF: {line}")
    for line in partial:
        count = re.search(r"Found (\d+)", line)
        if not count or int(count.group(1)):
            misses.append(f"{level}: typical SPEF: {line}")


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (0, int(match.group(1)), "") if match else (1, 0, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstracts read in OpenROAD")
    parser.add_argument("--gds", action="append", required=True, help="LEVEL=report of KLayout")
    parser.add_argument("--views", action="append", required=True, help="LEVEL=report of OpenSTA")
    args = parser.parse_args()
    try:
        lef = read_lef(args.lef)
        gds = {level: read_gds(path) for level, path in (entry.split("=", 1) for entry in args.gds)}
        views = {level: read_views(path) for level, path in (entry.split("=", 1) for entry in args.views)}
        if set(gds) != set(views) or not set(gds) <= set(PIN_EDGES):
            raise Unreadable(f"layouts of {sorted(gds)} and views of {sorted(views)} do not pair up")
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_views: cannot check: {error}")
        return 2
    misses = []
    for level in sorted(gds):
        check_level(level, lef, gds[level], views[level], misses)
    for miss in misses[:60]:
        print(f"MISS: {miss}")
    if len(misses) > 60:
        print(f"MISS: {len(misses) - 60} more")
    if misses:
        return 1
    print(f"check_views: {' and '.join(sorted(gds))}: every view read back and consistent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
