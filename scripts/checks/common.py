"""Reading shared by the check scripts: targets, netlist ports, scan chains, figures."""

import json
import re
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TARGETS = ROOT / "scripts" / "checks" / "targets.toml"


class Unreadable(Exception):
    pass


def target(name, path=TARGETS):
    try:
        table = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"cannot read targets {path}: {error}")
    if name not in table:
        raise Unreadable(f"{path} has no target {name}")
    entry = table[name]
    for key in ("limit", "bound", "source"):
        if key not in entry:
            raise Unreadable(f"target {name} in {path} has no {key}")
    if entry["bound"] not in ("max", "min", "near"):
        raise Unreadable(f"target {name}: bound is {entry['bound']}, not max, min or near")
    if entry["bound"] == "near" and "tolerance" not in entry:
        raise Unreadable(f"target {name} is a start value and has no tolerance")
    return entry


def verdict(script, name, value, entry, unit=""):
    """Prints the figure and its verdict; returns the exit status."""
    limit = entry["limit"]
    if entry["bound"] == "near":
        met = abs(value - limit) <= entry["tolerance"]
        word = f"within {entry['tolerance']}{unit} of"
    elif entry["bound"] == "max":
        met = value < limit if entry.get("strict") else value <= limit
        word = "under" if entry.get("strict") else "at most"
    else:
        met = value > limit if entry.get("strict") else value >= limit
        word = "over" if entry.get("strict") else "at least"
    shown = f"{value:.2f}".rstrip("0").rstrip(".")
    print(f"FIGURE {name} {shown}")
    print(f"{script}: {name} {shown}{unit}, {word} {limit}{unit} ({entry['source']})")
    print("PASS" if met else "FAIL")
    return 0 if met else 1


def netlist_ports(path, module):
    """Direction and most significant bit (None for a scalar) of each port."""
    text = Path(path).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path} has no module {module}")
    end = re.search(r"^\s*endmodule", text[start.end():], re.M)
    body = text[start.end(): start.end() + end.start()] if end else text[start.end():]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):0\]\s*)?([^;]+);", re.M)
    for found in declaration.finditer(body):
        for name in found.group(3).split(","):
            ports[name.strip()] = (found.group(1), None if found.group(2) is None else int(found.group(2)))
    if not ports:
        raise Unreadable(f"no port declarations in module {module} of {path}")
    return ports


def _chain_entries(path):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Unreadable(f"cannot read chains {path}: {error}")
    entries = data.get("chains") if isinstance(data, dict) else None
    if not isinstance(entries, list):
        raise Unreadable(f"{path} has no list of chains")
    return entries


def _length_and_parity(entry, path):
    if "length" not in entry:
        raise Unreadable(f"{path}: chain {entry.get('name', entry.get('scan_in'))} has no length")
    for key in ("inverted", "parity", "inversions"):
        if key in entry:
            return int(entry["length"]), int(entry[key]) % 2
    raise Unreadable(f"{path}: chain {entry.get('name', entry.get('scan_in'))} gives no inversion parity")


def read_chains(path, slice_path=None):
    """Chains of a level as scan_in bit, scan_out bit, flops and inversion parity.
    A top chain through a slice adds that slice chain's flops and parity."""
    slice_chains = {}
    if slice_path:
        for entry in _chain_entries(slice_path):
            slice_chains[entry["scan_in"]] = _length_and_parity(entry, slice_path)
    chains = []
    for index, entry in enumerate(_chain_entries(path)):
        for key in ("scan_in", "scan_out"):
            if key not in entry:
                raise Unreadable(f"{path}: chain {index} has no {key}")
        length, parity = _length_and_parity(entry, path)
        through = entry.get("through")
        if through:
            if not slice_path:
                raise Unreadable(f"{path}: chain {index} passes through {through['instance']}, and no slice chains were given")
            if through["scan_in"] not in slice_chains:
                raise Unreadable(f"{slice_path} has no chain from {through['scan_in']}")
            inner_length, inner_parity = slice_chains[through["scan_in"]]
            length += inner_length
            parity ^= inner_parity
        chains.append({"name": entry.get("name", str(index)), "scan_in": entry["scan_in"],
                       "scan_out": entry["scan_out"], "length": length, "parity": parity})
    return chains


# Netlist cells

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram_256x128|fakeregfile_64x64|fakeregfile_128x64)$")


def netlist_cells(path, module):
    """(instance, master) of every cell instantiated in one module of a netlist."""
    text = Path(path).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path} has no module {module}")
    end = re.search(r"^\s*endmodule", text[start.end():], re.M)
    if not end:
        raise Unreadable(f"module {module} of {path} has no end")
    body = text[start.end(): start.end() + end.start()]
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "logic", "supply0", "supply1"}
    cells = []
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        if found.group(1) not in keywords:
            cells.append((found.group(2).lstrip("\\"), found.group(1)))
    if not cells:
        raise Unreadable(f"no cells in module {module} of {path}")
    return cells


def lef_sizes(paths):
    """Width and height in um of each LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable(f"no LEF sizes in {', '.join(str(path) for path in paths)}")
    return sizes


def block_cells(slice_netlist, top_netlist, slice_module="qsf_slice", top_module="qsf_top"):
    """Standard cells of the block: four slices and the top, macros and physical-only cells left out.
    Returns {level: [(instance, master)]} and the number of slice instances."""
    top = netlist_cells(top_netlist, top_module)
    slices = [instance for instance, master in top if master == slice_module]
    if len(slices) != 4:
        raise Unreadable(f"{top_netlist} places {len(slices)} {slice_module} instances, not four")
    levels = {}
    for level, cells in ((slice_module, netlist_cells(slice_netlist, slice_module)), (top_module, top)):
        standard = []
        for instance, master in cells:
            if master == slice_module or MACRO.match(master) or PHYSICAL.match(master):
                continue
            if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                raise Unreadable(f"{instance} in {level} is a {master}, neither a kit cell nor a known macro")
            standard.append((instance, master))
        levels[level] = standard
    return levels, len(slices)
