#!/usr/bin/env python3
# ============================================================================
# stage_slack.py : setup slack of each loop stage and their balance
# ============================================================================
# A stage's figure is the worst setup slack over the D pins of its loop
# registers (loop_registers.txt) in functional mode at the slow corner. The
# flat run gives every stage at once. Timed by level instead, the tile's
# boundary stages come from the top, where the tile's input pins stand for
# its registers, and each stage takes the worst figure of its levels.

import argparse
import sys
from pathlib import Path

from loop_table import TableError, read_table, stage_order
from sta_session import (ROOT, CheckError, Session, annotation_failures, corner_path, platform_libraries,
                         read_report, run_sessions)

BALANCE_LIMIT_PS = 200.0
CORNER = "slow"
MODE = "func"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], help="a report of timing.tcl, repeatable")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="may hold {corner}")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef", help="may hold {corner}")
    parser.add_argument("--tile-lib", help="the tile's Liberty view, for --levels; may hold {corner}")
    parser.add_argument("--levels", action="store_true", help="time the tile alone and the top with its view")
    parser.add_argument("--top-sdc", default=str(ROOT / "constraints" / "cfr_top.sdc"))
    parser.add_argument("--tile-sdc", default=str(ROOT / "constraints" / "cfr_tile.sdc"))
    parser.add_argument("--ideal-clocks", action="store_true", help="for databases before the clock tree")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "stage_slack"))
    return parser.parse_args()


def sessions(options):
    if not options.tile_netlist and not options.top_netlist:
        return []
    needed = ["tile_netlist", "tile_spef", "top_netlist", "top_spef"] + (["tile_lib"] if options.levels else [])
    missing = [f"--{name.replace('_', '-')}" for name in needed if not getattr(options, name)]
    if missing:
        raise CheckError(f"give {', '.join(missing)} as well")

    libraries = platform_libraries(CORNER)
    tile_netlist = corner_path(options.tile_netlist, CORNER)
    tile_spef = corner_path(options.tile_spef, CORNER)
    top_netlist = corner_path(options.top_netlist, CORNER)
    top_spef = corner_path(options.top_spef, CORNER)
    common = {"mode": MODE, "corner": CORNER, "out": Path(options.out), "clock_tree": not options.ideal_clocks}
    if not options.levels:
        return [Session(name="stages_flat", design="cfr_top", netlists=[tile_netlist, top_netlist],
                        spef=top_spef, block_spef=tile_spef, sdc=Path(options.top_sdc),
                        libraries=libraries, **common)]
    tile_lib = corner_path(options.tile_lib, CORNER)
    return [Session(name="stages_tile", design="cfr_tile", netlists=[tile_netlist], spef=tile_spef,
                    sdc=Path(options.tile_sdc), libraries=libraries, **common),
            Session(name="stages_top", design="cfr_top", netlists=[top_netlist], spef=top_spef,
                    sdc=Path(options.top_sdc), libraries=libraries + [tile_lib], **common)]


def main():
    options = arguments()
    failures = []
    reports = []
    wanted = []
    try:
        for stage, _, _ in read_table():
            if stage not in wanted:
                wanted.append(stage)
        planned = sessions(options)
        if not planned and not options.report:
            raise CheckError("nothing to read: give --report, or the netlists and parasitics")
        failures += run_sessions(planned, options.jobs, options.timeout)
        reports += [session.report for session in planned if session.report]
        for path in options.report:
            reports.append(read_report(path))
    except (CheckError, TableError) as error:
        failures.append(str(error))

    # ------------------------------------------------------------------------
    # Stage figures
    # ------------------------------------------------------------------------

    for report in reports:
        failures += annotation_failures(report)
        if (report["mode"], report["corner"]) != (MODE, CORNER):
            failures.append(f"{report['path']} is for {report['mode']} at {report['corner']}, "
                            f"wanted {MODE} at {CORNER}")
        if not report["stages"]:
            failures.append(f"{report['path']} names no stage")

    rows = [row for report in reports for row in report["stages"]]
    figures = {}
    print(f"{'stage':6} {'level':6} {'endpoints':>9} {'slack ps':>9}  worst endpoint, from")
    for row in sorted(rows, key=lambda row: (stage_order(row["stage"]), row["level"])):
        slack = row["slack_ps"]
        print(f"{row['stage']:6} {row['level']:6} {row['endpoints']:9d} "
              f"{'unconstrained' if slack is None else f'{slack:9.1f}':>9}  {row['worst']}, {row['start']}")
        if row["endpoints"] == 0:
            failures.append(f"stage {row['stage']} has no {row['level']} endpoint")
        if slack is None:
            failures.append(f"stage {row['stage']} has no constrained {row['level']} endpoint")
            continue
        figures[row["stage"]] = min(slack, figures.get(row["stage"], slack))

    missing = [stage for stage in wanted if stage not in figures]
    if missing:
        failures.append(f"no figure for stage {', '.join(missing)}")

    # ------------------------------------------------------------------------
    # Balance
    # ------------------------------------------------------------------------

    if figures:
        tightest = min(figures, key=figures.get)
        loosest = max(figures, key=figures.get)
        spread = figures[loosest] - figures[tightest]
        print()
        print(" ".join(f"{stage} {figures[stage]:.1f}" for stage in sorted(figures, key=stage_order)))
        print(f"tightest {tightest} {figures[tightest]:.1f} ps, loosest {loosest} {figures[loosest]:.1f} ps, "
              f"spread {spread:.1f} ps, limit below {BALANCE_LIMIT_PS:.0f} ps")
        if spread >= BALANCE_LIMIT_PS:
            failures.append(f"stages {tightest} and {loosest} differ by {spread:.1f} ps of setup slack, "
                            f"limit below {BALANCE_LIMIT_PS:.0f} ps")

    for failure in failures:
        print(f"STAGE SLACK FAIL: {failure}")
    if failures:
        return 1
    print("STAGE SLACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
