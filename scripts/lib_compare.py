#!/usr/bin/env python3
"""Timing arc comparison of two Liberty views of one block"""

import argparse
import bisect
import re
import sys


def blocks(text, keyword):
    """Yield the name and body of each group of one keyword."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_library(path):
    """Return the templates and, for each pin, its arcs with their tables."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in blocks(text, "lu_table_template"):
        templates[name] = [numbers(m) for m in re.findall(r"index_\d\s*\(([^)]*)\)", body)]
    pins = {}
    for name, body in blocks(text, "pin"):
        arcs = {}
        for _, timing in blocks(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            key = (related.group(1) if related else "", kind.group(1) if kind else "combinational")
            count = sum(1 for arc in arcs if arc[:2] == key)
            tables = {}
            for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                          "rise_constraint", "fall_constraint"):
                for template, table_body in blocks(timing, table):
                    axes = [numbers(m) for m in re.findall(r"index_\d\s*\(([^)]*)\)", table_body)]
                    axes = axes or templates.get(template, [])
                    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1))
                    tables[table] = (axes, values)
            arcs[key + (count,)] = tables
        pins[name] = arcs
    return pins


def lookup(axes, values, point):
    """Interpolate a table of one or two axes at a point, linearly inside and beyond."""
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return position, position + 1, (value - axis[position]) / (axis[position + 1] - axis[position])
    if len(axes) <= 1 or len(values) == len(axes[0]):
        axis = axes[0] if axes else [0.0]
        low, high, weight = bracket(axis, point[0])
        return values[low] + weight * (values[high] - values[low])
    columns = len(axes[1])
    row_low, row_high, row_weight = bracket(axes[0], point[0])
    column_low, column_high, column_weight = bracket(axes[1], point[1])

    def row(r):
        start = r * columns
        return values[start + column_low] + column_weight * (values[start + column_high] - values[start + column_low])
    return row(row_low) + row_weight * (row(row_high) - row(row_low))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="Liberty view before the change")
    parser.add_argument("changed", help="Liberty view after it")
    parser.add_argument("--limit", type=float, default=1.0, help="moves up to this, in the view's time unit, are listed as small")
    args = parser.parse_args()

    # Read both views
    print(f"compare: reading {args.reference} and {args.changed}", flush=True)
    reference = read_library(args.reference)
    changed = read_library(args.changed)
    status = 0
    if set(reference) != set(changed):
        print(f"compare: pins only before: {sorted(set(reference) - set(changed))}, "
              f"only after: {sorted(set(changed) - set(reference))}")
        status = 1

    # Evaluate every table at each point of the reference table's axes
    moves = []
    for pin in sorted(set(reference) & set(changed)):
        if set(reference[pin]) != set(changed[pin]):
            print(f"compare: {pin}: arcs before {sorted(reference[pin])}, after {sorted(changed[pin])}")
            status = 1
            continue
        worst = (0.0, "")
        for arc, tables in reference[pin].items():
            if set(tables) != set(changed[pin][arc]):
                print(f"compare: {pin} {arc}: tables differ")
                status = 1
                continue
            for table, (axes, values) in tables.items():
                other_axes, other_values = changed[pin][arc][table]
                points = [(x, y) for x in (axes[0] if axes else [0.0])
                          for y in (axes[1] if len(axes) > 1 else [0.0])]
                for point in points:
                    move = lookup(other_axes, other_values, point) - lookup(axes, values, point)
                    if abs(move) > abs(worst[0]):
                        worst = (move, f"{arc[0]} {arc[1]} {table}")
        moves.append((abs(worst[0]), pin, worst[0], worst[1]))

    # Report the moves
    moves.sort(reverse=True)
    large = [m for m in moves if m[0] > args.limit]
    print(f"compare: {len(moves)} pins, {len(large)} with an arc that moved by more than {args.limit}")
    for _, pin, move, where in large:
        print(f"  {pin}: {move:+.2f} ({where})")
    small = max((m[0] for m in moves if m[0] <= args.limit), default=0.0)
    print(f"compare: the other pins' arcs moved by at most {small:.2f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
