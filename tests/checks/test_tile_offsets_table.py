# ============================================================================
# test_tile_offsets_table.py : tile clock pin table on good and bad logs
# ============================================================================

import subprocess
import sys

import pytest

from checks_support import CASES, ROOT

GOOD = CASES / "tile_offsets_good.log"


def table(*columns):
    result = subprocess.run([sys.executable, ROOT / "scripts" / "tile_offsets_table.py", *columns],
                            capture_output=True, text=True, cwd=ROOT, timeout=60)
    return result.returncode, result.stdout + result.stderr


def altered(tmp_path, change):
    log = tmp_path / "offsets.log"
    log.write_text(change(GOOD.read_text()))
    return log


def test_good_log_gives_one_row_per_tile():
    code, output = table(f"SS={GOOD}")
    assert code == 0, output
    rows = [line.split() for line in output.splitlines()]
    assert ["0", "+15.6"] in rows
    assert ["10", "+5.0"] in rows
    assert ["8", "+5.4"] in rows
    assert ["range", "+5.0..+15.6"] in rows
    assert len([row for row in rows if row and row[0].isdigit()]) == 16


def test_stem_selects_the_report():
    code, output = table(f"SS={GOOD}:5_route slow")
    assert code == 0, output
    code, output = table(f"SS={GOOD}:5_route fast")
    assert code == 1
    assert "no figure for tiles" in output


@pytest.mark.parametrize("change, message", [
    (lambda text: "\n".join(line for line in text.splitlines() if "g_tile\\[7\\]" not in line),
     "no figure for tiles [7]"),
    (lambda text: text + text.splitlines()[1] + "\n", "two figures for tile 0"),
    (lambda text: "", "no figure for tiles [0, 1, 2"),
])
def test_bad_log_fails(tmp_path, change, message):
    code, output = table(f"SS={altered(tmp_path, change)}")
    assert code == 1
    assert message in output


def test_column_without_label_fails():
    code, output = table(str(GOOD))
    assert code == 1
    assert "expected LABEL=LOG" in output
