#!/usr/bin/env python3
# Netlist cone extraction

import argparse
import glob
import gzip
import os
import re
import sys

# Read cell functions from Liberty
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
STATE_RE = re.compile(r'^\s*(ff|latch|statetable)\s*\(')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*(\w+)')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {'functions': {}, 'outputs': set(),
                                                             'inputs': set(), 'state': False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if STATE_RE.match(line):
                    cell['state'] = True
                    continue
                match = DIRECTION_RE.match(line)
                if match and pin:
                    (cell['outputs'] if match.group(1) == 'output' else cell['inputs']).add(pin)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin:
                    cell['functions'][pin] = match.group(1)
    return cells


def liberty_to_verilog(function, pins):
    text = function.replace('*', ' & ').replace('+', ' | ').replace('!', '~')
    # Juxtaposition also means AND in Liberty
    text = re.sub(r'([A-Za-z0-9_)])\s+(?=[A-Za-z_(~])', r'\1 & ', text)
    text = re.sub(r'&\s*&', '&', text)
    return re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', lambda m: pins[m.group(1)], text)


# Read the flat netlist
INST_RE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
CONN_RE = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def read_netlist(path):
    instances = {}
    inputs = set()
    text = open(path).read()
    for match in re.finditer(r'^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);', text, re.M):
        for name in match.group(2).split(','):
            name = name.strip()
            if match.group(1):
                high, low = [int(v) for v in match.group(1).strip('[] ').split(':')]
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add('%s[%d]' % (name, bit))
            else:
                inputs.add(name)
    for statement in text.split(';'):
        statement = statement.strip()
        match = INST_RE.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        connections = {}
        for pin, net in CONN_RE.findall(statement):
            net = net.strip()
            if net:
                connections[pin] = net
        instances[match.group(2).strip()] = (match.group(1), connections)
    return instances, inputs


def sanitize(name):
    return 'n_' + re.sub(r'[^A-Za-z0-9_]', '_', name.lstrip('\\'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True, help='glob of Liberty files')
    parser.add_argument('--pin', action='append', required=True,
                        help='OUTPUT=INSTANCE/PIN, the net on that input pin')
    parser.add_argument('--module', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--leaves', help='file to list the cone inputs in')
    args = parser.parse_args()

    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    if not paths:
        sys.exit('netlist_cone: no Liberty file matches %s' % args.liberty)
    cells = read_liberty(paths)
    print('netlist_cone: %d cells from %d Liberty files' % (len(cells), len(paths)))
    instances, ports = read_netlist(args.netlist)
    print('netlist_cone: %d instances in %s' % (len(instances), args.netlist))

    # Map every net to its driver
    drivers = {}
    for name, (master, connections) in instances.items():
        outputs = cells[master]['outputs'] if master in cells else None
        for pin, net in connections.items():
            if outputs is not None and pin in outputs:
                drivers[net] = (name, pin)
            elif outputs is None and pin in ('Y', 'Q', 'QN', 'rd_out', 'CLK_OUT'):
                drivers[net] = (name, pin)

    # Walk back from each target pin
    targets = []
    for item in args.pin:
        output, where = item.split('=', 1)
        inst, pin = where.rsplit('/', 1)
        if inst not in instances:
            sys.exit('netlist_cone: no instance %s' % inst)
        net = instances[inst][1].get(pin)
        if net is None:
            sys.exit('netlist_cone: %s/%s is unconnected' % (inst, pin))
        targets.append((output, net))

    leaves = {}
    gates = []
    seen = set()
    stack = [net for _, net in targets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            continue
        if net not in drivers:
            if net.lstrip('\\').strip() in ports:
                leaves[net] = 'port ' + net
                continue
            sys.exit('netlist_cone: net %s has no driver' % net)
        inst, pin = drivers[net]
        master, connections = instances[inst]
        cell = cells.get(master)
        if cell is None or cell['state'] or pin not in cell['functions']:
            leaves[net] = '%s/%s (%s)' % (inst, pin, master)
            continue
        function = cell['functions'][pin]
        used = set(re.findall(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', function))
        names = {}
        for input_pin in used:
            source = connections.get(input_pin)
            if source is None:
                sys.exit('netlist_cone: %s/%s is unconnected in the cone' % (inst, input_pin))
            names[input_pin] = sanitize(source) if source not in ("1'b0", "1'b1") else source
            stack.append(source)
        gates.append((net, liberty_to_verilog(function, names), inst, master))

    with open(args.out, 'w') as out:
        out.write('// Cone of %s, written by netlist_cone.py\n' % os.path.basename(args.netlist))
        ports_out = [sanitize(n) for n in sorted(leaves)] + [o for o, _ in targets]
        out.write('module %s (%s);\n' % (args.module, ', '.join(ports_out)))
        for net in sorted(leaves):
            out.write('  input %s; // %s\n' % (sanitize(net), leaves[net]))
        for output, net in targets:
            out.write('  output %s;\n  assign %s = %s;\n' % (output, output, sanitize(net)))
        for net, expression, inst, master in gates:
            out.write('  wire %s = %s; // %s %s\n' % (sanitize(net), expression, master, inst))
        out.write('endmodule\n')
    if args.leaves:
        with open(args.leaves, 'w') as out:
            for net in sorted(leaves):
                out.write('%s\t%s\n' % (sanitize(net), leaves[net]))
    print('netlist_cone: %d gates, %d inputs, %d outputs in %s' % (len(gates), len(leaves), len(targets), args.out))


if __name__ == '__main__':
    main()
