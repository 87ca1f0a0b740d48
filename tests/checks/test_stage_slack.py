# ============================================================================
# test_stage_slack.py : stage balance check on reports and a small design
# ============================================================================

import pytest

import synthetic_design
from checks_support import CASES, flags, python_check


def test_balanced_report_passes():
    code, output = python_check("stage_slack.py", "--report", CASES / "stages_balanced.rpt")
    assert code == 0, output
    assert "spread 137.5 ps" in output
    assert "T5 45.0 T6a 22.5 T6b 12.5 T7 30.0" in output


@pytest.mark.parametrize("report, message", [
    ("stages_spread.rpt", "stages T6b and T0 differ by 337.5 ps"),
    ("stages_missing.rpt", "no figure for stage T7"),
    ("stages_unconstrained.rpt", "stage T9 has no constrained tile endpoint"),
    ("stages_truncated.rpt", "has no end line"),
    ("stages_garbled.rpt", "cannot read 'stage T5 tile 45.00ps"),
    ("stages_fast.rpt", "wanted func at slow"),
    ("stages_absent.rpt", "was not written"),
])
def test_bad_report_fails(report, message):
    code, output = python_check("stage_slack.py", "--report", CASES / report)
    assert code != 0, output
    assert message in output
    assert "STAGE SLACK PASS" not in output


def test_nothing_to_read_fails():
    code, output = python_check("stage_slack.py")
    assert code != 0
    assert "nothing to read" in output


def test_balanced_design_passes(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design")
    code, output = python_check("stage_slack.py", *flags(inputs), "--ideal-clocks", "--out", tmp_path / "out")
    assert code == 0, output
    for stage in ("T0", "T4", "T6a", "T6b", "T9", "T10"):
        assert f"\n{stage} " in output


def test_slow_stage_fails(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design", top_chains={"T6b": 25})
    code, output = python_check("stage_slack.py", *flags(inputs), "--ideal-clocks", "--out", tmp_path / "out")
    assert code != 0, output
    assert "tightest T6b" in output
    assert "STAGE SLACK FAIL: stages T6b and" in output
