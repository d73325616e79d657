#!/usr/bin/env python3
"""DRC window cover of an ECO's rerouted nets"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# Die boundary and via layers (V1 to V8) of the merged GDS
BOUNDARY = (235, 0)
VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}

def read_nets(path):
    """Return the DEF's distance unit and each net's text in the NETS section."""
    units = None
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise SystemExit(f"cover: no UNITS line in {path}")
    units = int(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"cover: no NETS section in {path}")
    for record in text[start:end].split(";")[:-1]:
        record = record.strip()
        if not record.startswith("- "):
            record = record[record.find("\n- ") + 1:] if "\n- " in record else record
        if not record.startswith("- "):
            continue
        name = record.split()[1]
        nets[name] = record
    return units, nets


def route_segments(record):
    """Return the boxes of a net's routed segments and vias, in DEF units."""
    routed = record.find("+ ROUTED")
    if routed < 0:
        return []
    segments = []
    for piece in re.split(r"\bNEW\b", record[routed:]):
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            if last is None and (x == "*" or y == "*"):
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            start = last or point
            segments.append((min(start[0], point[0]), min(start[1], point[1]),
                             max(start[0], point[0]), max(start[1], point[1])))
            last = point
    return segments


def window_grid(size, width, height):
    """Return the columns and rows of the die's window grid, and their pitch."""
    columns = math.ceil(width / size - 1e-9)
    rows = math.ceil(height / size - 1e-9)
    return columns, rows, width / columns, height / rows


def window_box(path, grid, halo):
    """Return a window's column and row, or None where its vias fit several.

    The deck's clip reaches a little past the window and keeps every shape
    that it touches, so a window's vias lie within its grid cell grown by
    the halo. A window whose vias fit one cell only is placed there.
    """
    columns, rows, step_x, step_y = grid
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    vias = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in VIA_LAYERS:
            vias += db.Region(top.begin_shapes_rec(index))
    if vias.is_empty():
        return None
    bounds = vias.bbox().to_dtype(layout.dbu)
    fits = []
    for column in range(max(int(bounds.left // step_x) - 1, 0), min(int(bounds.right // step_x) + 1, columns - 1) + 1):
        for row in range(max(int(bounds.bottom // step_y) - 1, 0), min(int(bounds.top // step_y) + 1, rows - 1) + 1):
            if (bounds.left >= column * step_x - halo and bounds.right <= (column + 1) * step_x + halo
                    and bounds.bottom >= row * step_y - halo and bounds.top <= (row + 1) * step_y + halo):
                fits.append((column, row))
    return fits[0] if len(fits) == 1 else None


def die_size(path):
    """Return the die's width and height in um from a window's boundary."""
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        raise SystemExit(f"cover: {path} has no die boundary on {BOUNDARY}")
    die = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    return die.width(), die.height()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released routed DEF")
    parser.add_argument("--changed", required=True, help="ECO's routed DEF")
    parser.add_argument("--drc", required=True, nargs="+", help="sign-off's drc folders with window*.gds, one a draw")
    parser.add_argument("--windows", type=int, required=True, help="the die's window count in sign-off's drc note")
    parser.add_argument("--size", type=float, default=10.0, help="window edge in um")
    parser.add_argument("--halo", type=float, default=1.0, help="how far a window's vias may reach past it, in um")
    args = parser.parse_args()

    # Find the nets whose text differs
    print(f"cover: reading {args.released}", flush=True)
    units, released = read_nets(args.released)
    print(f"cover: reading {args.changed}", flush=True)
    changed_units, changed = read_nets(args.changed)
    if units != changed_units:
        raise SystemExit("cover: the DEFs differ in distance units")
    names = sorted(n for n in set(released) | set(changed) if released.get(n) != changed.get(n))
    segments = {}
    for name in names:
        found = route_segments(changed.get(name, "")) + route_segments(released.get(name, ""))
        if found:
            segments[name] = [tuple(v / units for v in box) for box in found]
    print(f"cover: {len(names)} nets differ, {len(segments)} with wires, old or new")
    if not segments:
        print("cover: FAIL no changed wire found")
        return 1
    every = [box for boxes in segments.values() for box in boxes]
    x0, y0 = min(b[0] for b in every), min(b[1] for b in every)
    x1, y1 = max(b[2] for b in every), max(b[3] for b in every)
    print(f"cover: changed wires lie within ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um")

    # Find the grid's windows that hold each net's segments, before and after
    first = sorted(glob.glob(os.path.join(args.drc[0], "window*.gds")))
    if not first:
        print(f"cover: FAIL no window*.gds in {args.drc[0]}")
        return 1
    width, height = die_size(first[0])
    grid = window_grid(args.size, width, height)
    columns, rows, step_x, step_y = grid
    if columns * rows != args.windows:
        print(f"cover: FAIL {args.size} um windows make {columns} by {rows} on the die, "
              f"not the {args.windows} that the deck counts")
        return 1
    print(f"cover: the die's {args.windows} windows are {columns} columns by {rows} rows, "
          f"{step_x:.3f} by {step_y:.3f} um")
    net_cells = {}
    for name, boxes in segments.items():
        net_cells[name] = set()
        for bx0, by0, bx1, by1 in boxes:
            for column in range(int(bx0 // step_x), min(int(bx1 // step_x), columns - 1) + 1):
                for row in range(int(by0 // step_y), min(int(by1 // step_y), rows - 1) + 1):
                    net_cells[name].add((column, row))
    cells = set().union(*net_cells.values())
    print(f"cover: {len(cells)} of the die's windows hold a changed segment")

    # Match them with the windows of each draw
    union = set()
    for folder in args.drc:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"cover: FAIL no window*.gds in {folder}")
            return 1
        if die_size(files[0]) != (width, height):
            print(f"cover: FAIL the die of {folder} differs from the first draw's")
            return 1
        checked = {}
        unplaced = []
        for path in files:
            cell = window_box(path, grid, args.halo)
            if cell is None:
                unplaced.append(os.path.basename(path))
                continue
            if cell in checked:
                print(f"cover: FAIL {os.path.basename(path)} and {checked[cell]} fall on the same window {cell}")
                return 1
            checked[cell] = os.path.basename(path)
        print(f"cover: {folder}: {len(files)} windows read, {len(unplaced)} not placed, "
              f"since they hold no via or their vias fit more than one window")
        covered = 0
        for name in sorted(net_cells):
            hits = sorted(checked[cell] for cell in net_cells[name] if cell in checked)
            covered += bool(hits)
            print(f"  {name}: {len(segments[name])} segments in {len(net_cells[name])} windows, "
                  f"checked: {' '.join(hits) or 'none'}")
        touched = cells & set(checked)
        union |= touched
        print(f"cover: {covered} of {len(segments)} changed nets have a segment in a checked window")
        print(f"cover: {len(touched)} of the {len(cells)} windows with a changed segment were checked: "
              f"{' '.join(sorted(checked[cell] for cell in touched)) or 'none'}")
    if len(args.drc) > 1:
        missed = sorted(cells - union)
        print(f"cover: {len(union)} of the {len(cells)} windows with a changed segment were checked in "
              f"{len(args.drc)} draws; not checked (column, row): {' '.join(map(str, missed)) or 'none'}")
    if not union:
        print("cover: FAIL the deck checked no window that holds a changed segment")
        return 1
    print("cover: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
