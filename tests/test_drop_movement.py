# Survivors' movement after a netlist drop

import pytest

from conftest import need


def placed(x, y, width=12.48):
    seed = need("drop_seed")
    return seed.Placed(x, y, "R0", "sg13g2_sdfrbpq_1", width, 3.78)


def test_moves_are_measured_between_centres_of_matched_registers():
    movement = need("drop_movement")
    previous = {f"u_core.count\\[{index}\\]$_DFF_PN0_": placed(10.0 * index, 0.0) for index in range(21)}
    moved = set(range(1, 19, 2))
    current = {name: placed(cell.x + (3.0 if index in moved else 0.0), cell.y + (4.0 if index in moved else 0.0))
               for index, (name, cell) in enumerate(previous.items())}
    current["u_core.count\\[20\\]$_DFFE_PN0P_"] = placed(200.0 + 30.0, 40.0)
    current.pop("u_core.count\\[20\\]$_DFF_PN0_")
    current["u_core.added$_DFF_P_"] = placed(0.0, 0.0)
    # a wider master on the same centre has not moved
    current["u_core.count\\[0\\]$_DFF_PN0_"] = placed(-1.0, 0.0, width=14.48)

    moves = movement.displacements(previous, current)
    figures = movement.summary(moves)
    print(figures)
    assert len(moves) == 21 and "u_core.added$_DFF_P_" not in moves
    assert moves["u_core.count\\[20\\]$_DFFE_PN0P_"] == pytest.approx(50.0)
    assert moves["u_core.count\\[0\\]$_DFF_PN0_"] == pytest.approx(0.0)
    assert figures["survivors"] == 21 and figures["unmoved"] == 11
    assert figures["median_um"] == 0.0
    assert figures["p95_um"] == 5.0
    assert figures["max_um"] == 50.0 and figures["max_instance"] == "u_core.count\\[20\\]$_DFFE_PN0P_"


def test_too_few_survivors_are_refused():
    movement = need("drop_movement")
    with pytest.raises(movement.Refused, match="too few"):
        movement.summary({"u_core.only$_DFF_P_": 1.0})
