#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : timing of the top with its tiles flattened
# ============================================================================
# The tile is linked from its own netlist, so its instances are timed
# through, and each gets the tile's SPEF. Setup and hold must be met in both
# modes at the slow and fast corners. The typical corner is only printed,
# and so is the tile timed alone, which the flat figures are compared with.
# In shift mode OpenSTA passes no clock through a gate whose test enable is
# held at 1, so the registers behind the top's clock gates go untimed there.

import argparse
import sys
from pathlib import Path

from sta_session import (ALL_CORNERS, JUDGED_CORNERS, MODES, ROOT, CheckError, Session, annotation_failures,
                         corner_path, platform_libraries, run_sessions)

TILES = 16


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="may hold {corner}")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="may hold {corner}")
    parser.add_argument("--top-sdc", default=str(ROOT / "constraints" / "cfr_top.sdc"))
    parser.add_argument("--tile-sdc", default=str(ROOT / "constraints" / "cfr_tile.sdc"))
    parser.add_argument("--ideal-clocks", action="store_true", help="for databases before the clock tree")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(ALL_CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "flat_timing"))
    return parser.parse_args()


def sessions(options):
    out = Path(options.out)
    found = []
    for corner in options.corners.split(","):
        libraries = platform_libraries(corner)
        top_netlist = corner_path(options.top_netlist, corner)
        tile_netlist = corner_path(options.tile_netlist, corner)
        top_spef = corner_path(options.top_spef, corner)
        tile_spef = corner_path(options.tile_spef, corner)
        for mode in options.modes.split(","):
            found.append(Session(
                name=f"flat_{mode}_{corner}", design="cfr_top", netlists=[tile_netlist, top_netlist],
                spef=top_spef, block_spef=tile_spef, sdc=Path(options.top_sdc),
                mode=mode, corner=corner, libraries=libraries, out=out,
                clock_tree=not options.ideal_clocks))
            found.append(Session(
                name=f"tile_{mode}_{corner}", design="cfr_tile", netlists=[tile_netlist],
                spef=tile_spef, sdc=Path(options.tile_sdc),
                mode=mode, corner=corner, libraries=libraries, out=out,
                clock_tree=not options.ideal_clocks))
    return found


def text(value):
    return "n/a" if value is None else f"{value:.1f}"


def difference(first, second):
    return None if first is None or second is None else first - second


def main():
    options = arguments()
    for mode in options.modes.split(","):
        if mode not in MODES:
            print(f"FLAT TIMING FAIL: unknown mode {mode}")
            return 1
    for corner in options.corners.split(","):
        if corner not in ALL_CORNERS:
            print(f"FLAT TIMING FAIL: unknown corner {corner}")
            return 1

    try:
        planned = sessions(options)
    except CheckError as error:
        print(f"FLAT TIMING FAIL: {error}")
        return 1
    print(f"{len(planned)} sessions, {options.jobs} at a time, reports in {options.out}")
    failures = run_sessions(planned, options.jobs, options.timeout)
    results = {session.name: session.report for session in planned if session.report}
    for report in results.values():
        failures += annotation_failures(report)

    # ------------------------------------------------------------------------
    # Slack, flat against the tile alone
    # ------------------------------------------------------------------------

    print()
    print(f"{'mode':6} {'corner':8} {'setup':>8} {'hold':>8} {'tile setup':>11} {'tile hold':>10} "
          f"{'alone setup':>12} {'alone hold':>11} {'d setup':>8} {'d hold':>8}")
    for session in planned:
        if not session.name.startswith("flat_"):
            continue
        flat = results.get(session.name)
        alone = results.get(session.name.replace("flat_", "tile_"))
        if flat is None:
            continue
        if flat["block_instances"] != TILES:
            failures.append(f"{session.name} links {flat['block_instances']:.0f} tile instances from the "
                            f"netlist, wanted {TILES}")
        inside_setup = flat["register_setup_tile_ps"]
        inside_hold = flat["register_hold_tile_ps"]
        alone_setup = alone["register_setup_tile_ps"] if alone else None
        alone_hold = alone["register_hold_tile_ps"] if alone else None
        print(f"{session.mode:6} {session.corner:8} {text(flat['setup_ps']):>8} {text(flat['hold_ps']):>8} "
              f"{text(inside_setup):>11} {text(inside_hold):>10} {text(alone_setup):>12} {text(alone_hold):>11} "
              f"{text(difference(inside_setup, alone_setup)):>8} {text(difference(inside_hold, alone_hold)):>8}")
        if session.corner not in JUDGED_CORNERS:
            continue
        if flat["setup_ps"] < 0:
            failures.append(f"{session.name}: worst setup slack {flat['setup_ps']:.2f} ps")
        if flat["hold_ps"] < 0:
            failures.append(f"{session.name}: worst hold slack {flat['hold_ps']:.2f} ps")
    print("Slack in ps. Tile columns are the registers inside the tiles; d is flat minus alone.")

    # ------------------------------------------------------------------------
    # Clock at the port registers of the tile boundary
    # ------------------------------------------------------------------------

    print()
    print(f"{'session':20} {'level':5} {'registers':>9} {'min':>9} {'mean':>9} {'max':>9} {'skew':>8}")
    for session in planned:
        report = results.get(session.name)
        if report is None:
            continue
        for level, figures in report["port_registers"].items():
            print(f"{session.name:20} {level:5} {figures['count']:9d} {text(figures['min_ps']):>9} "
                  f"{text(figures['mean_ps']):>9} {text(figures['max_ps']):>9} "
                  f"{text(report.get('port_skew_ps')):>8}")
        if session.name.startswith("flat_") and not options.ideal_clocks:
            levels = report["port_registers"]
            if any(levels.get(level, {}).get("count", 0) == 0 or levels[level]["mean_ps"] is None
                   for level in ("top", "tile")):
                failures.append(f"{session.name}: no clock arrival at the port registers of one level")
            if report.get("port_skew_ps") is None:
                failures.append(f"{session.name}: no skew at the port registers")
    print("Insertion delay of the rising clock edge in ps, midway between early and late; "
          "skew over both levels.")

    print()
    for failure in failures:
        print(f"FLAT TIMING FAIL: {failure}")
    if failures:
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
