#!/usr/bin/env python3
# ============================================================================
# view_checks.py : timing view whose input checks follow the input edge
# ============================================================================
"""Write a timing view whose setup and hold arcs are tables of the input edge.

write_timing_model gives each input's setup_rising and hold_rising arc a
scalar, measured with the driving cell of the block's own constraints and
without their derates. flow/cfr_tile/view_checks.tcl measures those checks
with the derates, for each input, data edge and input transition of a list.
This script puts the measured values in place of each scalar, as a table
indexed by constrained_pin_transition (rise_constraint for a rising data
edge, fall_constraint for a falling one), under a template that it adds to
the library. The view's delay arcs (clock to output) are left as they are.

With --max-transition, every measured data input gets that limit, so that
the reader's repair and electrical checks keep its edges within the tables.
The limit must equal the last transition of the tables.

It fails on anything it does not understand: an input pin with a check arc
but no measured values, values for a pin that the view lacks, a check table
that is not a scalar, a pin that already has a transition limit, a
template of the same name, or a line of the checks file that does not parse.

Usage: view_checks.py --model VIEW --checks CHECKS --out VIEW_WITH_TABLES [--max-transition PS]
"""

import argparse
import re
import sys

TEMPLATE = "view_input_transition"


def fail(message):
    sys.exit(f"view_checks.py: {message}")


def read_checks(path):
    """Return the transitions and port -> {(check, edge): [values] or None}."""
    transitions = None
    checks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "transitions":
                if transitions is not None:
                    fail(f"{path}:{number}: transitions given twice")
                try:
                    transitions = [float(value) for value in fields[1:]]
                except ValueError:
                    fail(f"{path}:{number}: transitions '{text}' do not parse")
                if len(transitions) < 2 or any(b <= a for a, b in zip(transitions, transitions[1:])):
                    fail(f"{path}:{number}: transitions must rise, two at least: '{text}'")
                if transitions[0] < 0:
                    fail(f"{path}:{number}: negative transition")
                continue
            if transitions is None:
                fail(f"{path}:{number}: a check comes before the transitions line")
            if len(fields) < 4:
                fail(f"{path}:{number}: expected port, check, edge and values, got '{text}'")
            port, check, edge, values = fields[0], fields[1], fields[2], fields[3:]
            if check not in ("setup", "hold") or edge not in ("rise", "fall"):
                fail(f"{path}:{number}: unknown check '{check} {edge}'")
            if values == ["-"]:
                parsed = None
            else:
                if len(values) != len(transitions):
                    fail(f"{path}:{number}: {len(values)} values for {len(transitions)} transitions")
                try:
                    parsed = [float(value) for value in values]
                except ValueError:
                    fail(f"{path}:{number}: values '{' '.join(values)}' do not parse")
            row = checks.setdefault(port, {})
            if (check, edge) in row:
                fail(f"{path}:{number}: {port} {check} {edge} given twice")
            row[(check, edge)] = parsed
    if transitions is None:
        fail(f"{path} has no transitions line")
    if not checks:
        fail(f"{path} holds no ports")
    for port, row in checks.items():
        missing = [f"{c} {e}" for c in ("setup", "hold") for e in ("rise", "fall") if (c, e) not in row]
        if missing:
            fail(f"{path}: {port} lacks {', '.join(missing)}")
    return transitions, checks


def numbers(values):
    return ", ".join(f"{value:.3f}" for value in values)


PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"1ps"\s*;')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*input\s*;')
MAX_TRANSITION = re.compile(r'^\s*max_transition\s*:')
FIRST_GROUP = re.compile(r'^(\s*)(lu_table_template|type|cell)\s*\(')


def tabulate(model, transitions, checks, max_transition=None):
    """Return the new lines, the number of tables written and of limits added."""
    if not any(TIME_UNIT.match(line) for line in model):
        fail("the view's time unit is not 1ps")
    if any(f"lu_table_template({TEMPLATE})" in line for line in model):
        fail(f"the view has a template {TEMPLATE} already")
    out = []
    pin = None
    check = None
    edge = None
    depth = 0
    pin_depth = None
    tables = 0
    limited = 0
    template_added = False
    seen = set()
    for line in model:
        if not template_added:
            match = FIRST_GROUP.match(line)
            if match:
                indent = match.group(1)
                out.append(f"{indent}lu_table_template({TEMPLATE}) {{\n")
                out.append(f"{indent}  variable_1 : constrained_pin_transition;\n")
                out.append(f'{indent}  index_1("{numbers(transitions)}");\n')
                out.append(f"{indent}}}\n")
                template_added = True
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pin_depth = depth
            check = None
        if pin is not None and MAX_TRANSITION.match(line):
            fail(f"pin {pin} has a max_transition already")
        match = DIRECTION.match(line)
        if match and max_transition is not None and pin in checks:
            out.append(line)
            line = f"{match.group(1)}max_transition : {max_transition:.1f};\n"
            limited += 1
        match = TIMING_TYPE.match(line)
        if match and pin is not None:
            kind = match.group(1)
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
            elif kind.startswith(("setup", "hold", "recovery", "removal")):
                fail(f"pin {pin}: check arc {kind} is not handled")
            else:
                check = None
        match = CONSTRAINT.match(line)
        if match and check is not None:
            edge = match.group(2)
            if match.group(3) != "scalar":
                fail(f"pin {pin}: {check} table '{match.group(3)}' is not a scalar")
            line = f"{match.group(1)}{edge}_constraint({TEMPLATE}) {{\n"
        match = VALUES.match(line)
        if match and check is not None and edge is not None:
            if pin not in checks:
                fail(f"pin {pin} has a {check} arc but no measured checks")
            values = checks[pin][(check, edge)]
            if values is None:
                fail(f"pin {pin} has a {check} {edge} arc but no path was measured")
            indent = match.group(1)
            out.append(f'{indent}index_1("{numbers(transitions)}");\n')
            line = f'{indent}values("{numbers(values)}");\n'
            tables += 1
            seen.add(pin)
            edge = None
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
            check = None
        out.append(line)
    if not template_added:
        fail("the view has no template, type or cell group to put the template before")
    missing = sorted(port for port, row in checks.items()
                     if port not in seen and any(v is not None for v in row.values()))
    if missing:
        fail(f"checks for ports without check arcs in the view: {' '.join(missing[:5])}")
    if tables == 0:
        fail("no check arc was changed")
    if max_transition is not None and limited == 0:
        fail("no input took the transition limit")
    return out, tables, limited


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-transition", type=float, help="limit for every data input, in ps")
    args = parser.parse_args()

    transitions, checks = read_checks(args.checks)
    if args.max_transition is not None:
        if args.max_transition <= 0:
            fail(f"transition limit {args.max_transition} is not positive")
        if abs(args.max_transition - transitions[-1]) > 1e-6:
            fail(f"transition limit {args.max_transition} is not the tables' last transition {transitions[-1]}")
    with open(args.model) as handle:
        model = handle.read().splitlines(keepends=True)
    lines, tables, limited = tabulate(model, transitions, checks, args.max_transition)
    limit_note = (f"\n   {limited} data inputs take a max_transition of {args.max_transition:.1f} ps."
                  if args.max_transition is not None else "")
    header = (f"/* Generated by flow/common/view_checks.py from the view of\n"
              f"   write_timing_model and the checks of flow/cfr_tile/view_checks.tcl:\n"
              f"   {tables} setup and hold arcs are tables of the input transition.{limit_note} */\n")
    with open(args.out, "w") as handle:
        handle.write(header)
        handle.writelines(lines)
    print(f"view_checks.py: {tables} check tables over {len(transitions)} transitions, "
          f"{limited} transition limits added, wrote {args.out}")


if __name__ == "__main__":
    main()
