#!/usr/bin/env python3
# PLL view check

import argparse
import os
import re
import sys

SIZE_UM = 40.0
GRID_UM = 0.001
# The grid reaches the supply pins from M9, above the M1 to M7 obstruction.
SUPPLY_LAYER = "M8"


def fail(problems, text):
    problems.append(text)
    print(f"  FAIL {text}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# Read the technology LEF's routing layers
def read_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            name = words[1]
            layers.setdefault(name, {})
        elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] in ("PITCH", "WIDTH", "DIRECTION") and words[0].lower() not in layers[name]:
            key = words[0].lower()
            layers[name][key] = words[1] if key == "direction" else float(words[1])
        elif words[0] == "MANUFACTURINGGRID":
            layers["_grid"] = float(words[1])
    return layers


# Read the track offsets that the flow makes
def read_tracks(path):
    tracks = {}
    for line in open(path):
        found = re.match(r"\s*make_tracks\s+(\S+)\s+(.*)", line)
        if not found:
            continue
        options = dict(re.findall(r"-(\w+)\s+(\S+)", found.group(2)))
        tracks.setdefault(found.group(1), {k: float(v) for k, v in options.items()})
    return tracks


# Read the LEF macro: size, class, pins with direction, use and shapes, obstructions
def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif head == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif head == "OBS":
            section = "obs"
        elif head == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
            section = None
        elif head == "END" and section == "obs" and len(words) == 1:
            section = None
        elif head == "DIRECTION" and pin is not None:
            macro["pins"][pin]["direction"] = words[1]
        elif head == "USE" and pin is not None:
            macro["pins"][pin]["use"] = words[1]
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            box = tuple(float(w) for w in words[1:5])
            if section == "pin":
                macro["pins"][pin]["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
    return macro


# Read a Liberty file into nested groups
def read_liberty_groups(path):
    text = strip_comments(open(path).read())
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "(":
            close = tokens.index(")", i)
            args = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"kind": token, "name": args[0] if args else "", "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1]["attrs"][token] = args
                i = close + 1
                if i < len(tokens) and tokens[i] == ";":
                    i += 1
            continue
        if i + 2 < len(tokens) and tokens[i + 1] == ":":
            stack[-1]["attrs"][token] = tokens[i + 2].strip('"')
            i += 3
            if i < len(tokens) and tokens[i] == ";":
                i += 1
            continue
        raise ValueError(f"{path}: cannot parse near token {i}: {' '.join(tokens[i:i + 6])}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def read_liberty(path, cell_name):
    root = read_liberty_groups(path)
    libraries = [g for g in root["groups"] if g["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    types = {g["name"]: g["attrs"] for g in library["groups"] if g["kind"] == "type"}
    cells = [g for g in library["groups"] if g["kind"] == "cell" and g["name"] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell {cell_name}, found {len(cells)}")
    pins = {}
    supplies = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group["attrs"].get("direction")
        elif group["kind"] == "bus":
            kind = types[group["attrs"]["bus_type"]]
            first, last = int(kind["bit_from"]), int(kind["bit_to"])
            step = 1 if last >= first else -1
            for bit in range(first, last + step, step):
                pins[f"{group['name']}[{bit}]"] = group["attrs"].get("direction")
        elif group["kind"] == "pg_pin":
            supplies[group["name"]] = group["attrs"].get("pg_type")
    return library, pins, supplies


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def check_lef(macro, tech, tracks, problems):
    grid = tech.get("_grid", GRID_UM)
    width, height = macro.get("size", (0.0, 0.0))
    print(f"  size {width:.3f} x {height:.3f} um, class {macro.get('class')}")
    if (width, height) != (SIZE_UM, SIZE_UM):
        fail(problems, f"size is {width} x {height} um, not {SIZE_UM} x {SIZE_UM}")
    if macro.get("class") != "BLOCK":
        fail(problems, f"class is {macro.get('class')}, not BLOCK")
    for layer in [f"M{n}" for n in range(1, 8)]:
        boxes = macro["obs"].get(layer, [])
        if (0.0, 0.0, width, height) not in boxes:
            fail(problems, f"no obstruction over the whole footprint on {layer}")
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            fail(problems, f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            if not all(on_grid(v, grid) for v in box):
                fail(problems, f"pin {name} is off the {grid} um grid: {box}")
            if pin["use"] in ("POWER", "GROUND"):
                if layer != SUPPLY_LAYER:
                    fail(problems, f"supply pin {name} is on {layer}, not {SUPPLY_LAYER}")
                if macro["obs"].get(layer):
                    fail(problems, f"supply pin {name} lies under the obstruction on {layer}")
                continue
            if layer not in ("M4", "M5"):
                fail(problems, f"pin {name} is on {layer}, not M4 or M5")
                continue
            rule = tech[layer]
            across = "y" if rule["direction"] == "HORIZONTAL" else "x"
            low, high = (box[1], box[3]) if across == "y" else (box[0], box[2])
            centre = (low + high) / 2
            offset = tracks[layer][f"{across}_offset"]
            if abs(high - low - rule["width"]) > 1e-6:
                fail(problems, f"pin {name} is {high - low:.3f} um wide, not the {layer} width {rule['width']}")
            if not on_grid(centre - offset, rule["pitch"]):
                fail(problems, f"pin {name} centre {centre:.3f} is not on a {layer} track (offset {offset}, pitch {rule['pitch']})")
            along = (box[0], box[2]) if across == "y" else (box[1], box[3])
            edge = (0.0, width) if across == "y" else (0.0, height)
            if along[0] != edge[0] and along[1] != edge[1]:
                fail(problems, f"pin {name} does not reach the macro's edge")


def compare(lef_pins, lef_supplies, path, pins, supplies, problems):
    for name in sorted(set(lef_pins) | set(pins)):
        if name not in pins:
            fail(problems, f"{path}: pin {name} is in the LEF only")
        elif name not in lef_pins:
            fail(problems, f"{path}: pin {name} is in the Liberty only")
        elif lef_pins[name] != pins[name].upper():
            fail(problems, f"{path}: pin {name} is {pins[name]} here and {lef_pins[name]} in the LEF")
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for name in sorted(set(lef_supplies) | set(supplies)):
        if name not in supplies or name not in lef_supplies:
            fail(problems, f"{path}: supply pin {name} is not in both views")
        elif kinds[lef_supplies[name]] != supplies[name]:
            fail(problems, f"{path}: supply pin {name} is {supplies[name]} here and {lef_supplies[name]} in the LEF")


def main():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Check that the PLL's LEF and Liberty views agree.")
    parser.add_argument("--lef", default="views/cle_pll.lef")
    parser.add_argument("--lib", nargs="+", default=[f"views/cle_pll_{c}.lib" for c in ("ss", "tt", "ff")])
    parser.add_argument("--tech", default=f"{flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--tracks", default=f"{flow}/platforms/asap7/openRoad/make_tracks.tcl")
    parser.add_argument("--cell", default="cle_pll")
    args = parser.parse_args()
    problems = []

    print(f"reading {args.tech} and {args.tracks}")
    print(f"reading {args.lef}")
    try:
        tech = read_tech(args.tech)
        tracks = read_tracks(args.tracks)
        macro = read_lef(args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    if macro.get("name") != args.cell:
        fail(problems, f"{args.lef}: macro is {macro.get('name')}, not {args.cell}")
    lef_pins = {n: p["direction"] for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    lef_supplies = {n: p["use"] for n, p in macro["pins"].items() if p["use"] in ("POWER", "GROUND")}
    print(f"  {len(lef_pins)} signal pins, supplies {', '.join(sorted(lef_supplies))}")
    check_lef(macro, tech, tracks, problems)

    for path in args.lib:
        print(f"reading {path}")
        try:
            library, pins, supplies = read_liberty(path, args.cell)
        except (OSError, ValueError, KeyError) as error:
            fail(problems, f"{path}: {error}")
            continue
        units = (library["attrs"].get("time_unit"), " ".join(library["attrs"].get("capacitive_load_unit", [])))
        print(f"  library {library['name']}, {len(pins)} signal pins, time unit {units[0]}, load unit {units[1]}")
        compare(lef_pins, lef_supplies, path, pins, supplies, problems)

    if problems:
        print(f"FAIL: {len(problems)} problems")
        return 1
    print(f"PASS: {args.lef} and {len(args.lib)} Liberty files agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
