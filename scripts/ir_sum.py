#!/usr/bin/env python3
"""Static IR of both levels added per supply net."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SHARED_LIMIT_PCT = 2.5
ANALOG_LIMIT_PCT = 2.0
SHARED_NETS = ("VDD", "VSS")
ANALOG_NETS = ("VDDA",)

# An item reads "0.36986 % (at most 0.7), 2.59 mV at CELL (x, y)".
ITEM_TEXT = re.compile(r"^\s*([0-9.eE+-]+)\s*%.*?,\s*([0-9.eE+-]+)\s*mV\b")


class Unreadable(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_drops(folder, layout):
    """Return {net: (percent, millivolts)} from one sign-off run's IR items."""
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        raise Unreadable(f"no report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{report_path}: {error}") from error

    # Refuse a run made on another layout
    if layout:
        if not Path(layout).is_file():
            raise Unreadable(f"no layout {layout}")
        if digest(layout) not in report.get("inputs", {}).values():
            raise Unreadable(f"{report_path} was not made on the present {layout}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise Unreadable(f"{report_path} has no IR items")
    drops = {}
    for item in check["items"]:
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        match = ITEM_TEXT.match(str(item.get("text", "")))
        if not match:
            raise Unreadable(f"{report_path}: cannot read {name}: {item.get('text')!r}")
        percent, millivolts = float(match.group(1)), float(match.group(2))
        if percent < 0 or millivolts < 0:
            raise Unreadable(f"{report_path}: negative drop on {net}")
        if not (Path(folder) / "ir" / f"{net}.voltage.csv").is_file():
            raise Unreadable(f"{report_path}: {net} has no ir/{net}.voltage.csv")
        drops[net] = (percent, millivolts)
    if not drops:
        raise Unreadable(f"{report_path} has no drop/NET items")
    print(f"Read {report_path}: IR check {check.get('status')}, "
          + ", ".join(f"{net} {pct:.3f}% ({mv:.2f} mV)" for net, (pct, mv) in sorted(drops.items())))
    return drops


def supply_mv(net, drop):
    percent, millivolts = drop
    if percent <= 0:
        raise Unreadable(f"{net} drops {millivolts} mV at {percent}%, so its supply is unknown")
    return 100.0 * millivolts / percent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="sign-off folder of the partition")
    parser.add_argument("--top", required=True, help="sign-off folder of the top level")
    parser.add_argument("--part-def", help="the partition's final DEF, which its run must have read")
    parser.add_argument("--top-def", help="the top level's final DEF, which its run must have read")
    options = parser.parse_args()

    failures = 0
    try:
        part = read_drops(options.part, options.part_def)
        top = read_drops(options.top, options.top_def)
    except Unreadable as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    # Add the levels' drops on the nets that both carry
    for net in SHARED_NETS:
        if net not in part or net not in top:
            where = " and ".join(level for level, drops in (("partition", part), ("top", top)) if net not in drops)
            print(f"FAIL ir_{net}: no {net} drop in the {where} report")
            failures += 1
            continue
        try:
            part_supply, top_supply = supply_mv(net, part[net]), supply_mv(net, top[net])
        except Unreadable as error:
            print(f"FAIL ir_{net}: {error}")
            failures += 1
            continue
        # Percentages add only over one supply, so the levels must agree on it.
        if abs(part_supply - top_supply) > 0.01 * top_supply:
            print(f"FAIL ir_{net}: supplies differ, {part_supply:.1f} mV in the partition and {top_supply:.1f} mV at the top")
            failures += 1
            continue
        total = part[net][0] + top[net][0]
        verdict = "PASS" if total <= SHARED_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_{net}: {total:.3f}% = partition {part[net][0]:.3f}% + top {top[net][0]:.3f}% "
              f"({part[net][1] + top[net][1]:.2f} mV of {top_supply:.0f} mV), at most {SHARED_LIMIT_PCT}%")

    # The analog supply is the top's own
    for net in ANALOG_NETS:
        if net not in top:
            print(f"FAIL ir_{net}: no {net} drop in the top report")
            failures += 1
            continue
        percent, millivolts = top[net]
        verdict = "PASS" if percent <= ANALOG_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_{net}: {percent:.3f}% ({millivolts:.2f} mV) at the top, at most {ANALOG_LIMIT_PCT}%")

    print(f"{len(SHARED_NETS) + len(ANALOG_NETS)} nets, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
