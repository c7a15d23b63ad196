# Partition, plan building and the plan check

import copy
from collections import Counter

import pytest

from conftest import (DECOMPRESSOR_CLOCK, cell, cells_of, chain_elements, design_of, errors,
                      group_changes, member_problems, need, plan_chains, rule_problems,
                      scattered)


# Chain lengths

@pytest.mark.parametrize("count, chains", [(640, 64), (6464, 64), (32, 4), (8, 8)])
def test_chain_lengths_when_count_is_a_multiple(count, chains):
    partition = need("ouidah_scan.partition")
    assert partition.chain_lengths(count, chains) == [count // chains] * chains


@pytest.mark.parametrize("count, chains", [(35, 4), (101, 8), (6401, 64), (6463, 64), (9, 8)])
def test_chain_lengths_first_remainder_chains_are_longer(count, chains):
    partition = need("ouidah_scan.partition")
    lengths = partition.chain_lengths(count, chains)
    extra = count % chains
    assert lengths == [count // chains + 1] * extra + [count // chains] * (chains - extra)
    assert sum(lengths) == count


def test_chain_lengths_fewer_cells_than_chains_follow_the_formula():
    # The specification's formula gives floor(F/N) = 0 and ceil(F/N) = 1 here and names
    # no refusal, so the lengths are taken as the formula's.
    partition = need("ouidah_scan.partition")
    assert partition.chain_lengths(3, 5) == [1, 1, 1, 0, 0]


# Test designs

def small_group_cells():
    """tx has fewer cells than one chain."""
    return (scattered("u_core.c", 30, "core_clk", "rise", (10, 10, 250, 290), seed=11)
            + scattered("u_tx.t", 5, "tx_clk", "rise", (300, 200, 390, 290), seed=12))


def many_fall_cells():
    """rx falling cells fill more than one chain."""
    return (scattered("u_rx.f", 14, "rx_clk", "fall", (250, 10, 390, 290), seed=21)
            + scattered("u_core.c", 20, "core_clk", "rise", (10, 10, 240, 290), seed=22))


def three_tree_cells():
    """core, tx and rx, rx with both edges."""
    return (scattered("u_core.c", 25, "core_clk", "rise", (10, 10, 190, 290), seed=31)
            + scattered("u_tx.t", 12, "tx_clk", "rise", (200, 160, 390, 290), seed=32)
            + scattered("u_rx.f", 10, "rx_clk", "fall", (200, 10, 390, 150), seed=33)
            + scattered("u_rx.r", 6, "rx_clk", "rise", (200, 10, 390, 150), seed=34))


def even_cells():
    """32 cells for 4 chains: every chain has 8."""
    return (scattered("u_core.c", 20, "core_clk", "rise", (10, 10, 190, 290), seed=41)
            + scattered("u_tx.t", 12, "tx_clk", "rise", (200, 10, 390, 290), seed=42))


SCENARIOS = {
    "small_group": (small_group_cells, 4),
    "many_fall": (many_fall_cells, 3),
    "three_trees": (three_tree_cells, 5),
    "even": (even_cells, 4),
}


def prepared(name, make_config):
    membership = need("ouidah_scan.membership")
    builder, chains = SCENARIOS[name]
    cells = builder()
    design = design_of(cells, chains)
    config = make_config(chains=chains)
    members, exclusions = membership.classify(design, config)
    assert not exclusions
    facts = {entry["name"]: entry for entry in cells}
    return design, config, members, facts, chains


# Group chains

@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_group_chains_respect_lengths_and_edge_order(scenario, make_config):
    partition = need("ouidah_scan.partition")
    _, _, members, facts, chains = prepared(scenario, make_config)
    groups = partition.group_chains(members, chains)
    print(f"{scenario}: {groups}")
    assert len(groups) == chains

    lengths = [sum(count for _, _, count in chain) for chain in groups]
    assert lengths == partition.chain_lengths(len(facts), chains)
    assert max(lengths) - min(lengths) <= 1

    totals = Counter()
    for chain in groups:
        edges = [edge for edge, _, _ in chain]
        assert edges == sorted(edges, key=lambda edge: edge == "rise"), "fall before rise"
        keys = [(edge, tree) for edge, tree, _ in chain]
        assert len(keys) == len(set(keys)), "cells of one tree and edge stay together"
        for edge, tree, count in chain:
            assert count > 0
            totals[(edge, tree)] += count
    expected = Counter((entry["edge"], entry["tree"]) for entry in facts.values())
    assert totals == expected


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_group_chains_keep_tree_changes_near_lower_bound(scenario, make_config):
    # Concatenating the groups in edge order and cutting at the chain lengths gives at most
    # one change fewer than the number of groups, so the packing may not do worse.
    partition = need("ouidah_scan.partition")
    _, _, members, facts, chains = prepared(scenario, make_config)
    groups = partition.group_chains(members, chains)
    changes = sum(len(chain) - 1 for chain in groups if chain)
    group_count = len({(entry["edge"], entry["tree"]) for entry in facts.values()})
    print(f"{scenario}: {changes} changes for {group_count} groups")
    assert changes <= group_count - 1


# Plan build

def build(scenario, make_config):
    plan_module = need("ouidah_scan.plan")
    design, config, members, facts, chains = prepared(scenario, make_config)
    plan = plan_module.build(design, config)
    return plan_module, plan, design, config, members, facts, chains


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_plan_build_meets_the_clocking_rules(scenario, make_config):
    _, plan, _, _, _, facts, chains = build(scenario, make_config)
    for chain in plan_chains(plan):
        print(f"{scenario} chain {chain.index}: "
              + " ".join(f"{e.kind}:{e.name}" for e in chain_elements(chain)))
    assert rule_problems(plan, facts, chains) == []


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_plan_build_places_every_member_once(scenario, make_config):
    _, plan, _, _, members, _, _ = build(scenario, make_config)
    names = [member if isinstance(member, str) else member.name for member in members]
    assert member_problems(plan, names) == []


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_plan_build_lengths_are_the_partition_lengths(scenario, make_config):
    partition = need("ouidah_scan.partition")
    _, plan, _, _, _, facts, chains = build(scenario, make_config)
    lengths = sorted(len(cells_of(chain)) for chain in plan.chains)
    assert lengths == sorted(partition.chain_lengths(len(facts), chains))


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_plan_build_group_changes_near_lower_bound(scenario, make_config):
    _, plan, _, _, _, facts, _ = build(scenario, make_config)
    group_count = len({(entry["edge"], entry["tree"]) for entry in facts.values()})
    assert group_changes(plan, facts) <= group_count - 1


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_plan_build_passes_its_own_check(scenario, make_config):
    plan_module, plan, design, _, _, _, _ = build(scenario, make_config)
    plan_module.check(plan, design)


def new_cell_named(plan, name):
    for new in plan.new_cells:
        if new.name == name:
            return new
    raise AssertionError(f"no new cell {name}")


@pytest.mark.parametrize("scenario", ["three_trees", "small_group"])
def test_latches_are_clocked_as_specified(scenario, make_config):
    _, plan, _, _, _, facts, _ = build(scenario, make_config)
    checked = 0
    for chain in plan.chains:
        elements = chain_elements(chain)
        for index, element in enumerate(elements):
            if element.kind == "head":
                latch = new_cell_named(plan, element.name)
                assert latch.master == "sg13g2_dllrq_1"
                assert latch.clock_net == DECOMPRESSOR_CLOCK
                assert element.name.startswith("ouidah_head_")
                checked += 1
            elif element.kind == "lockup":
                launch = elements[index - 1]
                assert launch.kind == "cell"
                latch = new_cell_named(plan, element.name)
                assert latch.master == "sg13g2_dllrq_1"
                assert latch.clock_net == facts[launch.name]["clock_net"]
                assert element.name.startswith("ouidah_lockup_")
                checked += 1
    assert checked > 0
    ties = [new for new in plan.new_cells if new.master == "sg13g2_tiehi"]
    assert ties, "RESET_B of every latch is tied high by a tie cell"


# Synchronizers and segments

def synchronizer_cells(offset):
    cells = scattered("u_core.c", 24, "core_clk", "rise", (10, 10, 190, 290), seed=51 + offset)
    cells += scattered("u_rx.r", 9, "rx_clk", "rise", (200, 10, 390, 290), seed=61 + offset)
    for k in range(3):
        y = 40 + 90 * k + offset
        cells.append(cell(f"u_cdc{k}.sync_s1", tree="core_clk", edge="rise",
                          d_driver=f"u_rx.r_reg[{k}]", x=195, y=y))
        cells.append(cell(f"u_cdc{k}.sync_s2", tree="core_clk", edge="rise",
                          d_driver=f"u_cdc{k}.sync_s1", x=185, y=y + 4))
    return cells


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
def test_synchronizer_stages_adjacent_in_order(offset, make_config):
    plan_module = need("ouidah_scan.plan")
    cells = synchronizer_cells(offset)
    chains = 3 + offset % 2
    design = design_of(cells, chains)
    plan = plan_module.build(design, make_config(chains=chains))
    found = 0
    for chain in plan.chains:
        names = [element.name for element in cells_of(chain)]
        for k in range(3):
            first, second = f"u_cdc{k}.sync_s1", f"u_cdc{k}.sync_s2"
            if first in names:
                found += 1
                position = names.index(first)
                assert position + 1 < len(names), f"chain {chain.index} ends on {first}"
                assert names[position + 1] == second
        assert not names[-1].endswith("sync_s1")
    assert found == 3, "every synchronizer stays in a chain"


def test_configured_segment_kept_in_order(make_config):
    plan_module = need("ouidah_scan.plan")
    cells = scattered("u_core.c", 30, "core_clk", "rise", (10, 10, 390, 290), seed=71)
    # segment positions run against the placement so that ordering alone would not keep them
    for position, x in enumerate((300, 20, 200, 120)):
        cells.append(cell(f"u_bist.step_reg[{position}]", x=x, y=150,
                          segment="bist_steps", segment_position=position))
    design = design_of(cells, 2)
    plan = plan_module.build(design, make_config(chains=2))
    wanted = [f"u_bist.step_reg[{position}]" for position in range(4)]
    for chain in plan.chains:
        names = [element.name for element in cells_of(chain)]
        if wanted[0] in names:
            start = names.index(wanted[0])
            assert names[start:start + 4] == wanted
            break
    else:
        raise AssertionError("segment not placed")


# Plan check on doctored plans

def movable_cell(elements, facts):
    """Indices of cells whose predecessor is a cell of the same tree and edge."""
    def group(element):
        return (facts[element.name]["tree"], facts[element.name]["edge"])
    return [i for i in range(1, len(elements))
            if elements[i].kind == "cell" and elements[i - 1].kind == "cell"
            and group(elements[i]) == group(elements[i - 1])]


def test_plan_check_refuses_a_rise_to_fall_hop(make_config):
    plan_module, plan, design, _, _, facts, _ = build("many_fall", make_config)
    _, step_error = errors()
    doctored = copy.deepcopy(plan)
    for chain in doctored.chains:
        elements = chain.elements
        kinds = [(e.kind, facts[e.name]["edge"] if e.kind == "cell" else None)
                 for e in elements]
        for i in range(1, len(elements) - 1):
            if (kinds[i - 1] == ("cell", "fall") and kinds[i] == ("cell", "fall")
                    and kinds[i + 1] == ("cell", "rise")):
                elements[i], elements[i + 1] = elements[i + 1], elements[i]
                break
        else:
            continue
        break
    else:
        raise AssertionError("no fall-rise boundary with two fall cells to doctor")
    assert any("rise to fall" in p for p in rule_problems(doctored, facts, 3))
    with pytest.raises(step_error):
        plan_module.check(doctored, design)


def test_plan_check_refuses_a_missing_member(make_config):
    plan_module, plan, design, _, _, facts, _ = build("small_group", make_config)
    _, step_error = errors()
    doctored = copy.deepcopy(plan)
    longest = max(doctored.chains, key=lambda chain: len(cells_of(chain)))
    index = movable_cell(longest.elements, facts)[0]
    del longest.elements[index]
    with pytest.raises(step_error):
        plan_module.check(doctored, design)


def test_plan_check_refuses_a_repeated_member(make_config):
    plan_module, plan, design, _, _, facts, _ = build("small_group", make_config)
    _, step_error = errors()
    doctored = copy.deepcopy(plan)
    shortest = min(doctored.chains, key=lambda chain: len(cells_of(chain)))
    index = movable_cell(shortest.elements, facts)[0]
    shortest.elements.insert(index, copy.deepcopy(shortest.elements[index]))
    with pytest.raises(step_error):
        plan_module.check(doctored, design)


def test_plan_check_refuses_a_spread_of_two(make_config):
    plan_module, plan, design, _, _, facts, _ = build("even", make_config)
    _, step_error = errors()
    doctored = copy.deepcopy(plan)
    chains = plan_chains(doctored)
    source = chains[0]
    index = movable_cell(source.elements, facts)[0]
    moved = source.elements.pop(index)
    for target in chains[1:]:
        spots = [i for i, e in enumerate(target.elements) if e.kind == "cell"
                 and (facts[e.name]["tree"], facts[e.name]["edge"])
                 == (facts[moved.name]["tree"], facts[moved.name]["edge"])]
        if spots:
            target.elements.insert(spots[0] + 1, moved)
            break
    else:
        raise AssertionError("no chain to take the moved cell")
    lengths = sorted(len(cells_of(chain)) for chain in doctored.chains)
    assert lengths[-1] - lengths[0] == 2
    assert rule_problems(doctored, facts, 4) == [f"length spread 2: "
                                                 f"{[len(cells_of(c)) for c in chains]}"]
    with pytest.raises(step_error):
        plan_module.check(doctored, design)


# Heads, tails and new names

@pytest.mark.parametrize("scenario", ["three_trees", "many_fall"])
def test_chains_take_the_head_and_tail_of_their_index(scenario, make_config):
    _, plan, _, _, _, _, _ = build(scenario, make_config)
    for chain in plan.chains:
        assert chain.head_net == f"scan_head_net_{chain.index}"
        assert chain.tail_pin == f"u_scan_ports.scan_tail_{chain.index}/A"


@pytest.mark.parametrize("scenario", ["three_trees", "small_group"])
def test_new_cells_are_numbered_from_zero_by_kind(scenario, make_config):
    _, plan, _, _, _, _, _ = build(scenario, make_config)
    names = [new.name for new in plan.new_cells]
    assert len(names) == len(set(names))
    numbers = {}
    for name in names:
        prefix, _, number = name.rpartition("_")
        assert prefix in ("ouidah_lockup", "ouidah_head", "ouidah_tie", "ouidah_delay"), name
        numbers.setdefault(prefix, []).append(int(number))
    for prefix, found in numbers.items():
        assert sorted(found) == list(range(len(found))), prefix
    latches = sum(1 for chain in plan.chains for element in chain.elements
                  if element.kind in ("lockup", "head", "tail"))
    assert len(numbers.get("ouidah_lockup", [])) + len(numbers.get("ouidah_head", [])) == latches


def test_plan_check_refuses_reversed_synchronizer_stages(make_config):
    plan_module = need("ouidah_scan.plan")
    _, step_error = errors()
    cells = synchronizer_cells(0)
    design = design_of(cells, 3)
    plan = plan_module.build(design, make_config(chains=3))
    plan_module.check(plan, design)
    doctored = copy.deepcopy(plan)
    for chain in doctored.chains:
        names = [element.name for element in chain.elements]
        if "u_cdc0.sync_s1" in names:
            first, second = names.index("u_cdc0.sync_s1"), names.index("u_cdc0.sync_s2")
            elements = chain.elements
            elements[first], elements[second] = elements[second], elements[first]
            break
    else:
        raise AssertionError("synchronizer not placed")
    with pytest.raises(step_error):
        plan_module.check(doctored, design)
