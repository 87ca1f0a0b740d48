#!/usr/bin/env python3
# ============================================================================
# bench_figures.py : throughput and loop latency from the top bench
# ============================================================================
# The figures come from the FIGURE lines of the workload run, read from a
# sign-off bench log or from a run of the bench built here with Verilator.
# The bounds are the [[goal]] entries of the top's limits, the latency must
# equal the constant of the specification (section 3.3) and the figure
# claimed in design.json, and the throughput must be one symbol per lane.

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_MODEL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "fakeram7_256x32.v"
LANES = 16
WORKLOAD = "+test=workload"
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+(?:\.\d+)?)\s*$")


class FigureError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--log", help="a log of the workload run")
    source.add_argument("--signoff", help="an output folder of signoff run on signoff/cfr_top.toml")
    source.add_argument("--run", action="store_true", help="build and run the bench here")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "bench"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for the run")
    parser.add_argument("--spec", default=str(ROOT / "doc" / "specification.rst"))
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "cfr_top.limits.toml"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Sources of the log
# ----------------------------------------------------------------------------

def run_bench(options):
    design = json.loads(Path(options.design).read_text())
    bench = design["bench"]
    if WORKLOAD not in bench["plusargs"]:
        raise FigureError(f"design.json has no {WORKLOAD} run")
    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    sources = sorted(str(path) for pattern in design["files"] for path in ROOT.glob(pattern))
    sources += [str(ROOT / path) for path in bench["files"]]
    sources += [str(ROOT / "scripts" / "checks" / "bench_cells.sv"), str(SRAM_MODEL)]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", bench["top"], "-Mdir", str(build / "obj"), *sources]
    period = design["clocks"][0]["period_ns"]
    steps = [("build", command), ("run", [str(build / "obj" / f"V{bench['top']}"), WORKLOAD, f"+period_ns={period:g}"])]
    for step, arguments in steps:
        log = build / f"{step}.log"
        try:
            with open(log, "w") as output:
                result = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise FigureError(f"the bench {step} ran over {options.timeout} s, log {log}")
        except OSError as error:
            raise FigureError(f"the bench {step} did not start: {error}")
        if result.returncode != 0:
            raise FigureError(f"the bench {step} stopped with code {result.returncode}, log {log}")
    return build / "run.log"


def log_path(options):
    if options.run:
        return run_bench(options)
    if options.signoff:
        return Path(options.signoff) / "bench" / f"run.{WORKLOAD[1:]}.log"
    return Path(options.log)


# ----------------------------------------------------------------------------
# Figures and bounds
# ----------------------------------------------------------------------------

def read_figures(path):
    if not path.is_file():
        raise FigureError(f"{path} does not exist")
    figures = {}
    lines = path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("FIGURE"):
            found = FIGURE.match(line)
            if found is None:
                raise FigureError(f"{path}: cannot read '{line}'")
            if found.group(1) in figures:
                raise FigureError(f"{path}: {found.group(1)} is printed twice")
            figures[found.group(1)] = float(found.group(2))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise FigureError(f"{path}: the run did not pass, so its figures do not count")
    return figures


def goals(path):
    with open(path, "rb") as limits:
        entries = tomllib.load(limits).get("goal", [])
    found = {entry["figure"]: entry for entry in entries}
    for name in ("bench_symbols_per_cycle", "bench_loop_latency_cycles"):
        if name not in found:
            raise FigureError(f"{path} has no goal for {name}")
    return found


def specified_latency(path):
    found = re.findall(r"The loop latency is (\d+) cycles", Path(path).read_text())
    if len(found) != 1:
        raise FigureError(f"{path} states the loop latency {len(found)} times, wanted once")
    return int(found[0])


def main():
    options = arguments()
    failures = []
    try:
        path = log_path(options)
        figures = read_figures(path)
        limits = goals(options.limits)
        latency_constant = specified_latency(options.spec)
        claimed = json.loads(Path(options.design).read_text())["goal"]
    except (FigureError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"BENCH FIGURES FAIL: {error}")
        return 1

    print(f"log {path}")
    symbols = figures.get("symbols_per_cycle")
    latency = figures.get("loop_latency_cycles")
    if symbols is None:
        failures.append("no FIGURE symbols_per_cycle")
    else:
        print(f"symbols_per_cycle    {symbols:g}   (wanted {LANES}, goal at least {limits['bench_symbols_per_cycle']['min']})")
        if symbols != LANES or symbols < limits["bench_symbols_per_cycle"]["min"]:
            failures.append(f"symbols_per_cycle is {symbols:g}, wanted {LANES}")
    if latency is None:
        failures.append("no FIGURE loop_latency_cycles")
    else:
        print(f"loop_latency_cycles  {latency:g}   (specified {latency_constant}, "
              f"goal at most {limits['bench_loop_latency_cycles']['max']})")
        if latency > limits["bench_loop_latency_cycles"]["max"]:
            failures.append(f"loop_latency_cycles is {latency:g}, "
                            f"above {limits['bench_loop_latency_cycles']['max']}")
        if latency != latency_constant:
            failures.append(f"loop_latency_cycles is {latency:g}, the specification gives {latency_constant}")
        if claimed.get("figure") == "bench_loop_latency_cycles" and claimed.get("claimed") != latency:
            failures.append(f"design.json claims {claimed.get('claimed')} for the loop latency, "
                            f"the bench gives {latency:g}")

    for failure in failures:
        print(f"BENCH FIGURES FAIL: {failure}")
    if failures:
        return 1
    print("BENCH FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
