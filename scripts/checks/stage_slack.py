#!/usr/bin/env python3
# ============================================================================
# stage_slack.py : setup slack of each loop stage and their balance
# ============================================================================
# A stage's figure is the worst setup slack over the D pins of its loop
# registers (loop_registers.txt) at the slow corner, in functional mode
# unless other modes are asked for. The flat run gives every stage at once.
# Timed by level instead, the tile's boundary stages come from the top, where
# the tile's input pins stand for its registers, and each stage takes the
# worst figure of its levels.

import argparse
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

from loop_table import TableError, read_table, stage_of, stage_order
from sta_session import (ROOT, CheckError, Session, annotation_failures, corner_path, platform_libraries,
                         read_report, run_sessions)

BALANCE_LIMIT_PS = 200.0

# T0 ends in the tile input register, where the loop latency starts, and E1
# feeds it by wire alone. It is held at zero slack like the others but is
# left out of the spread.
ENTRY_STAGES = ("T0",)

# The loop runs in functional mode only. In shift mode scan_en holds every
# flop on its scan input, so the stages there are listed and held to zero
# slack but neither balanced nor counted for untimed pins.
JUDGED_MODE = "func"
CORNER = "slow"
MODES = ("func", "shift")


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
    parser.add_argument("--register-paths", action="store_true", help="leave out paths from input ports")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "stage_slack"))
    parser.add_argument("--mode", action="append", choices=MODES, help="func unless given, repeatable")
    parser.add_argument("--rst", help="write the figures to this reStructuredText report")
    parser.add_argument("--run", help="run that built the databases, named in the report")
    options = parser.parse_args()
    options.mode = list(dict.fromkeys(options.mode or ["func"]))
    return options


def sessions(options, mode):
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
    common = {"mode": mode, "corner": CORNER, "out": Path(options.out), "clock_tree": not options.ideal_clocks,
              "register_paths": options.register_paths}
    if not options.levels:
        return [Session(name=f"stages_flat_{mode}", design="cfr_top", netlists=[tile_netlist, top_netlist],
                        spef=top_spef, block_spef=tile_spef, sdc=Path(options.top_sdc),
                        libraries=libraries, **common)]
    tile_lib = corner_path(options.tile_lib, CORNER)
    return [Session(name=f"stages_tile_{mode}", design="cfr_tile", netlists=[tile_netlist], spef=tile_spef,
                    sdc=Path(options.tile_sdc), libraries=libraries, **common),
            Session(name=f"stages_top_{mode}", design="cfr_top", netlists=[top_netlist], spef=top_spef,
                    sdc=Path(options.top_sdc), libraries=libraries + [tile_lib], **common)]


# ----------------------------------------------------------------------------
# Stage figures and balance of one mode
# ----------------------------------------------------------------------------

def judge(mode, reports, wanted):
    failures = []
    rows = [row for report in reports for row in report["stages"]]
    rows.sort(key=lambda row: (stage_order(row["stage"]), row["level"]))
    figures = {}
    for row in rows:
        if row["endpoints"] == 0:
            failures.append(f"stage {row['stage']} has no {row['level']} endpoint in {mode} mode")
        if row["unconstrained"] and mode == JUDGED_MODE:
            failures.append(f"stage {row['stage']} has {row['unconstrained']} {row['level']} endpoints "
                            f"without a setup check in {mode} mode")
        if row["slack_ps"] is None:
            failures.append(f"stage {row['stage']} has no constrained {row['level']} endpoint in {mode} mode")
            continue
        figures[row["stage"]] = min(row["slack_ps"], figures.get(row["stage"], row["slack_ps"]))

    missing = [stage for stage in wanted if stage not in figures]
    if missing:
        failures.append(f"no figure for stage {', '.join(missing)} in {mode} mode")

    for stage in sorted(figures, key=stage_order):
        if figures[stage] < 0:
            failures.append(f"stage {stage} misses setup by {-figures[stage]:.1f} ps in {mode} mode")

    balance = None
    counted = {stage: figure for stage, figure in figures.items() if stage not in ENTRY_STAGES}
    if counted and mode == JUDGED_MODE:
        tightest = min(counted, key=counted.get)
        loosest = max(counted, key=counted.get)
        balance = (tightest, loosest, counted[loosest] - counted[tightest])
        if balance[2] >= BALANCE_LIMIT_PS:
            failures.append(f"stages {tightest} and {loosest} differ by {balance[2]:.1f} ps of setup slack "
                            f"in {mode} mode, limit below {BALANCE_LIMIT_PS:.0f} ps")
    return {"mode": mode, "rows": rows, "figures": figures, "balance": balance, "failures": failures}


def print_mode(result):
    print(f"{result['mode']} mode")
    print(f"{'stage':6} {'level':6} {'endpoints':>9} {'untimed':>7} {'constant':>8} {'slack ps':>9}  "
          "worst endpoint, from")
    for row in result["rows"]:
        slack = row["slack_ps"]
        print(f"{row['stage']:6} {row['level']:6} {row['endpoints']:9d} {row['unconstrained']:7d} "
              f"{row['constant']:8d} {'unconstrained' if slack is None else f'{slack:9.1f}':>9}  "
              f"{row['worst']}, {row['start']}")
    figures = result["figures"]
    if figures:
        print()
        print(" ".join(f"{stage} {figures[stage]:.1f}" for stage in sorted(figures, key=stage_order)))
    if result["balance"]:
        tightest, loosest, spread = result["balance"]
        print(f"tightest {tightest} {figures[tightest]:.1f} ps, loosest {loosest} {figures[loosest]:.1f} ps, "
              f"spread {spread:.1f} ps, limit below {BALANCE_LIMIT_PS:.0f} ps, "
              f"{' and '.join(ENTRY_STAGES)} not in the spread")
    print()


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              cwd=ROOT, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, cwd=ROOT, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"cannot read the commit: {error}")
    return head, bool(dirty)


def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return text + [rule]


def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


# Stage of the register that launched a path, if it is a loop register
def launch_stage(name, rows):
    found = re.match(r"g_tile\[\d+\]\.u_tile/(.*)$", name)
    level, local = ("tile", found.group(1)) if found else ("top", name)
    return stage_of(local, level, rows) or "-"


MODE_TITLES = {"func": "Functional mode", "shift": "Shift mode"}


def write_rst(path, options, results, failures, table_rows):
    head, dirty = commit()
    title = "Loop stage setup slack"
    run = f"run {options.run}" if options.run else "an unnamed run"
    if options.report:
        source = f"It read the reports {', '.join(f'``{shown(report)}``' for report in options.report)}."
    else:
        netlists = ", ".join(f"``{shown(netlist)}``" for netlist in (options.tile_netlist, options.top_netlist))
        spefs = ", ".join(f"``{shown(spef)}``" for spef in (options.tile_spef, options.top_spef))
        layout = "each level alone" if options.levels else "both levels flat"
        clocks = "ideal clocks" if options.ideal_clocks else "propagated clocks"
        source = (f"It timed {layout} in OpenSTA at the slow corner (SS), with {clocks}, from the netlists "
                  f"{netlists} and the parasitics {spefs}.")
    lines = ["..", "   " + "=" * 74, f"   {Path(path).name} : loop stage setup slack, generated", "   " + "=" * 74, "",
             "=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(f"Generated by ``scripts/checks/stage_slack.py`` at commit ``{head}``"
                       f"{' (with uncommitted changes)' if dirty else ''} from the databases of {run}. {source}")
    scope = ("Paths launched at input ports are left out, so every figure is register to register. "
             if options.register_paths else "")
    lines += paragraph("A stage's figure is the worst setup slack over the data pins of the loop registers "
                       f"that ``scripts/checks/loop_registers.txt`` names. Constant counts the pins that "
                       "hold a constant after propagation from tie cells and case analysis, and untimed "
                       f"those without a setup check for any other reason, which fails. {scope}The launch "
                       "stage is the "
                       "loop stage of the register that starts the worst path, or a dash for a register "
                       "outside the loop. Every stage must meet setup, and the spread between the tightest "
                       f"and the loosest stage must stay below {BALANCE_LIMIT_PS:.0f} ps. "
                       f"{' and '.join(ENTRY_STAGES)} ends in the tile input register, where the loop latency "
                       "starts, so it is listed but not counted in the spread. The loop runs in "
                       "functional mode only, so shift mode is listed and held to zero slack, and the "
                       "spread and the untimed pins are judged in functional mode.")
    for number, result in enumerate(results, 1):
        heading = f"{number} {MODE_TITLES[result['mode']]}"
        lines += [heading, "=" * len(heading), ""]
        if not result["rows"]:
            lines += paragraph("No stage was timed in this mode.")
        else:
            lines += paragraph(f"The stages in {result['mode']} mode are given in the following table, the "
                               "worse level first where a stage spans two.")
            body = []
            for row in sorted(result["rows"], key=lambda row: (stage_order(row["stage"]),
                                                               float("inf") if row["slack_ps"] is None
                                                               else row["slack_ps"])):
                slack = "unconstrained" if row["slack_ps"] is None else f"{row['slack_ps']:+.1f}"
                body.append([row["stage"], row["level"], str(row["endpoints"]), str(row["unconstrained"]),
                             str(row["constant"]), slack, f"``{row['worst']}``", f"``{row['start']}``",
                             launch_stage(row["start"], table_rows)])
            lines += table(["stage", "level", "endpoints", "untimed", "constant", "slack ps", "worst endpoint",
                            "launched by", "launch stage"], body)
            lines.append("")
        if result["balance"]:
            tightest, loosest, spread = result["balance"]
            figures = result["figures"]
            verdict = "within" if spread < BALANCE_LIMIT_PS else "over"
            lines += paragraph(f"The tightest stage is {tightest} at {figures[tightest]:+.1f} ps and the "
                               f"loosest {loosest} at {figures[loosest]:+.1f} ps, a spread of {spread:.1f} ps, "
                               f"{verdict} the bound of {BALANCE_LIMIT_PS:.0f} ps.")
        for failure in result["failures"]:
            lines += paragraph(f"Failed: {failure}.")
    if failures:
        lines += paragraph("Further failures:")
        lines += [f"* {failure}" for failure in failures] + [""]
    verdict = "STAGE SLACK PASS" if not failures and not any(result["failures"] for result in results) \
        else "STAGE SLACK FAIL"
    lines += [f"Verdict: {verdict}.", ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    options = arguments()
    failures = []
    reports = []
    wanted = []
    table_rows = []
    try:
        table_rows = read_table()
        for stage, _, _ in table_rows:
            if stage not in wanted:
                wanted.append(stage)
        planned = [session for mode in options.mode for session in sessions(options, mode)]
        if not planned and not options.report:
            raise CheckError("nothing to read: give --report, or the netlists and parasitics")
        failures += run_sessions(planned, options.jobs, options.timeout)
        reports += [session.report for session in planned if session.report]
        for path in options.report:
            reports.append(read_report(path))
    except (CheckError, TableError) as error:
        failures.append(str(error))

    for report in reports:
        failures += annotation_failures(report)
        if report["mode"] not in options.mode or report["corner"] != CORNER:
            failures.append(f"{report['path']} is for {report['mode']} at {report['corner']}, "
                            f"wanted {' or '.join(options.mode)} at {CORNER}")
        if not report["stages"]:
            failures.append(f"{report['path']} names no stage")

    results = []
    for mode in options.mode:
        chosen = [report for report in reports if report["mode"] == mode and report["corner"] == CORNER]
        if not chosen:
            failures.append(f"no report in {mode} mode")
            results.append({"mode": mode, "rows": [], "figures": {}, "balance": None, "failures": []})
            continue
        results.append(judge(mode, chosen, wanted))
        print_mode(results[-1])

    if options.rst:
        try:
            write_rst(options.rst, options, results, failures, table_rows)
            print(f"report {options.rst}")
        except (CheckError, OSError) as error:
            failures.append(f"cannot write {options.rst}: {error}")

    failures += [failure for result in results for failure in result["failures"]]
    for failure in failures:
        print(f"STAGE SLACK FAIL: {failure}")
    if failures:
        return 1
    print("STAGE SLACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
