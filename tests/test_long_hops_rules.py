# Pieces, fall regions and trades of the partition

import itertools
import random

import pytest

from conftest import cell, design_of, need, scattered


def blocks_of(cells):
    partition = need("ouidah_scan.partition")
    design = design_of(cells, 1, die=(0.0, 0.0, 2000.0, 2000.0))
    return partition.make_blocks(design.cells)


def sizes(found):
    return sorted(sum(block.size for block in piece) for piece in found)


def row(prefix, xs, y, edge="rise", tree="core_clk"):
    return [cell(f"{prefix}_reg[{number}]", tree=tree, edge=edge, x=x, y=y)
            for number, x in enumerate(xs)]


# Pieces

@pytest.mark.parametrize("gap, expected", [(199.0, [10]), (200.0, [10]), (201.0, [5, 5])])
def test_pieces_link_steps_up_to_the_reach(gap, expected):
    partition = need("ouidah_scan.partition")
    xs = [10.0 + 4.0 * k for k in range(5)]
    cells = row("u_a.r", xs, 100.0) + row("u_b.r", [xs[-1] + gap + 4.0 * k for k in range(5)],
                                           100.0)
    found = sizes(partition.pieces(blocks_of(cells), 200.0))
    print(f"gap {gap} um: pieces {found}")
    assert found == expected


def test_pieces_measure_manhattan_distance():
    # 120 um across and 70 um up is 190 um apart, 120 and 90 is 210
    partition = need("ouidah_scan.partition")
    near = [cell("u_a.r_reg[0]", x=100.0, y=100.0), cell("u_b.r_reg[0]", x=220.0, y=170.0)]
    far = [cell("u_a.r_reg[0]", x=100.0, y=100.0), cell("u_b.r_reg[0]", x=220.0, y=190.0)]
    assert sizes(partition.pieces(blocks_of(near), 200.0)) == [2]
    assert sizes(partition.pieces(blocks_of(far), 200.0)) == [1, 1]


@pytest.mark.parametrize("seed", range(6))
def test_pieces_match_a_full_comparison(seed):
    # every pair compared, on clumps and strays of random density
    partition = need("ouidah_scan.partition")
    generator = random.Random(seed)
    cells = []
    for clump in range(6):
        x, y = generator.uniform(0, 1500), generator.uniform(0, 1500)
        spread = generator.choice((20.0, 80.0, 160.0))
        cells += scattered(f"u_c{clump}.r", generator.randint(1, 30), "core_clk", "rise",
                           (x, y, x + spread, y + spread), seed=seed * 10 + clump)
    blocks = blocks_of(cells)
    reach = generator.choice((100.0, 150.0, 200.0))
    parent = list(range(len(blocks)))

    def root(number):
        while parent[number] != number:
            number = parent[number]
        return number

    for a, b in itertools.combinations(range(len(blocks)), 2):
        if abs(blocks[a].x - blocks[b].x) + abs(blocks[a].y - blocks[b].y) <= reach:
            parent[root(a)] = root(b)
    expected = sorted(sum(1 for number in range(len(blocks)) if root(number) == top)
                      for top in {root(number) for number in range(len(blocks))})
    found = sizes(partition.pieces(blocks, reach))
    print(f"seed {seed}: {len(blocks)} cells at reach {reach:g} um, pieces {found}")
    assert found == expected


def test_a_segment_links_through_any_of_its_cells():
    # the segment's centre lies 230 um from the row, its last cell 150 um
    partition = need("ouidah_scan.partition")
    cells = row("u_a.r", [10.0 + 4.0 * k for k in range(5)], 100.0)
    for position, x in enumerate((500.0, 350.0, 176.0)):
        cells.append(cell(f"u_sync.s_reg[{position}]", x=x, y=100.0, segment="sync",
                          segment_position=position))
    found = sizes(partition.pieces(blocks_of(cells), 200.0))
    print(f"pieces {found}")
    assert found == [8]


# Fall regions

def fall_cluster(prefix, count, x, y):
    return scattered(prefix, count, "rx_clk", "fall", (x, y, x + 30.0, y + 30.0), seed=count)


@pytest.mark.parametrize("gap, expected", [(150.0, [30]), (250.0, [8, 22])])
def test_small_fall_region_joins_only_within_the_reach(gap, expected):
    # 22 and 8 cells for chains of 40; the gap is between the clusters' facing edges
    partition = need("ouidah_scan.partition")
    cells = fall_cluster("u_a.f", 22, 100.0, 100.0) + fall_cluster("u_b.f", 8, 130.0 + gap, 100.0)
    found = sizes(partition.regions(blocks_of(cells), 40, reach=200.0))
    print(f"gap {gap} um: fall regions {found}")
    assert found == expected


def test_regions_without_a_reach_still_fold_small_regions():
    partition = need("ouidah_scan.partition")
    cells = fall_cluster("u_a.f", 22, 100.0, 100.0) + fall_cluster("u_b.f", 8, 900.0, 100.0)
    assert sizes(partition.regions(blocks_of(cells), 40)) == [30]


def test_far_fall_clusters_each_head_a_chain():
    # three clusters on three die edges, none of them one chain long
    partition = need("ouidah_scan.partition")
    design = design_of(fall_cluster("u_west.f", 5, 2.0, 300.0)
                       + fall_cluster("u_north.f", 8, 300.0, 660.0)
                       + fall_cluster("u_east.f", 20, 660.0, 250.0)
                       + scattered("u_core.r", 327, "core_clk", "rise", (60, 60, 640, 640),
                                   seed=3), 4, die=(0.0, 0.0, 700.0, 700.0))
    layout = partition.group_chains(design.cells, 4)
    print(f"layout {layout}")
    fronts = sorted(pieces[0][2] for pieces in layout if pieces[0][0] == "fall")
    assert fronts == [5, 8, 20]
    assert partition.tree_changes([partition.Slot(0, [list(piece) for piece in pieces])
                                   for pieces in layout]) == 0


# Trades

def runs_of(*groups):
    partition = need("ouidah_scan.partition")
    return [partition.Run("rise", "core_clk", blocks_of(cells)) for cells in groups]


def names(run):
    return sorted(cell.name for block in run.blocks for cell in block.cells)


def test_a_stray_piece_moves_to_the_run_that_passes_it():
    # run a holds 20 cells on the left and 4 strays 300 um away at the end of run b,
    # which reaches from beside run a to the strays
    partition = need("ouidah_scan.partition")
    left = scattered("u_left.r", 20, "core_clk", "rise", (10, 10, 100, 100), seed=1)
    strays = scattered("u_stray.r", 4, "core_clk", "rise", (440, 10, 490, 100), seed=2)
    band = scattered("u_band.r", 30, "core_clk", "rise", (150, 10, 490, 100), seed=3)
    runs = runs_of(left + strays, band)
    partition.untangle(runs, "rise core_clk")
    found = [sizes(partition.pieces(run.blocks)) for run in runs]
    print(f"pieces of each run {found}")
    assert found == [[24], [30]]
    assert all(name.startswith("u_left") or name.startswith("u_band") for name in names(runs[0]))


def test_a_stray_segment_moves_whole():
    # a three-stage segment of run a lies among run b's cells; run b hands back three
    # single cells
    partition = need("ouidah_scan.partition")
    left = scattered("u_left.r", 20, "core_clk", "rise", (10, 10, 100, 100), seed=1)
    segment = [cell(f"u_sync.s_reg[{position}]", x=x, y=50.0, segment="sync",
                    segment_position=position) for position, x in enumerate((450.0, 460.0, 470.0))]
    band = scattered("u_band.r", 30, "core_clk", "rise", (150, 10, 490, 100), seed=3)
    runs = runs_of(left + segment, band)
    partition.untangle(runs, "rise core_clk")
    found = [sizes(partition.pieces(run.blocks)) for run in runs]
    moved = [block for block in runs[1].blocks if block.size > 1]
    print(f"pieces of each run {found}, segments in run b {len(moved)}")
    assert found == [[23], [30]]
    assert [[cell.name for cell in block.cells] for block in moved] == \
        [[f"u_sync.s_reg[{position}]" for position in range(3)]]


def test_counts_return_along_a_path_of_runs():
    # bands 130 um apart; a stray of the first run lies beside the third band, which only
    # the second band joins to the first
    partition = need("ouidah_scan.partition")
    first = scattered("u_a.r", 20, "core_clk", "rise", (0, 0, 190, 40), seed=1)
    second = scattered("u_b.r", 20, "core_clk", "rise", (0, 170, 190, 210), seed=2)
    third = scattered("u_c.r", 20, "core_clk", "rise", (0, 340, 190, 380), seed=3)
    stray = row("u_stray.r", [300.0, 310.0, 320.0], 385.0)
    runs = runs_of(first + stray, second, third)
    before = [sum(block.size for block in run.blocks) for run in runs]
    partition.untangle(runs, "rise core_clk")
    after = [sum(block.size for block in run.blocks) for run in runs]
    found = [sizes(partition.pieces(run.blocks, 150.0)) for run in runs]
    print(f"counts {before} -> {after}, pieces at 150 um {found}")
    assert after == before
    assert found == [[23], [20], [20]]
    assert all(not name.startswith("u_stray") for name in names(runs[0]))


def test_a_stray_that_no_run_reaches_stays():
    # 300 um from everything, so no trade can join it
    partition = need("ouidah_scan.partition")
    left = scattered("u_left.r", 20, "core_clk", "rise", (10, 10, 100, 100), seed=1)
    lone = [cell("u_lone.r_reg[0]", x=400.0, y=400.0)]
    right = scattered("u_right.r", 21, "core_clk", "rise", (10, 120, 100, 200), seed=2)
    runs = runs_of(left + lone, right)
    kept = [names(run) for run in runs]
    partition.untangle(runs, "rise core_clk")
    assert [names(run) for run in runs] == kept


def test_a_trade_that_splits_the_taker_is_refused():
    # run b's only cell near run a also links run b's two rows, so handing it back for
    # the stray joins run a and splits run b, and the pieces stay as many
    partition = need("ouidah_scan.partition")
    home = row("u_home.r", [10.0 + 10.0 * k for k in range(9)], 50.0)
    stray = [cell("u_stray.r_reg[0]", x=400.0, y=380.0)]
    upper = row("u_upper.r", [10.0 + 10.0 * k for k in range(9)], 320.0)
    link = [cell("u_link.r_reg[0]", x=150.0, y=190.0)]
    lower = row("u_lower.r", [330.0 + 10.0 * k for k in range(9)], 190.0)
    runs = runs_of(home + stray, upper + link + lower)
    kept = [names(run) for run in runs]
    before = partition.score([run.blocks for run in runs], partition.TRADE_REACHES_UM)
    partition.untangle(runs, "rise core_clk")
    print(f"pieces at 200 and 150 um {before}, run a {names(runs[0])[-2:]}")
    assert [names(run) for run in runs] == kept


def test_trades_repeat_exactly():
    partition = need("ouidah_scan.partition")
    cells = (scattered("u_left.r", 55, "core_clk", "rise", (10, 10, 110, 500), seed=10)
             + scattered("u_base.r", 70, "core_clk", "rise", (110, 10, 510, 110), seed=11)
             + scattered("u_right.r", 55, "core_clk", "rise", (510, 10, 610, 500), seed=12))
    design = design_of(cells, 4, die=(0.0, 0.0, 620.0, 510.0))
    layout = partition.group_chains(design.cells, 4)
    first = partition.partition(design.cells, layout, design.die)
    second = partition.partition(design.cells, layout, design.die)
    assert [[names(run) for run in chain] for chain in first] == \
        [[names(run) for run in chain] for chain in second]
