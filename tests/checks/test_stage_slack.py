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
    assert "spread 67.5 ps" in output
    assert "T0 150.0 T1 40.0" in output
    assert "T5 45.0 T6a 22.5 T6b 12.5 T7 30.0" in output


def test_entry_stage_is_listed_outside_the_spread():
    code, output = python_check("stage_slack.py", "--report", CASES / "stages_entry.rpt")
    assert code == 0, output
    assert "T0 350.0 T1 40.0" in output
    assert "loosest T8 80.0 ps, spread 67.5 ps" in output
    assert "T0 not in the spread" in output


@pytest.mark.parametrize("report, message", [
    ("stages_spread.rpt", "stages T6b and T8 differ by 337.5 ps"),
    ("stages_negative.rpt", "stage T2 misses setup by 3.0 ps in func mode"),
    ("stages_entry_negative.rpt", "stage T0 misses setup by 1.0 ps in func mode"),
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


def test_constant_loop_pin_is_counted_apart(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design", tied=True)
    code, output = python_check("stage_slack.py", *flags(inputs), "--ideal-clocks", "--out", tmp_path / "out")
    assert code == 0, output
    assert re.search(r"^T7 +top +2 +0 +1 ", output, re.MULTILINE)


def test_untimed_loop_pin_fails(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design", stray=True)
    code, output = python_check("stage_slack.py", *flags(inputs), "--ideal-clocks", "--out", tmp_path / "out")
    assert code != 0, output
    assert re.search(r"^T7 +top +2 +1 +0 ", output, re.MULTILINE)
    assert "stage T7 has 1 top endpoints without a setup check in func mode" in output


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


def with_t7_counts(tmp_path, untimed, constant):
    lines = (CASES / "stages_balanced.rpt").read_text().splitlines()
    lines = [line.rsplit(" ", 2)[0] + f" {untimed} {constant}" if line.startswith("stage T7 top ") else line
             for line in lines]
    path = tmp_path / "stages.rpt"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_report_counts_constant_pins(tmp_path):
    report = tmp_path / "stage_slack.rst"
    code, output = python_check("stage_slack.py", "--report", with_t7_counts(tmp_path, 0, 3), "--rst", report)
    assert code == 0, output
    assert re.search(r"^T7 +top +21 +0 +3 +\+30\.0 ", report.read_text(), re.MULTILINE)


def test_untimed_pins_fail(tmp_path):
    report = tmp_path / "stage_slack.rst"
    code, output = python_check("stage_slack.py", "--report", with_t7_counts(tmp_path, 2, 0), "--rst", report)
    assert code != 0, output
    assert "stage T7 has 2 top endpoints without a setup check in func mode" in output
    assert re.search(r"^T7 +top +21 +2 +0 +\+30\.0 ", report.read_text(), re.MULTILINE)
    assert "Verdict: STAGE SLACK FAIL." in report.read_text()


def shift_report(tmp_path, case):
    path = tmp_path / f"shift_{case}"
    path.write_text((CASES / case).read_text().replace("\nmode func\n", "\nmode shift\n"))
    return path


def test_shift_mode_is_listed_without_balance(tmp_path):
    code, output = python_check("stage_slack.py", "--report", shift_report(tmp_path, "stages_spread.rpt"),
                                "--mode", "shift")
    assert code == 0, output
    assert "T8 350.0" in output
    assert "spread" not in output


def test_shift_mode_misses_fail(tmp_path):
    code, output = python_check("stage_slack.py", "--report", shift_report(tmp_path, "stages_negative.rpt"),
                                "--mode", "shift")
    assert code != 0, output
    assert "stage T2 misses setup by 3.0 ps in shift mode" in output
