#!/usr/bin/env python3
"""Clock sink arrivals by kind from an insertion delay report."""

import argparse
import statistics
import sys
from collections import defaultdict


def kind_of(pin, level):
    local = pin if level == "top" else pin[len(level) + 1:]
    if local.startswith("spare_"):
        return "spare flop"
    if pin.endswith("/clk"):
        return "SRAM"
    if pin.endswith("/CLK"):
        return "flop"
    sys.exit(f"FAIL clock sinks: cannot tell the kind of {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins", help="pin report of insertion_delay.tcl")
    parser.add_argument("--level", action="append", help="levels to report (top or a copy); all if none")
    args = parser.parse_args()

    # Group the late arrivals by level and kind
    groups = defaultdict(list)
    with open(args.pins) as stream:
        header = next(stream).split()
        if header[:4] != ["pin", "level", "late_ps", "early_ps"]:
            sys.exit(f"FAIL clock sinks: {args.pins} is not a pin report")
        for line in stream:
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"FAIL clock sinks: unparsed line in {args.pins}: {line.strip()}")
            pin, level, late = fields[0], fields[1], float(fields[2])
            if args.level and level not in args.level:
                continue
            gated = "gated" if fields[4] != "-" else "free"
            groups[(level, kind_of(pin, level), gated)].append(late)
    if not groups:
        sys.exit(f"FAIL clock sinks: no sinks in {args.pins}")

    # Report each group
    print("level kind gate count late_min_ps late_mean_ps late_max_ps")
    for (level, kind, gated), lates in sorted(groups.items()):
        print(f"{level} {kind.replace(' ', '_')} {gated} {len(lates)} {min(lates):.2f} "
              f"{statistics.fmean(lates):.2f} {max(lates):.2f}")


if __name__ == "__main__":
    main()
