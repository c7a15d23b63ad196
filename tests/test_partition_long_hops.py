# Chains across a macro row between two bands of one group

from conftest import cells_of, design_of, need, plan_chains, scattered

WIDTH = 600.0
DIE = (0.0, 0.0, WIDTH + 10.0, 430.0)
ROW = {"kind": "macro", "name": "u_ram0", "box": [0.0, 150.0, WIDTH + 10.0, 280.0]}


def bands(low, high):
    """One rise group in a band under the macro row and a band over it."""
    return (scattered("u_low.r", low, "core_clk", "rise", (10, 10, WIDTH, 140), seed=7)
            + scattered("u_high.r", high, "core_clk", "rise", (10, 290, WIDTH, 420), seed=8))


def band_of(name):
    return name.split(".", 1)[0]


def test_one_chain_crosses_the_row(make_config):
    # 90 and 230 cells in 6 chains of 53 or 54: one chain must take cells from both
    # bands, and the straight cuts gave that share to two
    partition = need("ouidah_scan.partition")
    design = design_of(bands(90, 230), 6, die=DIE, obstacles=[ROW])
    layout = partition.group_chains(design.cells, 6)
    runs = partition.partition(design.cells, layout, design.die)
    spans = [sorted({band_of(cell.name) for run in chain for block in run.blocks
                     for cell in block.cells}) for chain in runs]
    print(f"bands of each chain {spans}")
    assert sum(1 for span in spans if len(span) > 1) == 1


def test_plan_keeps_lengths_across_the_row(make_config):
    plan_module = need("ouidah_scan.plan")
    design = design_of(bands(90, 230), 6, die=DIE, obstacles=[ROW])
    plan = plan_module.build(design, make_config(chains=6))
    lengths = sorted(len(cells_of(chain)) for chain in plan_chains(plan))
    crossing = [chain.index for chain in plan_chains(plan)
                if len({band_of(element.name) for element in cells_of(chain)}) > 1]
    print(f"lengths {lengths}, chains across the row {crossing}")
    assert lengths == [53, 53, 53, 53, 54, 54]
    assert len(crossing) == 1
