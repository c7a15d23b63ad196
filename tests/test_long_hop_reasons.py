# Reasons of long hops in the stitch report

import json
import random

import pytest

from conftest import cell, cells_of, design_of, need, scattered

LONG_HOP_UM = 200.0


def ordered_plan(cells, orders, die=(0.0, 0.0, 1000.0, 600.0)):
    """Plan whose chains take the given orders of cell names, without a search."""
    model = need("ouidah_scan.model")
    membership = need("ouidah_scan.membership")
    design = design_of(cells, len(orders), die=die)
    facts = {item.name: item for item in design.cells}
    plan = model.Plan(design=design.design, chains=[], members=list(facts), cells=facts,
                      segments=membership.segment_table(design.cells))
    for index, names in enumerate(orders):
        elements = [model.Element("cell", name, "SCD", "Q") for name in names]
        plan.chains.append(model.Chain(index=index, head_net=f"scan_head_net_{index}",
                                       tail_pin=f"u_scan_ports.scan_tail_{index}/A",
                                       elements=elements))
    return plan


def reported(plan, folder):
    writers = need("ouidah_scan.writers")
    data = writers.write_report(plan, str(folder), "stitch", long_hop_um=LONG_HOP_UM)
    long = data["long_hops"]
    print(f"{long['count']} long hops, by reason {long['by_reason']}")
    for hop in long["hops"]:
        print(f"  chain {hop['chain']}: {hop['from']} -> {hop['to']} {hop['length_um']} um, "
              f"{hop['reason']}: {hop['detail']}")
    return long


def reasons(long):
    return [(hop["from"], hop["to"], hop["reason"]) for hop in long["hops"]]


def line(prefix, xs, y=100.0, tree="core_clk", edge="rise"):
    return [cell(f"{prefix}_reg[{number}]", tree=tree, edge=edge, x=x, y=y)
            for number, x in enumerate(xs)]


def names(cells, *numbers):
    return [cells[number]["name"] for number in numbers]


# One case for each reason

def test_hop_inside_a_synchronizer_is_a_segment(tmp_path):
    # the second stage sits 260 um from the first, beside the logic it feeds
    cells = line("u_a.r", [20.0, 40.0, 60.0]) + line("u_sync.s", [80.0, 340.0])
    for position, entry in enumerate(cells[3:]):
        entry.update(segment="fixed_0", segment_position=position)
    plan = ordered_plan(cells, [names(cells, 0, 1, 2, 3, 4)])
    long = reported(plan, tmp_path)
    assert reasons(long) == [(cells[3]["name"], cells[4]["name"], "segment")]
    assert "segment fixed_0" in long["hops"][0]["detail"]


def test_hop_between_groups_is_a_group_change(tmp_path):
    # fall cells on the west edge, rise cells 400 um east
    cells = (line("u_out.f", [5.0, 10.0], tree="host_clk", edge="fall")
             + line("u_core.r", [410.0, 430.0, 450.0]))
    plan = ordered_plan(cells, [names(cells, 0, 1, 2, 3, 4)])
    long = reported(plan, tmp_path)
    assert reasons(long) == [(cells[1]["name"], cells[2]["name"], "group_change")]
    detail = long["hops"][0]["detail"]
    assert "fall host_clk to rise core_clk" in detail and "400.0 um apart" in detail


def test_hop_between_pieces_is_a_split_group(tmp_path):
    # two clumps of one group 300 um apart in one chain
    cells = line("u_a.r", [20.0, 40.0, 60.0]) + line("u_b.r", [360.0, 380.0])
    plan = ordered_plan(cells, [names(cells, 0, 1, 2, 3, 4)])
    long = reported(plan, tmp_path)
    assert reasons(long) == [(cells[2]["name"], cells[3]["name"], "split_group")]
    assert "2 pieces over 200 um apart (3, 2 cells), 1 hop between them" in \
        long["hops"][0]["detail"]


def test_hop_with_nothing_near_left_is_a_dead_end(tmp_path):
    # one piece of steps of 150 um, and the order leaves its west end for last
    cells = line("u_a.r", [0.0, 150.0, 300.0, 450.0])
    plan = ordered_plan(cells, [names(cells, 1, 2, 3, 0)])
    long = reported(plan, tmp_path)
    assert reasons(long) == [(cells[3]["name"], cells[0]["name"], "dead_end")]
    assert "nearest later cell of the group 450.0 um from the launch" in \
        long["hops"][0]["detail"]


def test_dead_end_seen_from_the_capture(tmp_path):
    # the order starts at the east end, so the capture has no near cell before it
    cells = line("u_a.r", [0.0, 150.0, 300.0, 450.0])
    plan = ordered_plan(cells, [names(cells, 3, 0, 1, 2)])
    long = reported(plan, tmp_path)
    assert reasons(long) == [(cells[3]["name"], cells[0]["name"], "dead_end")]
    assert "nearest earlier cell of the group 450.0 um from the capture" in \
        long["hops"][0]["detail"]


def test_hop_that_fits_no_class_is_unexplained(tmp_path):
    # one piece, and both ends of the 300 um hop keep a cell within 200 um on their side
    cells = line("u_a.r", [0.0, 100.0, 200.0, 300.0])
    plan = ordered_plan(cells, [names(cells, 1, 0, 3, 2)])
    long = reported(plan, tmp_path)
    assert reasons(long) == [(cells[0]["name"], cells[3]["name"], "unexplained")]
    assert long["by_reason"]["unexplained"] == 1
    text = (tmp_path / "stitch.report.txt").read_text()
    summary = next(row for row in text.splitlines() if row.startswith("long hops by reason"))
    print(summary)
    assert "unexplained 1" in summary


def test_hop_made_by_a_drop_carries_its_cause(make_config, tmp_path):
    # the new cell lies 390 um beyond the end of its group, so its insertion makes a long hop
    drop = need("ouidah_scan.drop")
    xs = [20.0, 60.0, 100.0, 290.0, 330.0, 370.0]
    cells = line("u_a.c", xs, y=75.0) + line("u_b.c", xs, y=225.0)
    before = [{"chain": index, "position": position, "instance": entry["name"]}
              for index in (0, 1) for position, entry in enumerate(cells[6 * index:6 * index + 6])]
    added = cell("u_a.new_reg", x=760.0, y=60.0)
    design = design_of(cells + [added], 2, die=(0.0, 0.0, 800.0, 300.0))
    plan, _ = drop.rebalance(before, design, make_config(chains=2), log=print)
    long = reported(plan, tmp_path)
    made = [hop for hop in long["hops"] if hop["reason"] == "drop"]
    assert len(made) == plan.report["long_hops_added"] == 1
    assert made[0]["detail"] == "changed hop, cause insertion"
    assert "u_a.new_reg" in (made[0]["from"], made[0]["to"])


def test_unchanged_hop_of_a_drop_is_kept(tmp_path):
    # the order of the unexplained case, as a drop would keep it from its previous map,
    # with the hop after it changed by an insertion
    cells = line("u_a.r", [0.0, 100.0, 200.0, 300.0, 520.0])
    plan = ordered_plan(cells, [names(cells, 1, 0, 3, 2, 4)])
    plan.report["changed_hop_list"] = [{"chain": 0, "from": cells[2]["name"],
                                        "to": cells[4]["name"], "cause": "insertion"}]
    long = reported(plan, tmp_path)
    assert reasons(long) == [(cells[0]["name"], cells[3]["name"], "kept"),
                             (cells[2]["name"], cells[4]["name"], "drop")]


# Every hop, every report

def test_reasons_come_first_by_rank(tmp_path):
    # a segment whose two stages lie in two pieces is still a segment
    cells = line("u_a.r", [20.0, 40.0]) + line("u_sync.s", [60.0, 400.0])
    for position, entry in enumerate(cells[2:]):
        entry.update(segment="fixed_0", segment_position=position)
    plan = ordered_plan(cells, [names(cells, 0, 1, 2, 3)])
    assert [reason for _, _, reason in reasons(reported(plan, tmp_path))] == ["segment"]


@pytest.mark.parametrize("seed", [3, 17, 29])
def test_every_long_hop_of_a_stitch_has_a_reason(seed, make_config, tmp_path):
    # two sparse groups and a few far fall cells at a short threshold, so that many hops
    # are long
    plan_module = need("ouidah_scan.plan")
    hop_reasons = need("ouidah_scan.hop_reasons")
    writers = need("ouidah_scan.writers")
    cells = (scattered("u_a.r", 90, "core_clk", "rise", (10, 10, 900, 580), seed=seed)
             + scattered("u_b.r", 40, "aux_clk", "rise", (10, 10, 900, 580), seed=seed + 1)
             + scattered("u_c.f", 12, "host_clk", "fall", (2, 10, 900, 20), seed=seed + 2))
    plan = plan_module.build(design_of(cells, 5, die=(0.0, 0.0, 910.0, 600.0)),
                             make_config(chains=5))
    data = writers.write_report(plan, str(tmp_path), "stitch", long_hop_um=60.0)
    long = data["long_hops"]
    print(f"seed {seed}: {long['count']} hops over 60 um, by reason {long['by_reason']}")
    assert long["count"] > 0
    assert list(long["by_reason"]) == list(hop_reasons.REASONS)
    assert sum(long["by_reason"].values()) == long["count"]
    for hop in long["hops"]:
        assert hop["reason"] in hop_reasons.REASONS and hop["detail"], hop


def test_text_report_has_a_reason_column(tmp_path):
    cells = line("u_a.r", [20.0, 40.0, 60.0]) + line("u_b.r", [360.0, 380.0])
    plan = ordered_plan(cells, [names(cells, 0, 1, 2, 3, 4)])
    reported(plan, tmp_path)
    data = json.loads((tmp_path / "stitch.report.json").read_text())
    hop = data["long_hops"]["hops"][0]
    assert set(hop) == {"chain", "from", "to", "length_um", "reason", "detail"}
    text = (tmp_path / "stitch.report.txt").read_text().splitlines()
    heading = text.index("Long hops (1 over 200 um)")
    print("\n".join(text[heading:heading + 4]))
    assert text[heading + 1].split() == ["chain", "from", "to", "length_um", "reason", "detail"]
    assert text[heading + 3].split()[:5] == ["0", hop["from"], hop["to"], "300.0", "split_group"]
    assert hop["detail"] in text[heading + 3]
    assert "long hops by reason: segment 0, drop 0, group_change 0, split_group 1, kept 0, " \
           "dead_end 0, unexplained 0" in text


def test_reasons_do_not_depend_on_names(make_config, tmp_path):
    # the same placement under shuffled names gives every hop the same reason
    plan_module = need("ouidah_scan.plan")
    writers = need("ouidah_scan.writers")
    cells = (scattered("u_a.r", 60, "core_clk", "rise", (10, 10, 900, 580), seed=5)
             + scattered("u_c.f", 8, "host_clk", "fall", (2, 10, 900, 20), seed=6))
    plan = plan_module.build(design_of(cells, 4, die=(0.0, 0.0, 910.0, 600.0)),
                             make_config(chains=4))
    first = writers.report_data(plan, "stitch", long_hop_um=60.0)["long_hops"]

    # rename every cell in the stitched order and report again
    shuffled = list(range(len(cells)))
    random.Random(1).shuffle(shuffled)
    renamed = {entry["name"]: f"u_x.n_reg[{number}]"
               for entry, number in zip(cells, shuffled)}
    moved = [dict(entry, name=renamed[entry["name"]], q_net=f"n{number}_q")
             for number, entry in enumerate(cells)]
    orders = [[renamed[element.name] for element in cells_of(chain)]
              for chain in sorted(plan.chains, key=lambda chain: chain.index)]
    again = writers.report_data(ordered_plan(moved, orders), "stitch",
                                long_hop_um=60.0)["long_hops"]
    print(f"by reason {first['by_reason']}, renamed {again['by_reason']}")
    assert first["count"] > 0
    assert [hop["reason"] for hop in again["hops"]] == [hop["reason"] for hop in first["hops"]]


def test_reasons_leave_the_outputs_alone(make_config, tmp_path):
    # the report is written between two sets of outputs, which must be equal byte for byte
    plan_module = need("ouidah_scan.plan")
    writers = need("ouidah_scan.writers")
    cells = (scattered("u_a.r", 60, "core_clk", "rise", (10, 10, 900, 580), seed=8)
             + scattered("u_c.f", 8, "host_clk", "fall", (2, 10, 900, 20), seed=9))
    plan = plan_module.build(design_of(cells, 4, die=(0.0, 0.0, 910.0, 600.0)),
                             make_config(chains=4))

    def outputs(folder):
        folder.mkdir()
        writers.write_map(plan, str(folder / "stitch.map.csv"), "stitch")
        writers.write_scandef(plan, str(folder / "stitch.scandef"), "stitch", "top")
        return [(folder / name).read_bytes() for name in ("stitch.map.csv", "stitch.scandef")]

    before = outputs(tmp_path / "before")
    data = writers.write_report(plan, str(tmp_path), "stitch", long_hop_um=60.0)
    after = outputs(tmp_path / "after")
    print(f"{data['long_hops']['count']} long hops, checksum {data['checksum'][:12]}")
    assert data["long_hops"]["count"] > 0
    assert before == after
    assert data["checksum"] == writers.checksum(plan)
