# Netlist drop: rebalancing against the specification

import json
import os
import subprocess
import sys

import pytest

from conftest import (ROOT, cell, cells_of, config_text, design_of, errors, member_problems,
                      need, rule_problems)

CAUSES = {"insertion", "removal", "rebalance", "reorder", "open_group"}
LONG_HOP_UM = 200.0

CHAIN_COUNT_WORDING = (
    "stitch --previous-map refuses a map of another chain count with 'previous map has chains "
    "... but the configuration has N'; the specification gives the refusal as 'previous map "
    "has chains ... but the database has N', which is what holdfix prints")


# Placements and previous maps

def row(prefix, y, xs, tree="core_clk", edge="rise", first=0):
    """Cells of one group along a horizontal line, numbered from first."""
    return [cell(f"{prefix}[{first + k}]", tree=tree, edge=edge, x=x, y=y)
            for k, x in enumerate(xs)]


def names(entries):
    return [entry["name"] for entry in entries]


def map_rows(chains):
    return [{"chain": index, "position": position, "instance": name}
            for index, order in chains.items() for position, name in enumerate(order)]


def without(entries, gone):
    return [entry for entry in entries if entry["name"] not in set(gone)]


def order_of(plan):
    return {chain.index: [element.name for element in cells_of(chain)] for chain in plan.chains}


def hops(chains):
    """Hops of chains given as index to names, head and tail pins as head:I and tail:I."""
    found = set()
    for index, order in chains.items():
        points = [f"head:{index}"] + list(order) + [f"tail:{index}"]
        found.update(zip(points, points[1:]))
    return found


def hop_of(entry):
    index = entry["chain"]
    return (f"head:{index}" if entry["from"] == "head" else entry["from"],
            f"tail:{index}" if entry["to"] == "tail" else entry["to"])


def listed(plan):
    """Changed hops of the report as (chain, from, to, cause)."""
    return [(entry["chain"], entry["from"], entry["to"], entry["cause"])
            for entry in plan.report["changed_hop_list"]]


def long_changed_hops(plan, entries, before):
    """Changed hops between two cells whose centres lie over LONG_HOP_UM apart."""
    facts = {entry["name"]: entry for entry in entries}
    found = []
    for launch, capture in sorted(hops(order_of(plan)) - hops(before)):
        if launch in facts and capture in facts:
            length = (abs(facts[launch]["x"] - facts[capture]["x"])
                      + abs(facts[launch]["y"] - facts[capture]["y"]))
            if length > LONG_HOP_UM:
                found.append((launch, capture, length))
    return found


# Running the drop

def show(plan):
    for index, order in sorted(order_of(plan).items()):
        print(f"chain {index} ({len(order)}): {' '.join(order)}")
    report = plan.report
    print(f"changed hops {report['changed_hops']}, lower bound {report['lower_bound']} "
          f"{report['lower_bound_terms']}, by cause {report['changed_hops_by_cause']}")


def stitch_drop(previous, entries, chains, make_config, **options):
    """The drop's plan, checked against the clocking rules and the member list."""
    drop = need("ouidah_scan.drop")
    plan_module = need("ouidah_scan.plan")
    design = design_of(entries, chains, **options)
    plan, changed = drop.rebalance(previous, design, make_config(chains=chains), log=print)
    show(plan)
    members = [entry["name"] for entry in entries if entry.get("scan", True)]
    assert rule_problems(plan, {entry["name"]: entry for entry in entries}, chains) == []
    assert member_problems(plan, members) == []
    plan_module.check(plan, design)
    assert changed == plan.report["changed_hops"]
    return plan


def check_changes(plan, before):
    """The listed changed hops are exactly the new hops, each with a cause of the step."""
    report = plan.report
    made = hops(order_of(plan)) - hops(before)
    keys = [hop_of(entry) for entry in report["changed_hop_list"]]
    assert sorted(keys) == sorted(made) and len(keys) == len(set(keys))
    assert {entry["cause"] for entry in report["changed_hop_list"]} <= CAUSES
    assert set(report["changed_hops_by_cause"]) == CAUSES
    assert sum(report["changed_hops_by_cause"].values()) == report["changed_hops"] == len(made)
    assert report["changed_hops"] >= report["lower_bound"]


def kept_where_untouched(plan, before, inserted):
    """Every previous hop between two cells that stayed in their chain is still there, or
    only cells new to the chain (inserted or moved in) lie between its ends."""
    after = order_of(plan)
    home = {name: index for index, order in before.items() for name in order}
    broken = []
    for index, order in before.items():
        points = [f"head:{index}"] + list(order) + [f"tail:{index}"]
        final = [f"head:{index}"] + after[index] + [f"tail:{index}"]
        position = {name: place for place, name in enumerate(final)}
        for launch, capture in zip(points, points[1:]):
            if launch not in position or capture not in position:
                continue
            between = final[position[launch] + 1:position[capture]]
            newcomers = all(name in inserted or home.get(name) != index for name in between)
            if position[launch] >= position[capture] or not newcomers:
                broken.append((index, launch, capture))
    return broken


# Lengths and chain count

def four_rows():
    entries, before = [], {}
    for index, y in enumerate((37.5, 112.5, 187.5, 262.5)):
        line = row(f"u_lane{index}.data", y, range(20, 400, 40))
        entries += line
        before[index] = names(line)
    return entries, before


def grown_and_shrunk():
    # five flops land beside chain 0 and two cells of chain 3 go: 43 cells, so 11, 11, 11, 10
    entries, before = four_rows()
    added = [cell(f"u_lane0.extra[{k}]", x=40 + 80 * k, y=45) for k in range(5)]
    return before, without(entries, before[3][2:4]) + added, [10, 11, 11, 11]


def emptied():
    # chain 3 loses every cell and eleven flops land beside chain 0: 41 cells, so 11, 10, 10, 10
    entries, before = four_rows()
    added = [cell(f"u_lane0.extra[{k}]", x=30 + 35 * k, y=45) for k in range(11)]
    return before, without(entries, before[3]) + added, [10, 10, 10, 11]


@pytest.mark.parametrize("case", [grown_and_shrunk, emptied], ids=lambda case: case.__name__)
def test_lengths_return_to_within_one_on_every_chain(case, make_config):
    before, entries, lengths = case()
    plan = stitch_drop(map_rows(before), entries, 4, make_config)
    check_changes(plan, before)
    assert sorted(chain.index for chain in plan.chains) == [0, 1, 2, 3]
    assert sorted(len(order) for order in order_of(plan).values()) == lengths


# Lower bound

def bound_case_over_target():
    # six consecutive cells of chain 3 go: survivors 10, 10, 10, 4 against targets 9, 9, 8, 8
    # put three chains over target, so I + max(R, E, min(I, 1)) = 0 + max(1, 3, 0) = 3
    entries, before = four_rows()
    return before, without(entries, before[3][2:8]), 4, (0, 1, 3), 3


def bound_case_removed_runs():
    # three separate cells of chain 0 go and two flops land beside it: survivors 7, 10, 10
    # against targets 10, 10, 9 (29 cells), so 2 + max(3, 0, 1) = 5
    entries, before = four_rows()
    entries = [entry for entry in entries if not entry["name"].startswith("u_lane3")]
    before.pop(3)
    added = [cell(f"u_lane0.extra[{k}]", x=200 + 10 * k, y=40) for k in range(2)]
    gone = [before[0][1], before[0][4], before[0][7]]
    return before, without(entries, gone) + added, 3, (2, 3, 0), 5


def bound_case_insertions():
    # three flops and nothing removed: survivors 10, 10 against 12, 11, so 3 + max(0, 0, 1) = 4
    entries, before = four_rows()
    entries = [entry for entry in entries if entry["name"].startswith(("u_lane0", "u_lane1"))]
    before = {index: before[index] for index in (0, 1)}
    added = [cell(f"u_lane0.extra[{k}]", x=100 + 100 * k, y=40) for k in range(3)]
    return before, entries + added, 2, (3, 0, 0), 4


def bound_case_longest_last():
    # chains of 10, 10 and 11 by index; one cell of chain 0 goes and one flop lands beside it,
    # so survivors 9, 10, 11 meet targets 11, 10, 10 with the 11 on chain 2 and E is 0
    # (the first chain by index taking the 11 would put chain 2 over): 1 + max(1, 0, 1) = 2
    entries, before = four_rows()
    entries = [entry for entry in entries if not entry["name"].startswith("u_lane3")]
    before.pop(3)
    spare = cell("u_lane2.data[10]", x=390, y=195)
    before[2].append(spare["name"])
    added = [cell("u_lane0.extra[0]", x=220, y=40)]
    return before, without(entries + [spare], [before[0][5]]) + added, 3, (1, 1, 0), 2


@pytest.mark.parametrize("case", [bound_case_over_target, bound_case_removed_runs,
                                  bound_case_insertions, bound_case_longest_last],
                         ids=lambda case: case.__name__)
def test_lower_bound_and_its_terms(case, make_config):
    before, entries, chains, terms, bound = case()
    plan = stitch_drop(map_rows(before), entries, chains, make_config)
    check_changes(plan, before)
    insertions, removal_runs, over = terms
    assert plan.report["lower_bound_terms"] == {"insertions": insertions,
                                                "removal_runs": removal_runs,
                                                "chains_over_target": over}
    assert plan.report["lower_bound"] == bound
    assert plan.report["changed_hops"] >= bound


# Causes and kept hops

def three_causes(stretched=True):
    """Chain 0 gains a flop and holds a cell that now sits in the gap left in chain 2, and a
    cell of chain 1 has moved to the far end of its row."""
    first = row("u_a.data", 50, range(20, 400, 40))
    first[9].update(x=200, y=240)
    second = row("u_b.data", 150, range(20, 400, 40))
    if stretched:
        second[2].update(x=280, y=155)
    third = row("u_c.data", 250, range(20, 400, 40))
    before = {0: names(first), 1: names(second), 2: names(third)}
    added = [cell("u_a.extra", x=120, y=52)]
    entries = without(first + second + third, ["u_c.data[4]", "u_c.data[5]"]) + added
    return before, entries


def test_each_changed_hop_has_the_cause_of_its_step(make_config):
    # the flop goes between data[2] and data[3] of chain 0 (4 um, the cheapest point), so
    # chain 0 holds 11 against targets of 10, 10 and 9; its stray cell fills the gap of
    # chain 2; the hop into u_b.data[2], now 225 um, is past twice its chain's mean and the
    # cell moves between data[6] and data[7]
    before, entries = three_causes()
    plan = stitch_drop(map_rows(before), entries, 3, make_config)
    check_changes(plan, before)
    assert listed(plan) == [
        (0, "u_a.data[2]", "u_a.extra", "insertion"),
        (0, "u_a.extra", "u_a.data[3]", "insertion"),
        (0, "u_a.data[8]", "tail", "rebalance"),
        (1, "u_b.data[1]", "u_b.data[3]", "reorder"),
        (1, "u_b.data[6]", "u_b.data[2]", "reorder"),
        (1, "u_b.data[2]", "u_b.data[7]", "reorder"),
        (2, "u_c.data[3]", "u_a.data[9]", "rebalance"),
        (2, "u_a.data[9]", "u_c.data[6]", "rebalance"),
    ]
    assert plan.report["stretched_hops"] == {"reordered": 1, "left": 0}


@pytest.mark.parametrize("case", [grown_and_shrunk, emptied], ids=lambda case: case.__name__)
def test_hops_that_nothing_needed_to_change_are_kept(case, make_config):
    before, entries, _ = case()
    inserted = {entry["name"] for entry in entries} - {name for order in before.values()
                                                       for name in order}
    plan = stitch_drop(map_rows(before), entries, 4, make_config)
    check_changes(plan, before)
    broken = kept_where_untouched(plan, before, inserted)
    print(f"previous hops broken without a cause: {broken}")
    assert broken == []


def test_an_untouched_chain_keeps_its_order(make_config):
    # chain 1 is at its target and the stray cell of chain 0 is far cheaper to move straight
    # into chain 2 than through chain 1
    before, entries = three_causes(stretched=False)
    plan = stitch_drop(map_rows(before), entries, 3, make_config)
    check_changes(plan, before)
    assert order_of(plan)[1] == before[1]
    assert not any(entry["chain"] == 1 for entry in plan.report["changed_hop_list"])


# Runs moved whole

def zigzag_run():
    """Chain 0 ends in four cells that now lie past the four left of chain 1, in an order
    that zigzags; chain 1 lost its last eight cells."""
    first = row("u_a.data", 75, range(20, 340, 40))
    run = [cell(f"u_a.tail_bank[{k}]", x=x, y=y)
           for k, (x, y) in enumerate([(220, 235), (180, 215), (260, 215), (300, 235)])]
    second = row("u_b.data", 225, [20, 60, 100, 140])
    before = {0: names(first + run), 1: names(second) + [f"u_b.gone[{k}]" for k in range(8)]}
    return before, first + run + second, names(run)


def test_a_run_moves_whole_for_three_changed_hops(make_config):
    # chain 0 holds 12 and chain 1 holds 4 against targets of 8, so four cells move; the
    # bank moved as one run breaks (data[7], bank[0]), (bank[3], tail) and (data[3], tail)
    # of chain 1, and keeps its three inner hops even though ordered afresh it would run
    # bank[1], bank[0], bank[2], bank[3]; cell by cell the count grows past 3
    before, entries, run = zigzag_run()
    plan = stitch_drop(map_rows(before), entries, 2, make_config)
    check_changes(plan, before)
    second = order_of(plan)[1]
    assert second[second.index(run[0]):second.index(run[0]) + 4] == run
    assert listed(plan) == [
        (0, "u_a.data[7]", "tail", "rebalance"),
        (1, "u_b.data[3]", run[0], "rebalance"),
        (1, run[3], "tail", "rebalance"),
    ]


# Runs that rejoin their previous neighbours

def split_by_a_new_flop():
    """The first two cells of chain 0 sit at 165 um, near the head of chain 1, whose first
    three cells are gone; a new flop lands between them, and a segment follows them."""
    first = ([cell("u_a.data[0]", x=20, y=165), cell("u_a.data[1]", x=60, y=165)]
             + row("u_a.data", 75, range(100, 400, 40), first=2))
    for position, entry in enumerate(first[2:4]):
        entry.update(segment="u_a.fixed", segment_position=position)
    second = row("u_b.data", 225, range(20, 400, 40))
    before = {0: names(first), 1: names(second)}
    added = [cell("u_a.extra", x=40, y=165)]
    return before, without(first + second, before[1][:3]) + added


def test_a_run_that_rejoins_its_neighbour_costs_no_changed_hop(make_config):
    # the flop costs nothing between data[0] and data[1] and 120 um in chain 1, over two mean
    # hops of 51.5 um, so chain 0 holds 11 and chain 1 holds 7 against 9 each; the segment
    # keeps data[1] and data[2] apart, so data[0] and data[1] leave as two runs and meet
    # again at the head of chain 1, where their own hop is a hop of the previous chains
    before, entries = split_by_a_new_flop()
    plan = stitch_drop(map_rows(before), entries, 2, make_config)
    check_changes(plan, before)
    assert order_of(plan)[1][:3] == ["u_a.data[0]", "u_a.data[1]", "u_b.data[3]"]
    assert order_of(plan)[0][:2] == ["u_a.extra", "u_a.data[2]"]
    assert plan.report["changed_hops"] == 4
    assert ("u_a.data[0]", "u_a.data[1]") not in {hop_of(entry)
                                                   for entry in plan.report["changed_hop_list"]}


# Inserted cells

def one_flop_between_rows(y):
    """Two rows of ten, chain 1 without its last cell, and a flop at x 200 between the rows."""
    first = row("u_a.data", 75, range(20, 400, 40))
    second = row("u_b.data", 225, range(20, 400, 40))
    before = {0: names(first), 1: names(second)}
    added = [cell("u_a.extra", x=200, y=y)]
    return before, without(first + second, before[1][-1:]) + added


def test_inserted_cells_stay_where_insertion_put_them(make_config):
    # at y 120 the flop costs 90 um between data[4] and data[5] of chain 0 and 210 um in
    # chain 1, which has room, so it goes into chain 0; chain 0 then holds 11 against 10,
    # and a survivor must leave although moving the flop itself would change no more hops
    before, entries = one_flop_between_rows(120.0)
    plan = stitch_drop(map_rows(before), entries, 2, make_config)
    check_changes(plan, before)
    first = order_of(plan)[0]
    assert "u_a.extra" in first
    step_two = before[0][:5] + ["u_a.extra"] + before[0][5:]
    assert first == [name for name in step_two if name in first]
    moved = [name for name in before[0] if name not in first]
    print(f"survivors moved out of chain 0: {moved}")
    assert len(moved) == 1


@pytest.mark.parametrize("y, chain", [(132.0, 1), (131.0, 1), (130.0, 0), (95.0, 0)])
def test_a_chain_with_room_takes_the_flop_within_two_mean_hops(y, chain, make_config):
    # both rows span 399 um from head pin to tail pin after splicing, over 11 and 10 hops,
    # so the mean hop is 798 / 21 = 38 um and the margin 76 um; between data[4] and data[5]
    # the flop costs 2y - 150 um in chain 0 (no room) and 450 - 2y um in chain 1 (room),
    # 600 - 4y more: 72 at y 132, 76 at y 131, 80 at y 130 and 220 at y 95
    before, entries = one_flop_between_rows(y)
    plan = stitch_drop(map_rows(before), entries, 2, make_config)
    check_changes(plan, before)
    order = order_of(plan)[chain]
    assert "u_a.extra" in order
    if chain == 1:
        place = order.index("u_a.extra")
        assert order[place - 1:place + 2] == [before[1][4], "u_a.extra", before[1][5]]
        assert plan.report["changed_hops"] == 3
    else:
        step_two = before[0][:5] + ["u_a.extra"] + before[0][5:]
        assert order == [name for name in step_two if name in order]
        assert plan.report["changed_hops_by_cause"]["rebalance"] == 3


# Long hops

def bridged_gap():
    """Chain 0 spans a 220 um gap through one cell that sits nearer chain 1."""
    first = (row("u_a.data", 75, [20, 50, 80, 100]) + [cell("u_a.bridge", x=210, y=150)]
             + row("u_a.data", 75, [320, 350, 380], first=4))
    second = row("u_b.data", 225, range(20, 320, 40))
    before = {0: names(first), 1: names(second)}
    return before, without(first + second, before[1][6:])


def test_rebalancing_adds_no_long_hop_where_a_move_without_one_exists(make_config, tmp_path):
    # chain 0 holds 8 and chain 1 holds 6 against 7 each; moving the bridge into chain 1
    # costs no wire but leaves a 220 um hop between data[3] and data[4], while data[0] moves
    # to the head of chain 1 for 300 um and adds no hop over 200 um
    writers = need("ouidah_scan.writers")
    before, entries = bridged_gap()
    plan = stitch_drop(map_rows(before), entries, 2, make_config)
    check_changes(plan, before)
    assert "u_a.bridge" in order_of(plan)[0]
    assert long_changed_hops(plan, entries, before) == []
    assert plan.report["long_hops_added"] == 0
    data = writers.write_report(plan, str(tmp_path), "stitch", long_hop_um=LONG_HOP_UM)
    print(f"long hops {data['long_hops']['count']}, longest {data['long_hops']['longest_um']}")
    assert data["long_hops"]["count"] == 0


def gap_with_a_kept_long_hop():
    """Chain 0 crosses a 250 um gap between data[4] and data[5], a hop it already had."""
    first = (row("u_a.data", 100, [20, 60, 100, 140, 180])
             + row("u_a.data", 100, [430, 470, 510, 550, 590], first=5))
    second = row("u_b.data", 200, range(20, 400, 40))
    before = {0: names(first), 1: names(second)}
    return before, first + second + [cell("u_a.extra", x=200, y=110)]


def test_an_insertion_that_splits_a_kept_long_hop_adds_one(make_config):
    # between data[4] and data[5] the flop costs 30 + 240 - 250 = 20 um but leaves a new
    # 240 um hop in place of the kept 250 um one; between data[3] and data[4] it costs
    # 70 + 30 - 40 = 60 um and adds none; 21 cells make targets of 11 and 10, so nothing moves
    before, entries = gap_with_a_kept_long_hop()
    plan = stitch_drop(map_rows(before), entries, 2, make_config, die=(0.0, 0.0, 800.0, 300.0))
    check_changes(plan, before)
    assert order_of(plan)[0] == before[0][:4] + ["u_a.extra"] + before[0][4:]
    assert long_changed_hops(plan, entries, before) == []
    assert plan.report["long_hops_added"] == 0


def bridge_with_a_kept_long_hop():
    """Chain 0 reaches its far cells through a bridge cell that sits nearer chain 1; the
    hop out of the bridge is 255 um long and a hop of the previous chains."""
    first = (row("u_a.data", 75, [20, 50, 80, 110, 140]) + [cell("u_a.bridge", x=200, y=150)]
             + row("u_a.data", 75, [380, 410, 440], first=5))
    second = row("u_b.data", 225, range(20, 400, 40))
    before = {0: names(first), 1: names(second)}
    return before, without(first + second, before[1][7:])


def test_a_move_that_breaks_a_kept_long_hop_still_adds_the_one_it_makes(make_config):
    # 9 and 7 cells against 8 each; the bridge moves into chain 1 between data[4] and
    # data[5] for 150 um and saves 150 um in chain 0, but it leaves a new 240 um hop from
    # data[4] to data[5] there, while data[0] moves to the head of chain 1 for 300 um and
    # adds none
    before, entries = bridge_with_a_kept_long_hop()
    plan = stitch_drop(map_rows(before), entries, 2, make_config)
    check_changes(plan, before)
    assert order_of(plan)[0] == before[0][1:]
    assert order_of(plan)[1][0] == "u_a.data[0]"
    assert long_changed_hops(plan, entries, before) == []
    assert plan.report["long_hops_added"] == 0


def gap_left_by_a_removal():
    """Chain 0 loses the cell that bridged a 240 um gap; a cell of chain 1 sits 190 um from
    both sides of the gap."""
    first = (row("u_a.data", 100, [20, 60, 100, 140]) + [cell("u_a.gone", x=260, y=100)]
             + row("u_a.data", 100, [380, 420, 460], first=4))
    second = (row("u_b.data", 180, [20, 60, 100, 140, 180, 220])
              + [cell("u_b.mid", x=260, y=170)] + row("u_b.data", 180, [300], first=6))
    before = {0: names(first), 1: names(second)}
    return before, without(first + second, ["u_a.gone"])


def test_a_long_hop_left_by_a_removal_is_mended_by_an_exchange(make_config):
    # chains of 7 and 8 cells meet their targets, so nothing moves, and splicing leaves
    # data[3] to data[4] at 240 um; mid goes into the gap and data[0] goes to the head of
    # chain 1 in exchange, which changes six hops in place of one
    before, entries = gap_left_by_a_removal()
    plan = stitch_drop(map_rows(before), entries, 2, make_config, die=(0.0, 0.0, 500.0, 300.0))
    check_changes(plan, before)
    chains = order_of(plan)
    assert chains[0] == before[0][1:4] + ["u_b.mid"] + before[0][5:]
    assert chains[1] == ["u_a.data[0]"] + [name for name in before[1] if name != "u_b.mid"]
    assert long_changed_hops(plan, entries, before) == []
    assert plan.report["long_hops_added"] == 0
    assert plan.report["changed_hops"] == 6


def flops_beyond_reach():
    """Four flops in a column from beside head pin 0 towards the row of chain 1, which lost
    its last four cells; chain 0 starts 420 um from its head pin."""
    first = row("u_a.data", 100, range(420, 800, 40))
    second = row("u_b.data", 300, range(20, 400, 40))
    before = {0: names(first), 1: names(second)}
    added = [cell(f"u_b.extra[{k}]", x=40, y=100 + 40 * k) for k in range(4)]
    return before, without(first + second, before[1][6:]) + added


def test_a_flop_beyond_reach_waits_for_the_flops_near_it(make_config):
    # extra[0] lies 220 um from the nearest cell of its group, so every point adds a long
    # hop, and in name order it would go first, to the head of chain 0 at no cost; waiting,
    # it follows extra[1] (180 um from data[0] and data[1] of chain 1) and extra[2], and
    # goes between them for 80 um, so the four flops fill chain 1 and nothing moves; six
    # hops change, the five around the flops and the one to the tail pin of chain 1
    before, entries = flops_beyond_reach()
    plan = stitch_drop(map_rows(before), entries, 2, make_config, die=(0.0, 0.0, 800.0, 400.0))
    check_changes(plan, before)
    assert order_of(plan)[0] == before[0]
    assert order_of(plan)[1] == (before[1][:1] + ["u_b.extra[3]", "u_b.extra[2]", "u_b.extra[0]",
                                                  "u_b.extra[1]"] + before[1][1:6])
    assert long_changed_hops(plan, entries, before) == []
    assert plan.report["long_hops_added"] == 0
    assert plan.report["changed_hops"] == 6


# Opened groups

def three_domains(spacing):
    """Two core chains, a transmit chain and a receive chain of falling cells, in bands."""
    height = 4 * spacing
    bands = [spacing * (index + 0.5) for index in range(4)]
    groups = [("u_core.left", "core_clk", "rise"), ("u_core.right", "core_clk", "rise"),
              ("u_tx.lane", "tx_clk", "rise"), ("u_rx.lane", "rx_clk", "fall")]
    entries, before = [], {}
    for index, (prefix, tree, edge) in enumerate(groups):
        line = row(prefix, bands[index], range(20, 400, 40), tree=tree, edge=edge)
        entries += line
        before[index] = names(line)
    added = [cell(f"u_core.added[{k}]", x=30 + 40 * k, y=spacing) for k in range(8)]
    return before, entries + added, (0.0, 0.0, 400.0, height)


def check_opened_groups(plan, entries):
    facts = {entry["name"]: entry for entry in entries}
    groups = {index: [(facts[name]["edge"], facts[name]["tree"]) for name in order]
              for index, order in order_of(plan).items()}
    for index, found in sorted(groups.items()):
        print(f"chain {index}: groups {list(dict.fromkeys(found))}")

    # new flops only join core chains
    for index, order in order_of(plan).items():
        if any(name.startswith("u_core.added") for name in order):
            assert index in (0, 1)
    assert len(set(groups[2])) >= 2 and len(set(groups[3])) >= 2
    assert groups[3][0] == ("fall", "rx_clk")
    assert plan.report["changed_hops_by_cause"]["open_group"] >= 1

    # the lockup at the core to transmit change, clocked and placed by its launching cell
    chain = plan.chain(2)
    elements = chain.elements
    latches = [place for place, element in enumerate(elements) if element.kind == "lockup"]
    assert len(latches) == 1
    launch = elements[latches[0] - 1]
    capture = elements[latches[0] + 1]
    assert facts[launch.name]["tree"] != facts[capture.name]["tree"]
    latch = plan.new_cell(elements[latches[0]].name)
    assert latch.master == "sg13g2_dllrq_1" and latch.kind == "lockup"
    assert latch.clock_net == facts[launch.name]["clock_net"]
    assert latch.beside == launch.name
    assert abs(latch.x - facts[launch.name]["x"]) + abs(latch.y - facts[launch.name]["y"]) < 10.0


def test_a_new_group_opens_with_its_lockup_when_no_path_exists(make_config):
    # eight core flops make 48 cells, 12 a chain; the core chains reach 28 and the transmit
    # and receive chains hold 10 each, and no chain of either holds a core cell
    before, entries, die = three_domains(40.0)
    plan = stitch_drop(map_rows(before), entries, 4, make_config, die=die)
    check_changes(plan, before)
    assert [len(order) for _, order in sorted(order_of(plan).items())] == [12, 12, 12, 12]
    check_opened_groups(plan, entries)
    assert long_changed_hops(plan, entries, before) == []
    assert plan.report["long_hops_added"] == 0
    assert plan.report["lower_bound"] == 8 + 1


def test_an_opened_group_adds_no_long_hop_where_a_path_without_one_exists(make_config):
    # with the bands 75 um apart, the cells of chain 0, the only chain over target, lie at
    # least 225 um from the receive row; a chain at its target that chain 0 can refill may
    # give the opened group too, so transmit cells 75 um away can fill the receive chain
    before, entries, die = three_domains(75.0)
    plan = stitch_drop(map_rows(before), entries, 4, make_config, die=die)
    check_changes(plan, before)
    assert [len(order) for _, order in sorted(order_of(plan).items())] == [12, 12, 12, 12]
    long = long_changed_hops(plan, entries, before)
    print(f"long hops added: {long}")
    assert long == [] and plan.report["long_hops_added"] == 0
    assert not set(order_of(plan)[3]) & set(before[0])


def core_cells_out_of_reach():
    """Chain 1 holds the only other core cells, 210 um from the core row of chain 0, after
    a transmit row that lies 150 um from the transmit row of chain 2, which lost two cells;
    two core flops land in the core row."""
    first = row("u_core.data", 60, range(20, 400, 40))
    second = row("u_tx.lane", 270, range(20, 300, 40), tree="tx_clk") + row(
        "u_core.far", 270, [300, 340, 380])
    third = row("u_tx.data", 120, range(20, 400, 40), tree="tx_clk")
    before = {0: names(first), 1: names(second), 2: names(third)}
    added = [cell(f"u_core.added[{k}]", x=160 + 80 * k, y=60) for k in range(2)]
    return before, without(first + second + third, before[2][4:6]) + added


def test_a_path_with_a_long_hop_gives_way_to_a_nearby_opening(make_config):
    # chain 0 holds 12 and chain 2 holds 8 against 10 each; the path through chain 1
    # carries core cells 210 um or more and transmit cells 150 um, while the core row lies
    # 60 um from chain 2, so two core cells open their group there with a lockup
    before, entries = core_cells_out_of_reach()
    plan = stitch_drop(map_rows(before), entries, 3, make_config)
    check_changes(plan, before)
    chains = order_of(plan)
    assert [len(order) for _, order in sorted(chains.items())] == [10, 10, 10]
    assert chains[1] == before[1]
    assert sum(1 for name in chains[2] if name.startswith("u_core.")) == 2
    assert plan.report["changed_hops_by_cause"]["open_group"] >= 1
    assert [element.kind for element in plan.chain(2).elements].count("lockup") == 1
    assert long_changed_hops(plan, entries, before) == []
    assert plan.report["long_hops_added"] == 0


# Edge order, segments and synchronizers

def mixed_chains():
    """Fall cells ahead of rise cells in chain 0, a segment in chain 1 and a one-stage
    synchronizer in chain 2 whose two followers are gone."""
    first = (row("u_rx.data", 50, [20, 60, 100, 140], tree="rx_clk", edge="fall")
             + row("u_core.near", 50, range(180, 400, 40)))
    second = (row("u_core.low", 150, [20, 60, 100, 140]) + row("u_core.fifo", 150, [180, 220, 260])
              + row("u_core.low", 150, [300, 340, 380], first=4))
    for position, entry in enumerate(second[4:7]):
        entry.update(segment="u_core.fifo", segment_position=position)
    third = (row("u_core.high", 250, range(20, 300, 40))
             + [cell("u_core.sync_reg", x=300, y=250, d_driver="u_tx.source_reg")]
             + row("u_core.high", 250, [340, 380], first=7))
    source = cell("u_tx.source_reg", tree="tx_clk", x=320, y=280, scan=False)
    before = {0: names(first), 1: names(second), 2: names(third)}
    added = [cell("u_rx.extra", tree="rx_clk", edge="fall", x=200, y=55),
             cell("u_core.extra", x=200, y=150)]
    gone = ["u_core.high[7]", "u_core.high[8]"]
    return before, without(first + second + third, gone) + added + [source]


def test_edge_order_segments_and_synchronizers_hold_after_rebalancing(make_config):
    # the falling flop lies among the rise cells of chain 0 but may only go between
    # data[3] and near[0] (50 um); the core flop lies between fifo[0] and fifo[1] and goes
    # between low[3] and fifo[0] (40 um); chain 2 ends on the first stage after splicing
    before, entries = mixed_chains()
    plan = stitch_drop(map_rows(before), entries, 3, make_config)
    check_changes(plan, before)
    chains = order_of(plan)
    assert sorted(len(order) for order in chains.values()) == [10, 10, 10]

    # fall cells ahead of rise cells
    facts = {entry["name"]: entry for entry in entries}
    for order in chains.values():
        edges = [facts[name]["edge"] for name in order]
        assert edges == sorted(edges, key=lambda edge: edge != "fall")
    first = chains[0]
    assert first[first.index("u_rx.extra") - 1] == "u_rx.data[3]"

    # the segment stays whole and in order
    fifo = ["u_core.fifo[0]", "u_core.fifo[1]", "u_core.fifo[2]"]
    holder = next(order for order in chains.values() if fifo[0] in order)
    start = holder.index(fifo[0])
    assert holder[start:start + 3] == fifo
    assert holder[start - 1] == "u_core.extra"

    # no chain ends on the first stage
    assert plan.first_stages == {"u_core.sync_reg"}
    assert all(order[-1] != "u_core.sync_reg" for order in chains.values())
    holder = next(index for index, order in chains.items() if "u_core.sync_reg" in order)
    last = chains[holder][-1]
    assert (facts[last]["edge"], facts[last]["tree"]) == ("rise", "core_clk")
    for entry in plan.report["changed_hop_list"]:
        if entry["chain"] == holder and "u_core.sync_reg" in (entry["from"], entry["to"]):
            assert entry["cause"] == "rebalance", entry


# Determinism

RUNNER = """
import json, sys
sys.path[:0] = [{root!r}, {tests!r}]
from conftest import snapshot
from ouidah_scan import config, drop, model, writers
import test_spec_drop_rebalance as cases
before, entries, die = cases.three_domains(40.0)
design = model.Design.from_json(snapshot(entries, 4, die=die))
plan, changed = drop.rebalance(cases.map_rows(before), design, config.load({config!r}))
print(json.dumps({{"chains": cases.order_of(plan), "checksum": writers.checksum(plan),
                  "changed": plan.report["changed_hop_list"],
                  "new_cells": [[item.name, item.x, item.y] for item in plan.new_cells]}}))
"""


def test_two_runs_on_equal_inputs_give_equal_chains(tmp_path):
    path = tmp_path / "scan.toml"
    path.write_text(config_text(chains=4))
    script = RUNNER.format(root=str(ROOT), tests=str(ROOT / "tests"), config=str(path))
    results = []
    for seed in ("0", "1", "4242"):
        environment = dict(os.environ, PYTHONHASHSEED=seed)
        done = subprocess.run([sys.executable, "-c", script], cwd=ROOT, capture_output=True,
                              text=True, env=environment, timeout=300)
        assert done.returncode == 0, done.stderr
        results.append(json.loads(done.stdout.splitlines()[-1]))
        print(f"hash seed {seed}: checksum {results[-1]['checksum']}")
    assert results[0] == results[1] == results[2]


# Refused input

def test_a_previous_map_of_another_chain_count_is_refused(make_config, tmp_path):
    drop = need("ouidah_scan.drop")
    plan_module = need("ouidah_scan.plan")
    writers = need("ouidah_scan.writers")
    input_error, _ = errors()
    entries, before = four_rows()
    path = tmp_path / "previous.map.csv"
    writers.write_map(plan_module.build(design_of(entries, 4), make_config(chains=4)),
                      str(path), "holdfix_routed")
    for previous in (map_rows(before), str(path)):
        for chains in (3, 5):
            print(f"previous map of 4 chains against {chains}")
            with pytest.raises(input_error, match=r"^previous map has chains \[0, 1, 2\]\.\.\. "):
                drop.rebalance(previous, design_of(entries, chains), make_config(chains=chains))


@pytest.mark.xfail(strict=True, reason="listed miss: " + CHAIN_COUNT_WORDING)
def test_a_previous_map_of_another_chain_count_is_refused_in_the_specified_words(make_config):
    drop = need("ouidah_scan.drop")
    input_error, _ = errors()
    entries, before = four_rows()
    with pytest.raises(input_error, match=r"^previous map has chains .* but the database has 5$"):
        drop.rebalance(map_rows(before), design_of(entries, 5), make_config(chains=5))


def test_a_register_named_twice_is_refused(make_config):
    drop = need("ouidah_scan.drop")
    input_error, _ = errors()
    register = "u_lane1.data[3]"
    escaped = "u_lane1.data\\[3\\]$_DFFE_PP_"
    entries, before = four_rows()
    pairs = ((register, escaped), (escaped, register))

    # two members of the new netlist
    print(f"database holds {register} and {escaped}")
    twin = cell(escaped, x=140, y=120)
    with pytest.raises(input_error) as refused:
        drop.rebalance(map_rows(before), design_of(entries + [twin], 4), make_config(chains=4))
    print(refused.value)
    assert str(refused.value) in {f"database cells {first} and {second} are the same register "
                                  f"{register}" for first, second in pairs}

    # two cells of the previous map
    before[2].append(escaped)
    with pytest.raises(input_error) as refused:
        drop.rebalance(map_rows(before), design_of(entries, 4), make_config(chains=4))
    print(refused.value)
    assert str(refused.value) in {f"previous map cells {first} and {second} are the same "
                                  f"register {register}" for first, second in pairs}
