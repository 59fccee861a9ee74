#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan of its level."""

# Exit status 1 on any miss and 2 on an input that cannot be read.

import argparse
import math
import os
import re
import sys
from pathlib import Path

from flow_settings import ROOT, Settings, Unreadable, split_words

# Floorplan rules that the settings must agree with. The layout is then
# checked against the settings.
RULES = {
    "qsf_slice": {
        "max_routing_layer": "M6",
        "pin_edge": "right",
        "target_utilization": 62.0,
        "utilization_tolerance": 1.0,
        "macro_halo": 2.0,
        "directory_columns": 4,
    },
    "qsf_top": {
        "max_routing_layer": "M7",
        "max_slice_channel": 10.0,
    },
}

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
           "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# spare islands of flow/common/spares.tcl: spare_NN_tie feeds the gates
# spare_NN_gK, spare_NN_flop_tie the flops spare_NN_fK
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d+)_(tie|flop_tie|g\d+|f\d+)$")
SCAN_FLOP = re.compile(r"^SDFH")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# LEF and DEF

def read_lef(path, masters):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read LEF {path}: {error}")
    current = None
    pin = None
    in_obs = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            current = {"name": words[1], "class": "", "size": None, "pins": {}}
            masters[words[1]] = current
        elif current is None:
            continue
        elif words[0] == "CLASS":
            current["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            current["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = current["pins"].setdefault(words[1], {"use": "SIGNAL", "direction": "INPUT", "rects": []})
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "RECT" and pin is not None and not in_obs:
            pin["rects"].append(tuple(float(word) for word in words[1:5]))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in current["pins"]:
                pin = None
            elif words[1] == current["name"]:
                current = None
                in_obs = False
        elif words[0] == "END":
            in_obs = False


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {section} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "components": [], "pins": []}
    place = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unread component: {statement[:60]}")
        found = place.search(statement)
        if not found or found.group(1) == "UNPLACED" or found.group(2) is None:
            design["components"].append({"name": words[1], "master": words[2], "placed": False})
            continue
        design["components"].append({
            "name": words[1].replace("\\", ""), "master": words[2], "placed": True,
            "status": found.group(1), "x": int(found.group(2)) / scale, "y": int(found.group(3)) / scale,
            "orient": ORIENTS.get(found.group(4), found.group(4))})
    layer = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        if words[0] != "-":
            raise Unreadable(f"{path}: unread pin: {statement[:60]}")
        use = re.search(r"\+ USE (\w+)", statement)
        found = place.search(statement)
        shapes = layer.findall(statement)
        pin = {"name": words[1], "use": use.group(1) if use else "SIGNAL", "placed": False}
        if found and found.group(2) is not None and shapes:
            x = int(found.group(2)) / scale
            y = int(found.group(3)) / scale
            pin.update(placed=True, x=x, y=y, layers=sorted({shape[0] for shape in shapes}))
        design["pins"].append(pin)
    # pins of the spare cells, by net (NETS is read only for them)
    design["spare_pins"] = {}
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unread net: {statement[:60]}")
        for instance, pin in connection.findall(statement):
            instance = instance.replace("\\", "")
            if instance.startswith(SPARE_PREFIX):
                design["spare_pins"][(instance, pin)] = words[1].replace("\\", "")
    return design


def box_of(component, masters):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise Unreadable(f"no LEF size for master {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def pin_side(master, orient):
    """Edge of the placed macro that its signal pins lie on."""
    width, _ = master["size"]
    xs = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values()
          if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not xs:
        return None
    if all(x < 0.1 * width for x in xs):
        side = "west"
    elif all(x > 0.9 * width for x in xs):
        side = "east"
    else:
        return "other"
    if orient in ("MY", "R180"):
        side = {"west": "east", "east": "west"}[side]
    return side


def layer_index(name):
    if name not in LAYER_ORDER:
        raise Unreadable(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


# checks

class Checker:
    def __init__(self, level, def_path):
        self.level = level
        self.misses = []
        self.notes = []
        self.settings = Settings(level)
        self.design = read_def(def_path)
        self.masters = {}
        lefs = self.settings.words("cell_lefs") + self.settings.words("macro_lefs")
        if level == "qsf_top":
            lefs.append(os.environ.get("SLICE_LEF", str(ROOT / "build" / "qsf_slice" / "qsf_slice.lef")))
        for lef in lefs:
            read_lef(lef, self.masters)
        self.die = self.design["die"]
        unplaced = [component["name"] for component in self.design["components"] if not component["placed"]]
        if unplaced:
            self.miss("placement", f"{len(unplaced)} components are not placed, first {unplaced[0]}")
        self.placed = [component for component in self.design["components"] if component["placed"]]
        for component in self.placed:
            component["box"] = box_of(component, self.masters)
            component["block"] = self.masters[component["master"]]["class"].startswith("BLOCK")

    def miss(self, rule, text):
        self.misses.append((rule, text))

    def rules_agree(self):
        for name, value in RULES[self.level].items():
            if name not in self.settings.raw:
                continue
            setting = self.settings.text(name)
            if isinstance(value, float):
                if not math.isclose(float(setting), value):
                    self.miss("settings", f"setting {name} is {setting}, the floorplan needs {value}")
            elif str(value) != setting:
                self.miss("settings", f"setting {name} is {setting}, the floorplan needs {value}")

    def routing_layers(self):
        limit = layer_index(RULES[self.level]["max_routing_layer"])
        setting = self.settings.text("max_routing_layer")
        if layer_index(setting) > limit:
            self.miss("layers", f"routing goes up to {setting}, above {LAYER_ORDER[limit]}")
        for pin in self.design["pins"]:
            if pin["use"] in ("POWER", "GROUND") or not pin["placed"]:
                continue
            for layer in pin["layers"]:
                if layer_index(layer) > limit:
                    self.miss("layers", f"pin {pin['name']} is on {layer}, above {LAYER_ORDER[limit]}")

    def scan_flops(self):
        pattern = re.compile(self.settings.text("flop_pattern"))
        plain = [component["name"] for component in self.placed if pattern.match(component["master"])]
        if plain:
            self.miss("scan", f"{len(plain)} flops have no scan twin, first {plain[0]}")

    def taps(self):
        """Each cell's centre lies within the kit's distance of a tap in its own row."""
        limit = 30.0
        tap = self.settings.text("tap_master")
        rows = {}
        for component in self.placed:
            if not component["block"] and component["master"] == tap:
                rows.setdefault(round(component["y"], 3), []).append(
                    (component["box"][0] + component["box"][2]) / 2)
        far = []
        for component in self.placed:
            if component["block"] or component["master"] == tap:
                continue
            centre = (component["box"][0] + component["box"][2]) / 2
            near = rows.get(round(component["y"], 3), [])
            if not near or min(abs(centre - x) for x in near) > limit:
                far.append(component["name"])
        if far:
            self.miss("taps", f"{len(far)} cells lie more than {limit} um from a tap in their row, first {far[0]}")

    def halos(self, macros, halo):
        cells = [component for component in self.placed if not component["block"]]
        for macro in macros:
            x0, y0, x1, y1 = macro["box"]
            keep_out = (x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3)
            inside = [cell["name"] for cell in cells if overlap_area(cell["box"], keep_out) > 0]
            if inside:
                self.miss("halos", f"{len(inside)} cells inside the {halo} um halo of {macro['name']}, first {inside[0]}")

    def spares(self):
        """Spare islands as the settings give them: each one a tie cell and gates,
        a tie cell and scan flops, all fixed, every input but a clock on the
        island's tie net, and each flop's clock on a net of its own kind."""
        expected = int(self.settings.number("spare_columns") * self.settings.number("spare_rows"))
        islands = {}
        for component in self.design["components"]:
            if not component["name"].startswith(SPARE_PREFIX):
                continue
            found = SPARE_NAME.match(component["name"])
            if not found:
                self.miss("spares", f"{component['name']} is not named as a spare of an island")
                continue
            islands.setdefault(found.group(1), []).append((found.group(2), component))
        if len(islands) != expected:
            self.miss("spares", f"{len(islands)} spare islands, the settings have {expected}")
        nets = self.design["spare_pins"]
        counts = {"tie": 0, "gate": 0, "flop": 0}
        for number, members in sorted(islands.items()):
            island = f"spare_{number}"
            kinds = {"tie": 0, "flop_tie": 0, "gate": 0, "flop": 0}
            for role, component in members:
                kind = {"t": "tie", "f": "flop", "g": "gate"}[role[0]] if role != "flop_tie" else "flop_tie"
                kinds[kind] += 1
                counts["tie" if kind == "flop_tie" else kind] += 1
                if not component["placed"] or component["status"] != "FIXED":
                    self.miss("spares", f"{component['name']} is not fixed in place")
                if kind == "flop" and not SCAN_FLOP.match(component["master"]):
                    self.miss("spares", f"{component['name']} is {component['master']}, not a scan flop")
                if kind in ("tie", "flop_tie"):
                    continue
                tie_net = nets.get((f"{island}_{'tie' if kind == 'gate' else 'flop_tie'}", "L"))
                master = self.masters.get(component["master"])
                if master is None:
                    raise Unreadable(f"no LEF for master {component['master']}")
                for pin_name, pin in master["pins"].items():
                    if pin["use"] not in ("SIGNAL", "CLOCK") or pin["direction"] != "INPUT":
                        continue
                    net = nets.get((component["name"], pin_name))
                    if pin_name == "CLK":
                        if net is None or net == tie_net:
                            self.miss("spares", f"{component['name']}/CLK is not on a clock net")
                    elif net is None or net != tie_net:
                        self.miss("spares", f"{component['name']}/{pin_name} is not on the tie net of {island}")
            if not kinds["tie"] or not kinds["gate"] or not kinds["flop_tie"] or not kinds["flop"]:
                self.miss("spares", f"{island} lacks a part: {kinds['tie']} gate tie, {kinds['gate']} gates,"
                          f" {kinds['flop_tie']} flop tie, {kinds['flop']} flops")
        self.notes.append(f"spares: {len(islands)} islands, {counts['gate']} gates, {counts['flop']} flops,"
                          f" {counts['tie']} tie cells")

    def signal_pins(self):
        pins = {pin["name"]: pin for pin in self.design["pins"] if pin["use"] not in ("POWER", "GROUND")}
        for pin in pins.values():
            if not pin["placed"]:
                self.miss("pins", f"pin {pin['name']} is not placed")
        return {name: pin for name, pin in pins.items() if pin["placed"]}

    def group_members(self, pins, group):
        patterns = self.settings.words(f"pins_{group}")
        members = [name for name in pins
                   if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name.split("[")[0])
                          or re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)]
        if not members:
            self.miss("pins", f"pin group {group} matches no pin")
        return members

    # slice

    def slice(self):
        rules = RULES["qsf_slice"]
        self.rules_agree()
        self.routing_layers()
        self.scan_flops()
        halo = self.settings.number("macro_halo")
        x0, y0, x1, y1 = self.die
        macros = [component for component in self.placed if component["block"]]

        # directory columns
        master = self.settings.text("directory_master")
        orient = self.settings.text("directory_orient")
        pattern = re.compile(self.settings.text("directory_index_pattern"))
        directory = [macro for macro in macros if macro["master"] == master]
        columns = rules["directory_columns"]
        if len(directory) != 2 * columns:
            self.miss("macros", f"{len(directory)} {master} macros, the floorplan has {2 * columns}")
        by_place = {}
        for macro in directory:
            found = pattern.search(macro["name"])
            if not found:
                self.miss("macros", f"cannot read bank and column of {macro['name']}")
                continue
            bank, column = int(found.group(1)), int(found.group(2))
            by_place[(bank, column)] = macro
            if macro["orient"] != orient:
                self.miss("macros", f"{macro['name']} is {macro['orient']}, the floorplan has {orient}")
            side = pin_side(self.masters[master], macro["orient"])
            if side != "east":
                self.miss("macros", f"pins of {macro['name']} face {side}, not east")
        width = self.masters[master]["size"][0]
        pitch = width + 2 * halo + self.settings.number("directory_channel")
        x_first = self.settings.number("directory_x0")
        bank_y = self.settings.numbers("directory_bank_y")
        for column in range(columns):
            for bank in range(2):
                macro = by_place.get((bank, column))
                if macro is None:
                    self.miss("macros", f"no directory macro for bank {bank}, column {column}")
                    continue
                if abs(macro["x"] - (x_first + column * pitch)) > 0.06:
                    self.miss("macros", f"{macro['name']} at x {macro['x']:.3f}, column {column} is at {x_first + column * pitch:.3f}")
                if abs(macro["y"] - bank_y[bank]) > 0.06:
                    self.miss("macros", f"{macro['name']} at y {macro['y']:.3f}, bank {bank} is at {bank_y[bank]:.3f}")
            upper, lower = by_place.get((0, column)), by_place.get((1, column))
            if upper and lower and upper["box"][1] < lower["box"][3]:
                self.miss("macros", f"bank 0 is not above bank 1 in column {column}")
        for column in range(columns - 1):
            west, east = by_place.get((0, column)), by_place.get((0, column + 1))
            if west and east:
                channel = east["box"][0] - west["box"][2] - 2 * halo
                if channel < self.settings.number("directory_channel") - 0.06:
                    self.miss("channels", f"channel east of column {column} is {channel:.2f} um")

        # register files
        for kind, end in (("payload", "north"), ("retry", "south")):
            found = [macro for macro in macros if macro["master"] == self.settings.text(f"{kind}_master")]
            if len(found) != 1:
                self.miss("macros", f"{len(found)} {kind} macros, the floorplan has one")
                continue
            macro = found[0]
            if macro["orient"] != self.settings.text(f"{kind}_orient"):
                self.miss("macros", f"{macro['name']} is {macro['orient']}, the floorplan has {self.settings.text(kind + '_orient')}")
            gap = y1 - macro["box"][3] if end == "north" else macro["box"][1] - y0
            if gap > halo + 0.1:
                self.miss("macros", f"{macro['name']} stands {gap:.2f} um off the {end} edge")
            if by_place and macro["box"][0] < max(m["box"][2] for m in by_place.values()) + halo:
                self.miss("macros", f"{macro['name']} is not in the logic region east of the directory")
        self.halos(macros, halo)
        self.taps()
        self.spares()

        # utilization over the core less macros and halos
        core = self.die
        core_area = (x1 - x0) * (y1 - y0)
        macro_area = sum(overlap_area(macro["box"], core) for macro in macros)
        halo_area = 0.0
        for macro in macros:
            mx0, my0, mx1, my1 = macro["box"]
            grown = (mx0 - halo, my0 - halo, mx1 + halo, my1 + halo)
            halo_area += overlap_area(grown, core) - overlap_area(macro["box"], core)
        cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1])
                        for c in self.placed if not c["block"])
        free = core_area - macro_area - halo_area
        utilization = 100.0 * cell_area / free
        target = self.settings.number("target_utilization")
        tolerance = self.settings.number("utilization_tolerance")
        self.notes.append(f"utilization {utilization:.2f}% ({cell_area:.0f} of {free:.0f} um2 free)")
        # The outline that this cell area would fill to the target, grown in
        # width only, with the macros and their halos where they are.
        site_width = self.settings.numbers("site_size")[0]
        height = y1 - y0
        sites = round((cell_area * 100.0 / target + macro_area + halo_area) / height / site_width)
        self.notes.append(f"outline for {target}% at this cell area: {sites} sites, {sites * site_width:.3f} x {height:.3f} um"
                          f" ({sites * site_width * height:.0f} um2), against {self.settings.text('core_sites')} sites now")
        if abs(utilization - target) > tolerance:
            self.miss("utilization", f"utilization {utilization:.2f}% is not within {tolerance} of {target}%")

        # pins
        pins = self.signal_pins()
        middle = (y0 + y1) / 2
        grouped = set()
        for group in self.settings.words("host_pin_groups") + self.settings.words("memory_pin_groups"):
            north = group in self.settings.words("host_pin_groups")
            for name in self.group_members(pins, group):
                grouped.add(name)
                pin = pins[name]
                if north and pin["y"] < middle:
                    self.miss("pins", f"host-side pin {name} ({group}) at y {pin['y']:.2f}, south of {middle:.2f}")
                if not north and pin["y"] > middle:
                    self.miss("pins", f"memory pin {name} at y {pin['y']:.2f}, north of {middle:.2f}")
        clock = self.settings.text("clock_port")
        grouped.add(clock)
        if clock not in pins:
            self.miss("pins", f"no clock pin {clock}")
        elif abs(pins[clock]["y"] - self.settings.number("clock_pin_y")) > 0.05:
            self.miss("pins", f"clock pin at y {pins[clock]['y']:.3f}, the plan has {self.settings.number('clock_pin_y')}")
        elif abs(pins[clock]["y"] - middle) > 0.1:
            self.miss("pins", f"clock pin at y {pins[clock]['y']:.3f}, not at mid-height {middle:.3f}")
        for name, pin in pins.items():
            if name not in grouped:
                self.miss("pins", f"pin {name} belongs to no group")
            if abs(pin["x"] - x1) > 0.1:
                self.miss("pins", f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the east edge")
            allowed = sorted(set(self.settings.words("pin_layers") + [self.settings.text("clock_pin_layer")]))
            for layer in pin["layers"]:
                if layer not in allowed:
                    self.miss("pins", f"pin {name} is on {layer}, not on {' or '.join(allowed)}")

    # top

    def top(self):
        rules = RULES["qsf_top"]
        self.rules_agree()
        self.routing_layers()
        self.scan_flops()
        x0, y0, x1, y1 = self.die
        slices = {c["name"]: c for c in self.placed if c["master"] == self.settings.text("slice_master")}
        expected = {}
        for entry in self.settings.words("slice_places"):
            name, column, row, orient = split_words(entry.strip("{}"))
            expected[name] = (int(column), int(row), orient)
        if sorted(slices) != sorted(expected):
            self.miss("slices", f"slices placed: {sorted(slices)}, the floorplan has {sorted(expected)}")
        for name, (column, row, orient) in expected.items():
            part = slices.get(name)
            if part is None:
                continue
            if part["orient"] != orient:
                self.miss("slices", f"{name} is {part['orient']}, the floorplan has {orient}")
            centre_x = (part["box"][0] + part["box"][2]) / 2
            centre_y = (part["box"][1] + part["box"][3]) / 2
            if (centre_x > (x0 + x1) / 2) != (column == 1) or (centre_y > (y0 + y1) / 2) != (row == 0):
                self.miss("slices", f"{name} is not in its quarter of the die")

        # plain channels between slices of one side
        for north, south in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
            if north in slices and south in slices:
                gap = slices[north]["box"][1] - slices[south]["box"][3]
                if gap > rules["max_slice_channel"] + 1e-3:
                    self.miss("channels", f"channel between {north} and {south} is {gap:.2f} um")
                if gap < 0:
                    self.miss("channels", f"{north} and {south} overlap")

        # spine and edge strips hold all other cells
        west = [part["box"] for part in slices.values() if part["box"][0] <= x0 + 1e-3]
        east = [part["box"] for part in slices.values() if part["box"][2] >= x1 - 1e-3]
        if not west or not east:
            raise Unreadable("no slice on the west or east edge of the die")
        spine = (max(box[2] for box in west), min(box[0] for box in east))
        strip_south = min(part["box"][1] for part in slices.values())
        strip_north = max(part["box"][3] for part in slices.values())
        self.notes.append(f"spine from x {spine[0]:.3f} to {spine[1]:.3f}, strips below y {strip_south:.3f}"
                          f" and above {strip_north:.3f}")
        outside = [c["name"] for c in self.placed if not c["block"]
                   and not (c["box"][0] >= spine[0] - 1e-3 and c["box"][2] <= spine[1] + 1e-3)
                   and not (c["box"][1] >= strip_north - 1e-3 or c["box"][3] <= strip_south + 1e-3)]
        if outside:
            self.miss("keep-out", f"{len(outside)} cells lie outside the spine and edge strips, first {outside[0]}")
        self.taps()
        self.spares()
        for part in slices.values():
            inside = [c["name"] for c in self.placed if not c["block"] and overlap_area(c["box"], part["box"]) > 0]
            if inside:
                self.miss("keep-out", f"{len(inside)} cells lie over {part['name']}, first {inside[0]}")

        # pins by edge
        pins = self.signal_pins()
        middle = (spine[0] + spine[1]) / 2
        for group, edge, span in (("north", "north", spine), ("mem0", "south", (spine[0], middle)),
                                  ("mem1", "south", (middle, spine[1]))):
            for name in self.group_members(pins, group):
                pin = pins.pop(name)
                on_edge = abs(pin["y"] - (y1 if edge == "north" else y0)) < 0.1
                if not on_edge or not span[0] <= pin["x"] <= span[1]:
                    self.miss("pins", f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {edge} edge"
                              f" between x {span[0]:.1f} and {span[1]:.1f}")
                allowed = self.settings.words(f"pin_layers_{group}")
                for layer in pin["layers"]:
                    if layer not in allowed:
                        self.miss("pins", f"pin {name} is on {layer}, not on {' or '.join(allowed)}")
        for name in pins:
            self.miss("pins", f"pin {name} belongs to no group")
        clock = self.settings.text("clock_port")
        found = [pin for pin in self.design["pins"] if pin["name"] == clock and pin["placed"]]
        if found and abs(found[0]["x"] - (x0 + x1) / 2) > self.settings.number("clock_pin_tolerance"):
            self.miss("pins", f"clock pin at x {found[0]['x']:.2f}, not at the centre {(x0 + x1) / 2:.2f}")


def pending_rules(path, level):
    """Rules of this level that the open-items list holds as not met yet."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    rules = {}
    for line in lines:
        words = line.split(None, 1)
        if words and words[0].startswith(f"check_floorplan/{level}/"):
            rules[words[0].split("/", 2)[2]] = words[1].strip() if len(words) > 1 else ""
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(RULES), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pending", help="open-items list whose check_floorplan/LEVEL/RULE rows are not met yet")
    parser.add_argument("--must-miss", default="", metavar="RULE,...",
                        help="for a bad case: each rule named must be missed, else the exit status is 3")
    args = parser.parse_args()
    try:
        pending = pending_rules(args.pending, args.level) if args.pending else {}
        checker = Checker(args.level, args.def_path)
        if args.level == "qsf_slice":
            checker.slice()
        else:
            checker.top()
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: {args.level}: cannot check: {error}")
        return 2
    for note in checker.notes:
        print(f"check_floorplan: {args.level}: {note}")
    failed = 0
    for rule, text in checker.misses:
        if rule in pending:
            print(f"check_floorplan: {args.level}: OPEN {rule}: {text} (listed: {pending[rule]})")
        else:
            print(f"check_floorplan: {args.level}: MISS {rule}: {text}")
            failed += 1
    # A listed rule that holds must leave the list.
    for rule in sorted(set(pending) - {rule for rule, _ in checker.misses}):
        print(f"check_floorplan: {args.level}: MISS listed rule {rule} holds; remove its row")
        failed += 1
    wanted = [rule for rule in args.must_miss.split(",") if rule]
    unexercised = [rule for rule in wanted if rule not in {rule for rule, _ in checker.misses}]
    if unexercised:
        print(f"check_floorplan: {args.level}: the bad case {args.def_path} leaves rules unmissed: {', '.join(unexercised)}")
        return 3
    if failed:
        print(f"check_floorplan: {args.level}: {failed} misses in {args.def_path}")
        return 1
    if checker.misses:
        print(f"check_floorplan: {args.level}: OPEN, every miss is listed, in {args.def_path}")
        return 0
    print(f"check_floorplan: {args.level}: floorplan holds in {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
