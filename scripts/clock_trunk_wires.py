#!/usr/bin/env python3
"""Routed wire of the clock trunk by layer."""

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_report(path):
    nets = []
    with open(path) as stream:
        next(stream)
        for line in stream:
            fields = line.split()
            if len(fields) != 9:
                sys.exit(f"FAIL clock trunk wires: unparsed line in {path}: {line.strip()}")
            if fields[6] != "-" and fields[6] not in nets:
                nets.append(fields[6])
    if not nets:
        sys.exit(f"FAIL clock trunk wires: no nets in {path}")
    return nets


def read_def(path, wanted):
    units = None
    places = {}
    wires = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END "):
                section = None
                current = None
            elif section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    current = None
                    if name in wanted:
                        current = wires[name] = {"pins": [], "layers": Counter()}
                        current["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                    continue
                if current is None:
                    continue
                match = re.match(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s*(.*)", text)
                if not match:
                    current["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                    continue
                layer, rest = match.groups()
                if "RECT" in rest:
                    continue
                coords = []
                for x, y in POINT.findall(rest.replace("TAPER", "")):
                    coords.append((coords[-1][0] if x == "*" else int(x), coords[-1][1] if y == "*" else int(y)))
                for start, end in zip(coords, coords[1:]):
                    current["layers"][layer] += abs(start[0] - end[0]) + abs(start[1] - end[1])
    if units is None:
        sys.exit(f"FAIL clock trunk wires: no UNITS line in {path}")
    return units, places, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="stage report of clock_trunk.tcl")
    parser.add_argument("def_file", help="routed DEF of the top")
    args = parser.parse_args()

    # Read the trunk's nets and their routes
    nets = read_report(args.report)
    print(f"clock trunk wires: {len(nets)} nets from {args.report}, reading {args.def_file}")
    units, places, wires = read_def(args.def_file, set(nets))
    missing = [net for net in nets if net not in wires or not wires[net]["layers"]]
    if missing:
        sys.exit(f"FAIL clock trunk wires: no route for {' '.join(missing)}")

    # Report each net with its driver's place
    total = Counter()
    for net in nets:
        drivers = [inst for inst, pin in wires[net]["pins"] if pin == "Y"]
        driver = drivers[0] if drivers else "-"
        cell, x, y = places.get(driver, ("-", 0, 0))
        layers = wires[net]["layers"]
        total.update(layers)
        split = " ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(layers.items()) if length)
        print(f"net {net} driver {driver} {cell} at {x / units:.2f} {y / units:.2f} um, "
              f"loads {len(wires[net]['pins']) - len(drivers)}, routed {sum(layers.values()) / units:.1f} um: {split}")
    print(f"clock trunk wires: {sum(total.values()) / units:.1f} um in all, "
          + " ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(total.items()) if length))


if __name__ == "__main__":
    main()
