# ============================================================================
# test_flat_timing.py : flat timing check on a small design
# ============================================================================

import synthetic_design
from checks_support import flags, python_check


def test_met_design_passes(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design")
    code, output = python_check("flat_timing.py", *flags(inputs), "--modes", "func,shift",
                                "--corners", "slow,fast", "--out", tmp_path / "out")
    assert code == 0, output
    assert "FLAT TIMING PASS" in output
    assert "flat_func_slow       tile" in output


def test_long_path_fails(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design", tile_chains={"T2": 80})
    code, output = python_check("flat_timing.py", *flags(inputs), "--modes", "func", "--corners", "slow",
                                "--out", tmp_path / "out")
    assert code != 0, output
    assert "FLAT TIMING FAIL: flat_func_slow: worst setup slack -" in output


def test_missing_parasitics_fail(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design")
    inputs["--tile-spef"] = tmp_path / "absent.spef"
    code, output = python_check("flat_timing.py", *flags(inputs), "--corners", "slow", "--out", tmp_path / "out")
    assert code != 0
    assert "absent.spef does not exist" in output


def test_broken_parasitics_fail(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design")
    inputs["--top-spef"].write_text("*SPEF \"IEEE 1481-1998\"\n*D_NET\n")
    code, output = python_check("flat_timing.py", *flags(inputs), "--modes", "func", "--corners", "slow",
                                "--out", tmp_path / "out")
    assert code != 0
    assert "session flat_func_slow stopped" in output


def test_unannotated_net_fails(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design")
    spef = inputs["--tile-spef"].read_text()
    start = spef.index("*D_NET n2 ")
    inputs["--tile-spef"].write_text(spef[:start] + spef[spef.index("*END", start) + len("*END"):])
    code, output = python_check("flat_timing.py", *flags(inputs), "--modes", "func", "--corners", "slow",
                                "--out", tmp_path / "out")
    assert code != 0, output
    assert "flat_func_slow.rpt: 16 loaded drivers have no parasitics" in output
    assert "tile_func_slow.rpt: 1 loaded drivers have no parasitics" in output


def test_tile_as_black_box_fails(tmp_path):
    inputs = synthetic_design.write(tmp_path / "design")
    inputs["--tile-netlist"].write_text("module unrelated (a);\n  input a;\nendmodule\n")
    code, output = python_check("flat_timing.py", *flags(inputs), "--modes", "func", "--corners", "slow",
                                "--out", tmp_path / "out")
    assert code != 0
    assert "flat_func_slow links 0 tile instances from the netlist, wanted 16" in output
