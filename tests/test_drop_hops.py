# tools/drop_hops.py on a synthetic drop run

import copy
import json
import subprocess
import sys

import pytest

from conftest import ROOT, cell, cells_of, design_of, need, scattered

TOOL = ROOT / "tools" / "drop_hops.py"
SUFFIX = "$_DFF_PN0_"


def order_of(plan):
    return {chain.index: [element.name for element in cells_of(chain)] for chain in plan.chains}


def hops(chains):
    found = set()
    for index, names in chains.items():
        points = [f"head:{index}"] + list(names) + [f"tail:{index}"]
        found.update(zip(points, points[1:]))
    return found


def block_cells():
    cells = scattered("u_core.c", 40, "core_clk", "rise", (10, 10, 390, 290), seed=17)
    for entry in cells:
        entry["name"] += SUFFIX
    return cells


def swapped(plan, index, position):
    """A copy of a plan with two neighbouring cells of one chain exchanged, as a hold move."""
    moved = copy.deepcopy(plan)
    chain = moved.chain(index)
    slots = [k for k, element in enumerate(chain.elements) if element.kind == "cell"]
    a, b = slots[position], slots[position + 1]
    chain.elements[a], chain.elements[b] = chain.elements[b], chain.elements[a]
    return moved


@pytest.fixture
def run(tmp_path, make_config):
    """Previous final map, the drop's stitch and holdfix outputs, and a fresh stitch map."""
    writers = need("ouidah_scan.writers")
    plan_module = need("ouidah_scan.plan")
    drop = need("ouidah_scan.drop")
    holdfix = need("ouidah_scan.holdfix")
    config = make_config(chains=4)
    cells = block_cells()
    previous = plan_module.build(design_of(cells, 4), config)
    paths = {"previous": tmp_path / "previous.map.csv"}
    previous_checksum = writers.write_map(previous, str(paths["previous"]), "holdfix_routed")

    # the drop: two removals, a register that gains an enable, three new flops
    before = order_of(previous)
    gone = {before[1][2], before[3][5]}
    renamed = before[2][3]
    entries = [dict(entry, name=entry["name"].replace(SUFFIX, "$_DFFE_PN0P_"))
               if entry["name"] == renamed else entry
               for entry in cells if entry["name"] not in gone]
    entries += [cell(f"u_core.new_reg[{k}]{SUFFIX}", x=60 + 7 * k, y=250) for k in range(3)]
    design = design_of(entries, 4)
    stitched, _ = drop.rebalance(str(paths["previous"]), design, config)
    (tmp_path / "stitch").mkdir()
    paths["stitch_map"] = tmp_path / "stitch" / "stitch.map.csv"
    stitch_checksum = writers.write_map(stitched, str(paths["stitch_map"]), "stitch")
    writers.write_report(stitched, str(tmp_path / "stitch"), "stitch", long_hop_um=200.0)
    paths["stitch_report"] = tmp_path / "stitch" / "stitch.report.json"

    # holdfix exchanges two cells of chain 0
    fixed = swapped(stitched, 0, 2)
    old = {0: order_of(stitched)[0]}
    new = {0: order_of(fixed)[0]}
    previous_hops = drop.hops_of({index: names for index, names in before.items()})
    created, broken = holdfix.hop_changes(old, new, previous_hops)
    (tmp_path / "holdfix").mkdir()
    paths["map"] = tmp_path / "holdfix" / "holdfix.map.csv"
    writers.write_map(fixed, str(paths["map"]), "holdfix")
    moves = [{"chain": 0, "hop": [old[0][2], old[0][3]], "move": f"swap {old[0][2]} {old[0][3]}",
              "predicted_ns": 0.1, "measured_ns": 0.12, "added_wire_um": 3.0,
              "created_hops": created, "broken_previous_hops": broken}]
    writers.write_report(fixed, str(tmp_path / "holdfix"), "holdfix",
                         {"moves": moves, "input_checksum": stitch_checksum,
                          "previous_map": {"path": str(paths["previous"]),
                                           "checksum": previous_checksum}})
    paths["holdfix_report"] = tmp_path / "holdfix" / "holdfix.report.json"

    # a fresh stitch of the same start
    paths["fresh"] = tmp_path / "fresh.map.csv"
    writers.write_map(plan_module.build(design, config), str(paths["fresh"]), "stitch")
    paths["out"] = tmp_path / "drop_hops.json"
    return {"paths": paths, "before": before, "stitched": stitched, "fixed": fixed,
            "renamed": renamed, "created": created}


def drop_hops(paths, **changes):
    options = {"--previous-map": paths["previous"], "--map": paths["map"],
               "--stitch-report": paths["stitch_report"],
               "--holdfix-report": paths["holdfix_report"], "--fresh-map": paths["fresh"],
               "--out": paths["out"]}
    options.update(changes)
    command = [sys.executable, str(TOOL)]
    for option, value in options.items():
        if value is not None:
            command += [option, str(value)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def renamed_before(run):
    new_name = run["renamed"].replace(SUFFIX, "$_DFFE_PN0P_")
    return {index: [new_name if name == run["renamed"] else name for name in names]
            for index, names in run["before"].items()}


def test_changed_hops_are_counted_on_the_final_map(run):
    result = drop_hops(run["paths"])
    assert result.returncode == 0
    data = json.loads(run["paths"]["out"].read_text())
    changed = hops(order_of(run["fixed"])) - hops(renamed_before(run))
    assert data["changed_hops"] == len(changed)
    drop = need("ouidah_scan.drop")
    assert {drop.hop_key(entry) for entry in data["changed_hop_list"]} == changed
    stitch = json.loads(run["paths"]["stitch_report"].read_text())
    assert data["stitch_changed_hops"] == stitch["changed_hops"]
    assert data["lower_bound"] == stitch["lower_bound"]
    assert data["lower_bound_terms"] == {"insertions": 3, "removal_runs": 2,
                                         "chains_over_target": stitch["lower_bound_terms"]
                                         ["chains_over_target"]}
    assert data["over_bound"] == data["changed_hops"] - data["lower_bound"]
    assert data["matching"]["renamed"] == [{"previous": run["renamed"],
                                            "new": run["renamed"].replace(SUFFIX, "$_DFFE_PN0P_")}]
    assert "changed hops against a lower bound of" in result.stdout
    assert f"wrote {run['paths']['out']}" in result.stdout


def test_every_changed_hop_has_one_cause(run):
    assert drop_hops(run["paths"]).returncode == 0
    data = json.loads(run["paths"]["out"].read_text())
    causes = {"insertion", "removal", "rebalance", "reorder", "open_group", "hold_move"}
    assert set(data["changed_hops_by_cause"]) == causes
    assert sum(data["changed_hops_by_cause"].values()) == data["changed_hops"]
    assert all(entry["cause"] in causes for entry in data["changed_hop_list"])
    stitch = json.loads(run["paths"]["stitch_report"].read_text())
    for cause, number in stitch["changed_hops_by_cause"].items():
        assert data["changed_hops_by_cause"][cause] <= number
    assert data["changed_hops_by_cause"]["insertion"] >= 1
    assert data["changed_hops_by_cause"]["removal"] >= 1


def test_hold_move_is_attributed_to_holdfix(run):
    assert drop_hops(run["paths"]).returncode == 0
    data = json.loads(run["paths"]["out"].read_text())
    drop = need("ouidah_scan.drop")
    listed = {drop.hop_key(entry): entry for entry in data["changed_hop_list"]}
    made = [drop.hop_key(entry) for entry in run["created"]]
    print(f"hold move made {made}")
    assert made and all(listed[key]["cause"] == "hold_move" and listed[key]["step"] == "holdfix"
                        for key in made if key in listed)
    assert data["changed_hops_by_cause"]["hold_move"] == sum(1 for key in made if key in listed) > 0
    stitched = {drop.hop_key(entry) for entry in data["changed_hop_list"]
                if entry["step"] == "stitch"}
    assert not stitched & set(made)


def test_fresh_stitch_is_compared(run):
    assert drop_hops(run["paths"]).returncode == 0
    data = json.loads(run["paths"]["out"].read_text())
    drop = need("ouidah_scan.drop")
    fresh = drop.previous_chains(str(run["paths"]["fresh"]))
    expected = len(hops(fresh) - hops(renamed_before(run)))
    print(f"fresh stitch changes {data['fresh_stitch']['changed_hops']}, the drop "
          f"{data['changed_hops']}")
    assert data["fresh_stitch"] == {"path": str(run["paths"]["fresh"]), "changed_hops": expected}
    assert data["fresh_stitch"]["changed_hops"] > data["changed_hops"]
    assert data["long_hops"]["threshold_um"] == 200.0


def test_without_fresh_map(run):
    assert drop_hops(run["paths"], **{"--fresh-map": None}).returncode == 0
    assert json.loads(run["paths"]["out"].read_text())["fresh_stitch"] is None


# Refused input

def test_missing_input_is_refused(run, tmp_path):
    missing = tmp_path / "nowhere.map.csv"
    result = drop_hops(run["paths"], **{"--previous-map": missing})
    assert result.returncode == 2
    assert f"drop_hops: error: previous map: map {missing}: No such file or directory" \
        in result.stdout
    assert not run["paths"]["out"].exists()


def test_unreadable_report_is_refused(run, tmp_path):
    broken = tmp_path / "broken.json"
    broken.write_text("{ not json")
    result = drop_hops(run["paths"], **{"--stitch-report": broken})
    assert result.returncode == 2
    assert f"drop_hops: error: stitch report {broken} is not JSON" in result.stdout


def test_malformed_map_is_refused(run, tmp_path):
    bad = tmp_path / "bad.map.csv"
    bad.write_text(run["paths"]["map"].read_text().replace(",rise,", ",rose,", 1))
    result = drop_hops(run["paths"], **{"--map": bad})
    assert result.returncode == 2
    assert "drop_hops: error: final map: map" in result.stdout


def test_previous_map_of_another_block_is_refused(run, tmp_path, make_config):
    writers = need("ouidah_scan.writers")
    other = tmp_path / "other.map.csv"
    cells = scattered("u_other.c", 40, "core_clk", "rise", (10, 10, 390, 290), seed=3)
    writers.write_map(need("ouidah_scan.plan").build(design_of(cells, 4), make_config(chains=4)),
                      str(other), "holdfix_routed")
    result = drop_hops(run["paths"], **{"--previous-map": other})
    assert result.returncode == 2
    assert "was stitched from a previous map with checksum" in result.stdout


def test_fresh_map_of_other_cells_is_refused(run, tmp_path):
    text = run["paths"]["fresh"].read_text().replace("u_core.new_reg[0]", "u_core.stray_reg[0]")
    other = tmp_path / "other_fresh.map.csv"
    other.write_text(text)
    result = drop_hops(run["paths"], **{"--fresh-map": other})
    assert result.returncode == 2
    assert "does not hold the final map's 41 cells in 4 chains" in result.stdout


def test_final_map_of_another_step_is_refused(run):
    result = drop_hops(run["paths"], **{"--map": run["paths"]["stitch_map"]})
    assert result.returncode == 2
    assert f"final map {run['paths']['stitch_map']} has checksum" in result.stdout
    assert "not the holdfix output" in result.stdout


def test_holdfix_report_without_previous_map_is_refused(run, tmp_path):
    data = json.loads(run["paths"]["holdfix_report"].read_text())
    del data["previous_map"], data["input_checksum"]
    plain = tmp_path / "plain.report.json"
    plain.write_text(json.dumps(data))
    result = drop_hops(run["paths"], **{"--holdfix-report": plain})
    assert result.returncode == 2
    assert "holdfix must be given --previous-map in a drop" in result.stdout


def test_mismatched_survivor_counts_are_refused(run, tmp_path):
    data = json.loads(run["paths"]["stitch_report"].read_text())
    data["matching"]["removed"] += 1
    tampered = tmp_path / "tampered.report.json"
    tampered.write_text(json.dumps(data))
    result = drop_hops(run["paths"], **{"--stitch-report": tampered})
    assert result.returncode == 2
    assert "the maps give 38 survivors, 2 removed, 3 inserted and 1 renamed" in result.stdout


def test_unattributed_hop_fails(run, tmp_path):
    data = json.loads(run["paths"]["holdfix_report"].read_text())
    data["moves"][0]["created_hops"] = []
    silent = tmp_path / "silent.report.json"
    silent.write_text(json.dumps(data))
    result = drop_hops(run["paths"], **{"--holdfix-report": silent})
    assert result.returncode == 1
    assert "changed hops have no cause in the reports: chain 0" in result.stdout
    assert not run["paths"]["out"].exists()
