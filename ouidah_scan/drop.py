"""Netlist drop: keep the previous order and rebalance."""

import heapq
import re

from . import membership
from .distance import HopCost
from .errors import InputError, StepError
from .model import Namer, Plan, ScanCell
from .partition import chain_lengths
from .plan import NewCells, assemble, check
from .rules import edge_rank

NEIGHBOURS = 8
STRETCH = 2.0
STRETCH_CELLS = 8
EPSILON = 1e-6
CAUSES = ("insertion", "removal", "rebalance", "reorder", "open_group")

# Yosys ends a flop's name with its inferred cell type ($_DFF_PN0_, $_DFFE_PN0P_)
CELL_TYPE = re.compile(r"\$_[A-Z]+(?:_[A-Z0-9]+)?_\Z")
ESCAPE = re.compile(r"\\(.)")


def lower_bound(removal_runs, insertions, survivors, targets):
    """Fewest changed hops after a drop.

    Every new cell brings the hop into it. Every old cell or tail pin whose predecessor
    changes brings one more: the one after each run of removed cells, the first old cell
    to leave a chain that keeps more old cells than its target, and the one after a run
    of new cells. These may coincide, so only the largest of the three counts is certain.
    """
    if len(survivors) != len(targets):
        raise ValueError("survivors and targets differ in count")
    over = sum(1 for kept, target in zip(sorted(survivors, reverse=True),
                                         sorted(targets, reverse=True)) if kept > target)
    return insertions + max(removal_runs, over, min(insertions, 1))


def register_name(instance):
    """Instance name without the escapes of the database and the cell type suffix."""
    return CELL_TYPE.sub("", ESCAPE.sub(r"\1", instance))


def by_register(names, where):
    found = {}
    for name in names:
        key = register_name(name)
        if key in found:
            raise InputError(f"{where} cells {found[key]} and {name} are the same register {key}")
        found[key] = name
    return found


def match_registers(previous, current, where="database"):
    """Previous name to current name of every register that both sides hold."""
    before = by_register(previous, "previous map")
    after = by_register(current, where)
    return {name: after[key] for key, name in before.items() if key in after}


def removed_runs(before, kept):
    runs = 0
    for names in before.values():
        inside = False
        for name in names:
            if name not in kept and not inside:
                runs += 1
            inside = name not in kept
    return runs


def load_previous(previous):
    """Chains in shift order, and the map's path and checksum, from a map file, rows or a plan."""
    from .writers import checksum, read_map

    if hasattr(previous, "chains") and not hasattr(previous, "rows"):
        chains = {chain.index: [element.name for element in chain.elements
                                if element.kind == "cell"] for chain in previous.chains}
        return chains, {"path": None, "checksum": checksum(previous)}
    source = {"path": None, "checksum": None}
    rows = previous
    if isinstance(previous, str):
        loaded = read_map(previous)
        rows = loaded.rows
        source = {"path": previous, "checksum": loaded.header["checksum"]}
    elif hasattr(previous, "rows"):
        rows = previous.rows
        source["checksum"] = previous.header.get("checksum")
    chains = {}
    for row in sorted(rows, key=lambda item: (int(item["chain"]), int(item["position"]))):
        chains.setdefault(int(row["chain"]), []).append(row["instance"])
    return chains, source


def previous_chains(previous):
    """Chain index to instance names in shift order, from a map file, rows or a plan."""
    return load_previous(previous)[0]


def chain_hops(index, names):
    """Hops of one chain as name pairs, its head and tail pins as head:INDEX and tail:INDEX."""
    points = [f"head:{index}"] + list(names) + [f"tail:{index}"]
    return set(zip(points, points[1:]))


def hop_entry(index, hop):
    launch, capture = hop
    return {"chain": index, "from": "head" if launch == f"head:{index}" else launch,
            "to": "tail" if capture == f"tail:{index}" else capture}


def hop_key(entry):
    """Name pair of a hop given as a report entry."""
    index = entry["chain"]
    return (f"head:{index}" if entry["from"] == "head" else entry["from"],
            f"tail:{index}" if entry["to"] == "tail" else entry["to"])


def changed_entries(chains, before):
    """Report entries of the hops of chains that the previous chains did not have, in order."""
    old = hops_of(before)
    entries = []
    for index in sorted(chains):
        points = [f"head:{index}"] + list(chains[index]) + [f"tail:{index}"]
        entries += [hop_entry(index, hop) for hop in zip(points, points[1:]) if hop not in old]
    return entries


class Ledger:
    """The step that last made each hop of the chains."""

    def __init__(self, before):
        self.hops = {index: chain_hops(index, names) for index, names in before.items()}
        self.causes = {}

    def record(self, cause, chains, *indices):
        old = set().union(*(self.hops[index] for index in indices))
        for index in indices:
            self.hops[index] = chain_hops(index, [cell.name for cell in chains[index]])
        for hop in set().union(*(self.hops[index] for index in indices)) - old:
            self.causes[hop] = cause


def group(cell):
    return (cell.edge, cell.tree)


class Costs:
    """Hop costs along chains with their head and tail pins."""

    def __init__(self, design, config):
        self.hop = HopCost(design, config)
        self.heads = {head.index: head for head in design.heads}
        self.tails = {tail.index: tail for tail in design.tails}
        self.long_hop_um = config.report.long_hop_um

    def link(self, before, after):
        return self.hop.cost(before, after)

    def ends(self, index, cells, position):
        """Nodes on either side of an insertion at position."""
        before = cells[position - 1] if position > 0 else self.heads[index]
        after = cells[position] if position < len(cells) else self.tails[index]
        return before, after

    def insertion(self, index, cells, position, block):
        before, after = self.ends(index, cells, position)
        return (self.link(before, block[0]) + self.link(block[-1], after)
                - self.link(before, after))

    def long(self, before, after):
        """1 for a hop between two cells whose centres lie further apart than the threshold."""
        if not (isinstance(before, ScanCell) and isinstance(after, ScanCell)):
            return 0
        return int(abs(before.x - after.x) + abs(before.y - after.y) > self.long_hop_um)

    def long_added(self, index, cells, position, block):
        before, after = self.ends(index, cells, position)
        return self.long(before, block[0]) + self.long(block[-1], after) - self.long(before, after)

    def removal(self, index, cells, position):
        before = cells[position - 1] if position > 0 else self.heads[index]
        after = cells[position + 1] if position + 1 < len(cells) else self.tails[index]
        cell = cells[position]
        return self.link(before, cell) + self.link(cell, after) - self.link(before, after)


def legal_spots(cells, block, same_group_only):
    """Positions where a block can go without breaking the edge order or a segment."""
    key = group(block[0])
    spots = []
    for position in range(len(cells) + 1):
        before = cells[position - 1] if position > 0 else None
        after = cells[position] if position < len(cells) else None
        if before is not None and after is not None and before.segment is not None \
                and before.segment == after.segment:
            continue
        if before is not None and edge_rank(before.edge) > edge_rank(block[0].edge):
            continue
        if after is not None and edge_rank(after.edge) < edge_rank(block[-1].edge):
            continue
        if same_group_only and not ((before is not None and group(before) == key) or
                                    (after is not None and group(after) == key)):
            continue
        spots.append(position)
    return spots


def best_insertion(costs, chains, block, indices=None, same_group_only=True, avoid_long=False):
    """Cheapest insertion as (cost, chain, position), or None.

    With avoid_long, a point that adds a hop over report.long_hop_um is taken only where
    every legal point adds one."""
    best = None
    rank = None
    for index in indices if indices is not None else sorted(chains):
        cells = chains[index]
        for position in legal_spots(cells, block, same_group_only):
            cost = costs.insertion(index, cells, position, block)
            mine = (avoid_long and costs.long_added(index, cells, position, block) > 0, cost)
            if best is None or mine < rank:
                best, rank = (cost, index, position), mine
    return best


def movable(cell):
    return cell.segment is None


def near_spots(cells, cell, key, count=4):
    """Insertion positions beside the cells of a group nearest to a cell."""
    ranked = sorted((abs(other.x - cell.x) + abs(other.y - cell.y), position)
                    for position, other in enumerate(cells) if group(other) == key)
    spots = set()
    for _, position in ranked[:count]:
        spots.update((position, position + 1))
    return spots


def best_move(costs, chains, source, target, key, candidates=12):
    """Cheapest move of one cell of a group from one chain to another."""
    cells = chains[source]
    goal = [cell for cell in chains[target] if group(cell) == key]
    if not goal:
        return None
    gx, gy = centre(goal)
    ranked = sorted((abs(cell.x - gx) + abs(cell.y - gy), position)
                    for position, cell in enumerate(cells)
                    if group(cell) == key and movable(cell))
    best = None
    for _, position in ranked[:candidates]:
        cell = cells[position]
        gain = costs.removal(source, cells, position)
        legal = set(legal_spots(chains[target], [cell], True))
        for spot in near_spots(chains[target], cell, key) & legal:
            cost = costs.insertion(target, chains[target], spot, [cell]) - gain
            if best is None or cost < best[0]:
                best = (cost, position, spot)
    return best


def centre(cells):
    return (sum(cell.x for cell in cells) / len(cells), sum(cell.y for cell in cells) / len(cells))


def neighbours(chains):
    """For each chain and group, the nearest other chains that hold the same group."""
    holders = {}
    for index, cells in chains.items():
        for key in {group(cell) for cell in cells}:
            members = [cell for cell in cells if group(cell) == key]
            holders.setdefault(key, []).append((index, centre(members)))
    table = {}
    for key, entries in holders.items():
        for index, (x, y) in entries:
            ranked = sorted((abs(x - ox) + abs(y - oy), other) for other, (ox, oy) in entries
                            if other != index)
            table.setdefault(index, []).extend((other, key) for _, other in ranked[:NEIGHBOURS])
    return table


def shortest_moves(costs, chains, surplus, deficit):
    """Cheapest path of moves from a chain over target to one under it."""
    table = neighbours(chains)
    queue = [(0.0, source, []) for source in surplus]
    heapq.heapify(queue)
    settled = set()
    while queue:
        cost, index, path = heapq.heappop(queue)
        if index in settled:
            continue
        settled.add(index)
        if index in deficit:
            return path
        for other, key in table.get(index, []):
            if other in settled:
                continue
            move = best_move(costs, chains, index, other, key)
            if move is not None:
                heapq.heappush(queue, (cost + max(move[0], 0.0), other,
                                       path + [(index, other, key)]))
    return None


def apply_move(costs, chains, source, target, key):
    move = best_move(costs, chains, source, target, key)
    cell = chains[source].pop(move[1])
    chains[target].insert(move[2], cell)


def open_group(costs, chains, source, target):
    """Move the cheapest cell of a chain over target into another chain as a new run."""
    best = None
    cells = chains[source]
    for position, cell in enumerate(cells):
        if not movable(cell):
            continue
        gain = costs.removal(source, cells, position)
        found = best_insertion(costs, chains, [cell], [target], same_group_only=False)
        if found is not None and (best is None or found[0] - gain < best[0]):
            best = (found[0] - gain, position, found[2])
    if best is None:
        raise StepError(f"cannot move a cell from chain {source} to chain {target}")
    cell = chains[source].pop(best[1])
    chains[target].insert(best[2], cell)


def hops_of(chains):
    pairs = set()
    for index, names in chains.items():
        pairs |= chain_hops(index, names)
    return pairs


# Stretched hops

def stretched(costs, index, cells, kept):
    """Kept hops of a chain longer than twice its mean hop, longest first, as (wire, slot).

    Slot s is the hop into cell s, and the last slot the hop to the tail pin."""
    points = [costs.heads[index]] + cells + [costs.tails[index]]
    names = [f"head:{index}"] + [cell.name for cell in cells] + [f"tail:{index}"]
    wires = [costs.hop.wire(a, b) for a, b in zip(points, points[1:])]
    limit = STRETCH * sum(wires) / len(wires)
    return sorted(((wire, slot) for slot, wire in enumerate(wires)
                   if wire > limit and (names[slot], names[slot + 1]) in kept), reverse=True)


def stretches(cells, slot):
    """Runs of cells that end at a hop's launch or start at its capture, shortest first."""
    runs = []
    for size in range(1, STRETCH_CELLS + 1):
        if slot - size >= 0:
            runs.append((slot - size, slot - 1))
        if slot + size <= len(cells):
            runs.append((slot, slot + size - 1))
    return runs


def whole_run(cells, first, last):
    """True for a run of one group that cuts no segment."""
    if len({group(cell) for cell in cells[first:last + 1]}) != 1:
        return False
    for inside, outside in ((first, first - 1), (last, last + 1)):
        if 0 <= outside < len(cells) and cells[inside].segment is not None \
                and cells[inside].segment == cells[outside].segment:
            return False
    return True


def local_fix(costs, index, cells, slot, wire):
    """The chain with a run of cells at a stretched hop moved elsewhere in it, or None.

    Such a move makes three new hops, the fewest of any reorder inside one chain. It is
    taken only when it lowers the chain's cost and each new hop is shorter than the
    stretched one."""
    head, tail = costs.heads[index], costs.tails[index]
    best = None
    for first, last in stretches(cells, slot):
        if not whole_run(cells, first, last):
            continue
        run = cells[first:last + 1]
        rest = cells[:first] + cells[last + 1:]
        before = rest[first - 1] if first > 0 else head
        after = rest[first] if first < len(rest) else tail
        if isinstance(before, ScanCell) and isinstance(after, ScanCell) and \
                edge_rank(before.edge) > edge_rank(after.edge):
            continue
        if costs.hop.wire(before, after) >= wire:
            continue
        gain = costs.link(before, run[0]) + costs.link(run[-1], after) - costs.link(before, after)
        for spot in legal_spots(rest, run, True):
            if spot == first:
                continue
            left = rest[spot - 1] if spot > 0 else head
            right = rest[spot] if spot < len(rest) else tail
            if costs.hop.wire(left, run[0]) >= wire or costs.hop.wire(run[-1], right) >= wire:
                continue
            order = rest[:spot] + run + rest[spot:]
            if membership.is_first_stage(order[-1]):
                continue
            delta = (costs.link(left, run[0]) + costs.link(run[-1], right)
                     - costs.link(left, right) - gain)
            if delta < -EPSILON and (best is None or delta < best[0]):
                best = (delta, order)
    return None if best is None else best[1]


def reorder_stretched(costs, chains, kept, ledger):
    """Move cells at kept hops that the new placement stretched; returns moves and hops left."""
    moves = 0
    for index in sorted(chains):
        for _ in range(len(chains[index])):
            found = (local_fix(costs, index, chains[index], slot, wire)
                     for wire, slot in stretched(costs, index, chains[index], kept))
            order = next((item for item in found if item is not None), None)
            if order is None:
                break
            chains[index] = order
            ledger.record("reorder", chains, index)
            moves += 1
    left = sum(len(stretched(costs, index, chains[index], kept)) for index in chains)
    return moves, left


def rebalance(previous, design, config, taken=(), log=None):
    """Plan that keeps the previous order, with the changed hops it needs."""
    from .writers import long_hops

    log = log or (lambda message: None)
    design.check_ports()
    new = NewCells(config)
    members, exclusions = membership.classify(design, config)
    facts = {cell.name: cell for cell in members}
    before, source = load_previous(previous)
    count = design.chains
    if sorted(before) != list(range(count)):
        raise InputError(f"previous map has chains {sorted(before)[:3]}... "
                         f"but the configuration has {count}")
    costs = Costs(design, config)

    # match survivors by register name, and compare hops under their new names
    matched = match_registers([name for names in before.values() for name in names], facts)
    before = {index: [matched.get(name, name) for name in names] for index, names in before.items()}
    renamed = [{"previous": name, "new": new_name} for name, new_name in matched.items()
               if name != new_name]
    log(f"matched {len(matched)} surviving registers, {len(renamed)} of them renamed")
    ledger = Ledger(before)

    # splice out cells that are gone
    chains = {index: [facts[name] for name in names if name in facts]
              for index, names in before.items()}
    ledger.record("removal", chains, *chains)
    kept = {cell.name for cells in chains.values() for cell in cells}
    removals = sum(len(names) for names in before.values()) - len(kept)
    survivors = [len(chains[index]) for index in sorted(chains)]

    # insert new cells, segments as one block, at the cheapest point of their group
    arriving = [cell for cell in members if cell.name not in kept]
    blocks = {}
    for cell in arriving:
        blocks.setdefault(cell.segment or cell.name, []).append(cell)
    for name in sorted(blocks):
        block = sorted(blocks[name], key=lambda cell: cell.segment_position or 0)
        found = best_insertion(costs, chains, block, avoid_long=True)
        if found is None:
            found = best_insertion(costs, chains, block, same_group_only=False, avoid_long=True)
        if found is None:
            raise StepError(f"no legal place for new cell {block[0].name}")
        _, index, position = found
        chains[index][position:position] = block
        ledger.record("insertion", chains, index)
    insertions = len(arriving)
    log(f"spliced out {removals} cells, inserted {insertions}")

    # give the longer targets to the longer chains, then move cells to meet them
    lengths = {index: len(cells) for index, cells in chains.items()}
    ranked = sorted(chains, key=lambda index: (-lengths[index], index))
    targets = dict(zip(ranked, chain_lengths(len(members), count)))
    # bound the rounds, so that moves that never shorten a long chain cannot loop forever
    rounds = sum(max(0, len(chains[index]) - targets[index]) for index in chains) + count
    while True:
        surplus = {index for index in chains if len(chains[index]) > targets[index]}
        deficit = {index for index in chains if len(chains[index]) < targets[index]}
        if not surplus:
            break
        rounds -= 1
        if rounds < 0:
            raise StepError("rebalancing after the drop does not converge: "
                            f"{len(surplus)} chains stay over their target")
        path = shortest_moves(costs, chains, surplus, deficit)
        if path is None:
            source_index = min(surplus)
            sx, sy = centre(chains[source_index])

            def apart(index):
                if not chains[index]:
                    return 0.0
                x, y = centre(chains[index])
                return abs(x - sx) + abs(y - sy)

            target = min(deficit, key=apart)
            open_group(costs, chains, source_index, target)
            ledger.record("open_group", chains, source_index, target)
            continue
        for source_index, target, key in path:
            apply_move(costs, chains, source_index, target, key)
            ledger.record("rebalance", chains, source_index, target)

    # reorder kept hops that the new placement stretched
    moves, left = reorder_stretched(costs, chains, hops_of(before), ledger)
    log(f"reordered {moves} stretched hops, {left} left")

    # keep first stages off the chain ends
    for index, cells in chains.items():
        if cells and cells[-1].name in {cell.name for cell in members
                                        if membership.is_first_stage(cell)}:
            for position in range(len(cells) - 2, -1, -1):
                if group(cells[position]) == group(cells[-1]) and movable(cells[position]) \
                        and cells[position].segment != cells[-1].segment:
                    cells.append(cells.pop(position))
                    ledger.record("rebalance", chains, index)
                    break

    removal_runs = removed_runs(before, kept)
    target_list = [targets[index] for index in sorted(chains)]
    bound = lower_bound(removal_runs, insertions, survivors, target_list)
    over = lower_bound(0, 0, survivors, target_list)
    plan = Plan(design=design.design, chains=[], members=[cell.name for cell in members],
                exclusions=exclusions, cells=facts,
                segments=membership.segment_table(members),
                first_stages={cell.name for cell in members if membership.is_first_stage(cell)},
                enable_net=config.scan.enable)
    assemble(plan, chains, design, config, new, Namer(taken), costs.hop)
    check(plan, design)

    # name the cause of every changed hop
    names = {index: [cell.name for cell in cells] for index, cells in chains.items()}
    entries = changed_entries(names, before)
    for entry in entries:
        cause = ledger.causes.get(hop_key(entry))
        if cause is None:
            raise StepError(f"changed hop {entry['from']} -> {entry['to']} of chain "
                            f"{entry['chain']} has no recorded cause")
        entry["cause"] = cause
    changed = len(entries)
    by_cause = {cause: sum(1 for entry in entries if entry["cause"] == cause) for cause in CAUSES}
    added = sum(1 for entry in entries if entry["from"] in facts and entry["to"] in facts
                and costs.long(facts[entry["from"]], facts[entry["to"]]))
    long = long_hops(plan, costs.long_hop_um)

    plan.report.update({
        "changed_hops": changed, "lower_bound": bound,
        "lower_bound_terms": {"insertions": insertions, "removal_runs": removal_runs,
                              "chains_over_target": over},
        "previous_map": source,
        "matching": {"survivors": len(kept), "removed": removals, "inserted": insertions,
                     "renamed": renamed},
        "changed_hops_by_cause": by_cause,
        "changed_hop_list": entries,
        "stretched_hops": {"reordered": moves, "left": left},
        "long_hops_added": added,
    })
    log(f"changed hops {changed}, lower bound {bound}")
    log(f"{long['count']} hops over {costs.long_hop_um:g} um, longest {long['longest_um']:.1f} um, "
        f"{added} of them new")
    return plan, changed
