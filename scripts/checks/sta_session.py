# ============================================================================
# sta_session.py : OpenSTA sessions of the timing checks
# ============================================================================

import concurrent.futures
import os
import re
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

from loop_table import STAGE

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "scripts" / "checks"
TIMING_SCRIPT = CHECKS / "timing.tcl"
REGISTER_TABLE = CHECKS / "loop_registers.txt"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_LIBRARY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM" / "fakeram7_256x32.lib"

JUDGED_CORNERS = ("slow", "fast")
ALL_CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's lists come from the tile's flow settings, so both levels and the
# flat run read the same cells as the flow did. The SRAM has one view only.
def platform_libraries(corner):
    name = f"{corner.upper()}_LIB_FILES"
    value = os.environ.get(name, "").strip()
    if not value:
        command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
                   f"DESIGN_CONFIG={ROOT / 'flow' / 'cfr_tile' / 'config.mk'}",
                   f"WORK_HOME={ROOT / 'build' / 'checks' / 'orfs'}", f"print-{name}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"cannot ask the flow for {name}: {error}")
        found = re.search(rf"^{name}: (.*)$", result.stdout, re.MULTILINE)
        value = found.group(1).strip() if found else ""
    libraries = value.split()
    if not libraries:
        raise CheckError(f"the flow gives no {name}")
    libraries.append(str(SRAM_LIBRARY))
    for library in libraries:
        if not Path(library).is_file():
            raise CheckError(f"library {library} does not exist")
    return libraries


def corner_path(pattern, corner):
    path = Path(str(pattern).replace("{corner}", corner))
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    return path


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

@dataclass
class Session:
    name: str
    design: str
    netlists: list
    spef: Path
    sdc: Path
    mode: str
    corner: str
    libraries: list
    out: Path
    clock_tree: bool = True
    register_paths: bool = False
    block_spef: Path = None
    report: dict = field(default_factory=dict)

    @property
    def report_path(self):
        return self.out / f"{self.name}.rpt"

    @property
    def log_path(self):
        return self.out / f"{self.name}.log"

    def environment(self):
        environment = dict(os.environ)
        environment.update({
            "CHECK_DESIGN": self.design,
            "CHECK_NETLISTS": " ".join(str(netlist) for netlist in self.netlists),
            "CHECK_SPEF": str(self.spef),
            "CHECK_BLOCK_SPEF": str(self.block_spef or ""),
            "CHECK_SDC": str(self.sdc),
            "CHECK_LIBS": " ".join(str(library) for library in self.libraries),
            "CHECK_CLOCK_TREE": "1" if self.clock_tree else "0",
            "CHECK_REGISTER_PATHS": "1" if self.register_paths else "0",
            "CHECK_REPORT": str(self.report_path),
            "CHECK_REGISTERS": str(REGISTER_TABLE),
            "CHECK_CORNER": self.corner,
            "SIGNOFF_MODE": self.mode,
        })
        return environment

    def run(self, timeout):
        self.out.mkdir(parents=True, exist_ok=True)
        self.report_path.unlink(missing_ok=True)
        command = ["sta", "-no_splash", "-exit", str(TIMING_SCRIPT)]
        try:
            with open(self.log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        env=self.environment(), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"session {self.name} ran over {timeout} s, log {self.log_path}")
        except OSError as error:
            raise CheckError(f"session {self.name} did not start: {error}")
        if result.returncode != 0:
            raise CheckError(f"session {self.name} stopped with code {result.returncode}, "
                             f"log {self.log_path}: {last_error(self.log_path)}")
        self.report = read_report(self.report_path)
        return self


def last_error(log_path):
    lines = Path(log_path).read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    return (errors or lines or ["empty log"])[-1]


def run_sessions(sessions, jobs, timeout):
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(session.run, timeout): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            try:
                future.result()
            except CheckError as error:
                failures.append(str(error))
    return failures


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
SCALARS = {
    "design": r"\S+", "mode": r"\S+", "corner": r"\S+", "clock_tree": r"[01]",
    "block_instances": r"\d+", "block_macros": r"\d+",
    "setup_ps": NUMBER, "setup_tns_ps": NUMBER, "hold_ps": NUMBER, "hold_tns_ps": NUMBER,
    "register_setup_top_ps": rf"{NUMBER}|none", "register_hold_top_ps": rf"{NUMBER}|none",
    "register_setup_tile_ps": rf"{NUMBER}|none", "register_hold_tile_ps": rf"{NUMBER}|none",
    "port_registers_unclocked": r"\d+", "port_skew_ps": NUMBER, "unannotated_drivers": r"\d+",
}
REQUIRED = [key for key in SCALARS if key != "port_skew_ps"]


# The session's log lists the first twenty drivers
def annotation_failures(report):
    count = report.get("unannotated_drivers", 0)
    if count:
        return [f"{report['path']}: {count:.0f} loaded drivers have no parasitics"]
    return []


def number(text):
    return None if text in ("none", "-", "unconstrained") else float(text)


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"report {path} was not written")
    report = {"stages": [], "port_registers": {}, "path": str(path)}
    ended = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise CheckError(f"{path}:{count}: text after the end line")
        key = words[0]
        if key == "end" and len(words) == 1:
            ended = True
        elif key in SCALARS and len(words) == 2 and re.fullmatch(SCALARS[key], words[1]):
            report[key] = words[1] if key in ("design", "mode", "corner") else number(words[1])
        elif (key == "stage" and len(words) == 9 and re.fullmatch(STAGE, words[1])
              and words[2] in ("tile", "top", "block") and re.fullmatch(rf"{NUMBER}|unconstrained", words[3])
              and words[4].isdigit() and words[7].isdigit() and words[8].isdigit()):
            report["stages"].append({"stage": words[1], "level": words[2], "slack_ps": number(words[3]),
                                     "endpoints": int(words[4]), "worst": words[5], "start": words[6],
                                     "unconstrained": int(words[7]), "constant": int(words[8])})
        elif (key == "port_registers" and len(words) == 6 and words[1] in ("top", "tile")
              and words[2].isdigit()
              and all(re.fullmatch(rf"{NUMBER}|-", word) for word in words[3:])):
            report["port_registers"][words[1]] = {
                "count": int(words[2]), "min_ps": number(words[3]),
                "mean_ps": number(words[4]), "max_ps": number(words[5])}
        else:
            raise CheckError(f"{path}:{count}: cannot read '{line}'")
    if not ended:
        raise CheckError(f"{path} has no end line, so the session stopped early")
    missing = [key for key in REQUIRED if key not in report]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return report
