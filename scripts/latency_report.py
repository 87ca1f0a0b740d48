#!/usr/bin/env python3
# ============================================================================
# latency_report.py : loop and data path latency table by lane
# ============================================================================

import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WORKLOAD_LOG = Path("bench") / "run.test=workload.log"
LANES = 16
BOUND = 22

PROBE = re.compile(r"^LATENCY PROBE (\d+) line (\d+) traffic (continuous|gapped) invalid (none|[\d,-]+)$")
LANE = re.compile(r"^LATENCY LANE (\d+) (\d+) data (\d+) loop (\d+)$")
MISS = re.compile(r"^LATENCY MISS lane (\d+): (.+)$")
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+(?:\.\d+)?)\s*$")
SIMULATOR = re.compile(r"S i m u l a t i o n\s+R e p o r t:\s+(\S+)\s+(\S+)")


class ReportError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Write the latency report from a workload run of the top bench.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--log", help="log of the workload run")
    source.add_argument("--signoff", help="output folder of signoff run on signoff/cfr_top.toml")
    parser.add_argument("--out", default=str(ROOT / "build" / "reports" / "latency.rst"))
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Bench log
# ----------------------------------------------------------------------------

def read_log(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    lines = path.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise ReportError(f"{path}: the run did not pass, so its latencies do not count")

    probes = {}
    misses = []
    figures = {}
    simulator = None
    for number, line in enumerate(lines, 1):
        found = SIMULATOR.search(line)
        if found:
            simulator = f"{found.group(1)} {found.group(2)}"
        if line.startswith("FIGURE"):
            found = FIGURE.match(line)
            if found is None:
                raise ReportError(f"{path}:{number}: cannot read '{line}'")
            figures[found.group(1)] = float(found.group(2))
            continue
        if not line.startswith("LATENCY"):
            continue
        probe = PROBE.match(line)
        lane = LANE.match(line)
        miss = MISS.match(line)
        if probe:
            index = int(probe.group(1))
            if index != len(probes):
                raise ReportError(f"{path}:{number}: probe {index} out of order")
            probes[index] = {"line": int(probe.group(2)), "traffic": probe.group(3),
                             "invalid": probe.group(4), "data": {}, "loop": {}}
        elif lane:
            index, lane_index = int(lane.group(1)), int(lane.group(2))
            if index not in probes or lane_index >= LANES or lane_index in probes[index]["loop"]:
                raise ReportError(f"{path}:{number}: lane line without its probe or repeated: '{line}'")
            probes[index]["data"][lane_index] = int(lane.group(3))
            probes[index]["loop"][lane_index] = int(lane.group(4))
        elif miss:
            misses.append((int(miss.group(1)), miss.group(2)))
        else:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")

    if not probes:
        raise ReportError(f"{path}: no latency probe")
    for index, probe in probes.items():
        if len(probe["loop"]) != LANES:
            raise ReportError(f"{path}: probe {index} gives {len(probe['loop'])} of {LANES} lanes")
    kinds = {probe["traffic"] for probe in probes.values()}
    if kinds != {"continuous", "gapped"}:
        raise ReportError(f"{path}: the probes cover only {', '.join(sorted(kinds))} traffic")
    return probes, misses, figures, simulator


# ----------------------------------------------------------------------------
# Figures of the run
# ----------------------------------------------------------------------------

def lane_summary(probes):
    summary = []
    for lane in range(LANES):
        row = {"data": sorted({probe["data"][lane] for probe in probes.values()})}
        for kind in ("continuous", "gapped"):
            values = [probe["loop"][lane] for probe in probes.values() if probe["traffic"] == kind]
            row[kind] = (min(values), max(values))
        every = [probe["loop"][lane] for probe in probes.values()]
        row["met"] = max(every) <= BOUND and min(every) == max(every)
        row["spread"] = max(every) - min(every)
        row["worst"] = max(every)
        summary.append(row)
    return summary


def check_figures(path, figures, summary):
    measured = {
        "loop_latency_worst_cycles": max(row["worst"] for row in summary),
        "loop_latency_spread_cycles": max(row["spread"] for row in summary),
    }
    data = {value for row in summary for value in row["data"]}
    if len(data) == 1:
        measured["data_path_latency_cycles"] = data.pop()
    for name, value in measured.items():
        if name not in figures:
            raise ReportError(f"{path}: no FIGURE {name}")
        if figures[name] != value:
            raise ReportError(f"{path}: FIGURE {name} is {figures[name]:g}, the lane lines give {value}")


def span(values):
    low, high = values
    return f"{low}" if low == high else f"{low} to {high}"


def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests/cases"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with local changes to the RTL, bench or vectors" if changed else "")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def write_report(out, path, probes, misses, summary, simulator):
    lane_rows = []
    for lane, row in enumerate(summary):
        lane_rows.append([lane, span(row["continuous"]), span(row["gapped"]),
                          ", ".join(str(value) for value in row["data"]), "met" if row["met"] else "missed"])
    probe_rows = []
    for index, probe in sorted(probes.items()):
        others = [probe["loop"][lane] for lane in range(1, LANES)]
        probe_rows.append([index, probe["line"], probe["traffic"], probe["invalid"], probe["loop"][0],
                           span((min(others), max(others)))])

    text = [
        "..",
        "   " + "=" * 74,
        "   latency.rst : loop and data path latency of every lane",
        "   " + "=" * 74,
        "",
        "==========================",
        "Ixworth-CFR latency report",
        "==========================",
        "",
        *textwrap.wrap(f"Generated by scripts/latency_report.py from {path}, the workload run of "
                       f"tb/cfr_top_tb.sv on {simulator or 'a simulator the log does not name'}, "
                       f"at {revision()}.", 76),
        "",
        "1 Latency by lane",
        "=================",
        "",
        "The loop latency of a lane counts the cycles from the edge at which a",
        "sample enters the tile's input register T0 to the first edge at which",
        "that tile's phasor register holds a correction from it. The data path",
        "latency counts from E0 to PR. The bound is 22 cycles, constant. The",
        "following table gives each lane's range over the probes of each kind.",
        "",
        *table(["lane", "continuous", "gapped", "data path", "bound"], lane_rows),
        "",
        "2 Probes",
        "========",
        "",
        "Each probe changes one valid sample, on the line given. The invalid",
        "lines are counted from that line. The following table lists the probes.",
        "",
        *table(["probe", "line", "traffic", "invalid lines", "lane 0", "lanes 1 to 15"], probe_rows),
        "",
        "3 Misses",
        "========",
        "",
    ]
    if misses:
        text += ["The bench reported the following misses.", ""]
        text += [f"* Lane {lane}: {reason}" for lane, reason in misses]
    else:
        text.append("The bench reported no miss.")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text) + "\n")


def main():
    options = arguments()
    path = Path(options.log) if options.log else Path(options.signoff) / WORKLOAD_LOG
    try:
        probes, misses, figures, simulator = read_log(path)
        summary = lane_summary(probes)
        check_figures(path, figures, summary)
        reported = {lane for lane, _ in misses}
        missed = {lane for lane, row in enumerate(summary) if not row["met"]}
        if reported != missed:
            raise ReportError(f"{path}: misses reported for lanes {sorted(reported)}, "
                              f"the lane lines give {sorted(missed)}")
        write_report(Path(options.out), path, probes, misses, summary, simulator)
    except (ReportError, OSError) as error:
        print(f"LATENCY REPORT FAIL: {error}")
        return 1

    print(f"report {options.out}, {len(probes)} probes from {path}")
    for lane in sorted(missed):
        row = summary[lane]
        print(f"lane {lane} misses the bound: continuous {span(row['continuous'])}, gapped {span(row['gapped'])}")
    print("LATENCY REPORT WRITTEN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
