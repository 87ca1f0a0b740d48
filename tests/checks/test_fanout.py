# ============================================================================
# test_fanout.py : loop-path fanout check on small databases
# ============================================================================

import re

from checks_support import build_database, openroad_check

TILE_FLOPS = {
    "sample[0]$_SDFF_PN0_": {"loads": 3},
    "g_derotator[0].u_derotator.derotated[0]$_SDFF_PN0_": {"loads": 4, "port": "out_data[0]"},
    "g_quartic[0].u_quartic.square_i[0]$_SDFF_PN0_": {"loads": 2},
    "g_quartic[0].u_quartic.fourth_power[0]$_SDFF_PN0_": {"loads": 2, "port": "link_out[0]"},
    "u_freq_detector.forward_t4[0][0]$_SDFF_PN0_": {"loads": 1},
    "u_freq_detector.error[0]$_SDFF_PN0_": {"loads": 1},
    "u_phasor_gen.phase_high[0]$_SDFF_PN0_": {"loads": 2},
    "u_lane_power.power[0]$_SDFF_PN0_": {"loads": 40},
}

TOP_FLOPS = {
    "wrap_z[0]$_SDFFE_PN0P_": {"loads": 1},
    "u_err_reduce.group_sum[0][0]$_SDFF_PN0_": {"loads": 2},
    "u_err_reduce.error_sum[0]$_SDFF_PN0_": {"loads": 2},
    "u_loop_filter.integrator[0]$_SDFFE_PN0P_": {"loads": 3},
    "u_pwr_monitor.frozen$_SDFFE_PN0P_": {"loads": 4},
}


def tile(path, cosine):
    flops = dict(TILE_FLOPS)
    flops["u_phasor_gen.cosine[0]$_SDFF_PN0_"] = cosine
    return build_database(path, "cfr_tile", flops=flops)


def top(path, frequency):
    flops = dict(TOP_FLOPS)
    flops["u_nco.freq[0]$_SDFF_PN0_"] = frequency
    return build_database(path, "cfr_top", flops=flops, tiles=16)


def test_sixteen_loads_through_buffers_pass(tmp_path):
    path = tile(tmp_path / "tile.odb", {"loads": 16, "buffered": 3})
    code, output = openroad_check("fanout.py", "--tile", path)
    assert code == 0, output
    assert re.search(r"T10\s+1\s+0\s+16\s+u_phasor_gen\.cosine\[0\]", output)


def test_seventeen_loads_through_buffers_fail(tmp_path):
    path = tile(tmp_path / "tile.odb", {"loads": 17, "buffered": 3})
    code, output = openroad_check("fanout.py", "--tile", path)
    assert code != 0, output
    assert "FANOUT CHECK FAIL: tile T10: 1 of 1 flops drive over 16 loads, most 17" in output


def test_output_port_counts_as_a_load(tmp_path):
    path = tile(tmp_path / "tile.odb", {"loads": 16, "port": "cosine"})
    code, output = openroad_check("fanout.py", "--tile", path)
    assert code != 0, output
    assert "most 17 (u_phasor_gen.cosine[0]$_SDFF_PN0_)" in output


def test_tile_pins_count_as_loads(tmp_path):
    good = top(tmp_path / "good.odb", {"loads": 0, "tile_loads": 16})
    code, output = openroad_check("fanout.py", "--top", good)
    assert code == 0, output
    bad = top(tmp_path / "bad.odb", {"loads": 1, "tile_loads": 16})
    code, output = openroad_check("fanout.py", "--top", bad)
    assert code != 0, output
    assert "FANOUT CHECK FAIL: top T8: 1 of 1 flops drive over 16 loads, most 17" in output


def test_freeze_register_and_its_clones_are_counted(tmp_path):
    good = dict(TOP_FLOPS)
    good["u_pwr_monitor.frozen$_SDFFE_PN0P_"] = {"loads": 2, "tile_loads": 14}
    good["u_pwr_monitor.frozen_rep1$_SDFFE_PN0P_"] = {"loads": 16}
    good["u_nco.freq[0]$_SDFF_PN0_"] = {"loads": 2}
    path = build_database(tmp_path / "good.odb", "cfr_top", flops=good, tiles=16)
    code, output = openroad_check("fanout.py", "--top", path)
    assert code == 0, output
    assert re.search(r"freeze\s+2\s+0\s+16\s+u_pwr_monitor\.frozen", output)

    # One load over on the clone, or on the register itself
    for name in ("u_pwr_monitor.frozen_rep1$_SDFFE_PN0P_", "u_pwr_monitor.frozen$_SDFFE_PN0P_"):
        bad = dict(good)
        bad[name] = {"loads": 1, "tile_loads": 16}
        path = build_database(tmp_path / "bad.odb", "cfr_top", flops=bad, tiles=16)
        code, output = openroad_check("fanout.py", "--list", "--top", path)
        assert code != 0, output
        assert f"FANOUT CHECK FAIL: top freeze: 1 of 2 flops drive over 16 loads, most 17 ({name})" in output


def test_missing_freeze_register_fails(tmp_path):
    flops = {name: flop for name, flop in TOP_FLOPS.items() if "frozen" not in name}
    flops["u_nco.freq[0]$_SDFF_PN0_"] = {"loads": 2}
    # The pipelined copies of the freeze flag are not the freeze register
    flops["u_pwr_monitor.frozen_t6a$_SDFF_PN0_"] = {"loads": 2}
    path = build_database(tmp_path / "top.odb", "cfr_top", flops=flops, tiles=16)
    code, output = openroad_check("fanout.py", "--top", path)
    assert code != 0, output
    assert "no top flop of stage freeze" in output


def test_missing_stage_fails(tmp_path):
    path = build_database(tmp_path / "tile.odb", "cfr_tile", flops=TILE_FLOPS)
    code, output = openroad_check("fanout.py", "--tile", path)
    assert code != 0, output
    assert "no tile flop of stage T10" in output


def test_missing_database_fails(tmp_path):
    code, output = openroad_check("fanout.py", "--tile", tmp_path / "absent.odb")
    assert code != 0
    assert "absent.odb does not exist" in output
