# ============================================================================
# checks_support.py : running the checks from their tests
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "scripts" / "checks"
CASES = ROOT / "tests" / "cases" / "checks"
HERE = Path(__file__).resolve().parent


def run(command, timeout=900, environment=None):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT,
                            timeout=timeout, env=environment)
    return result.returncode, result.stdout + result.stderr


def python_check(script, *arguments):
    return run([sys.executable, CHECKS / script, *arguments])


def openroad_check(script, *arguments):
    return run(["openroad", "-python", "-no_splash", "-exit", CHECKS / script, *arguments])


def build_database(path, design, **description):
    description.update({"path": str(path), "design": design})
    code, output = run(["openroad", "-python", "-no_splash", "-exit", HERE / "build_database.py",
                        json.dumps(description)])
    assert code == 0 and Path(path).is_file(), output
    return path


def flags(options):
    return [word for key, value in options.items() for word in (key, value)]
