#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off views of the signed-off tile and top
# ============================================================================

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts" / "checks"))

from sta_session import CheckError, platform_libraries  # noqa: E402

# Sign-off corners and the flow's library sets that match them
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.MULTILINE)
SESSION_TIMEOUT = 1800


class HandoffError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-config", default="signoff/cfr_tile.toml")
    parser.add_argument("--top-config", default="signoff/cfr_top.toml")
    parser.add_argument("--tile-signoff", default="build/signoff/cfr_tile", help="sign-off output folder")
    parser.add_argument("--top-signoff", default="build/signoff/cfr_top", help="sign-off output folder")
    parser.add_argument("--tile-run", help="run that built the tile, else its run_name stamp")
    parser.add_argument("--run", help="run that built the top, else its run_name stamp")
    parser.add_argument("--stage-report", help="stage-slack report to hand off with the views")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--logs", default="build/reports/handoff")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--inputs-only", action="store_true", help="check the inputs and stop")
    return parser.parse_args()


def project_path(text):
    path = Path(os.path.expandvars(str(text)))
    return path if path.is_absolute() else ROOT / path


def shown(path):
    path = Path(path)
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Levels and their inputs
# ----------------------------------------------------------------------------

@dataclass
class Level:
    design: str
    config: Path
    signoff: Path
    run: str = ""
    odb: Path = None
    gds: Path = None
    sdc: list = field(default_factory=list)
    modes: list = field(default_factory=list)
    macro_libs: dict = field(default_factory=dict)
    verdict: str = ""

    def spef(self, corner):
        return self.signoff / "parasitics" / f"{corner}.spef"

    def signed_sdc(self, mode, corner):
        return self.signoff / "timing" / mode / corner / "effective.sdc"


def read_level(design, config, signoff, run):
    config = project_path(config)
    level = Level(design=design, config=config, signoff=project_path(signoff))
    if not config.is_file():
        raise HandoffError(f"missing input: sign-off configuration {shown(config)}")
    try:
        settings = tomllib.loads(config.read_text())
    except tomllib.TOMLDecodeError as error:
        raise HandoffError(f"{shown(config)}: {error}")
    files = settings.get("files", {})
    for key in ("odb", "gds"):
        if key not in files:
            raise HandoffError(f"{shown(config)} gives no [files] {key}")
    level.odb = project_path(files["odb"])
    level.gds = project_path(files["gds"])
    level.modes = [mode["name"] for mode in settings.get("mode", [])]
    if not level.modes:
        raise HandoffError(f"{shown(config)} names no [[mode]]")

    # The views are written from the constraint files that every mode reads
    lists = {tuple(mode.get("sdc", [])) for mode in settings["mode"]}
    if len(lists) != 1 or not next(iter(lists)):
        raise HandoffError(f"{shown(config)}: the modes read different or no constraint files")
    level.sdc = [project_path(path) for path in next(iter(lists))]

    for macro in settings.get("macro", []):
        if "lib" in macro:
            level.macro_libs[macro["name"]] = {role: project_path(path) for role, path in macro["lib"].items()}

    stamp = level.odb.parent / "run_name"
    level.run = run or (stamp.read_text().strip() if stamp.is_file() else "")
    if not level.run:
        raise HandoffError(f"no run name for {design}: give it (RUN, TILE_RUN) or write {shown(stamp)}")
    return level


def inputs(level):
    needed = [level.odb, level.gds, *level.sdc, level.signoff / "report.json"]
    needed += [level.spef(corner) for corner in CORNERS]
    needed += [level.signed_sdc(mode, corner) for mode in level.modes for corner in CORNERS]
    needed += [path for roles in level.macro_libs.values() for role, path in roles.items()
               if role in CORNERS.values()]
    return needed


# Every input that sign-off hashed must still be the file that it read
def check_signed_inputs(level):
    report = json.loads((level.signoff / "report.json").read_text())
    level.verdict = report.get("verdict", "unknown")
    signed = {project_path(path): digest for path, digest in report.get("inputs", {}).items()}
    for path in (level.odb, level.gds):
        if path not in signed:
            raise HandoffError(f"{shown(level.signoff)} did not read {shown(path)}")
    for path, digest in signed.items():
        if path.is_file() and path.suffix in (".odb", ".gds", ".lib", ".lef") and sha256(path) != digest:
            raise HandoffError(f"{shown(path)} changed since the sign-off in {shown(level.signoff)}")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

@dataclass
class Job:
    name: str
    command: list
    log: Path
    environment: dict = field(default_factory=dict)
    seconds: float = 0.0

    def run(self):
        environment = dict(os.environ)
        environment.pop("SIGNOFF_MODE", None)
        environment.update(self.environment)
        start = time.monotonic()
        try:
            with open(self.log, "w") as log:
                result = subprocess.run(self.command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        env=environment, timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise HandoffError(f"{self.name} ran over {SESSION_TIMEOUT} s, log {shown(self.log)}")
        except OSError as error:
            raise HandoffError(f"{self.name} did not start: {error}")
        self.seconds = time.monotonic() - start
        if result.returncode != 0:
            lines = self.log.read_text(errors="replace").splitlines()
            last = ([line for line in lines if "rror" in line] or lines or ["empty log"])[-1]
            raise HandoffError(f"{self.name} stopped with code {result.returncode}: {last}, "
                               f"log {shown(self.log)}")
        return self


def openroad(script):
    return ["openroad", "-no_splash", "-threads", "1", "-exit", str(HERE / script)]


def jobs(levels, out, logs):
    planned = []
    tile, top = levels
    for level in (top, tile):
        for corner, role in CORNERS.items():
            libraries = platform_libraries(role)
            libraries += [str(roles[role]) for roles in level.macro_libs.values() if role in roles]
            planned.append(Job(
                name=f"{level.design} {corner} timing model", command=openroad("timing_view.tcl"),
                log=logs / f"{level.design}_{corner}.log",
                environment={
                    "HANDOFF_DESIGN": level.design, "HANDOFF_CORNER": corner,
                    "HANDOFF_LIBS": " ".join(libraries), "HANDOFF_ODB": str(level.odb),
                    "HANDOFF_SPEF": str(level.spef(corner)), "HANDOFF_SDC": str(level.sdc[0]),
                    "HANDOFF_SDC_OUT": str(logs / f"{level.design}_{corner}_read.sdc"),
                    "HANDOFF_MODEL_OUT": str(logs / f"{level.design}_{corner}_model.lib"),
                    "HANDOFF_GAPS_OUT": str(logs / f"{level.design}_{corner}.gaps"),
                    "HANDOFF_LIB_OUT": str(out / "lib" / f"{level.design}_{corner}.lib")}))
        planned.append(Job(
            name=f"{level.design} abstract and netlists", command=openroad("abstract.tcl"),
            log=logs / f"{level.design}_abstract.log",
            environment={"HANDOFF_DESIGN": level.design, "HANDOFF_ODB": str(level.odb),
                         "HANDOFF_LEF": str(out / "lef" / f"{level.design}.lef"),
                         "HANDOFF_NETLIST": str(out / "verilog" / f"{level.design}.v"),
                         "HANDOFF_PHYSICAL_NETLIST": str(out / "verilog" / f"{level.design}_physical.v")}))
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise HandoffError("PYTHON_EXE, the Python with the klayout module, is not set")
    planned.insert(1, Job(
        name="merged GDS check", log=logs / "gds_check.log",
        command=[python, str(HERE / "gds_check.py"), "--tile", str(tile.gds), "--tile-cell", tile.design,
                 "--top", str(top.gds), "--top-cell", top.design]))
    return planned


def run_jobs(planned, count):
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=count) as pool:
        futures = {pool.submit(job.run): job for job in planned}
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            try:
                future.result()
                print(f"  {job.name}: {job.seconds:.0f} s", flush=True)
            except HandoffError as error:
                failures.append(str(error))
                print(f"  {job.name}: failed", flush=True)
    return failures


# ----------------------------------------------------------------------------
# Checks of the written views
# ----------------------------------------------------------------------------

def check_timing_model(path, design, sdc_read):
    text = path.read_text()
    failures = []
    if not re.search(rf'cell\s*\(\s*"?{design}"?\s*\)', text):
        failures.append(f"{shown(path)} has no cell {design}")
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in text:
            failures.append(f"{shown(path)} gives no {kind} of the clock pins")
    constraints = sdc_read.read_text()
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", constraints, re.MULTILINE))
    driven = set(re.findall(r"^set_driving_cell .*\[get_ports \{(\S+)\}\]", constraints, re.MULTILINE))
    if not clocks:
        failures.append(f"{shown(sdc_read)} creates no clock on a port")
    if clocks & driven:
        failures.append(f"{shown(sdc_read)} drives the clock ports {', '.join(sorted(clocks & driven))}")
    if not driven:
        failures.append(f"{shown(sdc_read)} drives no input, so the constraints were not read as written")
    return failures


def check_netlists(logical, physical):
    failures = []
    if PHYSICAL_ONLY.search(logical.read_text()):
        failures.append(f"{shown(logical)} holds physical-only cells")
    found = {match.group(1) for match in PHYSICAL_ONLY.finditer(physical.read_text())}
    if not found:
        failures.append(f"{shown(physical)} holds no fill, tap or decap cell")
    return failures


def missing_views(expected):
    return [f"{shown(path)} {'is empty' if path.is_file() else 'is missing'}"
            for path in expected if not path.is_file() or path.stat().st_size == 0]


def stage_verdict(path):
    text = path.read_text()
    found = re.search(r"^Verdict: (STAGE SLACK (?:PASS|FAIL))\.$", text, re.MULTILINE)
    if not found:
        raise HandoffError(f"{shown(path)} has no verdict line")
    if "No stage was timed in this mode." in text:
        raise HandoffError(f"{shown(path)} has a mode without figures")
    return found.group(1)


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, cwd=ROOT,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, cwd=ROOT,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the commit: {error}")
    return head, bool(status)


def write_manifest(out, entries, levels, notes):
    head, dirty = commit()
    tile, top = levels
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"# MANIFEST : hand-off views of {tile.design} and {top.design}",
        f"commit   {head} ({'dirty tree' if dirty else 'clean tree'})",
        f"runs     {tile.design} {tile.run}, {top.design} {top.run}",
        f"signoff  {tile.design} {tile.verdict} in {shown(tile.signoff)}, "
        f"{top.design} {top.verdict} in {shown(top.signoff)}",
        f"written  {stamp}",
    ]
    lines += [f"note     {note}" for note in notes]
    rows = []
    for path, run, source in entries:
        rows.append((str(path.relative_to(out)), str(path.stat().st_size), sha256(path), run, source))
    header = ("file", "bytes", "sha256", "run", "source")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    lines.append("")
    for row in [header] + rows:
        lines.append(f"{row[0]:{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:{widths[2]}}  {row[3]:{widths[3]}}  "
                     f"{row[4]}")
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def handoff(options):
    start = time.monotonic()
    levels = (read_level("cfr_tile", options.tile_config, options.tile_signoff, options.tile_run),
              read_level("cfr_top", options.top_config, options.top_signoff, options.run))
    tile, top = levels

    missing = [path for level in levels for path in inputs(level) if not path.is_file()]
    if options.stage_report:
        missing += [path for path in [project_path(options.stage_report)] if not path.is_file()]
    if missing:
        for path in missing:
            print(f"HANDOFF FAIL: missing input {shown(path)}")
        return 1
    for level in levels:
        check_signed_inputs(level)
    if options.inputs_only:
        print(f"handoff: inputs of {tile.design} (run {tile.run}) and {top.design} (run {top.run}) "
              f"are present and are the files that sign-off read")
        return 0

    out = project_path(options.out)
    logs = project_path(options.logs)
    shutil.rmtree(out, ignore_errors=True)
    shutil.rmtree(logs, ignore_errors=True)
    for folder in ("gds", "lef", "lib", "verilog", "spef", "sdc", "reports"):
        (out / folder).mkdir(parents=True)
    logs.mkdir(parents=True)

    # Copies of what sign-off read and extracted
    entries = []
    notes = ["timing models from the routed database with sign-off's parasitics, in the flow's mode "
             "(SIGNOFF_MODE unset, scan_en free), clock ports without set_driving_cell",
             "the SRAM fakeram7_256x32 stays an abstract in the GDS, as the kit gives it"]
    expected = []
    for level in levels:
        target = out / "gds" / f"{level.design}.gds"
        shutil.copyfile(level.gds, target)
        source = f"{shown(level.gds)}" + (", tiles merged by the flow" if level is top else "")
        entries.append((target, level.run, source))

        digests = {corner: sha256(level.spef(corner)) for corner in CORNERS}
        if len(set(digests.values())) == 1:
            target = out / "spef" / f"{level.design}.spef"
            shutil.copyfile(level.spef("SS"), target)
            entries.append((target, level.run, f"{shown(level.spef('SS'))}, one extraction that sign-off "
                                                f"reads at {' '.join(CORNERS)}"))
        else:
            for corner in CORNERS:
                target = out / "spef" / f"{level.design}_{corner}.spef"
                shutil.copyfile(level.spef(corner), target)
                entries.append((target, level.run, shown(level.spef(corner))))

        for mode in level.modes:
            for corner in CORNERS:
                target = out / "sdc" / f"{level.design}_{mode}_{corner}.sdc"
                shutil.copyfile(level.signed_sdc(mode, corner), target)
                entries.append((target, level.run, f"{shown(level.signed_sdc(mode, corner))}, as sign-off read it"))

    if options.stage_report:
        report = project_path(options.stage_report)
        target = out / "reports" / report.name
        shutil.copyfile(report, target)
        verdict = stage_verdict(target)
        entries.append((target, f"{tile.run}/{top.run}", f"{shown(report)}, {verdict}"))
        notes.append(f"stage slack report: {verdict}")

    # Sessions
    print(f"handoff: {tile.design} of run {tile.run}, {top.design} of run {top.run}", flush=True)
    failures = run_jobs(jobs(levels, out, logs), options.jobs)

    for level in levels:
        for corner in CORNERS:
            model = out / "lib" / f"{level.design}_{corner}.lib"
            expected.append(model)
            if model.is_file():
                failures += check_timing_model(model, level.design, logs / f"{level.design}_{corner}_read.sdc")
                entries.append((model, level.run, f"write_timing_model at {corner} with the derates added to "
                                                  f"its checks, {shown(level.spef(corner))}, {shown(level.sdc[0])}"))
        logical = out / "verilog" / f"{level.design}.v"
        physical = out / "verilog" / f"{level.design}_physical.v"
        for path, source in ((out / "lef" / f"{level.design}.lef", "write_abstract_lef -bloat_occupied_layers"),
                             (logical, "write_verilog without physical-only cells"),
                             (physical, "write_verilog with every cell and the supplies")):
            expected.append(path)
            if path.is_file():
                entries.append((path, level.run, f"{source}, {shown(level.odb)}"))
        if logical.is_file() and physical.is_file():
            failures += check_netlists(logical, physical)

    expected += [path for path, _, _ in entries]
    absent = missing_views(dict.fromkeys(expected))
    for failure in failures:
        print(f"HANDOFF FAIL: {failure}")
    for view in absent:
        print(f"HANDOFF FAIL: view {view}")
    if failures or absent:
        return 1

    entries.sort(key=lambda entry: str(entry[0]))
    write_manifest(out, entries, levels, notes)
    print(f"handoff: {len(entries)} files in {shown(out)}, MANIFEST written, "
          f"{time.monotonic() - start:.0f} s")
    print("HANDOFF PASS")
    return 0


def main():
    options = arguments()
    try:
        return handoff(options)
    except (HandoffError, CheckError, OSError) as error:
        print(f"HANDOFF FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
