#!/usr/bin/env python3
# ============================================================================
# noise_table.py : generates the gear jitter tables under noise
# ============================================================================

import argparse
import json
import math
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import test_model as loop

LEVELS = (34, 48, 68)
ES_N0 = (8, 10, 12, 15, 20, 25)
SEEDS = (1, 2, 3, 4, 5)
GEARS = tuple(range(8))


def number_list(text, kind=int):
    return tuple(kind(field) for field in text.split(','))


# ----------------------------------------------------------------------------
# Result file
# ----------------------------------------------------------------------------

class Results:
    # One JSON object per line, so a long sweep can be stopped and resumed
    def __init__(self, path):
        self.path = path
        self.entries = {}
        if path and os.path.exists(path):
            with open(path) as handle:
                for text in handle:
                    entry = json.loads(text)
                    self.entries[self.key(entry)] = entry

    @staticmethod
    def key(entry):
        return tuple(entry[name] for name in ('kind', 'case', 'amplitude', 'gear', 'es_n0', 'seed'))

    def get(self, **fields):
        return self.entries.get(self.key(fields))

    def add(self, entry):
        self.entries[self.key(entry)] = entry
        if self.path:
            with open(self.path, 'a') as handle:
                handle.write(json.dumps(entry) + '\n')


def report(entry, elapsed):
    fields = ' '.join('%s=%s' % (name, entry[name]) for name in sorted(entry))
    print('%.1f s  %s' % (elapsed, fields), file=sys.stderr, flush=True)


# ----------------------------------------------------------------------------
# Gear-held runs
# ----------------------------------------------------------------------------

def held_run(results, amplitude, gear, es_n0, seed):
    fields = dict(kind='held', case='held', amplitude=amplitude, gear=gear, es_n0=es_n0, seed=seed)
    entry = results.get(**fields)
    if entry:
        return entry
    started = time.time()
    settle, window = loop.held_cycles(amplitude, gear)
    errors, trips = loop.gear_held_errors(amplitude, gear, es_n0, seed, settle, window)
    rms, peak, mean = loop.jitter(errors)
    half = len(errors) // 2
    entry = dict(fields, settle=settle, window=window, rms=rms, peak=peak, mean=mean,
                 first_half_rms=loop.jitter(errors[:half])[0],
                 second_half_rms=loop.jitter(errors[half:])[0], trips=len(trips))
    results.add(entry)
    report(entry, time.time() - started)
    return entry


def pooled(entries):
    # rms over every window of equal length, the largest peak, the mean of means
    rms = math.sqrt(sum(entry['rms'] ** 2 for entry in entries) / len(entries))
    return {'rms': rms, 'peak': max(entry['peak'] for entry in entries),
            'mean': sum(entry['mean'] for entry in entries) / len(entries),
            'low': min(entry['rms'] for entry in entries),
            'high': max(entry['rms'] for entry in entries),
            'trips': sum(entry['trips'] for entry in entries)}


def held_sweep(results, levels, es_n0_values, seeds, gears):
    table = {}
    for amplitude in levels:
        for es_n0 in es_n0_values:
            for gear in gears:
                entries = [held_run(results, amplitude, gear, es_n0, seed) for seed in seeds]
                table[amplitude, es_n0, gear] = pooled(entries)
    return table


# ----------------------------------------------------------------------------
# Step, restore and pull-in cases
# ----------------------------------------------------------------------------

def case_run(results, case, amplitude, gear, es_n0, seed):
    fields = dict(kind='case', case=case, amplitude=amplitude, gear=gear, es_n0=es_n0, seed=seed)
    entry = results.get(**fields)
    if entry:
        return entry
    started = time.time()
    loaded = None
    if case == 'step':
        measured, expected = loop.step_with_gear_held(amplitude, gear, es_n0, seed)
    elif case == 'restore':
        measured, expected = loop.gear_7_restore(amplitude, es_n0, seed)
    else:
        measured, expected, loaded = loop.pullin_at_34(es_n0, seed)
    entry = dict(fields, measured=measured, expected=expected, loaded=loaded)
    results.add(entry)
    report(entry, time.time() - started)
    return entry


def case_list():
    cases = [('step', amplitude, gear) for amplitude in sorted(loop.LOOP_GAIN) for gear in GEARS]
    cases += [('restore', amplitude, 7) for amplitude in sorted(loop.LOOP_GAIN)]
    return cases + [('pullin', 34, 7)]


def case_sweep(results, es_n0, seeds):
    table = {}
    for case, amplitude, gear in case_list():
        table[case, amplitude, gear] = [case_run(results, case, amplitude, gear, es_n0, seed)
                                        for seed in seeds]
    return table


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def figure(value):
    return '{:,}'.format(int(round(value)))


def print_held(table, levels, es_n0_values, gears):
    for amplitude in levels:
        print('\nrms of F less the carrier (peak), LSBs, %d per component\n' % amplitude)
        header = ['gear'] + ['%g dB' % es_n0 for es_n0 in es_n0_values]
        rows = []
        for gear in gears:
            rows.append([gear] + ['%s (%s)' % (figure(table[amplitude, es_n0, gear]['rms']),
                                               figure(table[amplitude, es_n0, gear]['peak']))
                                  for es_n0 in es_n0_values])
        print(rst_table(header, rows))
        print('\nmean, lowest and highest seed rms, freezes\n')
        rows = []
        for gear in gears:
            rows.append([gear] + ['%s %s..%s %d' % (figure(cell['mean']), figure(cell['low']),
                                                    figure(cell['high']), cell['trips'])
                                  for cell in (table[amplitude, es_n0, gear] for es_n0 in es_n0_values)])
        print(rst_table(header, rows))


def print_design(table, levels, es_n0, gears):
    print('\nrms of F less the carrier (peak), LSBs, at %g dB\n' % es_n0)
    header = ['gear'] + [str(amplitude) for amplitude in levels]
    rows = [[gear] + ['%s (%s)' % (figure(table[amplitude, es_n0, gear]['rms']),
                                   figure(table[amplitude, es_n0, gear]['peak']))
                      for amplitude in levels] for gear in gears]
    print(rst_table(header, rows))


def print_cases(table, es_n0):
    print('\nresidual of the section 3.6 cases at %g dB, LSBs\n' % es_n0)
    header = ['case', 'level', 'gear', 'linear', 'mean', 'lowest', 'highest', 'DFT load']
    rows = []
    for (case, amplitude, gear), entries in table.items():
        measured = [entry['measured'] for entry in entries]
        loads = sorted(set(entry['loaded'] for entry in entries if entry['loaded'] is not None))
        rows.append([case, amplitude, gear, '%.1f' % entries[0]['expected'],
                     '%.1f' % (sum(measured) / len(measured)), '%.1f' % min(measured),
                     '%.1f' % max(measured), ','.join(str(load) for load in loads) or '-'])
    print(rst_table(header, rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--results', help='JSON lines file of the runs, read and extended')
    parser.add_argument('--seeds', type=number_list, default=SEEDS)
    commands = parser.add_subparsers(dest='command', required=True)
    held = commands.add_parser('held', help='gears held with F on the carrier')
    held.add_argument('--levels', type=number_list, default=LEVELS)
    held.add_argument('--es-n0', type=lambda text: number_list(text, float), default=ES_N0)
    held.add_argument('--gears', type=number_list, default=GEARS)
    held.add_argument('--design', type=float, help='Es/N0 of a table by level')
    cases = commands.add_parser('cases', help='step, restore and pull-in cases with noise')
    cases.add_argument('--es-n0', type=float, required=True)
    options = parser.parse_args()

    results = Results(options.results)
    if options.command == 'held':
        es_n0_values = tuple(int(value) if value == int(value) else value for value in options.es_n0)
        table = held_sweep(results, options.levels, es_n0_values, options.seeds, options.gears)
        print_held(table, options.levels, es_n0_values, options.gears)
        if options.design is not None:
            design = int(options.design) if options.design == int(options.design) else options.design
            print_design(table, sorted(options.levels), design, options.gears)
    else:
        es_n0 = int(options.es_n0) if options.es_n0 == int(options.es_n0) else options.es_n0
        print_cases(case_sweep(results, es_n0, options.seeds), es_n0)


if __name__ == '__main__':
    main()
