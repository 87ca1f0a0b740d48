# ============================================================================
# test_slvt_share.py : SLVT share check on small databases
# ============================================================================

import re

from checks_support import build_database, openroad_check

FILL = {"FILLERxp5_ASAP7_75t_SL": 50, "DECAPx10_ASAP7_75t_SL": 50, "TAPCELL_ASAP7_75t_SL": 20}


def tile(path, slvt):
    cells = {"INVx1_ASAP7_75t_L": 30, "INVx1_ASAP7_75t_R": 70 - slvt, "INVx1_ASAP7_75t_SL": slvt}
    cells.update(FILL)
    return build_database(path, "cfr_tile", cells=cells)


def top(path, slvt, tiles=16):
    cells = {"NAND2x1_ASAP7_75t_R": 100 - slvt, "NAND2x1_ASAP7_75t_SL": slvt}
    return build_database(path, "cfr_top", cells=cells, tiles=tiles)


def test_shares_at_the_limit_pass(tmp_path):
    code, output = openroad_check("slvt_share.py", "--tile", tile(tmp_path / "tile.odb", 32),
                                  "--top", top(tmp_path / "top.odb", 32))
    assert code == 0, output
    assert re.search(r"top \+ 16 tiles\s+480\s+676\s+544\s+1700\s+32\.00", output)


def test_tile_over_the_limit_fails(tmp_path):
    code, output = openroad_check("slvt_share.py", "--tile", tile(tmp_path / "tile.odb", 33),
                                  "--top", top(tmp_path / "top.odb", 10))
    assert code != 0, output
    assert "SLVT CHECK FAIL: tile: SLVT is 33.00% of the cells, limit 32%" in output


def test_whole_design_over_the_limit_fails(tmp_path):
    code, output = openroad_check("slvt_share.py", "--tile", tile(tmp_path / "tile.odb", 32),
                                  "--top", top(tmp_path / "top.odb", 60))
    assert code != 0, output
    assert "SLVT CHECK FAIL: top: SLVT is 60.00%" in output
    assert "SLVT CHECK FAIL: top + 16 tiles: SLVT is 33.65%" in output


def test_missing_tile_fails(tmp_path):
    code, output = openroad_check("slvt_share.py", "--tile", tile(tmp_path / "tile.odb", 10),
                                  "--top", top(tmp_path / "top.odb", 10, tiles=15))
    assert code != 0, output
    assert "the top holds 15 tiles, wanted 16" in output


def test_missing_database_fails(tmp_path):
    code, output = openroad_check("slvt_share.py", "--tile", tmp_path / "absent.odb",
                                  "--top", tmp_path / "absent.odb")
    assert code != 0
    assert "absent.odb does not exist" in output
