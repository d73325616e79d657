#!/usr/bin/env python3
"""Give an ECO's spare flops the names of the registers that they implement, in a netlist copy."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="TSV of spare instance and register instance")
    parser.add_argument("netlist", help="netlist, rewritten in place")
    return parser.parse_args()


def read_map(path):
    pairs = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not all(fields):
                sys.exit(f"rename_registers: {path}:{number}: line not understood: {line}")
            pairs.append(fields)
    if not pairs:
        sys.exit(f"rename_registers: {path} names no register")
    return pairs


# Write a name as Verilog takes it, escaped where it is not a plain identifier
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    args = parse_arguments()
    pairs = read_map(args.map)
    with open(args.netlist) as source:
        text = source.read()

    # Rename each instance, which must stand exactly once in the netlist
    for spare, register in pairs:
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(verilog_name(spare)) + r"(\s*\()", re.M)
        found = len(pattern.findall(text))
        if found != 1:
            sys.exit(f"rename_registers: instance {spare} stands {found} times in {args.netlist}, not once")
        if re.search(r"^\s*\w+\s+" + re.escape(verilog_name(register)) + r"\s*\(", text, re.M):
            sys.exit(f"rename_registers: {args.netlist} already has an instance {register}")
        text = pattern.sub(lambda match: match.group(1) + verilog_name(register) + match.group(2), text)
        print(f"rename_registers: {spare} is named {register}")

    with open(args.netlist, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
