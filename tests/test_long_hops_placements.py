# Long hops on small placements

import pytest

from conftest import cells_of, design_of, need, plan_chains, scattered

LONG_HOP_UM = 200.0


def stitched(cells, chains, die, make_config, obstacles=()):
    plan_module = need("ouidah_scan.plan")
    design = design_of(cells, chains, die=die, obstacles=list(obstacles))
    plan = plan_module.build(design, make_config(chains=chains))
    facts = {entry["name"]: entry for entry in cells}
    return plan, facts


def long_hops(plan, facts):
    found = []
    for chain in plan_chains(plan):
        names = [element.name for element in cells_of(chain)]
        for launch, capture in zip(names, names[1:]):
            length = (abs(facts[launch]["x"] - facts[capture]["x"])
                      + abs(facts[launch]["y"] - facts[capture]["y"]))
            if length > LONG_HOP_UM:
                found.append((chain.index, launch, capture, round(length, 1)))
    return found


def report(name, plan, facts):
    hops = long_hops(plan, facts)
    lengths = sorted(len(cells_of(chain)) for chain in plan.chains)
    lockups = sum(1 for chain in plan.chains for element in chain.elements
                  if element.kind == "lockup")
    wire = sum(chain.estimated_wire_um for chain in plan.chains)
    print(f"{name}: lengths {lengths[0]} to {lengths[-1]}, {lockups} lockups, "
          f"wire {wire:.0f} um, {len(hops)} hops over {LONG_HOP_UM:g} um")
    for hop in hops:
        print(f"  chain {hop[0]}: {hop[1]} -> {hop[2]} {hop[3]} um")
    return hops, lengths, lockups


def check_lengths(lengths, total, chains):
    longer = total % chains
    assert lengths == sorted([total // chains + 1] * longer
                             + [total // chains] * (chains - longer))


# Placements

U_DIE = (0.0, 0.0, 620.0, 510.0)


def u_shape(count, seed):
    """One rise group in a U: two arms 400 um apart joined by a base."""
    arm = count * 49 // 138
    return (scattered("u_left.r", arm, "core_clk", "rise", (10, 10, 110, 500), seed=seed)
            + scattered("u_base.r", count - 2 * arm, "core_clk", "rise", (110, 10, 510, 110),
                        seed=seed + 1)
            + scattered("u_right.r", arm, "core_clk", "rise", (510, 10, 610, 500),
                        seed=seed + 2))


RING_DIE = (0.0, 0.0, 500.0, 500.0)
BLOCKAGE = {"kind": "blockage", "name": "blockage_0", "box": [60.0, 60.0, 440.0, 440.0]}


def ring(count, seed):
    """One rise group in a band 45 um wide around a hard blockage 380 um square."""
    side = count // 4
    return (scattered("u_south.r", side, "core_clk", "rise", (10, 10, 490, 55), seed=seed)
            + scattered("u_north.r", side, "core_clk", "rise", (10, 445, 490, 490),
                        seed=seed + 1)
            + scattered("u_west.r", side, "core_clk", "rise", (10, 55, 55, 445), seed=seed + 2)
            + scattered("u_east.r", count - 3 * side, "core_clk", "rise", (445, 55, 490, 445),
                        seed=seed + 3))


SPARSE_DIE = (0.0, 0.0, 910.0, 610.0)


def sparse(count, seed):
    """One rise group spread thin, about 75 um between neighbours."""
    return scattered("u_sparse.r", count, "core_clk", "rise", (10, 10, 900, 600), seed=seed)


EDGE_DIE = (0.0, 0.0, 700.0, 700.0)


def die_edge(core, seed):
    """Falling output registers at pins on three die edges, with a rise group in the core."""
    return (scattered("u_core.r", core, "core_clk", "rise", (60, 60, 640, 640), seed=seed)
            + scattered("u_out_west.f", 5, "host_clk", "fall", (2, 300, 8, 340), seed=seed + 1)
            + scattered("u_out_north.f", 8, "host_clk", "fall", (300, 692, 360, 698),
                        seed=seed + 2)
            + scattered("u_out_east.f", 20, "host_clk", "fall", (692, 250, 698, 400),
                        seed=seed + 3))


# Whole chains

@pytest.mark.parametrize("seed", [10, 20, 40])
def test_no_chain_jumps_between_the_arms_of_a_u(seed, make_config):
    # 180 cells in 4 chains of 45: straight cuts gave one chain cells of both arms
    cells = u_shape(180, seed)
    plan, facts = stitched(cells, 4, U_DIE, make_config)
    hops, lengths, lockups = report(f"U, seed {seed}", plan, facts)
    check_lengths(lengths, len(cells), 4)
    assert lockups == 0
    assert hops == []


@pytest.mark.parametrize("seed", [10, 40, 50])
def test_no_chain_jumps_across_a_blockage(seed, make_config):
    # 200 cells in 6 chains around the blockage: a cut through the ring gave one chain
    # cells on both sides of it
    cells = ring(200, seed)
    plan, facts = stitched(cells, 6, RING_DIE, make_config, obstacles=[BLOCKAGE])
    hops, lengths, lockups = report(f"ring, seed {seed}", plan, facts)
    check_lengths(lengths, len(cells), 6)
    assert lockups == 0
    assert hops == []


@pytest.mark.parametrize("seed", [20, 60])
def test_no_chain_reaches_a_stray_of_a_sparse_group(seed, make_config):
    # 100 cells in 5 chains of 20: a cut left some chains with cells that only a hop over
    # 200 um reaches
    cells = sparse(100, seed)
    plan, facts = stitched(cells, 5, SPARSE_DIE, make_config)
    hops, lengths, lockups = report(f"sparse, seed {seed}", plan, facts)
    check_lengths(lengths, len(cells), 5)
    assert lockups == 0
    assert hops == []


# Shared chains

@pytest.mark.parametrize("seed", [10, 20, 60])
def test_fall_registers_on_three_die_edges_head_three_chains(seed, make_config):
    # 33 fall cells at pins on three edges fill no chain of 90, and one shared chain took
    # them all with hops of over 600 um between the edges
    cells = die_edge(507, seed)
    plan, facts = stitched(cells, 6, EDGE_DIE, make_config)
    hops, lengths, lockups = report(f"die edge, seed {seed}", plan, facts)
    check_lengths(lengths, len(cells), 6)
    assert lockups == 0
    assert hops == []

    # each edge's fall cells form the front of one chain
    fronts = {}
    for chain in plan_chains(plan):
        for element in cells_of(chain):
            if facts[element.name]["edge"] != "fall":
                break
            fronts.setdefault(element.name.split(".")[0], set()).add(chain.index)
    print(f"die edge, seed {seed}: fall cells by chain {fronts}")
    assert sorted(len(chains) for chains in fronts.values()) == [1, 1, 1]
    assert len(set().union(*fronts.values())) == 3
