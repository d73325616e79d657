#!/usr/bin/env python3
"""Clock tree level by level from a routed DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from clock_trunk_wires import read_def

STAGE_INPUTS = {"A": "Y", "CLK": "GCLK"}
SINK_KINDS = [
    ("spare flop", lambda inst, cell: inst.startswith("spare_")),
    ("SRAM", lambda inst, cell: cell.startswith("fakeram")),
    ("partition", lambda inst, cell: cell == "cle_part"),
    ("flop", lambda inst, cell: re.match(r"(S?DFF|SDF|ASYNC_DFF|DLL)", cell) is not None),
]


class Everything:
    def __contains__(self, name):
        return True


def short(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def sink_kind(inst, cell):
    for kind, test in SINK_KINDS:
        if test(inst, cell):
            return kind
    return "other"


def walk(root, wires, places, units):
    """Follow the tree from the root net through buffers, inverters and clock gates."""
    net_of = defaultdict(dict)
    for net, data in wires.items():
        for inst, pin in data["pins"]:
            net_of[inst][pin] = net
    stages = []
    sinks = []
    pending = [(root, 0, None, False)]
    seen = set()
    while pending:
        net, level, parent, gated = pending.pop()
        if net in seen:
            sys.exit(f"FAIL clock levels: {net} is reached twice")
        seen.add(net)
        for inst, pin in wires[net]["pins"]:
            if inst == "PIN" or inst not in places:
                continue
            cell = places[inst][0]
            output = STAGE_INPUTS.get(pin)
            stage = output and (re.match(r"(BUF|INV|HB)", cell) or (cell.startswith("ICG") and pin == "CLK"))
            if stage:
                if output not in net_of[inst]:
                    sys.exit(f"FAIL clock levels: {inst} ({cell}) drives no net")
                index = len(stages)
                stages.append({"inst": inst, "cell": cell, "level": level + 1, "parent": parent,
                               "net": net_of[inst][output], "sinks": Counter(), "gated": gated})
                pending.append((net_of[inst][output], level + 1, index, gated or cell.startswith("ICG")))
            elif pin in ("Y", "GCLK"):
                continue
            else:
                kind = sink_kind(inst, cell)
                sinks.append({"inst": inst, "cell": cell, "pin": pin, "kind": kind, "level": level, "parent": parent,
                              "gated": gated})
    for sink in sinks:
        parent = sink["parent"]
        while parent is not None:
            stages[parent]["sinks"][sink["kind"]] += 1
            parent = stages[parent]["parent"]
    return stages, sinks


def length(wires, net, units):
    return sum(wires[net]["layers"].values()) / units


def report_levels(stages, sinks, wires, units, root):
    root_sinks = Counter(sink["kind"] for sink in sinks if sink["level"] == 0)
    print(f"level 0: net {root}, wire {length(wires, root, units):.1f} um, "
          f"fanout {len(wires[root]['pins']) - 1}, sinks {dict(root_sinks)}")
    deepest = max((stage["level"] for stage in stages), default=0)
    print("level cells types wire_um fanout_mean fanout_max sinks_flop sinks_spare sinks_sram sinks_partition "
          "sinks_other spare_only with_spare")
    for level in range(1, deepest + 1):
        here = [stage for stage in stages if stage["level"] == level]
        types = Counter(short(stage["cell"]) for stage in here)
        fanouts = [len(wires[stage["net"]]["pins"]) - 1 for stage in here]
        wire = sum(length(wires, stage["net"], units) for stage in here)
        hung = Counter(sink["kind"] for sink in sinks if sink["level"] == level)
        spare_only = sum(1 for stage in here if stage["sinks"] and set(stage["sinks"]) == {"spare flop"})
        with_spare = sum(1 for stage in here if stage["sinks"]["spare flop"])
        print(f"{level} {len(here)} {','.join(f'{cell}:{count}' for cell, count in sorted(types.items()))} "
              f"{wire:.1f} {sum(fanouts) / len(fanouts):.1f} {max(fanouts)} {hung['flop']} {hung['spare flop']} "
              f"{hung['SRAM']} {hung['partition']} {hung['other']} {spare_only} {with_spare}")
    types = Counter(short(stage["cell"]) for stage in stages)
    wire = sum(length(wires, stage["net"], units) for stage in stages) + length(wires, root, units)
    print(f"clock levels: {len(stages)} cells, {','.join(f'{cell}:{count}' for cell, count in sorted(types.items()))}, "
          f"wire {wire:.1f} um, {deepest} levels")
    for side, label in ((False, "on the ungated tree"), (True, "behind a clock gate")):
        group = [stage for stage in stages if stage["gated"] == side]
        print(f"clock cells {label}: {len(group)}, "
              f"wire {sum(length(wires, stage['net'], units) for stage in group):.1f} um")
    kinds = Counter(sink["kind"] for sink in sinks)
    print("clock sinks: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    gated = Counter(sink["kind"] for sink in sinks if sink["gated"])
    print("clock sinks behind a clock gate: " + ", ".join(f"{kind} {gated[kind]}" for kind in sorted(kinds)))
    for kind in sorted(kinds):
        depths = Counter(sink["level"] for sink in sinks if sink["kind"] == kind)
        print(f"clock sink depth {kind}: " + " ".join(f"{level}:{count}" for level, count in sorted(depths.items())))
    spare_only = [stage for stage in stages if stage["sinks"] and set(stage["sinks"]) == {"spare flop"}]
    print(f"clock spare branches: {len(spare_only)} cells drive spare flops alone, "
          f"{sum(length(wires, stage['net'], units) for stage in spare_only):.1f} um of wire")
    leaves = Counter()
    for sink in sinks:
        if sink["kind"] == "spare flop":
            parent = sink["parent"]
            kinds_there = stages[parent]["sinks"] if parent is not None else root_sinks
            leaves["alone" if set(kinds_there) == {"spare flop"} else "shared"] += 1
    print(f"clock spare leaves: {leaves['shared']} spare flops on a leaf with other sinks, {leaves['alone']} on a leaf "
          "of spare flops alone")


def report_path(stages, wires, places, units, stage_file, level_name):
    """Give each net of a clock path report its routed length and its driver's place."""
    by_inst = {stage["inst"]: stage for stage in stages}
    with open(stage_file) as stream:
        header = next(stream).split()
        for line in stream:
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"FAIL clock levels: unparsed line in {stage_file}: {line.strip()}")
            row = dict(zip(header, fields))
            if row["level"] != level_name or row["net"] == "-":
                continue
            if row["net"] not in wires:
                sys.exit(f"FAIL clock levels: no net {row['net']} in the DEF")
            inst = row["pin"].rsplit("/", 1)[0]
            if level_name != "top":
                inst = inst[len(level_name) + 1:]
            inst = inst if inst in places else re.sub(r"([\[\]])", r"\\\1", inst)
            cell, x, y = places.get(inst, ("-", 0, 0))
            depth = by_inst[inst]["level"] if inst in by_inst else 0
            print(f"path {row['sink']} level {depth} {inst} {short(cell)} at {x / units:.1f} {y / units:.1f} um "
                  f"step {row['step_ps']} ps, net {row['net']} {length(wires, row['net'], units):.1f} um, "
                  f"loads {row['loads']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of one level")
    parser.add_argument("root", help="net at the root of the tree, or the pin that drives it (INSTANCE/PIN)")
    parser.add_argument("--path", help="stage report of clock_path.tcl")
    parser.add_argument("--level", default="top", help="level of the path's rows to look up (top or a copy)")
    args = parser.parse_args()

    # Read every net and component
    print(f"clock levels: reading {args.def_file} from {args.root}")
    units, places, wires = read_def(args.def_file, Everything())
    root = args.root
    if root not in wires and "/" in root:
        inst, pin = root.rsplit("/", 1)
        found = [net for net, data in wires.items() if (inst, pin) in data["pins"]]
        root = found[0] if len(found) == 1 else root
    if root not in wires:
        sys.exit(f"FAIL clock levels: no net {args.root} in {args.def_file}")

    # Walk the tree and report it
    stages, sinks = walk(root, wires, places, units)
    if not stages or not sinks:
        sys.exit(f"FAIL clock levels: no tree under {args.root}")
    report_levels(stages, sinks, wires, units, root)
    if args.path:
        report_path(stages, wires, places, units, args.path, args.level)


if __name__ == "__main__":
    main()
