# Membership and exclusion

import pytest

from conftest import cell, design_of, errors, need, scattered


def name_of(member):
    return member if isinstance(member, str) else member.name


def crafted_cells():
    cells = [cell(f"u_core.a_reg[{i}]", x=20 + 10 * i, y=50) for i in range(16)]
    cells += [
        cell("u_mem.hold_latch", scan=False, master="sg13g2_dlhq_1", x=30, y=80),
        cell("u_core.keep_reg", dont_touch=True, x=40, y=80),
        cell("u_core.net_reg", dont_touch_net=True, x=50, y=80),
        cell("u_core.dead_reg", tree=None, edge=None, x=60, y=80),
        cell("u_rst.free_reg", async_held=False, x=70, y=80),
        cell("u_dbg.keep_reg", x=80, y=80),
        cell("u_rx.src_reg", tree="rx_clk", edge="rise", x=200, y=100),
        # synchronizer whose second stage is a fall cell: rise to fall is forbidden
        cell("u_sync.bad_s1", tree="core_clk", edge="rise", d_driver="u_rx.src_reg",
             x=100, y=100),
        cell("u_sync.bad_s2", tree="core_clk", edge="fall", d_driver="u_sync.bad_s1",
             x=102, y=100),
        # synchronizer that can stay together
        cell("u_sync.ok_s1", tree="core_clk", edge="rise", d_driver="u_rx.src_reg",
             x=110, y=100),
        cell("u_sync.ok_s2", tree="core_clk", edge="rise", d_driver="u_sync.ok_s1",
             x=112, y=100),
    ]
    return cells


EXPECTED = {
    "u_mem.hold_latch": ("sg13g2_dlhq_1", "no_scan_equivalent"),
    "u_core.keep_reg": ("sg13g2_sdfrbpq_1", "dont_touch"),
    "u_core.net_reg": ("sg13g2_sdfrbpq_1", "dont_touch_net"),
    "u_core.dead_reg": ("sg13g2_sdfrbpq_1", "unclocked_in_shift"),
    "u_rst.free_reg": ("sg13g2_sdfrbpq_1", "async_not_held"),
    "u_dbg.keep_reg": ("sg13g2_sdfrbpq_1", "config"),
    "u_sync.bad_s1": ("sg13g2_sdfrbpq_1", "synchronizer_split"),
}
CONFIG_REASON = "observed directly by the debug port"


@pytest.fixture
def classified(make_config):
    membership = need("ouidah_scan.membership")
    design = design_of(crafted_cells(), chains=2)
    config = make_config(chains=2, share=0.5, exclude=[("u_dbg.*", CONFIG_REASON, 1)])
    members, exclusions = membership.classify(design, config)
    for exclusion in exclusions:
        print(f"excluded {exclusion.instance} {exclusion.master} {exclusion.reason} "
              f"{exclusion.detail}")
    return members, {exclusion.instance: exclusion for exclusion in exclusions}


# Check each reason on its own cell

@pytest.mark.parametrize("instance", sorted(EXPECTED))
def test_exclusion_reason(classified, instance):
    _, exclusions = classified
    assert instance in exclusions, f"{instance} was not excluded"
    master, reason = EXPECTED[instance]
    assert exclusions[instance].reason == reason
    assert exclusions[instance].master == master


def test_config_exclusion_prints_its_reason(classified):
    _, exclusions = classified
    assert CONFIG_REASON in str(exclusions["u_dbg.keep_reg"].detail)


def test_nothing_else_is_excluded(classified):
    _, exclusions = classified
    assert set(exclusions) == set(EXPECTED)


def test_members_are_the_rest_in_name_order(classified):
    members, _ = classified
    names = [name_of(member) for member in members]
    expected = sorted(c["name"] for c in crafted_cells() if c["name"] not in EXPECTED)
    assert names == expected


def test_good_synchronizer_stages_stay_members(classified):
    members, _ = classified
    names = {name_of(member) for member in members}
    assert {"u_sync.ok_s1", "u_sync.ok_s2", "u_sync.bad_s2"} <= names


# Check the excluded share

def share_cells(free):
    """140 core rise cells and 60 rx fall cells, of which `free` rx cells are not held."""
    cells = scattered("u_core.c", 140, "core_clk", "rise", (10, 10, 190, 290), seed=1)
    cells += scattered("u_rx.r", 60, "rx_clk", "fall", (210, 10, 390, 290), seed=2)
    for entry in cells[140:140 + free]:
        entry["async_held"] = False
    return cells


def test_share_stops_when_reset_bypass_drops_a_whole_tree(make_config):
    membership = need("ouidah_scan.membership")
    _, step_error = errors()
    design = design_of(share_cells(60), chains=4)
    with pytest.raises(step_error) as caught:
        membership.classify(design, make_config(chains=4))
    print(f"stopped: {caught.value}")


def test_share_stops_just_over_default(make_config):
    membership = need("ouidah_scan.membership")
    _, step_error = errors()
    design = design_of(share_cells(5), chains=4)
    with pytest.raises(step_error):
        membership.classify(design, make_config(chains=4))


def test_share_passes_just_under_default(make_config):
    membership = need("ouidah_scan.membership")
    design = design_of(share_cells(3), chains=4)
    members, exclusions = membership.classify(design, make_config(chains=4))
    assert len(members) == 197
    assert sorted(e.reason for e in exclusions) == ["async_not_held"] * 3


def test_share_follows_configured_limit(make_config):
    membership = need("ouidah_scan.membership")
    _, step_error = errors()
    design = design_of(share_cells(5), chains=4)
    members, _ = membership.classify(design, make_config(chains=4, share=0.05))
    assert len(members) == 195
    with pytest.raises(step_error):
        membership.classify(design, make_config(chains=4, share=0.01))
