# ============================================================================
# test_latency_report.py : latency report on good and bad logs
# ============================================================================

import subprocess
import sys

import pytest

from checks_support import CASES, ROOT

GOOD = CASES / "latency_good.log"


def report(log, out):
    result = subprocess.run([sys.executable, ROOT / "scripts" / "latency_report.py", "--log", log, "--out", out],
                            capture_output=True, text=True, cwd=ROOT, timeout=60)
    return result.returncode, result.stdout + result.stderr


def altered(tmp_path, change):
    log = tmp_path / "run.log"
    log.write_text(change(GOOD.read_text()))
    return log


def test_good_log_gives_the_table(tmp_path):
    out = tmp_path / "latency.rst"
    code, output = report(GOOD, out)
    assert code == 0, output
    assert "LATENCY REPORT WRITTEN" in output
    text = out.read_text()
    assert "0     12          12 to 24  4          missed" in text
    assert "15    11          11        4          met" in text
    assert "Verilator 5.046" in text


@pytest.mark.parametrize("change, message", [
    (lambda text: text.replace("LATENCY LANE 3 7 data 4 loop 11", "LATENCY LANE 3 7 data 4 loop eleven"),
     "cannot read 'LATENCY LANE 3 7 data 4 loop eleven'"),
    (lambda text: text.replace("LATENCY LANE 4 9 data 4 loop 11\n", ""), "probe 4 gives 15 of 16 lanes"),
    (lambda text: text.replace("BENCH PASS", "BENCH FAIL"), "the run did not pass"),
    (lambda text: text.replace("FIGURE loop_latency_worst_cycles 24", "FIGURE loop_latency_worst_cycles 22"),
     "FIGURE loop_latency_worst_cycles is 22, the lane lines give 24"),
    (lambda text: text.replace("FIGURE loop_latency_spread_cycles 12\n", ""), "no FIGURE loop_latency_spread_cycles"),
    (lambda text: text.replace("traffic gapped", "traffic continuous"), "the probes cover only continuous traffic"),
    (lambda text: "\n".join(line for line in text.splitlines() if not line.startswith("LATENCY MISS")) + "\n",
     "misses reported for lanes [], the lane lines give [0]"),
    (lambda text: "\n".join(line for line in text.splitlines() if not line.startswith("LATENCY")) + "\n",
     "no latency probe"),
])
def test_bad_log_fails(tmp_path, change, message):
    out = tmp_path / "latency.rst"
    code, output = report(altered(tmp_path, change), out)
    assert code != 0, output
    assert message in output
    assert "LATENCY REPORT WRITTEN" not in output
    assert not out.exists()


def test_missing_log_fails(tmp_path):
    code, output = report(tmp_path / "absent.log", tmp_path / "latency.rst")
    assert code != 0
    assert "does not exist" in output
