# ============================================================================
# t9_depth.py : gate depth of T9 after a generic mapping
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCES = ('rtl/phasor_gen.sv', 'rtl/phasor_table.sv')
T9_REGISTERS = ('phase_high', 'phase_high_plus', 'lower_group_generate', 'upper_group_generate',
                'upper_group_propagate')
T10_REGISTERS = ('cosine', 'sine')


def sources(revision, folder):
    if revision is None:
        return [os.path.join(REPOSITORY, name) for name in SOURCES]
    paths = []
    for name in SOURCES:
        path = os.path.join(folder, os.path.basename(name))
        text = subprocess.run(['git', '-C', REPOSITORY, 'show', '%s:%s' % (revision, name)],
                              check=True, capture_output=True, text=True).stdout
        with open(path, 'w') as handle:
            handle.write(text)
        paths.append(path)
    return paths


def netlist(paths, folder, options):
    output = os.path.join(folder, 'phasor_gen.json')
    script = ('plugin -i slang; read_slang %s; synth -top phasor_gen -flatten %s; opt_clean; '
              'write_json %s' % (' '.join(paths), options, output))
    subprocess.run(['yosys', '-q', '-p', script], check=True)
    with open(output) as handle:
        return json.load(handle)['modules']['phasor_gen']


def register_depths(module):
    # Gates from a port or register output to each register input, inverters
    # included
    names = {}
    for name, net in module['netnames'].items():
        for bit in net['bits']:
            names.setdefault(bit, name)
    driver = {}
    registers = []
    for cell in module['cells'].values():
        ports = cell['connections']
        if 'DFF' in cell['type'].upper():
            registers.append((ports['D'], ports['Q']))
            continue
        inputs = [bit for port, direction in cell['port_directions'].items()
                  if direction == 'input' for bit in ports[port]]
        for port, direction in cell['port_directions'].items():
            if direction == 'output':
                for bit in ports[port]:
                    driver[bit] = inputs

    levels = {}

    def level(bit):
        if isinstance(bit, str) or bit not in driver:
            return 0
        if bit not in levels:
            levels[bit] = 1 + max((level(source) for source in driver[bit]), default=0)
        return levels[bit]

    depths = {}
    for data, output in registers:
        for data_bit, output_bit in zip(data, output):
            name = names[output_bit]
            depths[name] = max(depths.get(name, 0), level(data_bit))
    return depths


def main():
    parser = argparse.ArgumentParser(description='Gate depth of T9 and T10 in a generic Yosys mapping.')
    parser.add_argument('--revision', help='git revision to read instead of the checkout')
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    with tempfile.TemporaryDirectory() as folder:
        paths = sources(arguments.revision, folder)
        for label, options in (('abc', ''), ('no abc', '-noabc')):
            depths = register_depths(netlist(paths, folder, options))
            print('%-7s T9 %2d  T10 %2d  %s' % (
                label, max(depths[name] for name in T9_REGISTERS),
                max(depths[name] for name in T10_REGISTERS),
                '  '.join('%s %d' % (name, depths[name]) for name in T9_REGISTERS)))


if __name__ == '__main__':
    main()
