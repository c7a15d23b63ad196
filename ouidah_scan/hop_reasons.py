"""Reasons for long hops."""

from .partition import make_blocks, pieces

REASONS = ("segment", "drop", "group_change", "split_group", "kept", "dead_end", "unexplained")


def apart(one, other):
    return abs(one.x - other.x) + abs(one.y - other.y)


def group_label(cell):
    return f"{cell.edge} {cell.tree}"


class ChainFacts:
    """Cells of one chain in shift order, with the pieces of each of its groups."""

    def __init__(self, plan, chain, reach):
        self.cells = [plan.cells[element.name] for element in chain.cells()]
        self.position = {cell.name: number for number, cell in enumerate(self.cells)}
        self.reach = reach
        self.groups = {}
        for cell in self.cells:
            self.groups.setdefault((cell.edge, cell.tree), []).append(cell)
        self.found = {}

    def pieces_of(self, key):
        """Piece number of each cell of a group, and the piece sizes, largest first."""
        if key not in self.found:
            split = pieces(make_blocks(self.groups[key]), self.reach)
            number = {cell.name: index for index, piece in enumerate(split)
                      for block in piece for cell in block.cells}
            self.found[key] = (number, [sum(block.size for block in piece) for piece in split])
        return self.found[key]

    def crossings(self, key):
        """Hops of the chain between two pieces of one group."""
        number, _ = self.pieces_of(key)
        cells = self.groups[key]
        return sum(1 for launch, capture in zip(cells, cells[1:])
                   if self.position[capture.name] == self.position[launch.name] + 1
                   and number[launch.name] != number[capture.name])

    def nearest(self, cell, later):
        """Distance from a cell to the nearest cell of its group after it, or before it."""
        here = self.position[cell.name]
        return min(apart(cell, other) for other in self.groups[(cell.edge, cell.tree)]
                   if (self.position[other.name] > here) == later and other is not cell)


def reason_of(facts, launch, capture, causes, chain):
    """Code and detail of one hop over the reach.

    causes maps the changed hops of a drop to their causes, and is None for a fresh stitch.
    """
    reach = facts.reach

    # stages that the order keeps together
    if launch.segment is not None and launch.segment == capture.segment:
        return ("segment", f"stages {launch.segment_position} and {capture.segment_position} "
                           f"of segment {launch.segment}")

    # made by a netlist drop
    cause = (causes or {}).get((chain, launch.name, capture.name))
    if cause is not None:
        return "drop", f"changed hop, cause {cause}"

    # between two groups of the chain
    first, second = (launch.edge, launch.tree), (capture.edge, capture.tree)
    if first != second:
        closest = min(apart(one, other) for one in facts.groups[first]
                      for other in facts.groups[second])
        return ("group_change", f"{group_label(launch)} to {group_label(capture)}, the two "
                                f"groups of the chain at least {closest:.1f} um apart")

    # between pieces of one group
    number, sizes = facts.pieces_of(first)
    if number[launch.name] != number[capture.name]:
        listed = ", ".join(str(size) for size in sizes)
        crossings = facts.crossings(first)
        return ("split_group", f"{group_label(launch)} of the chain in {len(sizes)} pieces "
                               f"over {reach:g} um apart ({listed} cells), {crossings} "
                               f"{'hop' if crossings == 1 else 'hops'} between them")

    # A drop keeps the previous order, so a hop that it did not change inside one piece
    # was made by the stitch or holdfix run before it.
    if causes is not None:
        return "kept", "hop of the previous map, kept by the drop"

    # inside one piece: what the order had left, the capture being a later cell of the group
    ahead = facts.nearest(launch, later=True)
    behind = facts.nearest(capture, later=False)
    if ahead > reach:
        return "dead_end", f"nearest later cell of the group {ahead:.1f} um from the launch"
    if behind > reach:
        return "dead_end", f"nearest earlier cell of the group {behind:.1f} um from the capture"
    return ("unexplained", f"inside one piece of {sizes[number[launch.name]]} cells, nearest "
                           f"later cell of the group {ahead:.1f} um from the launch")


def explain(plan, hops, reach):
    """Set the reason and detail of each long hop; returns the count of each reason."""
    causes = None
    if "changed_hop_list" in (plan.report or {}):
        causes = {(entry["chain"], entry["from"], entry["to"]): entry["cause"]
                  for entry in plan.report["changed_hop_list"]}
    facts = {}
    counts = dict.fromkeys(REASONS, 0)
    for hop in hops:
        index = hop["chain"]
        if index not in facts:
            facts[index] = ChainFacts(plan, plan.chain(index), reach)
        code, detail = reason_of(facts[index], plan.cells[hop["from"]], plan.cells[hop["to"]],
                                 causes, index)
        hop["reason"], hop["detail"] = code, detail
        counts[code] += 1
    return counts
