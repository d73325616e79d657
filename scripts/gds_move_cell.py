#!/usr/bin/env python3
# GDS copy with one placed cell moved

import argparse
import os
import sys

import klayout.db as db

INSTANCE_NAME_PROPERTY = 1


def say(text):
    print(f"gds_move_cell: {text}", flush=True)


def pick(top, instance_name, master):
    if instance_name:
        for instance in top.each_inst():
            if instance.property(INSTANCE_NAME_PROPERTY) == instance_name:
                return instance
        raise SystemExit(f"gds_move_cell: no instance {instance_name} in {top.name}")

    # Lowest, then leftmost, placement of the master
    placed = [instance for instance in top.each_inst() if instance.cell.name == master]
    if not placed:
        raise SystemExit(f"gds_move_cell: no instance of {master} in {top.name}")
    return min(placed, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one instance of its top moved")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--top", default="cle_top")
    parser.add_argument("--instance", help="instance name, as the GDS's instance property holds it")
    parser.add_argument("--master", default="BUFx2_ASAP7_75t_R", help="move the lowest placement of this cell")
    parser.add_argument("--dx", type=float, default=0.054, help="move in x, um (one placement site)")
    parser.add_argument("--dy", type=float, default=0.0, help="move in y, um")
    args = parser.parse_args()
    if os.path.abspath(args.source) == os.path.abspath(args.out):
        parser.error("the copy must not overwrite its source")

    say(f"reading {args.source}")
    layout = db.Layout()
    layout.read(args.source)
    if not layout.has_cell(args.top):
        raise SystemExit(f"gds_move_cell: {args.source} has no cell {args.top}")
    top = layout.cell(args.top)

    # Move the instance
    instance = pick(top, args.instance, args.master)
    if instance.is_regular_array():
        raise SystemExit("gds_move_cell: the chosen instance is an array")
    before = instance.trans.disp
    shift = db.Vector(round(args.dx / layout.dbu), round(args.dy / layout.dbu))
    if shift == db.Vector(0, 0):
        parser.error("the move is zero")
    instance.transform(db.Trans(shift))
    after = instance.trans.disp
    name = instance.property(INSTANCE_NAME_PROPERTY) or "(unnamed)"
    say(f"moved {name} ({instance.cell.name}) from ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) "
        f"to ({after.x * layout.dbu:.3f}, {after.y * layout.dbu:.3f}) um")

    say(f"writing {args.out}")
    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
