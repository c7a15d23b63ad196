# Seeds of a netlist drop's placement

import csv

import pytest

from conftest import need

LANE = "g_lane\\[0\\].u_lane.u_ack_to_tx"
SRAM = "g_lane\\[0\\].u_lane.u_rx.u_buffer.g_64x64.u_macro"


def placed(x, y, orientation="R0", master="sg13g2_sdfrbpq_1"):
    seed = need("drop_seed")
    return seed.Placed(x, y, orientation, master, 12.48, 3.78)


def previous_side():
    scan = {f"{LANE}.rd_bin\\[{index}\\]$_DFF_PN0_": placed(10.0 + 12.48 * index, 22.68) for index in range(4)}
    scan["u_core.state$_DFF_PN0_"] = placed(100.32, 26.46, "MX")
    macros = {SRAM: placed(22.5, 480.06, "R0", "RM_IHPSG13_1P_64x64_c2_bm_bist")}
    return scan, macros


def test_survivors_take_their_previous_places():
    seed = need("drop_seed")
    scan, macros = previous_side()
    drop = {name: placed(0.0, 0.0) for name in scan if "rd_bin\\[3\\]" not in name}
    drop[f"{LANE}.rd_bin\\[4\\]$_DFF_PN0_"] = placed(0.0, 0.0)
    drop.pop("u_core.state$_DFF_PN0_")
    drop["u_core.state$_DFFE_PN0P_"] = placed(0.0, 0.0)

    rows, renamed, counts = seed.seed_rows(scan, drop, macros, dict(macros))
    print("rows:", rows)
    print("counts:", counts)
    by_name = {row[0]: row[1:] for row in rows}
    assert by_name["u_core.state$_DFFE_PN0P_"] == (100.32, 26.46, "MX")
    assert by_name[f"{LANE}.rd_bin\\[1\\]$_DFF_PN0_"] == (22.48, 22.68, "R0")
    assert f"{LANE}.rd_bin\\[4\\]$_DFF_PN0_" not in by_name
    assert by_name[SRAM] == (22.5, 480.06, "R0")
    assert renamed == [("u_core.state$_DFF_PN0_", "u_core.state$_DFFE_PN0P_")]
    assert counts == {"previous": 5, "drop": 5, "survivors": 4, "removed": 1, "inserted": 1, "renamed": 1,
                      "macros": 1}


def test_two_cells_of_one_register_are_refused():
    seed = need("drop_seed")
    scan, macros = previous_side()
    drop = dict(scan)
    drop["u_core.state$_DFFE_PN0P_"] = placed(0.0, 0.0)
    with pytest.raises(seed.Refused, match="ambiguous match.*u_core.state"):
        seed.seed_rows(scan, drop, macros, dict(macros))
    print("drop side refused")

    previous = dict(scan)
    previous["u_core.state$_DFFE_PN0P_"] = placed(0.0, 0.0)
    with pytest.raises(seed.Refused, match="ambiguous match"):
        seed.seed_rows(previous, scan, macros, dict(macros))
    print("previous side refused")


def test_a_drop_without_survivors_is_refused():
    seed = need("drop_seed")
    scan, macros = previous_side()
    drop = {"u_other.reg$_DFF_P_": placed(0.0, 0.0)}
    with pytest.raises(seed.Refused, match="no scan cell"):
        seed.seed_rows(scan, drop, macros, dict(macros))


def test_macros_must_match_by_name_and_master():
    seed = need("drop_seed")
    scan, macros = previous_side()
    with pytest.raises(seed.Refused, match="on one side only"):
        seed.seed_rows(scan, dict(scan), macros, {})
    other = {SRAM: placed(22.5, 480.06, "R0", "RM_IHPSG13_1P_256x64_c2_bm_bist")}
    with pytest.raises(seed.Refused, match="RM_IHPSG13_1P_256x64_c2_bm_bist in the drop"):
        seed.seed_rows(scan, dict(scan), macros, other)


def test_a_name_that_breaks_the_file_is_refused():
    seed = need("drop_seed")
    scan = {"u_core.a,b$_DFF_P_": placed(1.0, 2.0)}
    with pytest.raises(seed.Refused, match="cannot be written"):
        seed.seed_rows(scan, dict(scan), {}, {})


def test_seed_and_renamed_files(tmp_path):
    seed = need("drop_seed")
    scan, macros = previous_side()
    drop = dict(scan)
    drop.pop("u_core.state$_DFF_PN0_")
    drop["u_core.state$_DFFE_PN0P_"] = placed(0.0, 0.0)
    rows, renamed, _ = seed.seed_rows(scan, drop, macros, dict(macros))
    seeds = tmp_path / "seeds.csv"
    pairs = tmp_path / "renamed.csv"
    seed.write_seeds(seeds, rows)
    seed.write_renamed(pairs, renamed)
    print(seeds.read_text())

    with open(seeds, newline="") as handle:
        written = list(csv.reader(handle))
    assert written[0] == ["instance", "x", "y", "orientation"]
    assert [f"{LANE}.rd_bin\\[0\\]$_DFF_PN0_", "10.000", "22.680", "R0"] in written
    assert [SRAM, "22.500", "480.060", "R0"] in written
    assert len(written) == 1 + len(rows)
    assert pairs.read_text() == "previous,drop\nu_core.state$_DFF_PN0_,u_core.state$_DFFE_PN0P_\n"


def test_floorplan_differences():
    seed = need("drop_seed")
    base = {"die": (0, 0, 100, 100), "core": (10, 10, 90, 90), "rows": 20, "blockages": [(40, 40, 50, 50, False)],
            "pins": {"clk": [("Metal3", 0, 50, 720, 250)], "rst_n": [("Metal2", 300, 0, 500, 720)]}}
    assert seed.floorplan_differences(base, dict(base)) == []
    moved = dict(base, pins={"clk": [("Metal3", 0, 60, 720, 260)], "rst_n": base["pins"]["rst_n"]})
    assert seed.floorplan_differences(base, moved) == ["pin clk differs (1 pins in all)"]
    wider = dict(base, core=(10, 10, 95, 90), pins={**base["pins"], "extra": []})
    print(seed.floorplan_differences(base, wider))
    assert seed.floorplan_differences(base, wider) == ["core differs", "pin extra differs (1 pins in all)"]


def test_a_missing_database_is_refused_before_openroad(tmp_path, capsys):
    seed = need("drop_seed")
    status = seed.main(["--previous", str(tmp_path / "previous.odb"), "--db", str(tmp_path / "drop.odb"),
                        "--seeds", str(tmp_path / "seeds.csv"), "--renamed", str(tmp_path / "renamed.csv")])
    message = capsys.readouterr().err
    print(message)
    assert status == 2
    assert "refused: no database" in message and "previous.odb" in message
    assert not (tmp_path / "seeds.csv").exists()
