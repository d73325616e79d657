# eqcheck job writer

import argparse
import os
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Writes the netlist copy and the job file of an eqcheck run "
        "into its working folder. The reference lies in WORK/in already.")
    parser.add_argument("--work", required=True, help="working folder, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--reference", required=True, help="reference under WORK/in")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file")
    parser.add_argument("--clock", action="append", default=[], help="clock input")
    parser.add_argument("--constant", action="append", default=[], help="held input, NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[], help="output to take off")
    parser.add_argument("--hints", default="", help="stages folder under WORK/in, if any")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall budget in seconds")
    return parser.parse_args()


# Take ports off the module header and keep them as inner wires
def remove_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck_job: the netlist has no port {port}")
        names.remove(port)
    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    text = text[:header.start()] + new_header + text[header.end():]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
        print(f"eqcheck_job: took port {port} off the netlist copy")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    args = parse_arguments()
    work = os.path.realpath(args.work)
    if work != os.path.abspath(args.work):
        sys.exit(f"eqcheck_job: {args.work} runs through a symbolic link")
    reference = os.path.relpath(os.path.realpath(args.reference), work)
    if reference.startswith("..") or os.sep not in reference:
        sys.exit("eqcheck_job: the reference must lie in a folder below the working folder")
    if not args.clock:
        sys.exit("eqcheck_job: no clock given")

    # Copy the netlist without the removed ports
    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.remove_port)
    netlist = os.path.join("in", f"{args.top}.candidate.v")
    with open(os.path.join(work, netlist), "w") as copy:
        copy.write(text)
    print(f"eqcheck_job: wrote {netlist} from {args.netlist}")

    # Write the job
    boxes = reference + ".boxes"
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks leave pulses and crossings unchecked
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        hints = os.path.relpath(os.path.realpath(args.hints), work)
        lines.append(f"hints: {quoted([hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {os.path.join(work, 'job.yaml')}")


if __name__ == "__main__":
    main()
