#!/usr/bin/env python3
"""DRC window cover of an ECO's rerouted nets"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Die boundary layer of the merged GDS
BOUNDARY = (235, 0)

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


def window_grid(count, width, height):
    """Return the columns and rows of the die's window grid, closest to its shape."""
    pairs = [(c, count // c) for c in range(1, count + 1) if count % c == 0]
    return min(pairs, key=lambda pair: abs(pair[0] / pair[1] - width / height))


def window_box(path, grid):
    """Return a window's grid cell in um, from the middle of its clipped shapes.

    The clip keeps shapes that cross the window's edge whole, so the shapes'
    box overhangs the window. Layers whose box spans three windows or more
    (rails, straps) are left out, and the middle of the rest is snapped to
    the grid.
    """
    columns, rows = grid
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            die = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    if die is None:
        raise SystemExit(f"cover: {path} has no die boundary on {BOUNDARY}")
    step_x = die.width() / columns
    step_y = die.height() / rows
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layer_box = region.bbox().to_dtype(layout.dbu)
        if layer_box.width() < 3 * step_x and layer_box.height() < 3 * step_y:
            box += layer_box
    if box.empty():
        return None
    column = min(int((box.center().x - die.left) / step_x), columns - 1)
    row = min(int((box.center().y - die.bottom) / step_y), rows - 1)
    return db.DBox(die.left + column * step_x, die.bottom + row * step_y,
                   die.left + (column + 1) * step_x, die.bottom + (row + 1) * step_y)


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
    parser.add_argument("--drc", required=True, help="sign-off's drc folder with window*.gds")
    parser.add_argument("--windows", type=int, required=True, help="the die's window count in sign-off's drc note")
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

    # Read each window that the deck ran on
    files = sorted(glob.glob(os.path.join(args.drc, "window*.gds")))
    if not files:
        print(f"cover: FAIL no window*.gds in {args.drc}")
        return 1
    windows = []
    grid = window_grid(args.windows, *die_size(files[0]))
    print(f"cover: the die's {args.windows} windows are {grid[0]} columns by {grid[1]} rows")
    for path in files:
        box = window_box(path, grid)
        if box is None:
            print(f"cover: FAIL {os.path.basename(path)} has no local shape, so its place is unknown")
            return 1
        windows.append((os.path.basename(path), box))
    print(f"cover: {len(windows)} windows read")

    # Find the grid's windows that hold each net's segments, before and after
    width, height = die_size(files[0])
    step_x, step_y = width / grid[0], height / grid[1]
    checked = {(round(box.left / step_x), round(box.bottom / step_y)): name for name, box in windows}
    cells = set()
    covered = 0
    touched = set()
    for name, boxes in sorted(segments.items()):
        net_cells = set()
        for bx0, by0, bx1, by1 in boxes:
            for column in range(int(bx0 // step_x), min(int(bx1 // step_x), grid[0] - 1) + 1):
                for row in range(int(by0 // step_y), min(int(by1 // step_y), grid[1] - 1) + 1):
                    net_cells.add((column, row))
        hits = sorted(checked[cell] for cell in net_cells if cell in checked)
        cells |= net_cells
        covered += bool(hits)
        touched.update(hits)
        print(f"  {name}: {len(boxes)} segments in {len(net_cells)} windows, checked: {' '.join(hits) or 'none'}")
    print(f"cover: {covered} of {len(segments)} changed nets have a segment in a checked window")
    print(f"cover: {len(cells)} of the die's windows hold a changed segment, {len(touched)} of them were checked: "
          f"{' '.join(sorted(touched)) or 'none'}")
    if not touched:
        print("cover: FAIL the deck checked no window that holds a changed segment")
        return 1
    print("cover: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
