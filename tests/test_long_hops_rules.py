# Fall regions of the partition

import pytest

from conftest import design_of, need, scattered


def blocks_of(cells):
    partition = need("ouidah_scan.partition")
    design = design_of(cells, 1, die=(0.0, 0.0, 2000.0, 2000.0))
    return partition.make_blocks(design.cells)


def sizes(found):
    return sorted(sum(block.size for block in piece) for piece in found)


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
