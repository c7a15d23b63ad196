"""Chain lengths, group packing and placement partition."""

import heapq
import itertools
import math
from dataclasses import dataclass, field
from functools import cached_property

from .errors import StepError
from .rules import edge_rank

MAX_ORDERS = 5040
REGION_PITCH_UM = 50.0
SITE_PITCH_UM = 40.0
TRADE_ROUNDS = 8

# The partition keeps to the default report.long_hop_um and does not read the block's
# setting. Trades also count pieces at 150 um, because runs linked only by steps of
# 150 to 200 um still left hops over 200 um in the order on the full-size start.
LONG_HOP_UM = 200.0
TRADE_REACHES_UM = (LONG_HOP_UM, 150.0)


def chain_lengths(count, chains):
    """Length of each chain, the longer length for the first count mod chains."""
    quotient, remainder = divmod(count, chains)
    return [quotient + 1] * remainder + [quotient] * (chains - remainder)


def group_sizes(members):
    sizes = {}
    for cell in members:
        key = (cell.edge, cell.tree)
        sizes[key] = sizes.get(key, 0) + 1
    return sizes


# Packing


def exact_subset(need, capacities):
    """Indices of capacities that sum exactly to need, or None."""
    if need == 0:
        return []
    by_value = {}
    for index, value in capacities:
        if 0 < value <= need:
            by_value.setdefault(value, []).append(index)
    values = sorted(by_value, reverse=True)
    mask = (1 << (need + 1)) - 1
    stages = [1]
    for value in values:
        reach = stages[-1]
        total = reach
        shifted = reach
        for _ in by_value[value]:
            shifted = (shifted << value) & mask
            if not shifted:
                break
            total |= shifted
        stages.append(total)
    if not (stages[-1] >> need) & 1:
        return None
    chosen = []
    remaining = need
    for position in range(len(values), 0, -1):
        value = values[position - 1]
        before = stages[position - 1]
        for count in range(len(by_value[value]) + 1):
            rest = remaining - count * value
            if rest < 0:
                break
            if (before >> rest) & 1:
                chosen += by_value[value][:count]
                remaining = rest
                break
    return chosen


@dataclass
class Slot:
    length: int
    pieces: list = field(default_factory=list)

    @property
    def free(self):
        return self.length - sum(piece[2] for piece in self.pieces)

    def has_edge(self, edge):
        return any(piece[0] == edge for piece in self.pieces)


def pack(fall, rise, lengths):
    """Slots filled with fall groups then rise groups, in the given group orders."""
    slots = [Slot(length) for length in lengths]

    def fill(slot, edge, tree, count):
        if slot.pieces and slot.pieces[-1][:2] == (edge, tree):
            slot.pieces[-1][2] += count
        else:
            slot.pieces.append([edge, tree, count])

    for edge, order in (("fall", fall), ("rise", rise)):
        open_slot = None
        for tree, size in order:
            need = size

            # finish the chain the last rise group left open; a fall remainder
            # rather opens its own chain, because the rise part that follows it is free
            if open_slot is not None and open_slot.free > 0 and edge == "rise":
                take = min(need, open_slot.free)
                fill(open_slot, edge, tree, take)
                need -= take
                if open_slot.free == 0:
                    open_slot = None
            if need == 0:
                continue

            # whole chains first, exactly when possible
            fresh = [(index, slot.free) for index, slot in enumerate(slots)
                     if slot.free > 0 and not slot.has_edge(edge)
                     and (edge == "rise" or not slot.pieces)]
            chosen = exact_subset(need, fresh)
            if chosen is not None:
                for index in chosen:
                    fill(slots[index], edge, tree, slots[index].free)
                continue
            for index, free in sorted(fresh, key=lambda item: (-item[1], item[0])):
                if free <= need:
                    fill(slots[index], edge, tree, free)
                    need -= free
            if need == 0:
                continue

            # leave the remainder in a shared chain
            fresh = [(index, slot.free) for index, slot in enumerate(slots)
                     if slot.free > need and not slot.has_edge(edge)
                     and (edge == "rise" or not slot.pieces)]
            if fresh:
                index = min(fresh, key=lambda item: (item[1], item[0]))[0]
                fill(slots[index], edge, tree, need)
                open_slot = slots[index]
                continue

            # no chain left: continue into chains that this edge already uses
            for slot in slots:
                if need and slot.free > 0:
                    take = min(need, slot.free)
                    fill(slot, edge, tree, take)
                    need -= take
                    open_slot = slot if slot.free > 0 else None
            if need:
                raise StepError(f"cannot pack {size} cells of {edge} {tree} into the chains")
    return slots


def tree_changes(slots):
    """Same-edge tree changes, each of which needs a lockup latch."""
    changes = 0
    for slot in slots:
        for left, right in zip(slot.pieces, slot.pieces[1:]):
            if left[0] == right[0] and left[1] != right[1]:
                changes += 1
    return changes


def orders(groups):
    """Group orders worth trying: every permutation of a few groups, else a handful."""
    if math.factorial(len(groups)) <= MAX_ORDERS:
        return [list(order) for order in itertools.permutations(groups)]
    by_size = sorted(groups, key=lambda item: (-item[1], item[0]))
    return [by_size, by_size[::-1], sorted(groups)]


def group_chains(members, chains):
    """For each chain, its groups as (edge, tree, count) in shift order."""
    count = len(members)
    lengths = chain_lengths(count, chains)
    sizes = group_sizes(members)
    fall = sorted((tree, size) for (edge, tree), size in sizes.items() if edge == "fall")
    rise = sorted((tree, size) for (edge, tree), size in sizes.items() if edge == "rise")
    for edge, _ in sizes:
        if edge not in ("fall", "rise"):
            raise StepError(f"member edge {edge!r} is not rise or fall")

    # pack fall groups by region too, which costs no lockup because a rise part may
    # follow any fall part, so no fall remainder has to be gathered across the die
    options = [fall]
    by_region = fall_regions(members, max(lengths))
    if by_region != fall:
        options.insert(0, by_region)

    # try group orders and keep the fewest tree changes
    best = None
    for rank, fall_groups in enumerate(options):
        fall_orders = orders(fall_groups)
        rise_orders = orders(rise)
        while len(fall_orders) * len(rise_orders) > MAX_ORDERS:
            if len(fall_orders) >= len(rise_orders):
                fall_orders = fall_orders[:max(1, len(fall_orders) // 2)]
            else:
                rise_orders = rise_orders[:max(1, len(rise_orders) // 2)]
        for fall_order in fall_orders:
            for rise_order in rise_orders:
                slots = pack(fall_order, rise_order, lengths)
                if rank < len(options) - 1 and repeats_group(slots):
                    continue
                pieces = sum(len(slot.pieces) for slot in slots)
                score = (tree_changes(slots), rank, pieces)
                if best is None or score < best[0]:
                    best = (score, slots)
    slots = best[1]

    # longer chains take the lower indices
    rank = {("fall", tree): position for position, (tree, _) in enumerate(fall)}
    rank.update({("rise", tree): len(fall) + position for position, (tree, _) in enumerate(rise)})
    slots.sort(key=lambda slot: (-slot.length,
                                 [rank[(piece[0], piece[1])] for piece in slot.pieces]))
    return [[tuple(piece) for piece in slot.pieces] for slot in slots]


def repeats_group(slots):
    return any(len({(piece[0], piece[1]) for piece in slot.pieces}) < len(slot.pieces)
               for slot in slots)


def fall_regions(members, length):
    """Fall groups as (tree, size), one entry for each placement region of the group."""
    if any(getattr(cell, "x", None) is None for cell in members):
        return sorted((tree, size) for (edge, tree), size in group_sizes(members).items()
                      if edge == "fall")
    pools = {}
    for block in make_blocks([cell for cell in members if cell.edge == "fall"]):
        pools.setdefault(block.cells[0].tree, []).append(block)
    result = []
    for tree in sorted(pools):
        result += sorted((tree, sum(block.size for block in region))
                         for region in regions(pools[tree], length, reach=LONG_HOP_UM))
    return result


# Placement partition


@dataclass
class Block:
    """Cells that stay together in shift order: one cell or a segment."""
    cells: list

    @property
    def size(self):
        return len(self.cells)

    @cached_property
    def x(self):
        return sum(cell.x for cell in self.cells) / len(self.cells)

    @cached_property
    def y(self):
        return sum(cell.y for cell in self.cells) / len(self.cells)


@dataclass
class Run:
    edge: str
    tree: str
    blocks: list
    box: tuple | None = None


def make_blocks(members):
    blocks, segments = [], {}
    for cell in members:
        if getattr(cell, "segment", None) is None:
            blocks.append(Block([cell]))
        else:
            segments.setdefault(cell.segment, []).append(cell)
    for name in sorted(segments):
        cells = sorted(segments[name], key=lambda cell: cell.segment_position)
        blocks.append(Block(cells))
    return blocks


def take_exact(ordered, target, what):
    """Split blocks, taken in order, into a part of exactly target cells and the rest."""
    taken, rest = [], []
    need = target
    for block in ordered:
        if 0 < block.size <= need:
            taken.append(block)
            need -= block.size
        else:
            rest.append(block)
    if need:
        # trade a segment back for single cells further on
        for block in reversed(taken):
            if block.size > 1:
                singles = [item for item in rest if item.size == 1]
                if len(singles) >= need + block.size:
                    taken.remove(block)
                    rest.append(block)
                    need += block.size
                    for item in singles[:need]:
                        rest.remove(item)
                        taken.append(item)
                    need = 0
                    break
    if need:
        raise StepError(f"cannot split the segments of {what} into a part of {target} cells")
    return taken, rest


class NearestIndex:
    """Approximate distance from a point to the nearest of a set of points.

    A multi-source breadth-first search over a bucket grid gives each bucket its
    Manhattan step count to the nearest occupied bucket.
    """

    def __init__(self, points, box, buckets=64):
        self.x0, self.y0, x1, y1 = box
        self.pitch = max(x1 - self.x0, y1 - self.y0, 1.0) / buckets
        self.size = buckets + 1
        size = self.size
        self.steps = [-1] * (size * size)
        queue = []
        for x, y in points:
            node = self.node(x, y)
            if self.steps[node] < 0:
                self.steps[node] = 0
                queue.append(node)
        head = 0
        while head < len(queue):
            node = queue[head]
            head += 1
            step = self.steps[node] + 1
            column = node % size
            for neighbour in (node - size, node + size, node - 1 if column else -1,
                              node + 1 if column + 1 < size else -1):
                if 0 <= neighbour < size * size and self.steps[neighbour] < 0:
                    self.steps[neighbour] = step
                    queue.append(neighbour)
        count = max(len(points), 1)
        self.centre = (sum(x for x, _ in points) / count, sum(y for _, y in points) / count)

    def node(self, x, y):
        column = min(max(int((x - self.x0) / self.pitch), 0), self.size - 1)
        row = min(max(int((y - self.y0) / self.pitch), 0), self.size - 1)
        return row * self.size + column

    def distance(self, x, y):
        step = self.steps[self.node(x, y)]
        near = abs(x - self.centre[0]) + abs(y - self.centre[1])
        return (step if step >= 0 else 0) * self.pitch + 1e-6 * near


def touching(blocks, pitch=REGION_PITCH_UM):
    """Blocks grouped into parts, each the blocks in touching buckets of a grid."""
    buckets = {}
    for block in blocks:
        buckets.setdefault((math.floor(block.x / pitch), math.floor(block.y / pitch)),
                           []).append(block)
    found = []
    seen = set()
    for start in sorted(buckets):
        if start in seen:
            continue
        seen.add(start)
        stack, part = [start], []
        while stack:
            column, row = stack.pop()
            part += buckets[(column, row)]
            for step in itertools.product((-1, 0, 1), repeat=2):
                neighbour = (column + step[0], row + step[1])
                if neighbour in buckets and neighbour not in seen:
                    seen.add(neighbour)
                    stack.append(neighbour)
        found.append(part)
    return found


def regions(blocks, length, pitch=REGION_PITCH_UM, reach=None):
    """Blocks split where the placement leaves a gap, largest region first.

    Blocks in touching buckets of a grid at the pitch share a region, so a gap wider
    than two pitches always separates. A region of fewer cells than a chain joins the
    nearest larger one, because a sparse group would otherwise fall apart into many
    small regions, each with a shared chain of its own. With a reach, a small region
    joins only a region that comes within the reach of it, and otherwise stays alone.
    """
    found = touching(blocks, pitch)
    found.sort(key=lambda region: -sum(block.size for block in region))
    if reach is not None:
        return joined_within(found, length, reach)

    # fold small regions into their nearest large one
    large = [region for region in found if sum(block.size for block in region) >= length]
    if not large:
        return [list(blocks)]
    for region in found:
        if sum(block.size for block in region) >= length:
            continue
        x = sum(block.x for block in region) / len(region)
        y = sum(block.y for block in region) / len(region)
        nearest = min(large, key=lambda other: min(abs(block.x - x) + abs(block.y - y)
                                                   for block in other))
        nearest += region
    return large


def joined_within(found, length, reach):
    """Regions under one chain joined to the nearest larger region within reach, largest first."""
    kept, sizes, buckets = [], [], {}

    def key(block):
        return (math.floor(block.x / reach), math.floor(block.y / reach))

    for region in found:
        size = sum(block.size for block in region)
        best = None
        for block in region if size < length else ():
            column, row = key(block)
            for step in itertools.product((-1, 0, 1), repeat=2):
                for number, other in buckets.get((column + step[0], row + step[1]), ()):
                    distance = abs(block.x - other.x) + abs(block.y - other.y)
                    if distance <= reach and sizes[number] >= size and \
                            (best is None or (distance, number) < best):
                        best = (distance, number)
        if best is None:
            kept.append(list(region))
            sizes.append(size)
            number = len(kept) - 1
        else:
            number = best[1]
            kept[number] += region
            sizes[number] += size
        for block in region:
            buckets.setdefault(key(block), []).append((number, block))
    kept.sort(key=lambda region: -sum(block.size for block in region))
    return kept


def nearest_cells(points, x, y, count):
    """Summed distance from (x, y) to the count nearest cells of (x, y, size) points."""
    total = 0.0
    for distance, size in heapq.nsmallest(count, [(abs(px - x) + abs(py - y), size)
                                                  for px, py, size in points]):
        take = min(size, count)
        total += distance * take
        count -= take
        if count <= 0:
            break
    return total


def shared_site(pieces, pools):
    """Point around which the parts of a shared chain lie closest together, and its cost."""
    buckets = {}
    for block in pools[0]:
        key = (math.floor(block.x / SITE_PITCH_UM), math.floor(block.y / SITE_PITCH_UM))
        buckets.setdefault(key, []).append(block)
    sites = [min(bucket, key=lambda block: (block.x, block.y)) for _, bucket in
             sorted(buckets.items())]
    points = [[(block.x, block.y, block.size) for block in pool] for pool in pools]
    best = None
    for site in sites:
        cost = sum(nearest_cells(pool, site.x, site.y, piece[2])
                   for piece, pool in zip(pieces, points))
        if best is None or cost < best[0]:
            best = (cost, site)
    return (best[1].x, best[1].y), best[0]


def bisect(blocks, targets, what):
    """Assign blocks to targets (key, count) by recursive cuts of the placement."""
    if len(targets) == 1:
        return {targets[0][0]: blocks}
    split, ordered = best_cut(blocks, targets)
    left_targets, right_targets = targets[:split], targets[split:]
    left_count = sum(count for _, count in left_targets)
    left, right = take_exact(ordered, left_count, what)
    result = bisect(left, left_targets, what)
    result.update(bisect(right, right_targets, what))
    return result


def best_cut(blocks, targets):
    """Chains left of the cheapest straight cut, and the blocks in that cut's order.

    A cut may fall after any chain, not only at the middle, so that it can follow a gap
    in the placement. The cost of each side is the square root of its cells times its
    bounding box area, which grows with the scan wire of chains packed into that box,
    and about one chain's wire for each part of the placement that the side reaches into.
    Parts are found as regions are.
    """
    cells = sum(block.size for block in blocks)
    xs = [block.x for block in blocks]
    ys = [block.y for block in blocks]
    pad = math.sqrt(max((max(xs) - min(xs)) * (max(ys) - min(ys)), 1.0) / max(cells, 1))
    bounds = list(itertools.accumulate(count for _, count in targets))[:-1]

    # Charge each side for every part it reaches into, because each part beyond the first
    # makes some chain of that side cross a gap, such as a macro row between two bands.
    part_cost = pad * cells / len(targets)
    labels = {}
    for number, part in enumerate(touching(blocks)):
        for block in part:
            labels[id(block)] = number
    best = None
    for axis in ("x", "y"):
        if axis == "x":
            ordered = sorted(blocks, key=lambda block: (block.x, block.y))
        else:
            ordered = sorted(blocks, key=lambda block: (block.y, block.x))
        before = boxes(ordered)
        after = boxes(ordered[::-1])[::-1]
        filled = list(itertools.accumulate(block.size for block in ordered))

        # find the last block of the near side of each cut
        positions = []
        position = 0
        for bound in bounds:
            while position < len(ordered) - 1 and filled[position] < bound:
                position += 1
            positions.append(position)
        near = part_counts(ordered, [position + 1 for position in positions], labels)
        far = part_counts(ordered[::-1], [len(ordered) - position - 1 for position in positions],
                          labels)

        for split, (bound, position) in enumerate(zip(bounds, positions), start=1):
            cost = side_cost(before[position], bound, pad) + \
                side_cost(after[position + 1] if position + 1 < len(ordered) else None,
                          cells - bound, pad)
            cost += part_cost * (near[split - 1] + far[split - 1])
            balance = abs(2 * split - len(targets))
            if best is None or (cost, balance) < best[0]:
                best = ((cost, balance), split, ordered)
    return best[1], best[2]


def part_counts(ordered, counts, labels):
    """Parts that the first count blocks reach into, for each count."""
    found = {}
    touched = set()
    added = 0
    for count in sorted(set(counts)):
        while added < count:
            touched.add(labels[id(ordered[added])])
            added += 1
        found[count] = len(touched)
    return [found[count] for count in counts]


def boxes(ordered):
    """Bounding box of each prefix of the blocks."""
    result = []
    box = None
    for block in ordered:
        if box is None:
            box = (block.x, block.y, block.x, block.y)
        else:
            box = (min(box[0], block.x), min(box[1], block.y),
                   max(box[2], block.x), max(box[3], block.y))
        result.append(box)
    return result


def side_cost(box, cells, pad):
    if box is None or cells <= 0:
        return 0.0
    return math.sqrt(cells * (box[2] - box[0] + pad) * (box[3] - box[1] + pad))


def partition(members, layout, die=None):
    """Runs of each chain of the layout, with the cells of each run.

    A group whose cells lie in separate regions gives each region the chains and parts
    whose cell counts add up to exactly its own, where such a set exists. Each shared
    chain takes its parts around the point where they lie closest together, and the
    whole chains of each region come from recursive cuts of what is left.
    """
    if die is None:
        xs = [cell.x for cell in members] or [0.0]
        ys = [cell.y for cell in members] or [0.0]
        die = (min(xs), min(ys), max(xs) + 1.0, max(ys) + 1.0)
    length = max((sum(piece[2] for piece in pieces) for pieces in layout), default=1)
    groups = {}
    for block in make_blocks(members):
        cell = block.cells[0]
        groups.setdefault((cell.edge, cell.tree), []).append(block)
    wanted = {}
    for chain, pieces in enumerate(layout):
        for position, (edge, tree, count) in enumerate(pieces):
            wanted.setdefault((edge, tree), []).append(((chain, position), count))
    runs = [[None] * len(pieces) for pieces in layout]

    # match regions to the chains and parts that fill them exactly
    pools, home = [], {}
    for key in sorted(groups):
        open_pieces = list(wanted.get(key, []))
        rest = []
        found = regions(groups[key], length, reach=LONG_HOP_UM if key[0] == "fall" else None)
        for region in sorted(found, key=lambda region: sum(block.size for block in region)):
            size = sum(block.size for block in region)
            chosen = exact_subset(size, list(enumerate(count for _, count in open_pieces))) \
                if len(found) > 1 else None
            if chosen is None:
                rest += region
                continue
            pools.append(region)
            for index in chosen:
                home[open_pieces[index][0]] = len(pools) - 1
            open_pieces = [item for index, item in enumerate(open_pieces) if index not in chosen]
        if rest:
            pools.append(rest)
            for place, _ in open_pieces:
                home[place] = len(pools) - 1
        elif open_pieces:
            raise StepError(f"partition found no cells for {len(open_pieces)} parts of "
                            f"{key[0]} {key[1]}")

    # trade equal parts between shared chains where their partners lie closer
    shared = [chain for chain, pieces in enumerate(layout) if len(pieces) > 1]
    known = {}

    def site_of(chain):
        homes = tuple(home[(chain, position)] for position in range(len(layout[chain])))
        if (chain, homes) not in known:
            known[(chain, homes)] = shared_site(layout[chain], [pools[index] for index in homes])
        return known[(chain, homes)]

    improved = True
    while improved:
        improved = False
        for first, second in itertools.combinations(shared, 2):
            for one, two in itertools.product(range(len(layout[first])),
                                              range(len(layout[second]))):
                if layout[first][one] != layout[second][two] or \
                        home[(first, one)] == home[(second, two)]:
                    continue
                before = site_of(first)[1] + site_of(second)[1]
                home[(first, one)], home[(second, two)] = home[(second, two)], home[(first, one)]
                if site_of(first)[1] + site_of(second)[1] < before - 1e-6:
                    improved = True
                else:
                    home[(first, one)], home[(second, two)] = \
                        home[(second, two)], home[(first, one)]

    # carve shared chains around their sites
    for chain in shared:
        pieces = layout[chain]
        homes = [home[(chain, position)] for position in range(len(pieces))]
        site, _ = site_of(chain)
        carved_before = None
        for position, (edge, tree, count) in enumerate(pieces):
            pool = pools[homes[position]]

            # grow each later part from the cell nearest the part before it
            if carved_before is not None:
                anchor = [(cell.x, cell.y) for block in carved_before for cell in block.cells]
                index = NearestIndex(anchor, die)
                nearest = min(pool, key=lambda block: (index.distance(block.x, block.y),
                                                       block.x, block.y))
                site = (nearest.x, nearest.y)
            ordered = sorted(pool, key=lambda block: (abs(block.x - site[0])
                                                      + abs(block.y - site[1])))
            taken, rest = take_exact(ordered, count, f"{edge} {tree}")
            pools[homes[position]] = rest
            runs[chain][position] = Run(edge, tree, taken)
            carved_before = taken

    # cut each pool into its whole chains
    targets = {}
    for chain, pieces in enumerate(layout):
        if len(pieces) == 1:
            targets.setdefault(home[(chain, 0)], []).append((chain, pieces[0][2]))
    for index, pool_targets in sorted(targets.items()):
        edge, tree, _ = layout[pool_targets[0][0]][0]
        assigned = bisect(pools[index], pool_targets, f"{edge} {tree}")
        for chain, blocks in assigned.items():
            runs[chain][0] = Run(edge, tree, blocks)
        pools[index] = []

    # trade stray pieces between the runs of each group
    holders = {}
    for chain_runs in runs:
        for run in chain_runs:
            holders.setdefault((run.edge, run.tree), []).append(run)
    for key in sorted(holders):
        untangle(holders[key], f"{key[0]} {key[1]}")

    leftovers = sum(block.size for pool in pools for block in pool)
    if leftovers:
        raise StepError(f"partition left {leftovers} cells without a chain")
    for chain_runs in runs:
        chain_runs.sort(key=lambda run: edge_rank(run.edge))
    return runs


# Pieces and trades


# bucket offsets, one of each pair, that can hold two points within two bucket sides
OFFSETS = [(column, row) for column, row in itertools.product(range(-3, 4), repeat=2)
           if (column, row) > (0, 0) and max(abs(column) - 1, 0) + max(abs(row) - 1, 0) <= 2]


def pieces(blocks, reach=LONG_HOP_UM):
    """Blocks split into pieces, each the blocks whose cells are linked by steps of at most reach.

    Cells are bucketed at half the reach, so the cells of one bucket always share a piece
    and only neighbouring buckets need their distances measured.
    """
    span = reach / 2
    buckets = {}
    for number, block in enumerate(blocks):
        for cell in block.cells:
            buckets.setdefault((math.floor(cell.x / span), math.floor(cell.y / span)),
                               []).append((number, cell))
    parent = list(range(len(blocks)))

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for items in buckets.values():
        for number, _ in items[1:]:
            parent[root(number)] = root(items[0][0])
    for (column, row), items in buckets.items():
        for step in OFFSETS:
            others = buckets.get((column + step[0], row + step[1]))
            if not others or root(items[0][0]) == root(others[0][0]):
                continue
            if any(abs(one.x - other.x) + abs(one.y - other.y) <= reach
                   for _, one in items for _, other in others):
                parent[root(others[0][0])] = root(items[0][0])
    found = {}
    for number in range(len(blocks)):
        found.setdefault(root(number), []).append(blocks[number])
    return sorted(found.values(), key=lambda piece: -sum(block.size for block in piece))


class Neighbours:
    """Runs of one group that come within a reach of given blocks, cell to cell."""

    def __init__(self, runs, reach):
        self.reach = reach
        self.buckets = {}
        for number, run in enumerate(runs):
            for block in run.blocks:
                for cell in block.cells:
                    self.buckets.setdefault(self.key(cell), []).append((number, cell))

        # link runs that share a bucket at half the reach, then those in nearby buckets
        span = reach / 2
        fine = {}
        for number, run in enumerate(runs):
            for block in run.blocks:
                for cell in block.cells:
                    fine.setdefault((math.floor(cell.x / span), math.floor(cell.y / span)),
                                    {}).setdefault(number, []).append(cell)
        self.graph = [set() for _ in runs]
        for (column, row), owners in fine.items():
            for one, other in itertools.combinations(sorted(owners), 2):
                self.graph[one].add(other)
                self.graph[other].add(one)
            for step in OFFSETS:
                across = fine.get((column + step[0], row + step[1]))
                if not across:
                    continue
                for one, cells in owners.items():
                    for other, others in across.items():
                        if one != other and other not in self.graph[one] and any(
                                abs(a.x - b.x) + abs(a.y - b.y) <= reach
                                for a in cells for b in others):
                            self.graph[one].add(other)
                            self.graph[other].add(one)

    def key(self, cell):
        return (math.floor(cell.x / self.reach), math.floor(cell.y / self.reach))

    def near(self, blocks, skip=None):
        """For each other run, the count of cells of the blocks within reach of it."""
        counts = {}
        for block in blocks:
            for cell in block.cells:
                column, row = self.key(cell)
                seen = set()
                for step in itertools.product((-1, 0, 1), repeat=2):
                    for number, other in self.buckets.get((column + step[0], row + step[1]),
                                                          ()):
                        if number != skip and number not in seen and \
                                abs(cell.x - other.x) + abs(cell.y - other.y) <= self.reach:
                            seen.add(number)
                for number in seen:
                    counts[number] = counts.get(number, 0) + 1
        return counts

    def path(self, start, goal, into):
        """Runs from start to one that reaches into the goal's kept blocks, then the goal."""
        before = {start: None}
        queue = [start]
        for number in queue:
            if number in into:
                path = [goal, number]
                while before[path[-1]] is not None:
                    path.append(before[path[-1]])
                return path[::-1]
            for other in sorted(self.graph[number]):
                if other != goal and other not in before:
                    before[other] = number
                    queue.append(other)
        return None


def nearest_first(giver, taker, size, what):
    """Blocks of the giver nearest the taker, exactly size cells, and the giver's rest."""
    index = NearestIndex([(block.x, block.y) for block in taker], box_of(giver + taker))
    ordered = sorted(giver, key=lambda block: (index.distance(block.x, block.y),
                                               block.x, block.y))
    return take_exact(ordered, size, what)


def box_of(blocks):
    xs = [block.x for block in blocks]
    ys = [block.y for block in blocks]
    return (min(xs), min(ys), max(xs) + 1.0, max(ys) + 1.0)


def score(holdings, reaches):
    return tuple(sum(len(pieces(blocks, reach)) for blocks in holdings) for reach in reaches)


def untangle(runs, what, reaches=TRADE_REACHES_UM, rounds=TRADE_ROUNDS):
    """Trade the stray pieces of each run of one group to runs that pass close to them.

    The cells of a run that fall into pieces more than a reach apart need a hop of more
    than the reach between them in any order. A stray piece goes to a run that comes
    within the reach of it, and the cell counts are restored along a path of touching
    runs, each handing the next the cells nearest to it, back to the run that gave the
    piece. A trade is kept when it leaves fewer pieces counted at the first reach, or
    as many there and fewer at the next.
    """
    for _ in range(rounds):
        traded = False
        for reach in reaches:
            neighbours = Neighbours(runs, reach)
            for number in range(len(runs)):
                for stray in pieces(runs[number].blocks, reach)[1:][::-1]:
                    if trade(runs, neighbours, number, stray, what, reaches):
                        traded = True
                        neighbours = Neighbours(runs, reach)
                        break
        if not traded:
            return


def trade(runs, neighbours, number, stray, what, reaches):
    """Move one stray piece of a run to a run that reaches it; True when it was kept."""
    size = sum(block.size for block in stray)
    kept = [block for block in runs[number].blocks if all(block is not item for item in stray)]
    into = neighbours.near(kept, skip=number)
    takers = neighbours.near(stray, skip=number)
    for taker in sorted(takers, key=lambda other: (-takers[other], other)):
        path = neighbours.path(taker, number, into)
        if path is None:
            continue
        trial = {index: list(runs[index].blocks) for index in path}
        trial[number] = kept
        trial[taker] += stray
        try:
            for giver, receiver in zip(path, path[1:]):
                moved, trial[giver] = nearest_first(trial[giver], trial[receiver], size, what)
                trial[receiver] = trial[receiver] + moved
        except StepError:
            continue
        if score(trial.values(), reaches) < score([runs[index].blocks for index in trial],
                                                  reaches):
            for index, blocks in trial.items():
                runs[index].blocks = blocks
            return True
    return False
