#!/usr/bin/env python3
# ECO 2 cone equivalence

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ASAP7_LIB = '/opt/orfs/flow/platforms/asap7/lib/NLDM'

FLOP_PINS = ['mult_int_d%d=\\u_ring.pll_mult_int[%d]$_DFFE_PP_/D' % (k, k) for k in range(7)] + \
            ['mult_frac_d%d=\\u_ring.pll_mult_frac[%d]$_DFFE_PP_/D' % (k, k) for k in range(8)] + \
            ['status2_d=\\u_ring.word_data[2][14]$_DFF_P_/D',
             'version8_d=\\u_ring.word_data[0][8]$_DFF_P_/D']
RANGE_PINS = ['mult_write_ok=_076137_/A3', 'mult_out_of_range=spare_11_aoi22x1_0/A2']
REFERENCE_OUTPUTS = {
    'flops': ['mult_int_d[%d]' % k for k in range(7)] + ['mult_frac_d[%d]' % k for k in range(8)] +
             ['status2_d', 'version8_d'],
    'range': ['mult_write_ok', 'mult_out_of_range'],
}


def run(command, **kwargs):
    print('check_cones: running %s' % ' '.join(command[:3]))
    return subprocess.run(command, capture_output=True, text=True, **kwargs)


def extract(netlist, module, pins, work):
    out = os.path.join(work, module + '.v')
    command = [sys.executable, os.path.join(HERE, 'netlist_cone.py'), '--netlist', netlist,
               '--module', module, '--out', out]
    for vt in ('RVT', 'LVT', 'SLVT'):
        command += ['--liberty', '%s/*_%s_TT_*' % (ASAP7_LIB, vt)]
    for pin in pins:
        command += ['--pin', pin]
    result = run(command)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.exit('check_cones: cone extraction failed: %s' % result.stderr.strip())
    return out


def module_ports(path):
    text = open(path).read()
    inputs = re.findall(r'^\s*input\s+(\w+);', text, re.M)
    outputs = re.findall(r'^\s*output\s+(\w+);', text, re.M)
    return inputs, outputs


def write_miter(cone_path, cone_module, group, patched, overrides, work, tag):
    inputs, outputs = module_ports(cone_path)
    reference_inputs = re.findall(r'\b(n_\w+|busy_seen|lock_seen)\b',
                                  open(os.path.join(HERE, 'ring_reference.v')).read().split(');')[0])
    reference_inputs = list(dict.fromkeys(reference_inputs))
    missing = [name for name in inputs if name not in reference_inputs]
    if missing:
        sys.exit('check_cones: cone inputs unknown to the reference: %s' % ' '.join(missing))
    parameters = ['.PATCHED(%d)' % patched] + ['.%s(%s)' % item for item in overrides.items()]
    path = os.path.join(work, 'miter_%s.v' % tag)
    with open(path, 'w') as out:
        out.write('module miter (%s, trigger);\n' % ', '.join(reference_inputs))
        out.write('  input %s;\n  output trigger;\n' % ', '.join(reference_inputs))
        out.write('  wire [6:0] mult_int_d;\n  wire [7:0] mult_frac_d;\n')
        out.write('  wire status2_d, version8_d, mult_write_ok, mult_out_of_range;\n')
        out.write('  ring_reference #(%s) reference (%s,\n' % (', '.join(parameters),
                  ', '.join('.%s(%s)' % (n, n) for n in reference_inputs)))
        out.write('    .mult_int_d(mult_int_d), .mult_frac_d(mult_frac_d), .status2_d(status2_d),\n')
        out.write('    .version8_d(version8_d), .mult_write_ok(mult_write_ok), '
                  '.mult_out_of_range(mult_out_of_range));\n')
        out.write('  wire [%d:0] netlist_out;\n' % (len(outputs) - 1))
        out.write('  %s netlist (%s, %s);\n' % (cone_module, ', '.join('.%s(%s)' % (n, n) for n in inputs),
                  ', '.join('.%s(netlist_out[%d])' % (o, i) for i, o in enumerate(outputs))))
        expected = []
        for output in outputs:
            name = re.sub(r'_d(\d+)$', r'_d[\1]', output)
            if name not in REFERENCE_OUTPUTS[group]:
                sys.exit('check_cones: no reference for %s' % output)
            expected.append(name)
        out.write('  assign trigger = |(netlist_out ^ {%s});\n' % ', '.join(reversed(expected)))
        out.write('endmodule\n')
    return path


def prove(cone_path, miter_path, work, tag):
    script = ('read_verilog %s %s %s; hierarchy -top miter; proc; flatten; opt_clean; '
              'sat -prove trigger 0 -show-inputs -set-def-inputs' %
              (cone_path, os.path.join(HERE, 'ring_reference.v'), miter_path))
    result = run(['yosys', '-p', script], cwd=work)
    log = os.path.join(work, 'sat_%s.log' % tag)
    with open(log, 'w') as out:
        out.write(result.stdout + result.stderr)
    if 'SAT proof finished - no model found: SUCCESS!' in result.stdout:
        return True
    if 'SAT proof finished - model found: FAIL!' in result.stdout:
        return False
    sys.exit('check_cones: %s gave no proof result, see %s' % (tag, log))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help="Release 2.1's routed netlist")
    parser.add_argument('--eco', required=True, help="the ECO's routed netlist")
    parser.add_argument('--work', required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    released = extract(args.released, 'cone_released', FLOP_PINS, args.work)
    eco = extract(args.eco, 'cone_eco', FLOP_PINS, args.work)
    spares = extract(args.eco, 'cone_range', RANGE_PINS, args.work)

    # Prove each cone, and see each mutant fail
    # The released netlist against the original function checks the leaf mapping itself.
    cases = [
        ('released_original', released, 'cone_released', 'flops', 0, {}, True),
        ('released_patched', released, 'cone_released', 'flops', 1, {}, False),
        ('eco_patched', eco, 'cone_eco', 'flops', 1, {}, True),
        ('eco_original', eco, 'cone_eco', 'flops', 0, {}, False),
        ('eco_high_mutant', eco, 'cone_eco', 'flops', 1, {'MULT_HIGH': "15'h0B7F"}, False),
        ('eco_low_mutant', eco, 'cone_eco', 'flops', 1, {'MULT_LOW': "15'h0301"}, False),
        ('range_patched', spares, 'cone_range', 'range', 1, {}, True),
        ('range_high_mutant', spares, 'cone_range', 'range', 1, {'MULT_HIGH': "15'h0B81"}, False),
        ('range_low_mutant', spares, 'cone_range', 'range', 1, {'MULT_LOW': "15'h02FF"}, False),
    ]
    failures = 0
    for tag, cone, module, group, patched, overrides, expected in cases:
        miter = write_miter(cone, module, group, patched, overrides, args.work, tag)
        equal = prove(cone, miter, args.work, tag)
        verdict = 'equal' if equal else 'different'
        ok = equal == expected
        print('check_cones: %-20s %-9s %s' % (tag, verdict, 'as expected' if ok else 'UNEXPECTED'))
        failures += not ok
    if failures:
        sys.exit('check_cones: %d proofs gave an unexpected result' % failures)
    print('check_cones: every proof gave the expected result')


if __name__ == '__main__':
    main()
