#!/usr/bin/env python3
"""Scan chain tracer for the routed netlists."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=#]")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LATCH = re.compile(r"^(DLL|DHL)")
STITCH_LINE = re.compile(r"^Chain (\d+) on (\S+): (\d+) flops")
STITCH_TOTAL = re.compile(r"^Stitched (\d+) scan flops")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_range(tokens, index):
    """Read [msb:lsb] at index, return ((msb, lsb), next index) or (None, index)."""
    if index < len(tokens) and tokens[index] == "[":
        msb = int(tokens[index + 1])
        lsb = int(tokens[index + 3])
        return (msb, lsb), index + 5
    return None, index


def bits_of(module, name):
    span = module.ranges.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_expression(module, tokens, index):
    """Return (list of bit nets, MSB first, next index)."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(module, tokens, index)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        width, value = token.split("'")
        value = value.lstrip("sS")[1:].replace("_", "")
        count = int(width)
        return [f"const_{value}"] * count, index + 1
    if token[0].isdigit():
        return ["const"], index + 1
    name = token
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] == ":":
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index + 5
        return [f"{name}[{tokens[index + 1]}]"], index + 3
    return bits_of(module, name), index


def parse_statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        index = 1
        span, index = parse_range(tokens, index)
        while index < len(tokens):
            if tokens[index] != ",":
                name = tokens[index]
                if span is not None:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
            index += 1
        return
    if keyword == "assign":
        equal = tokens.index("=")
        left, _ = parse_expression(module, tokens, 1)
        right, _ = parse_expression(module, tokens, equal + 1)
        module.aliases.extend(zip(left, right))
        return
    if keyword in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "timescale"):
        return
    master, index = keyword, 1
    if tokens[index] == "#":
        depth = 0
        index += 1
        while True:
            depth += tokens[index] == "("
            depth -= tokens[index] == ")"
            index += 1
            if depth == 0:
                break
    name = tokens[index]
    index += 2
    pins = {}
    while index < len(tokens) and tokens[index] != ")":
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise ValueError(f"{module.name}: positional connection in {name}")
        pin = tokens[index + 1]
        index += 3
        if tokens[index] == ")":
            index += 1
            continue
        bits, index = parse_expression(module, tokens, index)
        index += 1
        pins[pin] = bits
    module.instances[name] = (master, pins)


def parse_netlist(path):
    text = strip_comments(open(path).read())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = body.split(";")
        header = TOKEN.findall(statements[0])
        module = Module(header[0])
        module.ports = [token for token in header[1:] if token not in "(),"]
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if tokens:
                parse_statement(module, tokens)
        modules[module.name] = module
    return modules


DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*"
                         r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


def parse_cell_directions(paths):
    """Output pins of every cell model, by module name."""
    outputs = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            for direction, names in DECLARATION.findall(body):
                if direction == "output":
                    pins.update(re.findall(r"[A-Za-z_]\w*", names))
            outputs[name] = pins
    return outputs


class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.cache = {}
        self.crossings = []

    def output_pins(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {name for name, direction in module.directions.items() if direction == "output"}
        if master in self.cell_outputs:
            return self.cell_outputs[master]
        raise KeyError(f"no model or module for cell {master}")

    def index(self, module):
        if module.name in self.cache:
            return self.cache[module.name]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = defaultdict(list)
        drivers = {}
        for name, (master, pins) in module.instances.items():
            outputs = self.output_pins(master)
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    net = find(net)
                    if pin in outputs:
                        drivers[net] = (name, pin_bit)
                    else:
                        loads[net].append((name, pin_bit))
        port_nets = {}
        for port in module.ports:
            for bit in bits_of(module, port):
                port_nets.setdefault(find(bit), []).append(bit)
        result = (find, loads, drivers, port_nets)
        self.cache[module.name] = result
        return result

    def next_links(self, module, net):
        """Chain elements reached from a net through buffers and inverters."""
        find, loads, drivers, port_nets = self.index(module)
        found = []
        pending = [(find(net), 0, 0)]
        seen = set()
        while pending:
            net, inversion, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in port_nets.get(net, []):
                if port.startswith("scan_out[") and module.directions.get("scan_out") == "output":
                    found.append(("port", port, inversion))
            for name, pin in loads.get(net, []):
                master, pins = module.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversion))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", name, inversion))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inversion))
                elif depth < 16 and (BUFFER.match(master) or INVERTER.match(master)):
                    flip = 1 if INVERTER.match(master) else 0
                    for output in self.output_pins(master):
                        if output in pins:
                            pending.append((find(pins[output][0]), inversion ^ flip, depth + 1))
        return found

    def trace(self, module, chain, problems, latches=None):
        """Return the flops of one chain and the inversion from scan_in to scan_out.

        A latch on the chain passes its bit on uninverted, and adds no shift
        cycle where its clock opens it while the flop ahead of it holds.
        """
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        latches = [] if latches is None else latches
        parity = 0
        net = start
        visited = set()
        while True:
            links = self.next_links(module, net)
            if len(links) != 1:
                where = flops[-1][0] if flops else start
                kinds = ", ".join(f"{kind} {target}" for kind, target, _ in links) or "nothing"
                problems.append(f"{module.name} chain {chain}: after {where} the chain reaches {kinds}")
                return flops, None
            kind, target, inversion = links[0]
            parity ^= inversion
            if kind == "port":
                if target != end:
                    problems.append(f"{module.name} chain {chain}: ends at {target}, not {end}")
                    return flops, None
                return flops, parity
            if kind == "latch":
                if target in visited or not flops:
                    problems.append(f"{module.name} chain {chain}: latch {target} at position {len(flops)}")
                    return flops, None
                visited.add(target)
                latches.append((target, len(flops)))
                master, pins = module.instances[target]
                net = pins["Q"][0]
                continue
            if kind == "flop":
                if target in visited:
                    problems.append(f"{module.name} chain {chain}: loops back to {target}")
                    return flops, None
                visited.add(target)
                # The flop stores SI and drives its complement on QN
                flops.append((target, parity))
                parity ^= 1
                master, pins = module.instances[target]
                net = pins["QN"][0]
                continue
            name, pin = target
            master, pins = module.instances[name]
            inner_chain = int(pin[len("scan_in["):-1])
            inner, inner_parity = self.trace(self.modules[master], inner_chain, problems)
            if inner_parity is None:
                return flops, None
            self.crossings.append((chain, master, inner_chain, len(inner)))
            for inner_name, inner_flop_parity in inner:
                flops.append((f"{name}/{inner_name}", parity ^ inner_flop_parity))
            parity ^= inner_parity
            net = pins["scan_out"][len(pins["scan_out"]) - 1 - inner_chain]


def flop_count(tracer, module, spare_prefix, loose, spliced=()):
    """Count the scan flops, and apart from them the spare flops.

    A spare flop stays out of the count only while its scan and data inputs are
    on its cluster's tie nets; loose collects those that are not. A spare flop
    that an ECO splices into a chain counts as a scan flop.
    """
    total = 0
    spares = 0
    for name, (master, pins) in module.instances.items():
        if SCAN_FLOP.match(master):
            plain = name.lstrip("\\")
            if spare_prefix and plain.startswith(spare_prefix) and plain not in spliced:
                tied = all(pins.get(pin) and all(bit.lstrip("\\").startswith(spare_prefix) and "_tie_" in bit
                                                 for bit in pins[pin]) for pin in ("SI", "SE", "D"))
                if tied:
                    spares += 1
                    continue
                loose.append(f"{module.name}/{plain}")
            total += 1
        elif master in tracer.modules:
            inner_total, inner_spares = flop_count(tracer, tracer.modules[master], spare_prefix, loose)
            total += inner_total
            spares += inner_spares
    return total, spares


def break_link(paths, name, out):
    """Copy the netlist that holds the flop, with its SI pin tied low."""
    pattern = re.compile(re.escape(name) + r"\s*\((.*?)\);", flags=re.S)
    for path in paths:
        text = open(path).read()
        match = pattern.search(text)
        if match is None:
            continue
        body, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(1))
        if count != 1:
            raise ValueError(f"{name}: {count} SI pins")
        open(out, "w").write(text[:match.start(1)] + body + text[match.end(1):])
        return path
    raise ValueError(f"{name} not found in {paths}")


def read_stitch_log(path):
    lengths = {}
    total = None
    for line in open(path):
        match = STITCH_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
        match = STITCH_TOTAL.match(line)
        if match:
            total = int(match.group(1))
    if not lengths or total is None:
        raise ValueError(f"{path}: no chain lines from the stitch step")
    return lengths, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[], help="cell model files")
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in ports")
    parser.add_argument("--stitch-log", action="append", default=[],
                        help="MODULE=LOG: the stitch step's log of a level, to compare the lengths with")
    parser.add_argument("--target", action="append", default=[],
                        help="ROLE=PATTERN: flops for the capture cycle, by name")
    parser.add_argument("--break-link", metavar="CHAIN:POSITION",
                        help="write a copy of the netlist with this flop's scan input tied low, for a failing run")
    parser.add_argument("--break-out", help="netlist copy of --break-link")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare flops, which join no chain")
    parser.add_argument("--spliced", action="append", default=[],
                        help="a top spare flop that an ECO splices into a chain, one more than its stitch")
    parser.add_argument("--out", required=True, help="chain file for the bench")
    parser.add_argument("--report", required=True, help="flop list of every chain")
    args = parser.parse_args()

    cell_outputs = parse_cell_directions(args.cells)
    modules = {}
    for path in args.netlist:
        print(f"scan_chains: reading {path}")
        modules.update(parse_netlist(path))
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top}")
    tracer = Tracer(modules, cell_outputs)
    top = modules[args.top]

    # Trace every chain from its scan_in port
    problems = []
    chains = []
    chain_latches = []
    for chain in range(args.chains):
        latches = []
        flops, parity = tracer.trace(top, chain, problems, latches)
        chains.append((flops, parity))
        chain_latches.append(latches)
        state = "broken" if parity is None else f"inversion {parity}"
        crossing = f", {len(latches)} lockup latch{'es' if len(latches) > 1 else ''}" if latches else ""
        print(f"scan_chains: chain {chain}: {len(flops)} flops{crossing}, {state}")

    # Find the spare flops that an ECO splices into the top's chains
    added = defaultdict(int)
    for spare in args.spliced:
        found = [chain for chain, (flops, _) in enumerate(chains) for name, _ in flops if name.lstrip("\\") == spare]
        if len(found) != 1:
            problems.append(f"spliced spare flop {spare} is on {len(found)} chains, not one")
            continue
        added[found[0]] += 1
        print(f"scan_chains: spliced spare flop {spare} is on chain {found[0]}")

    # Compare with the stitch step's own counts
    # A partition chain at the top is its partition's chain, with no top flop added.
    for entry in args.stitch_log:
        level, path = entry.split("=", 1)
        lengths, stitched = read_stitch_log(path)
        compared = 0
        if level == args.top:
            for chain, (flops, _) in enumerate(chains):
                own = sum(1 for name, _ in flops if "/" not in name)
                if own != lengths.get(chain, 0) + added[chain]:
                    problems.append(f"chain {chain}: {own} {level} flops traced, {lengths.get(chain, 0)} stitched"
                                    f" and {added[chain]} spliced")
                compared += chain in lengths
        else:
            for chain, master, inner_chain, count in tracer.crossings:
                if master == level:
                    if count != lengths.get(inner_chain):
                        problems.append(f"chain {chain}: {count} flops traced in {level} chain {inner_chain}, "
                                        f"{lengths.get(inner_chain)} stitched")
                    compared += 1
        if compared == 0:
            problems.append(f"no chain of {level} to compare with {path}")
        print(f"scan_chains: {level}: {compared} chains compared with the stitch log "
              f"({len(lengths)} chains, {stitched} flops stitched there)")

    # Every scan flop must sit on exactly one chain
    chained = sum(len(flops) for flops, _ in chains)
    loose = []
    total, spares = flop_count(tracer, top, args.spare_prefix, loose, set(args.spliced))
    if loose:
        problems.append(f"{len(loose)} spare flops not tied off, such as {loose[0]}")
    names = [name for flops, _ in chains for name, _ in flops]
    if len(set(names)) != len(names):
        problems.append("a flop sits on two chains")
    if chained != total:
        problems.append(f"{chained} flops on chains, {total} scan flops in the netlist")
    print(f"scan_chains: {chained} of {total} scan flops on {args.chains} chains, "
          f"{spares} spare flops outside them")

    # Pick the capture flops
    targets = []
    for entry in args.target:
        role, pattern = entry.split("=", 1)
        regex = re.compile(pattern)
        hits = 0
        for chain, (flops, _) in enumerate(chains):
            for position, (name, parity) in enumerate(flops):
                if regex.search(name):
                    targets.append((chain, position, parity, role, name.lstrip("\\")))
                    hits += 1
        if hits == 0:
            problems.append(f"no chained flop matches {pattern}")

    with open(args.report, "w") as report:
        for chain, (flops, parity) in enumerate(chains):
            report.write(f"chain {chain} {len(flops)} {parity}\n")
            ahead = dict((position, name) for name, position in chain_latches[chain])
            for position, (name, flop_parity) in enumerate(flops):
                if position in ahead:
                    report.write(f"  latch {ahead[position]}\n")
                report.write(f"  {position} {flop_parity} {name}\n")

    if args.break_link and not problems:
        chain, position = (int(field) for field in args.break_link.split(":"))
        name = chains[chain][0][position][0]
        path = break_link(args.netlist, name.split("/")[-1], args.break_out)
        print(f"scan_chains: {args.break_out} is {path} with the scan input of {name} "
              f"(chain {chain}, position {position}) tied low")

    if problems:
        for problem in problems:
            print(f"scan_chains: ERROR {problem}")
        print("SCAN CHAINS FAIL")
        sys.exit(1)

    with open(args.out, "w") as out:
        for chain, (flops, parity) in enumerate(chains):
            out.write(f"chain {chain} {len(flops)} {parity}\n")
        for chain, position, parity, role, name in targets:
            out.write(f"target {chain} {position} {parity} {role} {name}\n")
    print(f"scan_chains: {len(targets)} capture flops, chain file {args.out}")
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
