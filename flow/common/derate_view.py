#!/usr/bin/env python3
# ============================================================================
# derate_view.py : timing view with derates in its input checks
# ============================================================================
"""Write a timing view whose setup and hold arcs carry the derates.

write_timing_model leaves the constraints' set_timing_derate out of a view.
The top applies its own cell derate to the view's delay arcs (clock to
output), but not to its setup and hold arcs, so a top timed with the bare
view reads every path into a tile too early. flow/common/derate_gaps.tcl
measures, for each input port and data edge, how much the derates take from
the worst setup and hold slack at one corner. This script adds those gaps to
the view's setup_rising and hold_rising constraint values (rise_constraint for
a rising data edge, fall_constraint for a falling one) and writes the result.

The view's checks are scalars, measured with the driver of the block's own
constraints, so they cannot follow a slow edge at an input. With
--max-transition, every data input (each port of the gaps file) gets that
limit, so that the reader's repair and electrical checks keep its edges
within it.

It fails on anything it does not understand: an input pin with a check arc
but no measured gap, a gap for a pin that the view lacks, a table that is not
a scalar, a pin that already has a transition limit, or a line of the gaps
file that does not parse.

Usage: derate_view.py --model VIEW --gaps GAPS --out DERATED_VIEW [--max-transition PS]
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"derate_view.py: {message}")


def read_gaps(path):
    """Port -> {(check, edge): gap in the view's time unit (ps)} ."""
    gaps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: expected a port and four gaps, got '{text}'")
            port, values = fields[0], fields[1:]
            row = {}
            for key, value in zip((("setup", "rise"), ("setup", "fall"),
                                   ("hold", "rise"), ("hold", "fall")), values):
                if value == "-":
                    row[key] = None
                    continue
                try:
                    row[key] = float(value)
                except ValueError:
                    fail(f"{path}:{number}: '{value}' is not a number")
                if row[key] < 0:
                    fail(f"{path}:{number}: negative gap {value}")
            if port in gaps:
                fail(f"{path}:{number}: {port} given twice")
            gaps[port] = row
    if not gaps:
        fail(f"{path} holds no ports")
    return gaps


PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\((\w+)\)\s*\{')
VALUES = re.compile(r'^(\s*values\(")([-0-9.eE+]+)("\);\s*)$')
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"1ps"\s*;')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*input\s*;')
MAX_TRANSITION = re.compile(r'^\s*max_transition\s*:')


def derate(model, gaps, max_transition=None):
    """Return the patched lines, the number of values changed and of limits added."""
    if not any(TIME_UNIT.match(line) for line in model):
        fail("the view's time unit is not 1ps")
    out = []
    pin = None
    check = None
    edge = None
    depth = 0
    pin_depth = None
    changed = 0
    limited = 0
    seen = set()
    for line in model:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pin_depth = depth
            check = None
        if pin is not None and MAX_TRANSITION.match(line):
            fail(f"pin {pin} has a max_transition already")
        match = DIRECTION.match(line)
        if match and max_transition is not None and pin in gaps:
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
            edge = match.group(1)
            if match.group(2) != "scalar":
                fail(f"pin {pin}: {check} table '{match.group(2)}' is not a scalar")
        match = VALUES.match(line)
        if match and check is not None and edge is not None:
            if pin not in gaps:
                fail(f"pin {pin} has a {check} arc but no measured gap")
            gap = gaps[pin][(check, edge)]
            if gap is None:
                fail(f"pin {pin} has a {check} {edge} arc but no path was measured")
            value = float(match.group(2)) + gap
            line = f"{match.group(1)}{value:.5f}{match.group(3)}"
            changed += 1
            seen.add(pin)
            edge = None
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
            check = None
        out.append(line)
    missing = sorted(port for port, row in gaps.items()
                     if port not in seen and any(v is not None for v in row.values()))
    if missing:
        fail(f"gaps for ports without check arcs in the view: {' '.join(missing[:5])}")
    if changed == 0:
        fail("no check arc was changed")
    if max_transition is not None and limited == 0:
        fail("no input took the transition limit")
    return out, changed, limited


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True)
    parser.add_argument("--gaps", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-transition", type=float, help="limit for every data input, in ps")
    args = parser.parse_args()
    if args.max_transition is not None and args.max_transition <= 0:
        fail(f"transition limit {args.max_transition} is not positive")

    gaps = read_gaps(args.gaps)
    with open(args.model) as handle:
        model = handle.read().splitlines(keepends=True)
    lines, changed, limited = derate(model, gaps, args.max_transition)
    limit_note = (f"\n   {limited} data inputs take a max_transition of {args.max_transition:.1f} ps."
                  if args.max_transition is not None else "")
    header = (f"/* Generated by flow/common/derate_view.py from the view of\n"
              f"   write_timing_model and the gaps of flow/common/derate_gaps.tcl:\n"
              f"   {changed} setup and hold values carry the derates.{limit_note} */\n")
    with open(args.out, "w") as handle:
        handle.write(header)
        handle.writelines(lines)
    largest = max((v for row in gaps.values() for v in row.values() if v is not None), default=0.0)
    print(f"derate_view.py: {changed} check values changed, largest gap {largest:.1f} ps, "
          f"{limited} transition limits added, wrote {args.out}")


if __name__ == "__main__":
    main()
