# Configured exclusion counts

import re

import pytest

from conftest import cell, design_of, errors, need, scattered

CHAINS = 8
SCAN_CELLS = 4800
KEY_CELLS = 128
KEY_PATTERN = "u_crypto.u_key.key_reg*"
KEY_REASON = "secret key storage kept off the chains"
ENGINE_PATTERN = "u_crypto.*"
ENGINE_REASON = "crypto engine state"
DEFAULT_SHARE = 0.02


# Block builders

def scan_cells():
    """4,800 scan cells on three trees, rx being one whole domain of 300 fall cells."""
    cells = scattered("u_core.pipe", 3600, "core_clk", "rise", (10, 10, 390, 140), seed=21)
    cells += scattered("u_tx.fifo", 900, "tx_clk", "rise", (10, 160, 190, 290), seed=22)
    cells += scattered("u_rx.lane", 300, "rx_clk", "fall", (210, 160, 390, 290), seed=23)
    assert len(cells) == SCAN_CELLS
    return cells


def key_store(kind="plain", **facts):
    """128 key flops, held back from scan_replace unless told otherwise."""
    cells = []
    for index in range(KEY_CELLS):
        scan = kind == "swapped" or (kind == "mixed" and index % 16 == 0)
        cells.append(cell(f"u_crypto.u_key.key_reg[{index}]", scan=scan,
                          x=200 + 2 * (index % 16), y=150 + 2 * (index // 16), **facts))
    return cells


def engine_state(count=16):
    return [cell(f"u_crypto.iv_reg[{index}]", scan=False, x=240 + 2 * index, y=150)
            for index in range(count)]


def classify(cells, config):
    membership = need("ouidah_scan.membership")
    design = design_of(cells, chains=CHAINS)
    members, exclusions = membership.classify(design, config)
    reasons = {}
    for item in exclusions:
        reasons[item.reason] = reasons.get(item.reason, 0) + 1
    print(f"  {len(members)} members, excluded {dict(sorted(reasons.items()))}")
    return members, exclusions


def stop_message(cells, config):
    _, step_error = errors()
    with pytest.raises(step_error) as caught:
        classify(cells, config)
    message = str(caught.value)
    print(f"  stopped: {message}")
    return message


def names_figure(message, number):
    return re.search(rf"(?<![\w.\[]){number}(?![\w.\]])", message) is not None


def key_config(make_config, count=KEY_CELLS, **options):
    return make_config(chains=CHAINS, exclude=[(KEY_PATTERN, KEY_REASON, count)], **options)


def name_of(member):
    return member if isinstance(member, str) else member.name


# Key store with its exact count

@pytest.mark.parametrize("kind", ["plain", "swapped", "mixed"])
def test_key_store_over_the_share_passes_with_its_count(make_config, kind):
    print(f"key store of {KEY_CELLS} {kind} flops among {SCAN_CELLS} scan cells")
    config = key_config(make_config)
    assert config.membership.max_excluded_share == pytest.approx(DEFAULT_SHARE)
    assert KEY_CELLS > DEFAULT_SHARE * SCAN_CELLS

    members, exclusions = classify(scan_cells() + key_store(kind), config)

    # check every key cell is left out as config with the block's reason
    keys = {item.instance: item for item in exclusions if item.instance.startswith("u_crypto.")}
    assert len(keys) == KEY_CELLS
    assert {item.reason for item in keys.values()} == {"config"}
    for item in keys.values():
        assert KEY_REASON in str(item.detail), f"{item.instance}: detail {item.detail!r}"

    # check the scan cells all stay members
    assert len(exclusions) == KEY_CELLS
    assert sorted(name_of(member) for member in members) == sorted(
        entry["name"] for entry in scan_cells())


@pytest.mark.parametrize("facts", [
    {"dont_touch": True},
    {"dont_touch_net": True},
    {"tree": None, "edge": None},
    {"async_held": False},
], ids=["dont_touch", "dont_touch_net", "unclocked_in_shift", "async_not_held"])
def test_config_is_classified_before_every_other_reason(make_config, facts):
    print(f"swapped key store that also has {facts}")
    members, exclusions = classify(scan_cells() + key_store("swapped", **facts),
                                   key_config(make_config))
    keys = [item for item in exclusions if item.instance.startswith("u_crypto.")]
    assert len(keys) == KEY_CELLS
    assert {item.reason for item in keys} == {"config"}
    assert len(members) == SCAN_CELLS


def test_key_store_without_an_entry_is_no_scan_equivalent(make_config):
    print("plain key store with no membership.exclude entry")
    members, exclusions = classify(scan_cells() + key_store(),
                                   make_config(chains=CHAINS))
    assert len(exclusions) == KEY_CELLS
    assert {item.reason for item in exclusions} == {"no_scan_equivalent"}
    assert len(members) == SCAN_CELLS


# Count that does not match

@pytest.mark.parametrize("stated", [KEY_CELLS - 1, KEY_CELLS + 1])
def test_wrong_count_stops_with_both_figures(make_config, stated):
    print(f"key store of {KEY_CELLS} stated as {stated}")
    message = stop_message(scan_cells() + key_store(), key_config(make_config, count=stated))
    assert names_figure(message, KEY_CELLS), message
    assert names_figure(message, stated), message


def test_wrong_count_stops_for_swapped_cells_too(make_config):
    print(f"swapped key store of {KEY_CELLS} stated as {KEY_CELLS + 1}")
    message = stop_message(scan_cells() + key_store("swapped"),
                           key_config(make_config, count=KEY_CELLS + 1))
    assert names_figure(message, KEY_CELLS), message
    assert names_figure(message, KEY_CELLS + 1), message


def test_pattern_that_matches_nothing_stops(make_config):
    print("entry for a spare bank that the netlist does not contain")
    config = make_config(chains=CHAINS, exclude=[(KEY_PATTERN, KEY_REASON, KEY_CELLS),
                                                 ("u_spare.bank_*", "spare bank", 2)])
    message = stop_message(scan_cells() + key_store(), config)
    assert names_figure(message, 0), message
    assert names_figure(message, 2), message


# Count refused by the configuration reader

@pytest.mark.parametrize("count", [None, "0", "-128", "128.0", '"128"', "true"],
                         ids=["missing", "zero", "negative", "float", "string", "boolean"])
def test_reader_refuses_count(make_config, count):
    input_error, _ = errors()
    entry = (KEY_PATTERN, KEY_REASON) if count is None else (KEY_PATTERN, KEY_REASON, count)
    with pytest.raises(input_error) as caught:
        make_config(chains=CHAINS, exclude=[entry])
    message = str(caught.value)
    print(f"count {count}: {message}")
    assert "membership.exclude" in message
    assert "count" in message


# Overlapping patterns

def test_overlapping_entries_count_each_cell_once(make_config):
    print("key store entry ahead of an entry for the whole engine")
    config = make_config(chains=CHAINS, exclude=[(KEY_PATTERN, KEY_REASON, KEY_CELLS),
                                                 (ENGINE_PATTERN, ENGINE_REASON, 16)])
    members, exclusions = classify(scan_cells() + key_store() + engine_state(), config)
    instances = [item.instance for item in exclusions]
    assert len(instances) == len(set(instances)) == KEY_CELLS + 16
    assert len(members) == SCAN_CELLS

    # check each cell carries the reason of the first entry that matches it
    for item in exclusions:
        assert item.reason == "config"
        if item.instance.startswith("u_crypto.u_key."):
            assert KEY_REASON in item.detail and ENGINE_REASON not in item.detail
        else:
            assert ENGINE_REASON in item.detail and KEY_REASON not in item.detail


def test_overlapping_entry_stating_the_union_stops(make_config):
    print("whole engine entry that counts the key store a second time")
    config = make_config(chains=CHAINS, exclude=[(KEY_PATTERN, KEY_REASON, KEY_CELLS),
                                                 (ENGINE_PATTERN, ENGINE_REASON, KEY_CELLS + 16)])
    message = stop_message(scan_cells() + key_store() + engine_state(), config)
    assert names_figure(message, 16), message
    assert names_figure(message, KEY_CELLS + 16), message


def test_entry_shadowed_by_an_earlier_one_stops(make_config):
    print("whole engine entry ahead of the key store entry")
    config = make_config(chains=CHAINS, exclude=[(ENGINE_PATTERN, ENGINE_REASON, KEY_CELLS + 16),
                                                 (KEY_PATTERN, KEY_REASON, KEY_CELLS)])
    message = stop_message(scan_cells() + key_store() + engine_state(), config)
    assert names_figure(message, 0), message
    assert names_figure(message, KEY_CELLS), message


# Share still guards the other reasons

SLIPS = {
    "dont_touch": {"dont_touch": True},
    "dont_touch_net": {"dont_touch_net": True},
    "unclocked_in_shift": {"tree": None, "edge": None},
    "async_not_held": {"async_held": False},
}


def slipped(reason, count):
    """Scan cells with the first `count` core cells left out by one reason."""
    cells = scan_cells()
    for entry in cells[:count]:
        entry.update(SLIPS[reason])
    return cells


def test_reset_bypass_domain_stops_beside_the_key_store(make_config):
    print("rx domain of 300 cells with its reset left free in shift mode")
    cells = scan_cells()
    for entry in cells:
        if entry["tree"] == "rx_clk":
            entry["async_held"] = False
    message = stop_message(cells + key_store(), key_config(make_config))
    assert "async_not_held" in message


@pytest.mark.parametrize("reason", sorted(SLIPS))
def test_slip_just_over_the_share_stops(make_config, reason):
    count = int(DEFAULT_SHARE * SCAN_CELLS) + 1
    print(f"{count} of {SCAN_CELLS} scan cells left out as {reason}, key store configured")
    message = stop_message(slipped(reason, count) + key_store(), key_config(make_config))
    assert reason in message


@pytest.mark.parametrize("count", [int(DEFAULT_SHARE * SCAN_CELLS) - 1,
                                   int(DEFAULT_SHARE * SCAN_CELLS)],
                         ids=["under", "at_limit"])
@pytest.mark.parametrize("reason", sorted(SLIPS))
def test_slip_within_the_share_passes(make_config, reason, count):
    print(f"{count} of {SCAN_CELLS} scan cells left out as {reason}, key store configured")
    members, exclusions = classify(slipped(reason, count) + key_store(), key_config(make_config))
    reasons = sorted(item.reason for item in exclusions)
    assert reasons == sorted(["config"] * KEY_CELLS + [reason] * count)
    assert len(members) == SCAN_CELLS - count
