# ============================================================================
# test_stage_slack.py : stage balance check on reports and a small design
# ============================================================================

import re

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


def test_port_path_counts_by_default(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design", port_chain=25)
    code, output = python_check("stage_slack.py", *flags(inputs), "--ideal-clocks", "--out", tmp_path / "out")
    assert code != 0, output
    assert "tightest T8" in output
    assert "u_nco.phase[5]$_SDFF_PN0_/D, eq_data" in output


def test_register_paths_leave_out_ports(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design", port_chain=25)
    code, output = python_check("stage_slack.py", *flags(inputs), "--ideal-clocks", "--register-paths",
                                "--out", tmp_path / "out")
    assert code == 0, output
    assert "eq_data" not in output
    assert "STAGE SLACK PASS" in output


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def test_report_of_both_modes(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design")
    report = tmp_path / "stage_slack.rst"
    code, output = python_check("stage_slack.py", *flags(inputs), "--ideal-clocks", "--mode", "func",
                                "--mode", "shift", "--rst", report, "--run", "tile-x1/top-x1",
                                "--out", tmp_path / "out")
    assert code == 0, output
    text = report.read_text()
    assert "databases of run tile-x1/top-x1" in text
    assert "1 Functional mode" in text and "2 Shift mode" in text
    assert text.count("``u_nco.freq[0]$_SDFF_PN0_/D``") == 2
    assert re.search(r"^T6a .*``u_err_reduce.group_sum\[0\]\[0\]\$_SDFF_PN0_/D`` .* T5$", text, re.MULTILINE)
    assert "Verdict: STAGE SLACK PASS." in text


def test_report_of_slow_stage_fails(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design", top_chains={"T6b": 25})
    report = tmp_path / "stage_slack.rst"
    code, output = python_check("stage_slack.py", *flags(inputs), "--ideal-clocks", "--rst", report,
                                "--out", tmp_path / "out")
    assert code != 0, output
    text = report.read_text()
    assert "The tightest stage is T6b" in text
    assert "over the bound of 200 ps" in text
    assert "Verdict: STAGE SLACK FAIL." in text


def test_report_without_shift_mode_fails(tmp_path):
    report = tmp_path / "stage_slack.rst"
    code, output = python_check("stage_slack.py", "--report", CASES / "stages_balanced.rpt", "--mode", "func",
                                "--mode", "shift", "--rst", report)
    assert code != 0, output
    assert "no report in shift mode" in output
    assert "Verdict: STAGE SLACK FAIL." in report.read_text()


def test_report_counts_untimed_pins(tmp_path):
    lines = (CASES / "stages_balanced.rpt").read_text().splitlines()
    lines = [line[:-1] + "3" if line.startswith("stage T7 top ") else line for line in lines]
    (tmp_path / "stages.rpt").write_text("\n".join(lines) + "\n")
    report = tmp_path / "stage_slack.rst"
    code, output = python_check("stage_slack.py", "--report", tmp_path / "stages.rpt", "--rst", report)
    assert code == 0, output
    assert re.search(r"^T7 +top +21 +3 +\+30\.0 ", report.read_text(), re.MULTILINE)
