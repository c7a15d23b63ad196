"""Stitch plan: build, check and turn into edits."""

from . import liberty, membership, partition
from .assign import assign
from .distance import HopCost
from .errors import StepError
from .model import LATCH_KINDS, Chain, Edit, Element, Namer, NewCell, Plan, split_pin
from .order import ChainState, Effort, Guard, Point, exchange, improve, link, settle_tails
from .rules import hop_rule, needs_head_latch, needs_tail_latch

ELEMENT_KINDS = ("cell", "lockup", "head", "tail", "delay")


class NewCells:
    """Masters and pins of the cells that stitching adds."""

    def __init__(self, config):
        paths = config.all_liberty()
        liberty.require_cells(paths, [config.cells.lockup, config.cells.tie_high]
                              + list(config.cells.delay))
        self.lockup = config.cells.lockup
        self.tie = config.cells.tie_high
        self.latch = liberty.lockup_pins(paths, self.lockup)
        self.tie_out = liberty.tie_pin(paths, self.tie, "1")
        self.delay = {name: liberty.buffer_pins(paths, name) for name in config.cells.delay}


def head_cost(state, head, tail, hop):
    """Estimated head and tail wire of a chain whose order is not known yet."""
    runs = [run for run in state.runs if run.blocks]
    return box_distance(head, runs[0].box) + box_distance(tail, runs[-1].box)


def box_distance(point, box):
    x0, y0, x1, y1 = box
    return max(x0 - point.x, 0.0, point.x - x1) + max(y0 - point.y, 0.0, point.y - y1)


def run_box(run):
    xs = [cell.x for block in run.blocks for cell in block.cells]
    ys = [cell.y for block in run.blocks for cell in block.cells]
    return (min(xs), min(ys), max(xs), max(ys))


def end_cost(state, head, tail, hop):
    """Head and tail wire of an ordered chain placed at the given pins."""
    blocks = [block for run in state.runs for block in run.blocks]
    return link(hop, head, blocks[0]) + link(hop, blocks[-1], tail)


def pins_of(design):
    heads = {head.index: Point(head.x, head.y, head.pin) for head in design.heads}
    tails = {tail.index: Point(tail.x, tail.y, tail.pin) for tail in design.tails}
    return heads, tails


def order_all(states, design, hop, config, log):
    """Assign pins, order every chain and exchange cells between neighbours."""
    heads, tails = pins_of(design)
    count = len(states)
    guard = Guard(config.order.guard_s)
    moves_per_cell = config.order.moves_per_cell
    tried = []

    def search(state, **options):
        effort = Effort(moves_per_cell * state.length(), guard)
        improve(state, hop, effort, **options)
        tried.append((effort, state.length()))

    # match chains to pins on estimates
    for state in states:
        for run in state.runs:
            if run.blocks:
                run.box = run_box(run)
    estimate = [[head_cost(state, heads[index], tails[index], hop) for index in range(count)]
                for state in states]
    indices, _ = assign(estimate)
    for state, index in zip(states, indices):
        state.index, state.head, state.tail = index, heads[index], tails[index]

    # order each chain within its own move budget
    for state in states:
        search(state, start_greedy=True, kicks=config.order.kicks)
    spent = sum(effort.spent for effort, _ in tried)
    most = max(effort.spent // cells for effort, cells in tried)
    capped = sum(1 for effort, _ in tried if effort.exhausted())
    log(f"ordered {count} chains, {spent} moves tried, at most {most} a cell, "
        f"{capped} chains at their budget")

    # exchange cells between neighbouring chains, then polish the changed ones
    for state in states:
        state.changed = False
    gain = exchange(states, hop, guard)
    changed = [state for state in states if state.changed]
    for state in changed:
        search(state)
    log(f"exchanges gained {gain:.1f} um over {len(changed)} chains")

    # match again on the real ends
    exact = [[end_cost(state, heads[index], tails[index], hop) for index in range(count)]
             for state in states]
    indices, _ = assign(exact)
    moved = 0
    for state, index in zip(states, indices):
        if index != state.index:
            state.index, state.head, state.tail = index, heads[index], tails[index]
            search(state)
            moved += 1
    if moved:
        log(f"reassigned {moved} chains on their real ends")

    for state in states:
        if not settle_tails(state, hop):
            raise StepError(f"chain {state.index} can only end on a synchronizer first stage")
    states.sort(key=lambda state: state.index)


def build(design, config, taken=(), log=None):
    """The whole stitch plan of a snapshot."""
    log = log or (lambda message: None)
    design.check_ports()
    new = NewCells(config)
    members, exclusions = membership.classify(design, config)
    count = len(members)
    if count < design.chains:
        raise StepError(f"only {count} stitchable cells for {design.chains} chains")
    log(f"{count} members, {len(exclusions)} exclusions")

    layout = partition.group_chains(members, design.chains)
    runs = partition.partition(members, layout, design.die)
    hop = HopCost(design, config)
    states = [ChainState(runs=chain_runs, head=None, tail=None) for chain_runs in runs]
    order_all(states, design, hop, config, log)

    plan = Plan(design=design.design, chains=[], members=[cell.name for cell in members],
                exclusions=exclusions, cells={cell.name: cell for cell in members},
                segments=membership.segment_table(members),
                first_stages={cell.name for cell in members if membership.is_first_stage(cell)},
                enable_net=config.scan.enable)
    orders = {state.index: [cell for run in state.runs for block in run.blocks
                            for cell in block.cells] for state in states}
    assemble(plan, orders, design, config, new, Namer(taken), hop)
    check(plan, design)
    return plan


def assemble(plan, orders, design, config, new, namer, hop):
    """Chains of the plan from the cell order of each chain index."""
    decompressor_clock = design.decompressor_clock or config.scan.decompressor_clock
    for index in sorted(orders):
        cells = orders[index]
        head = design.head(index)
        tail = design.tail(index)
        head_net = head.net
        if head_net is None:
            head_net = namer("net")
            plan.new_nets[head_net] = head.pin
        chain = Chain(index=index, head_net=head_net, tail_pin=tail.pin, head_pin=head.pin)

        # head latch for a rise head
        if cells and needs_head_latch(cells[0]):
            add_latch(plan, chain, namer, new, "head", head.x, head.y, decompressor_clock, None)

        # cells, with a lockup latch at every same-edge tree change
        previous = None
        for cell in cells:
            if previous is not None:
                rule = hop_rule(previous, cell)
                if rule == "forbidden":
                    raise StepError(f"chain {chain.index}: rise to fall hop "
                                    f"{previous.name} -> {cell.name}")
                if rule == "lockup":
                    add_latch(plan, chain, namer, new, "lockup", previous.x, previous.y,
                              previous.clock_net, previous.name)
            chain.elements.append(Element("cell", cell.name, cell.pins.si, cell.pins.q))
            if cell.q_net is None:
                net = namer("net")
                plan.new_nets[net] = f"{cell.name}/{cell.pins.q}"
            previous = cell

        # tail latch after a fall cell, so that the tail changes after the rising edge
        if previous is not None and needs_tail_latch(previous):
            add_latch(plan, chain, namer, new, "tail", previous.x, previous.y,
                      previous.clock_net, previous.name)
        chain.estimated_wire_um = estimated_wire(chain, plan, design, hop)
        plan.chains.append(chain)


def add_latch(plan, chain, namer, new, kind, x, y, clock_net, beside):
    latch = new.latch
    # a tail latch is a lockup latch by its name and connections
    name = namer("head" if kind == "head" else "lockup")
    tie_name = namer("tie")
    tie_net = namer("net")
    out_net = namer("net")
    plan.new_cells.append(NewCell(name=name, master=new.lockup, kind=kind, x=x, y=y,
                                  clock_net=clock_net, pins=dict(latch), beside=beside))
    plan.new_cells.append(NewCell(name=tie_name, master=new.tie, kind="tie", x=x, y=y,
                                  net=tie_net, pins={"out": new.tie_out}, beside=name))
    plan.new_nets[tie_net] = f"{tie_name}/{new.tie_out}"
    plan.new_nets[out_net] = f"{name}/{latch['q']}"
    chain.elements.append(Element(kind, name, latch["d"], latch["q"]))


def location(element, plan, design):
    if element.kind == "cell":
        cell = plan.cells.get(element.name) or design.cell(element.name)
        return cell.x, cell.y
    new_cell = plan.new_cell(element.name)
    return new_cell.x, new_cell.y


def estimated_wire(chain, plan, design, hop):
    """Estimated scan wire of a chain from its head pin to its tail pin."""
    head = design.head(chain.index)
    tail = design.tail(chain.index)
    points = [(head.x, head.y)] + [location(element, plan, design)
                                   for element in chain.elements] + [(tail.x, tail.y)]
    return sum(hop.point_wire(ax, ay, bx, by)
               for (ax, ay), (bx, by) in zip(points, points[1:]))


def check(plan, design):
    """Raise StepError on any break of the stitching rules."""
    problems = []
    facts = dict(plan.cells)

    def fact(name):
        if name not in facts:
            facts[name] = design.cell(name)
        return facts[name]

    # chain count and lengths
    indices = sorted(chain.index for chain in plan.chains)
    if indices != list(range(design.chains)):
        problems.append(f"chain indices {indices} are not 0 to {design.chains - 1}")
    lengths = [len(chain.cells()) for chain in plan.chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths from {min(lengths)} to {max(lengths)}")

    # every member exactly once
    members = plan.members or [cell.name for cell in design.cells if cell.scan and cell.pins
                               and cell.name not in {item.instance for item in plan.exclusions}]
    seen = {}
    for chain in plan.chains:
        for element in chain.cells():
            seen[element.name] = seen.get(element.name, 0) + 1
    missing = [name for name in members if name not in seen]
    repeated = [name for name, times in seen.items() if times > 1]
    extra = [name for name in seen if name not in set(members)]
    if missing:
        problems.append(f"{len(missing)} members missing ({missing[0]})")
    if repeated:
        problems.append(f"{len(repeated)} members repeated ({repeated[0]})")
    if extra:
        problems.append(f"{len(extra)} cells that are no members ({extra[0]})")

    decompressor_clock = design.decompressor_clock
    for chain in plan.chains:
        where = f"chain {chain.index}"
        elements = chain.elements
        kinds = [element.kind for element in elements]
        for element in elements:
            if element.kind not in ELEMENT_KINDS:
                problems.append(f"{where}: unknown element kind {element.kind}")
            elif element.kind != "cell" and plan.new_cell(element.name) is None:
                problems.append(f"{where}: {element.kind} {element.name} is not a new cell")
        positions = [k for k, kind in enumerate(kinds) if kind == "cell"]
        if not positions:
            problems.append(f"{where}: no cells")
            continue
        cells = [fact(elements[k].name) for k in positions]
        if any(cell is None for cell in cells):
            problems.append(f"{where}: a cell is not in the snapshot")
            continue

        # pins of each cell
        for k in positions:
            cell = fact(elements[k].name)
            if cell.pins is None or elements[k].in_pin != cell.pins.si or \
                    elements[k].out_pin not in (cell.pins.q, cell.pins.qn):
                problems.append(f"{where}: {cell.name} is not stitched SI to Q or Q_N")

        # head latch for a rise head only
        leading = kinds[:positions[0]]
        wants_head = needs_head_latch(cells[0])
        if leading.count("head") != (1 if wants_head else 0) or "lockup" in leading:
            problems.append(f"{where}: head {leading} for a {cells[0].edge} head cell")
        if "head" in kinds[positions[0]:]:
            problems.append(f"{where}: head latch after the first cell")
        for element in elements[:positions[0]]:
            if element.kind == "head":
                latch = plan.new_cell(element.name)
                if latch is not None and decompressor_clock and latch.clock_net != decompressor_clock:
                    problems.append(f"{where}: head latch {element.name} clocked by "
                                    f"{latch.clock_net}, not {decompressor_clock}")

        # every hop by its rule
        for a, b in zip(positions, positions[1:]):
            launch, capture = fact(elements[a].name), fact(elements[b].name)
            between = elements[a + 1:b]
            lockups = [element for element in between if element.kind == "lockup"]
            rule = hop_rule(launch, capture)
            if rule == "forbidden":
                problems.append(f"{where}: rise to fall hop {launch.name} -> {capture.name}")
            elif len(lockups) != (1 if rule == "lockup" else 0):
                problems.append(f"{where}: {len(lockups)} lockup latches on the {rule} hop "
                                f"{launch.name} -> {capture.name}")
            for element in lockups:
                latch = plan.new_cell(element.name)
                if latch is not None and latch.clock_net != launch.clock_net:
                    problems.append(f"{where}: lockup {element.name} clocked by "
                                    f"{latch.clock_net}, not {launch.clock_net} of {launch.name}")
        if "tail" in kinds[:positions[-1]]:
            problems.append(f"{where}: tail latch before the last cell")

        # tail latch after a fall last cell only
        last = cells[-1]
        trailing = [element.kind for element in elements[positions[-1] + 1:]
                    if element.kind != "delay"]
        if needs_tail_latch(last) and trailing != ["tail"]:
            problems.append(f"{where}: {trailing or 'no tail latch'} after the fall last cell "
                            f"{last.name}")
        elif not needs_tail_latch(last) and trailing:
            problems.append(f"{where}: {trailing} after the rise last cell {last.name}")
        for element in elements[positions[-1] + 1:]:
            latch = plan.new_cell(element.name) if element.kind == "tail" else None
            if latch is not None and latch.clock_net != last.clock_net:
                problems.append(f"{where}: tail latch {element.name} clocked by "
                                f"{latch.clock_net}, not {last.clock_net} of {last.name}")

        # no chain ends on a synchronizer first stage
        if cells[-1].name in plan.first_stages:
            problems.append(f"{where}: ends on synchronizer first stage {cells[-1].name}")

    # segments whole, in order and in one chain
    where_is = {}
    for chain in plan.chains:
        for position, element in enumerate(chain.cells()):
            where_is[element.name] = (chain.index, position)
    for segment, names in plan.segments.items():
        spots = [where_is.get(name) for name in names]
        if None in spots:
            continue
        chains = {spot[0] for spot in spots}
        ordered = [spot[1] for spot in spots]
        if len(chains) != 1 or ordered != list(range(ordered[0], ordered[0] + len(ordered))):
            problems.append(f"segment {segment} is not kept whole and in order")

    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        raise StepError(f"plan check: {problems[0]}{more}")


# Edits


def plan_to_edits(plan, design, connections, enable_net=None):
    """Edits that turn the database into the plan's chains."""
    enable = enable_net or plan.enable_net
    if enable is None:
        raise StepError("plan_to_edits needs the scan enable net")
    pins = dict(connections.pins)
    remaining = {net: list(items) for net, items in connections.nets.items()}
    driven_by = {driver: net for net, driver in plan.new_nets.items()}
    makes, disconnects, connects, deletions, places = [], [], [], [], []
    touched = []

    for new_cell in plan.new_cells:
        makes.append(Edit("make_instance", name=new_cell.name, master=new_cell.master))
    for net in plan.new_nets:
        makes.append(Edit("make_net", net=net))

    def detach(pin):
        net = pins.get(pin)
        if net is None:
            return
        disconnects.append(Edit("disconnect", net=net, pin=pin))
        if net in remaining and pin in remaining[net]:
            remaining[net].remove(pin)
        touched.append(net)
        pins[pin] = None

    def attach(net, pin):
        if pins.get(pin) == net:
            return
        detach(pin)
        connects.append(Edit("connect", net=net, pin=pin))
        pins[pin] = net

    def output_net(name, out_pin, cell=None):
        pin = f"{name}/{out_pin}"
        if pin in driven_by:
            attach(driven_by[pin], pin)
            return driven_by[pin]
        if pins.get(pin):
            return pins[pin]
        if cell is not None and out_pin == cell.pins.q and cell.q_net:
            return cell.q_net
        raise StepError(f"no net known for output {pin}")

    for chain in sorted(plan.chains, key=lambda item: item.index):
        head = design.head(chain.index)
        if chain.head_net in plan.new_nets:
            attach(chain.head_net, head.pin)
        net = chain.head_net
        for element in chain.elements:
            if element.kind == "cell":
                cell = plan.cells.get(element.name) or design.cell(element.name)
                attach(net, f"{element.name}/{element.in_pin}")
                attach(enable, f"{element.name}/{cell.pins.se}")
                net = output_net(element.name, element.out_pin, cell)
            else:
                new_cell = plan.new_cell(element.name)
                attach(net, f"{element.name}/{element.in_pin}")
                if element.kind in LATCH_KINDS:
                    attach(new_cell.clock_net, f"{element.name}/{new_cell.pins['enable']}")
                    tie = next(item for item in plan.new_cells
                               if item.kind == "tie" and item.beside == element.name)
                    attach(tie.net, f"{element.name}/{new_cell.pins['clear']}")
                    attach(tie.net, f"{tie.name}/{tie.pins['out']}")
                net = output_net(element.name, element.out_pin)
        attach(net, chain.tail_pin)

    # remove ties that now drive nothing
    for net in dict.fromkeys(touched):
        left = remaining.get(net, [])
        drivers = [pin for pin in left if split_pin(pin)[0] in connections.ties]
        if len(drivers) == len(left):
            for pin in drivers:
                instance = split_pin(pin)[0]
                elsewhere = [other for other, items in remaining.items()
                             if other != net and any(split_pin(item)[0] == instance
                                                     for item in items)]
                if not elsewhere and Edit("delete_instance", name=instance) not in deletions:
                    deletions.append(Edit("delete_instance", name=instance))
            deletions.append(Edit("delete_net", net=net))

    for new_cell in plan.new_cells:
        places.append(Edit("place", name=new_cell.name, x=new_cell.x, y=new_cell.y))
    instance_deletions = [edit for edit in deletions if edit.kind == "delete_instance"]
    net_deletions = [edit for edit in deletions if edit.kind == "delete_net"]
    return makes + disconnects + connects + instance_deletions + net_deletions + places
