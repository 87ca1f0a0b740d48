# ============================================================================
# test_bench_figures.py : bench figure check on good and bad logs
# ============================================================================

import pytest

from checks_support import CASES, python_check


def test_good_log_passes():
    code, output = python_check("bench_figures.py", "--log", CASES / "bench_good.log")
    assert code == 0, output
    assert "BENCH FIGURES PASS" in output


@pytest.mark.parametrize("log, message", [
    ("bench_slow_loop.log", "loop_latency_cycles is 23, above 22"),
    ("bench_off_spec.log", "loop_latency_cycles is 12, the specification gives 11"),
    ("bench_gaps.log", "symbols_per_cycle is 15.875, wanted 16"),
    ("bench_no_latency.log", "no FIGURE loop_latency_cycles"),
    ("bench_failed.log", "the run did not pass"),
    ("bench_garbled.log", "cannot read 'FIGURE loop_latency_cycles ten'"),
    ("bench_absent.log", "does not exist"),
])
def test_bad_log_fails(log, message):
    code, output = python_check("bench_figures.py", "--log", CASES / log)
    assert code != 0, output
    assert message in output
    assert "BENCH FIGURES PASS" not in output


def test_latency_not_stated_fails(tmp_path):
    spec = tmp_path / "specification.rst"
    spec.write_text("The loop latency is ten cycles.\n")
    code, output = python_check("bench_figures.py", "--log", CASES / "bench_good.log", "--spec", spec)
    assert code != 0
    assert "states the loop latency 0 times" in output


def test_direct_run_passes(tmp_path):
    code, output = python_check("bench_figures.py", "--run", "--build", tmp_path)
    assert code == 0, output
    assert "loop_latency_cycles  11" in output
