# ============================================================================
# test_utilization.py : final floorplan checks on the placed databases
# ============================================================================
# check-utilization runs the floorplan checks of both levels on a database
# named by CHECK_TILE_ODB and CHECK_TOP_ODB. These tests read the committed
# flow's placed results, and bad copies of them.

import json
import os

import pytest

from checks_support import HERE, ROOT, run

RESULTS = ROOT / "build" / "orfs" / "results" / "asap7"
TILE = RESULTS / "cfr_tile" / "base" / "3_place.odb"
TOP = RESULTS / "cfr_top" / "base" / "3_place.odb"

pytestmark = pytest.mark.skipif(not (TILE.is_file() and TOP.is_file()),
                                reason="needs the placed tile and top of the base variant")


# The flow writes its logs under WORK_HOME, so a scratch one links the
# results that the checks read.
def check_utilization(work, tile, top):
    links = work / "orfs" / "results" / "asap7"
    for design in ("cfr_tile", "cfr_top"):
        (links / design).mkdir(parents=True, exist_ok=True)
        if not (links / design / "base").exists():
            (links / design / "base").symlink_to(RESULTS / design / "base")
    makefile = work / "checks.mk"
    makefile.write_text(f"include {ROOT}/Makefile\ninclude {ROOT}/scripts/checks.mk\n")
    return run(["make", "--no-print-directory", "-f", makefile, "check-utilization", f"WORK_HOME={work}/orfs",
                "NUM_CORES=2", "VARIANT=base", "TILE_VARIANT=base", f"CHECK_TILE_ODB={tile}",
                f"CHECK_TOP_ODB={top}"])


def alter(source, target, action):
    code, output = run(["openroad", "-python", "-no_splash", "-exit", HERE / "alter_database.py", source, target,
                        json.dumps(action)])
    assert code == 0 and target.is_file(), output
    return target


def test_placed_databases_pass(tmp_path):
    code, output = check_utilization(tmp_path, TILE, TOP)
    assert code == 0, output
    assert output.count("FLOORPLAN CHECK PASS") == 2


def test_wide_channel_fails(tmp_path):
    top = alter(TOP, tmp_path / "top.odb", {"move": "g_tile[0].u_tile", "north_um": 5.0})
    code, output = check_utilization(tmp_path, TILE, top)
    assert code != 0, output
    assert "FLOORPLAN CHECK FAIL: channel below g_tile\\[0\\].u_tile is 13.1" in output


def test_crowded_tile_fails(tmp_path):
    tile = alter(TILE, tmp_path / "tile.odb", {"add": "BUFx24_ASAP7_75t_R", "count": 1000})
    code, output = check_utilization(tmp_path, tile, TOP)
    assert code != 0, output
    assert "FLOORPLAN CHECK FAIL: utilization after placement is" in output
