# Netlist drop: causes of changed hops, stretched hops and long hops

import pytest

from conftest import cell, cells_of, design_of, need, rule_problems, scattered

CAUSES = {"insertion", "removal", "rebalance", "reorder", "open_group"}


def order_of(plan):
    return {chain.index: [element.name for element in cells_of(chain)] for chain in plan.chains}


def rows(chains):
    """Map rows of a previous order given as chain index to names."""
    return [{"chain": index, "position": position, "instance": name}
            for index, names in chains.items() for position, name in enumerate(names)]


def hops(chains):
    found = set()
    for index, names in chains.items():
        points = [f"head:{index}"] + list(names) + [f"tail:{index}"]
        found.update(zip(points, points[1:]))
    return found


def drop_of(previous, cells, chains, make_config, **options):
    drop = need("ouidah_scan.drop")
    design = design_of(cells, chains, **options)
    plan, changed = drop.rebalance(previous, design, make_config(chains=chains), log=print)
    facts = {entry["name"]: entry for entry in cells}
    assert rule_problems(plan, facts, chains) == []
    return plan, changed


def check_causes(plan, before):
    """Every changed hop listed once with a cause, and the counts add up."""
    data = plan.report
    mine = hops(order_of(plan)) - hops(before)
    listed = data["changed_hop_list"]
    keys = set()
    for entry in listed:
        launch = f"head:{entry['chain']}" if entry["from"] == "head" else entry["from"]
        capture = f"tail:{entry['chain']}" if entry["to"] == "tail" else entry["to"]
        keys.add((launch, capture))
        assert entry["cause"] in CAUSES, entry
    print(f"causes {data['changed_hops_by_cause']}")
    assert keys == mine and len(listed) == len(mine) == data["changed_hops"]
    assert sum(data["changed_hops_by_cause"].values()) == data["changed_hops"]
    assert set(data["changed_hops_by_cause"]) == CAUSES


def line_cells(prefix, y, xs, tree="core_clk", edge="rise"):
    return [cell(f"{prefix}_reg[{k}]", tree=tree, edge=edge, x=x, y=y) for k, x in enumerate(xs)]


# Causes

def test_removal_and_insertion_are_named(make_config):
    cells = (line_cells("u_a.c", 75, range(20, 380, 40))
             + line_cells("u_b.c", 225, range(20, 380, 40)))
    before = {0: [entry["name"] for entry in cells[:9]], 1: [entry["name"] for entry in cells[9:]]}
    gone = before[0][4]
    added = cell("u_a.new_reg", x=80, y=80)
    entries = [entry for entry in cells if entry["name"] != gone] + [added]
    plan, changed = drop_of(rows(before), entries, 2, make_config)
    check_causes(plan, before)
    by_cause = plan.report["changed_hops_by_cause"]
    assert (by_cause["removal"], by_cause["insertion"], changed) == (1, 2, 3)
    assert plan.report["lower_bound_terms"] == {"insertions": 1, "removal_runs": 1,
                                                "chains_over_target": 0}
    assert plan.report["lower_bound"] == 2


def test_rebalancing_moves_are_named(make_config):
    cells = scattered("u_core.c", 40, "core_clk", "rise", (10, 10, 390, 290), seed=81)
    previous = need("ouidah_scan.plan").build(design_of(cells, 4), make_config(chains=4))
    before = order_of(previous)
    added = [cell(f"u_core.new_reg[{k}]", x=40 + 4 * k, y=40)
             for k in range(6)]
    plan, changed = drop_of(previous, cells + added, 4, make_config)
    check_causes(plan, before)
    by_cause = plan.report["changed_hops_by_cause"]
    assert by_cause["insertion"] >= 6 and by_cause["rebalance"] >= 1
    terms = plan.report["lower_bound_terms"]
    assert terms["insertions"] == 6 and terms["removal_runs"] == 0
    assert plan.report["lower_bound"] == 6 + max(terms["chains_over_target"], 1) <= changed


def test_opened_group_is_named(make_config):
    cells = (scattered("u_core.c", 20, "core_clk", "rise", (10, 10, 190, 290), seed=91)
             + scattered("u_tx.c", 20, "tx_clk", "rise", (210, 10, 390, 290), seed=92))
    previous = need("ouidah_scan.plan").build(design_of(cells, 4), make_config(chains=4))
    before = order_of(previous)
    added = [cell(f"u_tx.new_reg[{k}]", tree="tx_clk", x=300 + 5 * k, y=150) for k in range(2)]
    entries = [entry for entry in cells
               if entry["name"] not in {"u_core.c_reg[0]", "u_core.c_reg[1]"}] + added
    plan, _ = drop_of(previous, entries, 4, make_config)
    check_causes(plan, before)
    assert plan.report["changed_hops_by_cause"]["open_group"] >= 1
    assert any(element.kind == "lockup" for chain in plan.chains for element in chain.elements)


def test_unchanged_netlist_changes_nothing(make_config):
    cells = scattered("u_core.c", 60, "core_clk", "rise", (10, 10, 390, 290), seed=5)
    previous = need("ouidah_scan.plan").build(design_of(cells, 4), make_config(chains=4))
    plan, changed = drop_of(previous, cells, 4, make_config)
    assert changed == 0 and plan.report["changed_hop_list"] == []
    assert order_of(plan) == order_of(previous)
    assert plan.report["stretched_hops"]["reordered"] == 0


def test_report_names_the_previous_map(make_config, tmp_path):
    writers = need("ouidah_scan.writers")
    cells = scattered("u_core.c", 20, "core_clk", "rise", (10, 10, 390, 290), seed=6)
    previous = need("ouidah_scan.plan").build(design_of(cells, 2), make_config(chains=2))
    path = tmp_path / "previous.map.csv"
    value = writers.write_map(previous, str(path), "holdfix")
    plan, _ = drop_of(str(path), cells, 2, make_config)
    assert plan.report["previous_map"] == {"path": str(path), "checksum": value}


# Stretched hops

def stretched_case():
    """Two chains along y = 75 and y = 225; the new placement moved one cell of chain 0."""
    cells = (line_cells("u_a.c", 75, range(20, 380, 40))
             + line_cells("u_b.c", 225, range(20, 380, 40)))
    before = {0: [entry["name"] for entry in cells[:9]], 1: [entry["name"] for entry in cells[9:]]}
    return cells, before


def test_stretched_hop_is_reordered_with_three_changes(make_config):
    cells, before = stretched_case()
    moved = before[0][2]
    # the cell now sits between the seventh and eighth cells of its chain
    placed = [dict(entry, x=280.0, y=80.0) if entry["name"] == moved else entry
              for entry in cells]
    print(f"moved {moved} from x 100 to x 280")
    plan, changed = drop_of(rows(before), placed, 2, make_config)
    check_causes(plan, before)
    order = order_of(plan)[0]
    print("chain 0:", " ".join(order))
    assert order.index(moved) == order.index(before[0][6]) + 1
    assert changed == 3
    assert plan.report["changed_hops_by_cause"]["reorder"] == 3
    assert plan.report["stretched_hops"] == {"reordered": 1, "left": 0}
    assert order_of(plan)[1] == before[1]


def test_stretched_run_moves_whole(make_config):
    cells, before = stretched_case()
    run = before[0][1:4]
    # three cells moved together to the far end of their chain, in their order
    placed = [dict(entry, x=290.0 + 10 * run.index(entry["name"]), y=85.0)
              if entry["name"] in run else entry for entry in cells]
    plan, changed = drop_of(rows(before), placed, 2, make_config)
    check_causes(plan, before)
    order = order_of(plan)[0]
    print("chain 0:", " ".join(order))
    start = order.index(run[0])
    assert order[start:start + 3] == run
    assert changed == 3 and plan.report["changed_hops_by_cause"]["reorder"] == 3


def test_short_chain_hops_are_left_alone(make_config):
    # a hop under twice the chain's mean is kept even where a move would save wire
    cells, before = stretched_case()
    moved = before[0][2]
    placed = [dict(entry, x=entry["x"] + 30.0) if entry["name"] == moved else entry
              for entry in cells]
    plan, changed = drop_of(rows(before), placed, 2, make_config)
    assert changed == 0 and order_of(plan) == before


def test_stretched_hop_in_a_segment_is_kept(make_config):
    cells, before = stretched_case()
    segment = before[0][2:4]
    for entry in cells:
        if entry["name"] in segment:
            entry.update(segment="fixed", segment_position=segment.index(entry["name"]))
    placed = [dict(entry, x=280.0, y=80.0) if entry["name"] == segment[0] else entry
              for entry in cells]
    plan, _ = drop_of(rows(before), placed, 2, make_config)
    order = order_of(plan)[0]
    print("chain 0:", " ".join(order))
    assert order.index(segment[1]) == order.index(segment[0]) + 1


# Long hops

def long_case():
    """Chain 0 has a 190 um hop; the new cell sits just beyond its end, 12 um off the line."""
    xs = [20, 60, 100, 290, 330, 370]
    cells = line_cells("u_a.c", 75, xs) + line_cells("u_b.c", 225, xs)
    before = {0: [entry["name"] for entry in cells[:6]], 1: [entry["name"] for entry in cells[6:]]}
    return cells, before


def test_new_cell_adds_no_long_hop_it_can_avoid(make_config, tmp_path):
    # between x 100 and x 290 the insertion costs 24 um and makes a 201 um hop; between
    # x 290 and x 330 it costs 26 um and makes none
    writers = need("ouidah_scan.writers")
    cells, before = long_case()
    added = cell("u_a.new_reg", x=289.0, y=87.0)
    plan, changed = drop_of(rows(before), cells + [added], 2, make_config)
    order = order_of(plan)[0]
    print("chain 0:", " ".join(order))
    assert order.index("u_a.new_reg") == order.index(before[0][3]) + 1
    assert plan.report["long_hops_added"] == 0
    data = writers.write_report(plan, str(tmp_path), "stitch", long_hop_um=200.0)
    assert data["long_hops"]["count"] == 0


def test_unavoidable_long_hop_is_counted(make_config, tmp_path):
    writers = need("ouidah_scan.writers")
    cells, before = long_case()
    added = cell("u_a.new_reg", x=760.0, y=60.0)
    plan, changed = drop_of(rows(before), cells + [added], 2, make_config,
                            die=(0.0, 0.0, 800.0, 300.0))
    data = writers.write_report(plan, str(tmp_path), "stitch", long_hop_um=200.0)
    print(f"long hops {data['long_hops']}, added {plan.report['long_hops_added']}")
    assert plan.report["long_hops_added"] == 1
    assert data["long_hops"]["count"] == 1
    assert data["long_hops"]["longest_um"] == pytest.approx(390.0 + 15.0)


def test_text_report_lists_changed_hops(make_config, tmp_path):
    writers = need("ouidah_scan.writers")
    cells, before = stretched_case()
    gone = before[0][6]
    entries = [entry for entry in cells if entry["name"] != gone]
    entries.append(cell("u_a.new_reg", x=85, y=80))
    plan, _ = drop_of(rows(before), entries, 2, make_config)
    writers.write_report(plan, str(tmp_path), "stitch", long_hop_um=200.0)
    text = (tmp_path / "stitch.report.txt").read_text()
    print(text)
    assert "changed hops 3, lower bound 2" in text
    assert "lower bound from 1 insertions, 1 removed runs and 0 chains over their target" in text
    assert "changed hops by cause: insertion 2, removal 1, rebalance 0, reorder 0, open_group 0" \
        in text
    assert "Changed hops (3)" in text
    assert any(line.split() == ["0", before[0][5], before[0][7], "removal"]
               for line in text.splitlines())
