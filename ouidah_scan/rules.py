"""Shift clocking rules."""


def hop_rule(launch, capture):
    """plain, lockup or forbidden for a hop from launch to capture."""
    if launch.edge == "rise" and capture.edge == "fall":
        return "forbidden"
    if launch.edge == "fall" and capture.edge == "rise":
        return "plain"
    if launch.tree == capture.tree:
        return "plain"
    return "lockup"


def needs_head_latch(first):
    return first.edge == "rise"


def needs_tail_latch(last):
    """True for a fall cell, whose output would give the tail pin half a shift cycle."""
    return last.edge == "fall"


def value_cycle(position, head_edge, shift_cycles):
    """The shift cycle whose head value the cell at position holds."""
    if head_edge == "rise":
        return shift_cycles - 2 - position
    if head_edge == "fall":
        return shift_cycles - 1 - position
    raise ValueError(f"head edge {head_edge!r} is not rise or fall")


def edge_rank(edge):
    """Fall cells come before rise cells in every chain."""
    return 0 if edge == "fall" else 1
