# Clock-net hop penalty in the ordering

from types import SimpleNamespace

import pytest

from conftest import cell, cells_of, design_of, errors, member_problems, need, plan_chains, \
    rule_problems

PAIRS = 10
ROW_Y = 150.0
CROSSING_BOUND = 2
MIXED_FLOOR = 5


def spot(x, y, clock_net=None, slack=None):
    """A bare hop end; heads and tails carry no clock net."""
    if clock_net is None:
        return SimpleNamespace(x=float(x), y=float(y), q_setup_slack=slack)
    return SimpleNamespace(x=float(x), y=float(y), clock_net=clock_net, q_setup_slack=slack)


def hop_cost(make_config, extra=""):
    distance = need("ouidah_scan.distance")
    design = design_of([cell("u_core.a_reg[0]")], 1)
    return distance.HopCost(design, make_config(chains=1, extra=extra))


def penalty_line(value):
    return f"clock_net_penalty_um = {value}\n"


# Hop cost

def test_same_clock_net_costs_wire_only(make_config):
    hop = hop_cost(make_config)
    cost = hop.cost(spot(10, 20, "gclk_a"), spot(40, 60, "gclk_a"))
    print(f"same net: {cost}")
    assert cost == pytest.approx(70.0)


def test_different_clock_nets_cost_wire_and_penalty(make_config):
    hop = hop_cost(make_config)
    cost = hop.cost(spot(10, 20, "gclk_a"), spot(40, 60, "gclk_b"))
    print(f"different nets: {cost}")
    assert cost == pytest.approx(70.0 + 60.0)


def test_configured_penalty_is_used(make_config):
    hop = hop_cost(make_config, penalty_line(25.0))
    cost = hop.cost(spot(10, 20, "gclk_a"), spot(40, 60, "gclk_b"))
    print(f"penalty 25: {cost}")
    assert cost == pytest.approx(70.0 + 25.0)


def test_zero_penalty_costs_wire_only(make_config):
    hop = hop_cost(make_config, penalty_line(0.0))
    cost = hop.cost(spot(10, 20, "gclk_a"), spot(40, 60, "gclk_b"))
    print(f"penalty 0: {cost}")
    assert cost == pytest.approx(70.0)


@pytest.mark.parametrize("launch_net, capture_net", [(None, "gclk_a"), ("gclk_a", None),
                                                     (None, None)])
def test_head_and_tail_get_no_penalty(make_config, launch_net, capture_net):
    hop = hop_cost(make_config)
    cost = hop.cost(spot(0, 150, launch_net), spot(30, 150, capture_net))
    print(f"{launch_net} -> {capture_net}: {cost}")
    assert cost == pytest.approx(30.0)


def test_head_point_of_the_ordering_gets_no_penalty(make_config):
    order = need("ouidah_scan.order")
    hop = hop_cost(make_config)
    head = order.Point(0.0, 150.0, "u_scan_ports.scan_head_0/X")
    cost = hop.cost(head, spot(30, 150, "gclk_a"))
    back = hop.cost(spot(30, 150, "gclk_a"), head)
    print(f"head hops: {cost} {back}")
    assert cost == pytest.approx(30.0)
    assert back == pytest.approx(30.0)


def test_critical_weight_multiplies_wire_but_not_penalty(make_config):
    # Slack 0.1 ns is under the default 0.2 ns, so the launch counts as critical.
    hop = hop_cost(make_config)
    critical = spot(10, 20, "gclk_a", slack=0.1)
    same = hop.cost(critical, spot(40, 60, "gclk_a"))
    other = hop.cost(critical, spot(40, 60, "gclk_b"))
    print(f"critical: same net {same}, other net {other}")
    assert same == pytest.approx(3.0 * 70.0)
    assert other == pytest.approx(3.0 * 70.0 + 60.0)


def test_capture_slack_does_not_weight_the_hop(make_config):
    hop = hop_cost(make_config)
    cost = hop.cost(spot(10, 20, "gclk_a", slack=1.0), spot(40, 60, "gclk_b", slack=0.1))
    assert cost == pytest.approx(70.0 + 60.0)


def test_order_matrix_matches_hop_cost(make_config):
    # The ordering builds its own cost matrix for speed, so it must agree with HopCost.
    order = need("ouidah_scan.order")
    hop = hop_cost(make_config)
    nodes = [order.Point(0.0, 150.0, "head"),
             spot(10, 150, "gclk_a"), spot(15, 150, "gclk_b", slack=0.1),
             spot(20, 160, "gclk_a", slack=0.1), spot(25, 140, "gclk_b"),
             order.Point(399.0, 150.0, "tail")]
    rows = order.matrix(nodes, hop)
    for a, launch in enumerate(nodes):
        for b, capture in enumerate(nodes):
            if a != b:
                assert rows[a][b] == pytest.approx(hop.cost(launch, capture)), (a, b)


# Configuration

def test_penalty_default_is_60(make_config):
    config = need("ouidah_scan.config")
    loaded = config.load("tests/cases/spec/config_base.toml")
    assert loaded.order.clock_net_penalty_um == pytest.approx(60.0)
    assert make_config(chains=1).order.clock_net_penalty_um == pytest.approx(60.0)


@pytest.mark.parametrize("value", [-1.0, -0.5])
def test_negative_penalty_is_refused(make_config, value):
    input_error, _ = errors()
    with pytest.raises(input_error) as caught:
        make_config(chains=1, extra=penalty_line(value))
    message = str(caught.value)
    print(f"penalty {value}: {message}")
    assert message.startswith("config order.clock_net_penalty_um")
    assert "\n" not in message.strip()


def test_zero_penalty_is_accepted(make_config):
    assert make_config(chains=1, extra=penalty_line(0)).order.clock_net_penalty_um == 0


# Ordering on interleaved clock nets

def interleaved_cells():
    """Pairs in one row: a_reg on gclk_a at 10 i, b_reg on gclk_b at 10 i + 5, one tree."""
    cells = []
    for i in range(PAIRS):
        cells.append(cell(f"u_core.a_reg[{i}]", tree="core_clk", edge="rise",
                          x=10.0 * i, y=ROW_Y, clock_net="gclk_a"))
        cells.append(cell(f"u_core.b_reg[{i}]", tree="core_clk", edge="rise",
                          x=10.0 * i + 5.0, y=ROW_Y, clock_net="gclk_b"))
    return cells


def stitched(make_config, penalty):
    plan_module = need("ouidah_scan.plan")
    cells = interleaved_cells()
    design = design_of(cells, 1)
    config = make_config(chains=1, extra=penalty_line(penalty))
    plan = plan_module.build(design, config)
    facts = {entry["name"]: entry for entry in cells}
    assert rule_problems(plan, facts, 1) == []
    assert member_problems(plan, list(facts)) == []
    chain = plan_chains(plan)[0]
    nets = [facts[element.name]["clock_net"] for element in cells_of(chain)]
    print(f"penalty {penalty}: " + " ".join(net[-1] for net in nets))
    return nets


def crossings(nets):
    return sum(1 for a, b in zip(nets, nets[1:]) if a != b)


def crossing_problems(nets, bound=CROSSING_BOUND):
    count = crossings(nets)
    if count > bound:
        return [f"{count} hops between clock nets, more than {bound}"]
    return []


def test_penalty_keeps_each_clock_net_together(make_config):
    nets = stitched(make_config, 60.0)
    print(f"penalty 60: {crossings(nets)} crossings")
    assert len(nets) == 2 * PAIRS
    assert crossing_problems(nets) == []


def test_zero_penalty_interleaves_the_clock_nets(make_config):
    nets = stitched(make_config, 0.0)
    print(f"penalty 0: {crossings(nets)} crossings")
    assert crossings(nets) >= MIXED_FLOOR


def test_crossing_check_fails_on_the_zero_penalty_order(make_config):
    nets = stitched(make_config, 0.0)
    problems = crossing_problems(nets)
    print(f"penalty 0: {problems}")
    assert problems, "the crossing bound must reject an interleaved order"


def test_crossing_check_fails_on_an_alternating_order():
    nets = ["gclk_a", "gclk_b"] * PAIRS
    assert crossings(nets) == 2 * PAIRS - 1
    assert crossing_problems(nets)
    assert crossing_problems(["gclk_a"] * PAIRS + ["gclk_b"] * PAIRS) == []
