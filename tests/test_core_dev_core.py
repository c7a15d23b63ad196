# Stitcher core: development checks

import itertools
import json
import os
import random
import sys
import time
from dataclasses import replace
from types import SimpleNamespace

import pytest

from conftest import FAST_LIB, ROOT, SLOW_LIB, cell, design_of, errors, need

sys.path.insert(0, str(ROOT / "tests" / "cases"))

from make_cases import config_text, small_snapshot  # noqa: E402


@pytest.fixture
def small(tmp_path):
    model = need("ouidah_scan.model")
    config = need("ouidah_scan.config")
    path = tmp_path / "small.toml"
    path.write_text(config_text(4, guard=60.0))
    return model.Design.from_json(json.dumps(small_snapshot())), config.load(str(path))


@pytest.fixture
def small_plan(small):
    design, config = small
    return design, config, need("ouidah_scan.plan").build(design, config, log=print)


# Liberty


def test_liberty_reads_both_corners_quickly():
    liberty = need("ouidah_scan.liberty")
    liberty.CACHE.clear()
    paths = [os.path.expandvars(SLOW_LIB), os.path.expandvars(FAST_LIB)]
    started = time.monotonic()
    masters = liberty.read_scan_masters(paths)
    elapsed = time.monotonic() - started
    print(f"read two corners in {elapsed:.2f} s, {len(masters)} scan masters")
    assert elapsed < 5.0
    assert masters["sg13g2_sdfrbp_1"] == liberty.ScanPins("SCD", "SCE", "Q", "Q_N", "CLK")
    assert masters["sg13g2_sdfrbpq_1"].qn is None
    assert "sg13g2_dfrbpq_1" not in masters


def test_liberty_sequential_facts():
    liberty = need("ouidah_scan.liberty")
    paths = [os.path.expandvars(SLOW_LIB)]
    facts = liberty.read_sequential(paths)
    assert facts["sg13g2_dllrq_1"].kind == "latch"
    assert facts["sg13g2_dllrq_1"].clock_inverted
    assert facts["sg13g2_sdfbbp_1"].async_pins == ["RESET_B", "SET_B"]
    assert facts["sg13g2_sdfrbpq_1"].data_pins == ["D"]
    assert facts["sg13g2_slgcp_1"].kind == "statetable"
    assert liberty.latch_pins(paths, "sg13g2_dllrq_1") == {
        "d": "D", "enable": "GATE_N", "enable_low": True, "clear": "RESET_B", "q": "Q"}
    assert liberty.tie_pin(paths, "sg13g2_tiehi") == "L_HI"


def test_liberty_refuses_a_missing_cell():
    liberty = need("ouidah_scan.liberty")
    input_error, _ = errors()
    with pytest.raises(input_error, match="cell sg13g2_nolatch_1 is not in Liberty"):
        liberty.require_cells([os.path.expandvars(SLOW_LIB)], ["sg13g2_nolatch_1"])


def test_liberty_reads_a_tolerant_hand_file(tmp_path):
    liberty = need("ouidah_scan.liberty")
    path = tmp_path / "tiny.lib"
    path.write_text('library(tiny) {\n /* note */ cell(ff_scan) { area : 2;\n'
                    ' pin(CK) { direction : input; clock : "true" ; }\n'
                    ' pin(SI) { direction : input; }\n pin(SE) { direction : input; }\n'
                    ' pin(D) { direction : input; }\n pin(Q) { direction : output; '
                    'function : "IQ"; }\n ff(IQ, IQN) { clocked_on : "!CK"; next_state : '
                    '"(SE*SI)+(!SE*D)"; }\n test_cell() { pin(SI) { direction : input; '
                    'signal_type : test_scan_in; }\n pin(SE) { signal_type : test_scan_enable; }\n'
                    ' pin(Q) { direction : output; signal_type : test_scan_out; }\n'
                    ' ff(IQ, IQN) { clocked_on : "CK"; next_state : "D"; } }\n }\n}\n')
    assert liberty.read_scan_masters([str(path)])["ff_scan"] == liberty.ScanPins(
        "SI", "SE", "Q", None, "CK")
    assert liberty.read_sequential([str(path)])["ff_scan"].clock_inverted


# Group packing


def members_of(sizes):
    return [SimpleNamespace(edge=edge, tree=tree, name=f"{tree}_{edge}_{k}")
            for (edge, tree), count in sizes.items() for k in range(count)]


@pytest.mark.parametrize("seed", range(40))
def test_group_chains_random_cases_are_legal(seed):
    partition = need("ouidah_scan.partition")
    generator = random.Random(seed)
    chains = generator.randint(1, 12)
    sizes = {}
    for tree in ("a", "b", "c", "d")[:generator.randint(1, 4)]:
        for edge in ("rise", "fall"):
            if generator.random() < 0.6:
                sizes[(edge, tree)] = generator.randint(1, 60)
    if not sizes or sum(sizes.values()) < chains:
        sizes[("rise", "a")] = sizes.get(("rise", "a"), 0) + chains
    layout = partition.group_chains(members_of(sizes), chains)
    total = sum(sizes.values())
    assert [sum(piece[2] for piece in chain) for chain in layout] == \
        partition.chain_lengths(total, chains)
    counted = {}
    for chain in layout:
        edges = [piece[0] for piece in chain]
        assert edges == sorted(edges, key=lambda edge: edge == "rise"), chain
        for edge, tree, count in chain:
            assert count > 0
            counted[(edge, tree)] = counted.get((edge, tree), 0) + count
    assert counted == sizes


def test_group_chains_pair_fall_remainders_with_rise():
    partition = need("ouidah_scan.partition")
    layout = partition.group_chains(
        members_of({("fall", "a"): 30, ("fall", "b"): 30, ("rise", "c"): 140}), 4)
    assert partition.tree_changes([partition.Slot(0, [list(p) for p in chain])
                                   for chain in layout]) == 0


# Distance


def test_router_goes_around_a_macro():
    distance = need("ouidah_scan.distance")
    obstacle = SimpleNamespace(box=(40.0, 0.0, 60.0, 90.0))
    router = distance.Router((0.0, 0.0, 100.0, 100.0), [obstacle], pitch=2.0)
    assert router.distance(10, 10, 30, 10) == pytest.approx(20.0)
    around = router.distance(30, 10, 70, 10)
    print(f"detour {around:.1f} um against Manhattan 40")
    assert around > 150.0
    assert router.distance(30, 95, 70, 95) == pytest.approx(40.0)


# Assignment


def test_assignment_is_optimal_on_small_matrices():
    assign = need("ouidah_scan.assign")
    generator = random.Random(4)
    for size in range(1, 7):
        for _ in range(20):
            cost = [[generator.randint(0, 30) for _ in range(size)] for _ in range(size)]
            _, total = assign.assign(cost)
            best = min(sum(cost[row][column] for row, column in enumerate(columns))
                       for columns in itertools.permutations(range(size)))
            assert total == best


# Plan


def test_small_plan_is_legal_and_reports(small_plan, tmp_path):
    design, _, plan = small_plan
    writers = need("ouidah_scan.writers")
    lengths = [len(chain.cells()) for chain in plan.chains]
    assert max(lengths) - min(lengths) <= 1
    assert {item.reason for item in plan.exclusions} == {"async_not_held", "no_scan_equivalent"}
    data = writers.write_report(plan, str(tmp_path), "stitch")
    assert data["checksum"] == writers.checksum(plan)
    assert sum(chain["lockups"] for chain in data["chains"]) >= 1
    assert (tmp_path / "stitch.report.txt").read_text().startswith("ouidah-scan stitch report")


def test_synchronizer_stays_together(small_plan):
    _, _, plan = small_plan
    for chain in plan.chains:
        names = [element.name for element in chain.cells()]
        if "u_sync.s1_reg" in names:
            position = names.index("u_sync.s1_reg")
            assert names[position + 1] == "u_sync.s2_reg"
            break
    else:
        raise AssertionError("synchronizer missing")


def broken(plan, chain_index, change):
    """A copy of the plan with one chain's elements changed."""
    chains = []
    for chain in plan.chains:
        elements = list(chain.elements)
        if chain.index == chain_index:
            elements = change(elements)
        chains.append(replace(chain, elements=elements))
    return replace(plan, chains=chains)


def test_check_refuses_a_lockup_on_the_wrong_clock(small_plan):
    design, _, plan = small_plan
    _, step_error = errors()
    latches = [item for item in plan.new_cells if item.kind == "lockup"]
    assert latches
    wrong = [replace(item, clock_net="clknet_other") if item is latches[0] else item
             for item in plan.new_cells]
    with pytest.raises(step_error, match="lockup"):
        need("ouidah_scan.plan").check(replace(plan, new_cells=wrong), design)


def test_check_refuses_a_missing_lockup(small_plan):
    design, _, plan = small_plan
    _, step_error = errors()
    index = next(chain.index for chain in plan.chains
                 if any(element.kind == "lockup" for element in chain.elements))
    without = broken(plan, index, lambda items: [e for e in items if e.kind != "lockup"])
    with pytest.raises(step_error, match="lockup"):
        need("ouidah_scan.plan").check(without, design)


def test_check_refuses_a_chain_ending_on_a_first_stage(small_plan):
    design, _, plan = small_plan
    _, step_error = errors()
    ended = replace(plan, first_stages={plan.chains[0].cells()[-1].name})
    with pytest.raises(step_error, match="first stage"):
        need("ouidah_scan.plan").check(ended, design)


def test_check_refuses_a_head_latch_on_a_fall_head(small_plan):
    design, _, plan = small_plan
    _, step_error = errors()
    index = next(chain.index for chain in plan.chains
                 if chain.elements[0].kind == "cell"
                 and plan.cells[chain.elements[0].name].edge == "fall")
    head = next(element for chain in plan.chains for element in chain.elements
                if element.kind == "head")
    with pytest.raises(step_error, match="head"):
        need("ouidah_scan.plan").check(broken(plan, index, lambda items: [head] + items), design)


def test_build_refuses_too_few_cells(make_config):
    _, step_error = errors()
    design = design_of([cell("u_a.q_reg")], 2)
    with pytest.raises(step_error, match="only 1 stitchable"):
        need("ouidah_scan.plan").build(design, make_config(chains=2))


def test_build_refuses_missing_tail_pins(make_config):
    input_error, _ = errors()
    model = need("ouidah_scan.model")
    design = design_of([cell(f"u_a.q_reg[{k}]") for k in range(4)], 2)
    design.tails = design.tails[:1]
    with pytest.raises(input_error, match="found 2 head pins and 1 tail pins for 2 chains"):
        need("ouidah_scan.plan").build(design, make_config(chains=2))
    assert model


# Edits


def connections_for(plan):
    model = need("ouidah_scan.model")
    links = model.Connections()
    for name, facts in plan.cells.items():
        links.pins[f"{name}/SCD"] = "si_tie"
        links.pins[f"{name}/SCE"] = "se_low"
        links.nets.setdefault("si_tie", ["u_si_tie/L_LO"]).append(f"{name}/SCD")
        links.nets.setdefault("se_low", ["u_se_tie/L_LO"]).append(f"{name}/SCE")
    for chain in plan.chains:
        links.pins[chain.tail_pin] = "tail_tie"
        links.nets.setdefault("tail_tie", ["u_tail_tie/L_LO", "u_other/A"]).append(chain.tail_pin)
    links.ties.update({"u_si_tie", "u_se_tie", "u_tail_tie"})
    return links


def test_edits_stitch_every_hop(small_plan):
    design, _, plan = small_plan
    edits = need("ouidah_scan.plan").plan_to_edits(plan, design, connections_for(plan))
    kinds = [edit.kind for edit in edits]
    connected = {(edit.net, edit.pin) for edit in edits if edit.kind == "connect"}
    for chain in plan.chains:
        cells = chain.cells()
        first = chain.elements[0]
        assert (chain.head_net, f"{first.name}/{first.in_pin}") in connected
        last = plan.cells[cells[-1].name]
        assert (last.q_net, chain.tail_pin) in connected
    assert sum(1 for edit in edits if edit.kind == "connect" and edit.net == "scan_enable") == \
        len(plan.cells)

    # remove ties that drive nothing, keep the one with another load
    deleted = {edit.name for edit in edits if edit.kind == "delete_instance"}
    assert deleted == {"u_si_tie", "u_se_tie"}
    assert kinds.index("disconnect") < kinds.index("connect") < kinds.index("delete_instance")
    assert kinds[-1] == "place"


def test_changes_quote_names_for_tcl(tmp_path):
    writers = need("ouidah_scan.writers")
    edit = need("ouidah_scan.model").Edit
    path = tmp_path / "stitch.changes.tcl"
    writers.write_changes([edit("connect", net="u_a.q[0]", pin="u_b.q_reg[1]/SCD"),
                           edit("place", name="ouidah_lockup_0", x=12.0, y=3.1234)],
                          str(path), "stitch", "0" * 64, "1" * 64)
    lines = path.read_text().splitlines()
    assert lines[4] == "connect_pin {u_a.q[0]} {u_b.q_reg[1]/SCD}"
    assert lines[5] == "place_inst -name ouidah_lockup_0 -location {12 3.1234} -orientation R0"


# Writers


def test_scandef_round_trip(small_plan, tmp_path):
    _, _, plan = small_plan
    writers = need("ouidah_scan.writers")
    path = tmp_path / "stitch.scandef"
    value = writers.write_scandef(plan, str(path), "stitch", "small")
    scandef = writers.read_scandef(str(path))
    assert scandef.checksum == value and scandef.step == "stitch"
    listed = {}
    for chain in scandef.chains:
        index = int(chain["name"].split("_")[1])
        listed.setdefault(index, []).extend(
            name for name, _, _ in chain["elements"] if not name.startswith("ouidah_"))
    for chain in plan.chains:
        assert listed[chain.index] == [element.name for element in chain.cells()]


def test_read_scandef_refuses_a_missing_stop(tmp_path):
    writers = need("ouidah_scan.writers")
    input_error, _ = errors()
    path = tmp_path / "bad.scandef"
    path.write_text("VERSION 5.8 ;\nDESIGN top ;\n# ouidah-scan step stitch checksum "
                    + "0" * 64 + "\nSCANCHAINS 1 ;\n  - chain_0_0\n    + START a X\n"
                    "    + FLOATING b ( IN SCD ) ( OUT Q ) ;\nEND SCANCHAINS\nEND DESIGN\n")
    with pytest.raises(input_error, match="no START or STOP"):
        writers.read_scandef(str(path))


def test_map_round_trip_and_tamper(small_plan, tmp_path):
    _, _, plan = small_plan
    writers = need("ouidah_scan.writers")
    input_error, _ = errors()
    path = tmp_path / "stitch.map.csv"
    value = writers.write_map(plan, str(path), "stitch")
    data = writers.read_map(str(path))
    assert data.header == {"step": "stitch", "checksum": value}
    assert len(data.rows) == len(plan.cells)
    lines = path.read_text().splitlines()
    lines[6] = lines[6].replace(",rise,", ",fell,")
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(input_error):
        writers.read_map(str(path))


# Netlist drop


def test_drop_keeps_order_and_restores_lengths(small_plan, tmp_path):
    design, config, plan = small_plan
    drop = need("ouidah_scan.drop")
    model = need("ouidah_scan.model")
    data = json.loads(design.to_json())
    gone = {plan.chains[1].cells()[3].name, plan.chains[2].cells()[5].name}
    data["cells"] = [entry for entry in data["cells"] if entry["name"] not in gone]
    template = next(entry for entry in data["cells"] if entry["tree"] == "core_clk")
    for k in range(6):
        data["cells"].append(dict(template, name=f"u_core.new_reg[{k}]",
                                  x=template["x"] + k, q_net=f"new_q_{k}"))
    after, changed = drop.rebalance(plan, model.Design.from_json(json.dumps(data)), config,
                                    log=print)
    lengths = sorted(len(chain.cells()) for chain in after.chains)
    assert lengths[-1] - lengths[0] <= 1
    assert after.report["changed_hops"] == changed
    assert changed <= 3 * after.report["lower_bound"]
