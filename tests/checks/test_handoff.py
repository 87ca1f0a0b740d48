# ============================================================================
# test_handoff.py : input and view checks of the hand-off
# ============================================================================

import os
import sys
from pathlib import Path

from checks_support import ROOT, run

sys.path.insert(0, str(ROOT / "scripts" / "handoff"))

import handoff  # noqa: E402

HANDOFF = ROOT / "scripts" / "handoff" / "handoff.py"
GDS_CHECK = ROOT / "scripts" / "handoff" / "gds_check.py"

CONFIG = """[files]
odb = "{folder}/6_final.odb"
gds = "{folder}/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/{design}.sdc"]
"""

SDC = """create_clock -name clk -period 1000.0000 [get_ports {{clk}}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {{Y}} [get_ports {{in_data}}]
{clock_drive}"""

MODEL = """library (cfr_tile_SS) {
  cell ("cfr_tile") {
    pin("clk") {
      timing() { timing_type : min_clock_tree_path; }
      timing() { timing_type : max_clock_tree_path; }
    }
  }
}
"""


def configs(tmp_path, stamp=True):
    for design in ("cfr_tile", "cfr_top"):
        folder = tmp_path / design
        folder.mkdir()
        (folder / "6_final.odb").write_text("odb")
        if stamp:
            (folder / "run_name").write_text(f"{design}-x1\n")
        (tmp_path / f"{design}.toml").write_text(CONFIG.format(folder=folder, design=design))
    return ["--tile-config", tmp_path / "cfr_tile.toml", "--top-config", tmp_path / "cfr_top.toml",
            "--tile-signoff", tmp_path / "signoff_tile", "--top-signoff", tmp_path / "signoff_top"]


def test_missing_inputs_are_named(tmp_path):
    code, output = run([sys.executable, HANDOFF, *configs(tmp_path), "--inputs-only"])
    assert code != 0, output
    assert f"missing input {tmp_path}/cfr_top/6_final.gds" in output
    assert f"missing input {tmp_path}/signoff_tile/parasitics/FF.spef" in output
    assert f"missing input {tmp_path}/signoff_top/timing/func/TT/effective.sdc" in output
    assert f"missing input {tmp_path}/cfr_tile/6_final.odb" not in output
    assert "HANDOFF PASS" not in output


def test_run_name_is_needed(tmp_path):
    code, output = run([sys.executable, HANDOFF, *configs(tmp_path, stamp=False), "--inputs-only"])
    assert code != 0, output
    assert "no run name for cfr_tile" in output


def test_missing_and_empty_views(tmp_path):
    (tmp_path / "good.lib").write_text("library")
    (tmp_path / "empty.lib").write_text("")
    found = handoff.missing_views([tmp_path / "good.lib", tmp_path / "empty.lib", tmp_path / "absent.lib"])
    assert found == [f"{tmp_path}/empty.lib is empty", f"{tmp_path}/absent.lib is missing"]


def test_timing_model_check(tmp_path):
    model = tmp_path / "cfr_tile_SS.lib"
    model.write_text(MODEL)
    sdc = tmp_path / "read.sdc"
    sdc.write_text(SDC.format(clock_drive=""))
    assert handoff.check_timing_model(model, "cfr_tile", sdc) == []

    sdc.write_text(SDC.format(clock_drive="set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} "
                                          "[get_ports {clk}]\n"))
    model.write_text(MODEL.replace("max_clock_tree_path", "combinational"))
    failures = handoff.check_timing_model(model, "cfr_tile", sdc)
    assert any("drives the clock ports clk" in failure for failure in failures)
    assert any("no max_clock_tree_path" in failure for failure in failures)


def test_netlist_check(tmp_path):
    logical = tmp_path / "cfr_tile.v"
    physical = tmp_path / "cfr_tile_physical.v"
    logical.write_text("  BUFx2_ASAP7_75t_R u_1 (.A(a), .Y(y));\n")
    physical.write_text("  BUFx2_ASAP7_75t_R u_1 (.A(a), .Y(y));\n  TAPCELL_ASAP7_75t_L TAP_1 (.VDD(VDD));\n")
    assert handoff.check_netlists(logical, physical) == []
    failures = handoff.check_netlists(physical, logical)
    assert any("holds physical-only cells" in failure for failure in failures)
    assert any("holds no fill, tap or decap cell" in failure for failure in failures)


def write_gds(path, top, boxes):
    script = f"""
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
tile = layout.create_cell("cfr_tile")
for box in {boxes!r}:
    tile.shapes(layout.layer(19, 0)).insert(db.Box(*box))
if {top!r}:
    top = layout.create_cell("cfr_top")
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Point(0, 0))))
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Point(0, 5000))))
    layout.create_cell("fakeram7_256x32")
    top.insert(db.CellInstArray(layout.cell("fakeram7_256x32").cell_index(), db.Trans()))
layout.write({str(path)!r})
"""
    code, output = run([os.environ["PYTHON_EXE"], "-c", script])
    assert code == 0, output
    return path


def test_merged_gds_check(tmp_path):
    tile = write_gds(tmp_path / "tile.gds", False, [(0, 0, 1000, 200)])
    top = write_gds(tmp_path / "top.gds", True, [(0, 0, 1000, 200)])
    command = [os.environ["PYTHON_EXE"], GDS_CHECK, "--tile", tile, "--tile-cell", "cfr_tile",
               "--top", top, "--top-cell", "cfr_top"]
    code, output = run(command)
    assert code == 0, output
    assert "cfr_top places cfr_tile 2 times" in output
    assert "abstract cell fakeram7_256x32" in output

    write_gds(top, True, [(0, 0, 1000, 200), (0, 400, 100, 500)])
    code, output = run(command)
    assert code != 0, output
    assert "GDS CHECK FAIL: layer 19/0 differs in 1 polygons" in output
