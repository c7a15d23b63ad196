# Netlist drop: survivors matched by register name

import pytest

from conftest import cell, cells_of, design_of, errors, need, scattered

LANE = "g_lane[0].u_lane.u_ack_to_tx"


def order_of(plan):
    return {chain.index: [element.name for element in cells_of(chain)] for chain in plan.chains}


def lane_cells():
    cells = scattered(f"{LANE}.rd_bin", 24, "core_clk", "rise", (10, 10, 390, 290), seed=23)
    for entry in cells:
        entry["name"] = entry["name"].replace("_reg[", "[") + "$_DFF_PN0_"
    return cells


def renamed(entries, old, new):
    return [dict(entry, name=new) if entry["name"] == old else entry for entry in entries]


@pytest.mark.parametrize("name, register", [
    (f"{LANE}.rd_bin[0]$_DFF_PN0_", f"{LANE}.rd_bin[0]"),
    (f"{LANE}.rd_bin[0]$_DFFE_PN0P_", f"{LANE}.rd_bin[0]"),
    ("g_lane[0].u_lane.mem_half$_DFFE_PP_", "g_lane[0].u_lane.mem_half"),
    ("g_lane\\[0\\].u_lane.u_rx.descrambler\\[3\\]$_DFF_NN0_",
     "g_lane[0].u_lane.u_rx.descrambler[3]"),
    ("u_core.state$_SDFFCE_PP0P_", "u_core.state"),
    ("u_core.plain_reg", "u_core.plain_reg"),
    ("u_core.cost$_total", "u_core.cost$_total"),
])
def test_register_name_drops_the_cell_type(name, register):
    drop = need("ouidah_scan.drop")
    print(f"{name} -> {drop.register_name(name)}")
    assert drop.register_name(name) == register


def test_register_that_gains_an_enable_keeps_its_place(make_config):
    drop = need("ouidah_scan.drop")
    plan_module = need("ouidah_scan.plan")
    cells = lane_cells()
    previous = plan_module.build(design_of(cells, 3), make_config(chains=3))
    chain, position = 1, 4
    old = order_of(previous)[chain][position]
    new = old.replace("$_DFF_PN0_", "$_DFFE_PN0P_")
    print(f"renaming {old} to {new}")

    plan, changed = drop.rebalance(previous, design_of(renamed(cells, old, new), 3),
                                   make_config(chains=3), log=print)
    assert order_of(plan)[chain][position] == new
    assert changed == 0 and plan.report["changed_hops"] == 0
    matching = plan.report["matching"]
    assert matching["renamed"] == [{"previous": old, "new": new}]
    assert (matching["survivors"], matching["removed"], matching["inserted"]) == (24, 0, 0)


def test_renamed_register_from_a_map_file(make_config, tmp_path):
    # the map holds names as the database escapes them
    drop = need("ouidah_scan.drop")
    plan_module = need("ouidah_scan.plan")
    writers = need("ouidah_scan.writers")
    cells = lane_cells()
    for entry in cells:
        entry["name"] = entry["name"].replace("[", "\\[").replace("]", "\\]")
    previous = plan_module.build(design_of(cells, 3), make_config(chains=3))
    path = tmp_path / "previous.map.csv"
    writers.write_map(previous, str(path), "holdfix_routed")
    old = order_of(previous)[0][2]
    new = old.replace("$_DFF_PN0_", "$_DFFE_PN0P_")
    gone = order_of(previous)[2][5]
    entries = [entry for entry in renamed(cells, old, new) if entry["name"] != gone]

    print(f"renaming {old}, removing {gone}")
    plan, changed = drop.rebalance(str(path), design_of(entries, 3), make_config(chains=3),
                                   log=print)
    assert order_of(plan)[0][2] == new
    matching = plan.report["matching"]
    assert matching["renamed"] == [{"previous": old, "new": new}]
    assert (matching["survivors"], matching["removed"], matching["inserted"]) == (23, 1, 0)
    assert changed == 1


def test_counts_of_survivors_removed_and_inserted(make_config):
    drop = need("ouidah_scan.drop")
    plan_module = need("ouidah_scan.plan")
    cells = lane_cells()
    previous = plan_module.build(design_of(cells, 3), make_config(chains=3))
    gone = {order_of(previous)[0][3], order_of(previous)[1][0]}
    added = [cell(f"{LANE}.wr_bin[{k}]$_DFF_PN0_", x=200 + 3 * k, y=150) for k in range(3)]
    entries = [entry for entry in cells if entry["name"] not in gone] + added
    plan, _ = drop.rebalance(previous, design_of(entries, 3), make_config(chains=3), log=print)
    matching = plan.report["matching"]
    print(f"matching {matching}")
    assert (matching["survivors"], matching["removed"], matching["inserted"]) == (22, 2, 3)
    assert matching["renamed"] == []


def test_two_previous_cells_of_one_register_are_refused(make_config):
    drop = need("ouidah_scan.drop")
    plan_module = need("ouidah_scan.plan")
    input_error, _ = errors()
    cells = lane_cells()
    twin = dict(cells[0], name=cells[0]["name"].replace("$_DFF_PN0_", "$_DFFE_PP_"), x=12.0)
    previous = plan_module.build(design_of(cells + [twin], 3), make_config(chains=3))
    print(f"previous map holds {cells[0]['name']} and {twin['name']}")
    with pytest.raises(input_error, match=r"previous map cells .* are the same register "
                                          r"g_lane\[0\]\.u_lane\.u_ack_to_tx\.rd_bin\[0\]"):
        drop.rebalance(previous, design_of(cells, 3), make_config(chains=3))


def test_two_new_cells_of_one_register_are_refused(make_config):
    drop = need("ouidah_scan.drop")
    plan_module = need("ouidah_scan.plan")
    input_error, _ = errors()
    cells = lane_cells()
    previous = plan_module.build(design_of(cells, 3), make_config(chains=3))
    twin = dict(cells[5], name=cells[5]["name"].replace("$_DFF_PN0_", "$_DFFE_PN0P_"), x=14.0)
    print(f"new netlist holds {cells[5]['name']} and {twin['name']}")
    with pytest.raises(input_error, match=r"database cells .* are the same register"):
        drop.rebalance(previous, design_of(cells + [twin], 3), make_config(chains=3))


def test_matching_is_one_to_one():
    drop = need("ouidah_scan.drop")
    before = ["a.q$_DFF_P_", "a.r$_DFF_P_", "a.s$_DFF_P_"]
    after = ["a.q$_DFFE_PP_", "a.s$_DFF_P_", "a.t$_DFF_P_"]
    found = drop.match_registers(before, after)
    print(found)
    assert found == {"a.q$_DFF_P_": "a.q$_DFFE_PP_", "a.s$_DFF_P_": "a.s$_DFF_P_"}


def test_report_lists_each_renamed_survivor(make_config, tmp_path):
    import json

    drop = need("ouidah_scan.drop")
    plan_module = need("ouidah_scan.plan")
    writers = need("ouidah_scan.writers")
    cells = lane_cells()
    previous = plan_module.build(design_of(cells, 3), make_config(chains=3))
    old = order_of(previous)[2][1]
    new = old.replace("$_DFF_PN0_", "$_DFFE_PN0P_")
    plan, _ = drop.rebalance(previous, design_of(renamed(cells, old, new), 3),
                             make_config(chains=3))
    writers.write_report(plan, str(tmp_path), "stitch", long_hop_um=200.0)
    data = json.loads((tmp_path / "stitch.report.json").read_text())
    text = (tmp_path / "stitch.report.txt").read_text()
    print(text)
    assert data["matching"]["renamed"] == [{"previous": old, "new": new}]
    assert "survivors 24 (1 renamed), removed 0, inserted 0" in text
    assert "Renamed survivors (1)" in text
    assert any(line.split() == [old, new] for line in text.splitlines())
