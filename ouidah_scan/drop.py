"""Netlist drop: keep the previous order and rebalance."""

import heapq
import re

from . import membership
from .distance import HopCost
from .errors import InputError, StepError
from .model import Namer, Plan, ScanCell
from .partition import chain_lengths
from .plan import NewCells, assemble, check
from .rules import edge_rank, hop_rule

NEIGHBOURS = 8
STRETCH = 2.0
STRETCH_CELLS = 8
EPSILON = 1e-6
ROOM_HOPS = 2
REORDER_HOPS = 3
WIRE_SHARE = 0.045
WEIGHTS = 3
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

    def copy(self):
        other = Ledger({})
        other.hops, other.causes = dict(self.hops), dict(self.causes)
        return other


def group(cell):
    return (cell.edge, cell.tree)


class Costs:
    """Hop costs along chains with their head and tail pins."""

    def __init__(self, design, config):
        self.hop = HopCost(design, config)
        self.heads = {head.index: head for head in design.heads}
        self.tails = {tail.index: tail for tail in design.tails}
        self.long_hop_um = config.report.long_hop_um
        self.kept = set()
        self.links = {}

    def link(self, before, after):
        key = (id(before), id(after))
        found = self.links.get(key)
        if found is None:
            found = self.links[key] = self.hop.cost(before, after)
        return found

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

    def changed_long(self, before, after):
        """1 for a long hop that the previous chains did not have."""
        if not self.long(before, after):
            return 0
        return int((before.name, after.name) not in self.kept)

    def long_added(self, index, cells, position, block):
        before, after = self.ends(index, cells, position)
        return (self.long(before, block[0]) + self.long(block[-1], after)
                - self.changed_long(before, after))

    def removal(self, index, cells, position):
        before = cells[position - 1] if position > 0 else self.heads[index]
        after = cells[position + 1] if position + 1 < len(cells) else self.tails[index]
        cell = cells[position]
        return self.link(before, cell) + self.link(cell, after) - self.link(before, after)


def legal_at(cells, block, position, same_group_only):
    """True where a block can go without breaking the edge order or a segment."""
    before = cells[position - 1] if position > 0 else None
    after = cells[position] if position < len(cells) else None
    if before is not None and after is not None and before.segment is not None \
            and before.segment == after.segment:
        return False
    if before is not None and edge_rank(before.edge) > edge_rank(block[0].edge):
        return False
    if after is not None and edge_rank(after.edge) < edge_rank(block[-1].edge):
        return False
    key = group(block[0])
    return not same_group_only or (before is not None and group(before) == key) or \
        (after is not None and group(after) == key)


def legal_spots(cells, block, same_group_only):
    """Positions where a block can go without breaking the edge order or a segment."""
    return [position for position in range(len(cells) + 1)
            if legal_at(cells, block, position, same_group_only)]


def legal_spot(cells, block, position):
    return 0 <= position <= len(cells) and legal_at(cells, block, position, False)


def best_insertion(costs, chains, block, same_group_only=True, roomy=()):
    """Cheapest insertion point, and the cheapest in a chain of roomy, each as (adds a long
    hop, cost, chain, position) or None. A point that adds a changed hop over
    report.long_hop_um ranks behind every point that adds none."""
    best = near = None
    for index in sorted(chains):
        cells = chains[index]
        for position in legal_spots(cells, block, same_group_only):
            found = (costs.long_added(index, cells, position, block) > 0,
                     costs.insertion(index, cells, position, block), index, position)
            if best is None or found < best:
                best = found
            if index in roomy and (near is None or found < near):
                near = found
    return best, near


def chain_wire(costs, chains):
    """Estimated wire of the chains from head pin to tail pin, with latches left out."""
    total = 0.0
    for index, cells in chains.items():
        points = [costs.heads[index]] + cells + [costs.tails[index]]
        total += sum(costs.hop.wire(a, b) for a, b in zip(points, points[1:]))
    return total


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


def sizes(count):
    """Run sizes to try for a move of count cells, halving from count to 1."""
    found = []
    while count >= 1:
        found.append(count)
        count = count // 2 if count > 1 else 0
    return found


def closure(starts, graph):
    """The starts and every chain that the graph's edges lead to from them."""
    found = set(starts)
    queue = list(found)
    while queue:
        for other in graph.get(queue.pop(), ()):
            if other not in found:
                found.add(other)
                queue.append(other)
    return found


class Move:
    """A run of cells moved from one chain to another, with what it changes."""

    def __init__(self, source, first, last, target, spot, changes):
        self.source, self.first, self.last = source, first, last
        self.target, self.spot = target, spot
        self.long, self.hops, self.lockups, self.cost = changes

    def size(self):
        return self.last - self.first + 1

    def rank(self, weight):
        return (self.long, (self.hops + self.lockups) * weight + self.cost)

    def step(self, weight):
        """The move's share of a path's rank, never negative."""
        long, cost = self.rank(weight)
        return (max(long, 0), max(cost, 0.0))


class Balance:
    """Moves between chains that bring each chain to its target length.

    A move is ranked by the changed hops over report.long_hop_um that it adds, then by its
    changed hops and lockup latches, each weighed as weight um of wire, plus its cost.
    Changed hops are counted against the previous chains, so a cell that rejoins a
    neighbour of the previous order costs none, and a long hop of the previous chains that
    the move breaks does not offset a long hop that it makes. Inserted cells stay where they
    were inserted, and a survivor moves at most once until no move is left without moving
    one again."""

    def __init__(self, costs, chains, targets, old, ledger, arrived, weight):
        self.costs = costs
        self.chains = chains
        self.targets = targets
        self.old = old
        self.ledger = ledger
        self.arrived = set(arrived)
        self.weight = weight
        self.moved = set()
        self.once = True
        self.version = {index: 0 for index in chains}
        self.cache = {}
        self.partners = {}
        for launch, capture in old:
            self.partners.setdefault(launch, set()).add((capture, 0))
            self.partners.setdefault(capture, set()).add((launch, 1))
        self.runs_moved = []
        self.paths = self.opened = self.mended = 0

    def spare(self, index):
        return len(self.chains[index]) - self.targets[index]

    def free(self, cell):
        if not movable(cell) or cell.name in self.arrived:
            return False
        return not self.once or cell.name not in self.moved

    def node(self, index, position):
        cells = self.chains[index]
        if position < 0:
            return self.costs.heads[index], f"head:{index}"
        if position >= len(cells):
            return self.costs.tails[index], f"tail:{index}"
        return cells[position], cells[position].name

    def judge(self, hops):
        """Long hops, changed hops, lockups and cost of hops given as node pairs."""
        long = changed = lockups = 0
        cost = 0.0
        for (launch, launch_name), (capture, capture_name) in hops:
            fresh = (launch_name, capture_name) not in self.old
            changed += fresh
            long += self.costs.long(launch, capture) if fresh else 0
            if isinstance(launch, ScanCell) and isinstance(capture, ScanCell):
                lockups += hop_rule(launch, capture) == "lockup"
            cost += self.costs.link(launch, capture)
        return long, changed, lockups, cost

    def move(self, source, first, last, target, spot):
        head, tail = self.node(source, first), self.node(source, last)
        before, after = self.node(source, first - 1), self.node(source, last + 1)
        left, right = self.node(target, spot - 1), self.node(target, spot)
        made = self.judge([(before, after), (left, head), (tail, right)])
        broken = self.judge([(before, head), (tail, after), (left, right)])
        return Move(source, first, last, target, spot,
                    [a - b for a, b in zip(made, broken)])

    def better(self, move, best):
        return best is None or move.rank(self.weight) < best.rank(self.weight)

    def runs(self, source, key, size):
        """First positions of the runs of free cells of a group."""
        found, length = [], 0
        for position, cell in enumerate(self.chains[source]):
            length = length + 1 if group(cell) == key and self.free(cell) else 0
            if length >= size:
                found.append(position - size + 1)
        return found

    def candidates(self, source, target, key, size, count=12):
        """Runs of a group that may leave a chain for another, with their spots there."""
        cells, goal = self.chains[source], self.chains[target]
        members = [cell for cell in goal if group(cell) == key]
        starts = self.runs(source, key, size)
        if not members or not starts:
            return []
        gx, gy = centre(members)
        chosen = set(starts)
        if size == 1:
            ranked = sorted((abs(cells[first].x - gx) + abs(cells[first].y - gy), first)
                            for first in starts)
            chosen = {first for _, first in ranked[:count]}

        # a run whose end was a neighbour of a cell of the goal may rejoin it
        where = {cell.name: position for position, cell in enumerate(goal)}
        joins = {}
        for first in starts:
            for partner, side in self.partners.get(cells[first].name, ()):
                if side == 1 and partner in where:
                    joins.setdefault(first, set()).add(where[partner] + 1)
            for partner, side in self.partners.get(cells[first + size - 1].name, ()):
                if side == 0 and partner in where:
                    joins.setdefault(first, set()).add(where[partner])

        legal = set(legal_spots(goal, [cells[starts[0]]], True))
        found = []
        for first in chosen | set(joins):
            spots = near_spots(goal, cells[first], key) | joins.get(first, set())
            if size > 1:
                spots |= near_spots(goal, cells[first + size - 1], key)
            found += [(first, spot) for spot in sorted(spots & legal)]
        return found

    def best(self, source, target, key, size=1):
        stamp = (self.version[source], self.version[target])
        cached = self.cache.get((source, target, key, size))
        if cached is not None and cached[0] == stamp:
            return cached[1]
        best = None
        for first, spot in self.candidates(source, target, key, size):
            move = self.move(source, first, first + size - 1, target, spot)
            if self.better(move, best):
                best = move
        self.cache[(source, target, key, size)] = (stamp, best)
        return best

    def apply(self, move, cause="rebalance"):
        run = self.chains[move.source][move.first:move.last + 1]
        del self.chains[move.source][move.first:move.last + 1]
        self.chains[move.target][move.spot:move.spot] = run
        self.moved.update(cell.name for cell in run)
        self.runs_moved.append(len(run))
        self.version[move.source] += 1
        self.version[move.target] += 1
        self.ledger.record(cause, self.chains, move.source, move.target)

    def path(self, surplus, deficit):
        """Lowest-ranked path of single-cell moves from a chain over target to one under it,
        and the long hops that its steps add."""
        table = neighbours(self.chains)
        queue = [((0, 0.0), index, []) for index in sorted(surplus)]
        heapq.heapify(queue)
        settled = set()
        while queue:
            rank, index, path = heapq.heappop(queue)
            if index in settled:
                continue
            settled.add(index)
            if index in deficit:
                return path, rank[0]
            for other, key in table.get(index, []):
                if other in settled:
                    continue
                move = self.best(index, other, key)
                if move is not None:
                    long, cost = move.step(self.weight)
                    heapq.heappush(queue, ((rank[0] + long, rank[1] + cost), other,
                                           path + [(index, other, key)]))
        return None

    def sized(self, source, target, key, count):
        """The move of a run of at most count cells with the lowest rank per cell moved."""
        best = best_rank = None
        for size in sizes(count):
            move = self.best(source, target, key, size)
            if move is None:
                continue
            long, cost = move.rank(self.weight)
            if best is None or (long, cost / size) < best_rank:
                best, best_rank = move, (long, cost / size)
        return best

    def follow(self, path):
        """Carry as many cells along a path as its ends need, each step a run."""
        first, last = path[0][0], path[-1][1]
        count = min(self.spare(first), -self.spare(last))
        for source, target, key in path:
            move = self.sized(source, target, key, count)
            if move is None:
                return
            self.apply(move)
            count = move.size()

    def links(self, clean):
        """Pairs of chains with a single-cell move between them, with clean only those whose
        lowest-ranked move adds no long hop."""
        found = set()
        for index, entries in neighbours(self.chains).items():
            for other, key in entries:
                move = self.best(index, other, key)
                if move is not None and (not clean or move.long <= 0):
                    found.add((index, other))
        return found

    def reaching(self, deficit, clean=False):
        """Chains from which a path of moves leads to a chain under target."""
        back = {}
        for index, other in self.links(clean):
            back.setdefault(other, set()).add(index)
        return closure(deficit, back)

    def reached(self, surplus, clean=False):
        """Chains that a path of moves from a chain over target leads to."""
        ahead = {}
        for index, other in self.links(clean):
            ahead.setdefault(index, set()).add(other)
        return closure(surplus, ahead)

    def openings(self, sources, goals, pitch):
        """Single-cell moves from chains of sources into a nearby chain of goals that does
        not hold the cell's group, beside a cell of that chain."""
        grid = {}
        for index, cells in self.chains.items():
            for position, cell in enumerate(cells):
                grid.setdefault((int(cell.x // pitch), int(cell.y // pitch)), []).append(
                    (index, position))
        holds = {index: {group(cell) for cell in cells} for index, cells in self.chains.items()}
        legal = {}
        for source in sorted(sources):
            for position, cell in enumerate(self.chains[source]):
                if not self.free(cell):
                    continue
                column, row = int(cell.x // pitch), int(cell.y // pitch)
                for dx, dy in ((dx, dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                    for target, other in grid.get((column + dx, row + dy), ()):
                        if target not in goals or group(cell) in holds[target]:
                            continue
                        if (target, cell.edge) not in legal:
                            legal[(target, cell.edge)] = set(
                                legal_spots(self.chains[target], [cell], False))
                        for spot in {other, other + 1} & legal[(target, cell.edge)]:
                            yield self.move(source, position, position, target, spot)

    def widen(self, move, count):
        """The lowest-ranked run of at most count cells that starts or ends at a move's cell
        and goes to the same spot."""
        cells = self.chains[move.source]
        best = move
        for size in sizes(count):
            for first in (move.first, move.first - size + 1):
                run = cells[max(first, 0):first + size]
                if first < 0 or len(run) != size or any(
                        group(cell) != group(cells[move.first]) or not self.free(cell)
                        for cell in run):
                    continue
                if not legal_spot(self.chains[move.target], run, move.spot):
                    continue
                wide = self.move(move.source, first, first + size - 1, move.target, move.spot)
                long, cost = wide.rank(self.weight)
                if (long, cost / size) < (best.long, best.rank(self.weight)[1] / best.size()):
                    best = wide
        return best

    def open_group(self, surplus, deficit, clean=False, nearest=4, widest=8):
        """Move a run into a chain that does not hold its group, in legal edge order, beside
        a nearby cell of a chain that leads to one under target, or else into one of the
        nearest chains under target. The run leaves a chain over target or a chain that
        one over target can refill. With clean, only paths and a move that add no long hop
        count, and the return is False when there is no such move."""
        sources = self.reached(surplus, clean) - set(deficit)
        goals = self.reaching(deficit, clean) - sources

        # a chain at its target must pass the cells on, which costs about three hops more
        def passing(move):
            long, cost = move.rank(self.weight)
            return (long, cost + 3 * self.weight * ((move.source not in surplus)
                                                    + (move.target not in deficit)))

        found = []
        for move in self.openings(sources, goals, self.costs.long_hop_um / 4):
            found.append((passing(move), len(found), move))
        best = best_rank = None
        for rank, _, move in sorted(found)[:widest]:
            room = -self.spare(move.target)
            wide = self.widen(move, min(self.spare(move.source), room) if room > 0
                              else self.spare(move.source))
            if best is None or rank < best_rank:
                best, best_rank = wide, rank
        if best is None or best.long > 0:
            for source in sorted(sources):
                for target in self.nearest(source, deficit)[:nearest]:
                    move = self.into(source, target)
                    if move is not None and (best is None or passing(move) < best_rank):
                        best, best_rank = move, passing(move)
        if clean:
            if best is None or best.long > 0:
                return False
            self.apply(best, "open_group")
            self.opened += 1
            return True
        if best is None and self.once:
            # every free survivor of the chains over target has moved once already
            self.once = False
            self.cache.clear()
            return
        if best is None:
            raise StepError(f"cannot move a cell from chain {min(surplus)} to a chain under "
                            "its target")
        self.apply(best, "open_group")
        self.opened += 1

    def nearest(self, source, indices):
        sx, sy = centre(self.chains[source])

        def apart(index):
            if not self.chains[index]:
                return 0.0
            x, y = centre(self.chains[index])
            return abs(x - sx) + abs(y - sy)

        return sorted(indices, key=lambda index: (apart(index), index))

    def into(self, source, target, count=16):
        """The lowest-ranked single cell of a chain moved to any legal point of another."""
        cells, goal = self.chains[source], self.chains[target]
        if goal:
            gx, gy = centre(goal)
        else:
            gx, gy = self.costs.heads[target].x, self.costs.heads[target].y
        ranked = sorted((abs(cell.x - gx) + abs(cell.y - gy), position)
                        for position, cell in enumerate(cells) if self.free(cell))
        best = None
        for _, position in ranked[:count]:
            for spot in legal_spots(goal, [cells[position]], False):
                move = self.move(source, position, position, target, spot)
                if self.better(move, best):
                    best = move
        return best

    def run(self):
        """Move cells until no chain is over its target."""
        # bound the rounds, so that moves that never shorten a long chain cannot loop forever
        rounds = 4 * sum(max(0, self.spare(index)) for index in self.chains) + len(self.chains)
        while True:
            surplus = {index for index in self.chains if self.spare(index) > 0}
            deficit = {index for index in self.chains if self.spare(index) < 0}
            if not surplus:
                self.mend()
                return
            rounds -= 1
            if rounds < 0:
                raise StepError("rebalancing after the drop does not converge: "
                                f"{len(surplus)} chains stay over their target")
            found = self.path(surplus, deficit)
            if found is None:
                self.open_group(surplus, deficit)
                continue

            # a path that adds a long hop gives way to a nearby opening that adds none
            path, long = found
            if long > 0 and self.open_group(surplus, deficit, clean=True):
                continue
            self.paths += 1
            self.follow(path)

    def mend(self):
        """Exchange cells between chains until no exchange removes a changed long hop."""
        for index in sorted(self.chains):
            position = 1
            while position < len(self.chains[index]):
                cells = self.chains[index]
                if not (self.costs.changed_long(cells[position - 1], cells[position])
                        and self.exchange(index, position)):
                    position += 1

    def exchange(self, index, spot, count=8):
        """Put a cell of another chain between the ends of a long hop and send a cell of
        this chain back, so that lengths stay; True when an exchange removes more changed
        long hops than it makes."""
        cells = self.chains[index]
        launch, capture = cells[spot - 1], cells[spot]
        limit = self.costs.long_hop_um
        near = []
        for other in sorted(self.chains):
            for position, cell in enumerate(self.chains[other]):
                if other == index or not movable(cell) or cell.name in self.arrived:
                    continue
                reach = (abs(cell.x - launch.x) + abs(cell.y - launch.y),
                         abs(cell.x - capture.x) + abs(cell.y - capture.y))
                if max(reach) <= limit and legal_spot(cells, [cell], spot):
                    near.append((sum(reach), other, position))

        # try the cells nearest to both ends, each with every way back
        best = best_rank = None
        for _, other, position in sorted(near)[:count]:
            inward = self.move(other, position, position, index, spot)
            if inward.long >= 0:
                continue
            saved = self.chains[index], self.chains[other]
            self.chains[index] = cells[:spot] + [self.chains[other][position]] + cells[spot:]
            self.chains[other] = saved[1][:position] + saved[1][position + 1:]
            goal = self.chains[other]
            for back, cell in enumerate(self.chains[index]):
                if back == spot or not movable(cell) or cell.name in self.arrived:
                    continue
                points = near_spots(goal, cell, group(cell)) | {position}
                for place in sorted(point for point in points
                                    if legal_spot(goal, [cell], point)):
                    outward = self.move(index, back, back, other, place)
                    long = inward.long + outward.long
                    rank = (long, (inward.hops + inward.lockups + outward.hops
                                   + outward.lockups) * self.weight
                            + inward.cost + outward.cost)
                    if long < 0 and (best is None or rank < best_rank):
                        best, best_rank = (inward, back, place), rank
            self.chains[index], self.chains[other] = saved
        if best is None:
            return False
        inward, back, place = best
        self.apply(inward)
        self.apply(self.move(index, back, back, inward.source, place))
        self.mended += 1
        return True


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


def local_fix(costs, index, cells, slot, wire, least=EPSILON):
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
            if delta < -least and (best is None or delta < best[0]):
                best = (delta, order)
    return None if best is None else best[1]


def reorder_stretched(costs, chains, kept, ledger, least=EPSILON):
    """Move cells at kept hops that the new placement stretched; returns moves and hops left."""
    moves = 0
    for index in sorted(chains):
        for _ in range(len(chains[index])):
            found = (local_fix(costs, index, chains[index], slot, wire, least)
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
    costs.kept = hops_of(before)

    # splice out cells that are gone
    chains = {index: [facts[name] for name in names if name in facts]
              for index, names in before.items()}
    ledger.record("removal", chains, *chains)
    kept = {cell.name for cells in chains.values() for cell in cells}
    removals = sum(len(names) for names in before.values()) - len(kept)
    survivors = [len(chains[index]) for index in sorted(chains)]

    # insert new cells, segments as one block, at the cheapest point of their group
    weight = chain_wire(costs, chains) / sum(len(cells) + 1 for cells in chains.values())
    arriving = [cell for cell in members if cell.name not in kept]
    blocks = {}
    for cell in arriving:
        blocks.setdefault(cell.segment or cell.name, []).append(cell)
    for block in blocks.values():
        block.sort(key=lambda cell: cell.segment_position or 0)
    base, extra = divmod(len(members), count)

    def place(name, forced):
        """Insert a block at its point and return the chain and position, or None when the
        point adds a long hop and the block is not forced."""
        block = blocks[name]
        longer = sum(1 for cells in chains.values() if len(cells) > base)
        roomy = {index for index, cells in chains.items()
                 if len(cells) + len(block) <= base
                 or (len(cells) + len(block) == base + 1 and longer < extra)}
        found, near = best_insertion(costs, chains, block, roomy=roomy)
        if found is None:
            found, near = best_insertion(costs, chains, block, False, roomy)
        if found is None:
            raise StepError(f"no legal place for new cell {block[0].name}")
        if found[0] and not forced:
            return None

        # a chain with room saves a later move when it costs little more
        if near is not None and near[0] <= found[0] and \
                near[1] <= found[1] + ROOM_HOPS * weight:
            found = near
        _, _, index, position = found
        chains[index][position:position] = block
        ledger.record("insertion", chains, index)
        return index, position

    def woken(index, position, size):
        """Waiting blocks that a block just placed gives a point without a long hop."""
        cells = chains[index]
        found = []
        for name in waiting:
            block = blocks[name]
            for spot in (position, position + size):
                if group(block[0]) == group(cells[position]) and \
                        legal_at(cells, block, spot, True) and \
                        costs.long_added(index, cells, spot, block) <= 0:
                    found.append(name)
                    break
        return found

    def settle(name, forced=False):
        queue = [name]
        while queue:
            name = queue.pop(0)
            placed = place(name, forced)
            forced = False
            if placed is None:
                if name not in waiting:
                    waiting.append(name)
                continue
            if name in waiting:
                waiting.remove(name)
            for other in woken(*placed, len(blocks[name])):
                if other not in queue:
                    queue.append(other)

    # a block that adds a long hop waits until blocks near it are placed
    waiting = []
    for name in sorted(blocks):
        settle(name)
    while waiting:
        settle(waiting[0], True)
    insertions = len(arriving)
    log(f"spliced out {removals} cells, inserted {insertions}")

    # give the longer targets to the longer chains, then move cells to meet them
    lengths = {index: len(cells) for index, cells in chains.items()}
    ranked = sorted(chains, key=lambda index: (-lengths[index], index))
    targets = dict(zip(ranked, chain_lengths(len(members), count)))
    inserted = chain_wire(costs, chains)
    for attempt in range(WEIGHTS):
        moving = {index: list(cells) for index, cells in chains.items()}
        balance = Balance(costs, moving, targets, costs.kept, ledger.copy(),
                          [cell.name for cell in arriving], weight)
        balance.run()
        added = chain_wire(costs, moving) - inserted
        log(f"rebalanced along {balance.paths} paths, {len(balance.runs_moved)} runs of "
            f"{sum(balance.runs_moved)} cells moved, {balance.opened} groups opened, "
            f"{balance.mended} long hops mended, "
            f"{added:.0f} um added with a hop weighed as {weight:.1f} um")
        if added <= WIRE_SHARE * inserted or attempt == WEIGHTS - 1:
            break
        weight /= 2
    chains, ledger = moving, balance.ledger

    # reorder kept hops that the new placement stretched
    moves, left = reorder_stretched(costs, chains, costs.kept, ledger,
                                    REORDER_HOPS * weight)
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
