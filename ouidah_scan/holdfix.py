"""Shift hold repair"""

import copy
import math
import os
import re
import time
from dataclasses import dataclass
from pathlib import Path

from . import apply, drop, rules, verify
from .errors import InputError, StepError
from .model import LATCH_KINDS, Edit, Namer
from .timing import ShiftTiming, scan_cone_ports, setting

EPSILON = 0.001
NEIGHBOURS = 8
SWAP_RADIUS_UM = 60.0
FILL_WINDOW_UM = 10.0
FILL_WINDOW_DOUBLINGS = 4
MAX_DELAY_STACK = 4
DELAY_ROUNDS = 3
TRIES = 3


@dataclass
class Hop:
    chain: int
    launch: str | None
    capture: str | None
    slack: float | None
    reason: str | None = None


@dataclass
class PortHold:
    name: str
    slack: float
    after: float | None = None
    reason: str | None = None


@dataclass
class HoldModel:
    """Hold slack of a plain hop: arrival(launch) - arrival(capture) + offset + per_um * distance."""
    offset: float
    per_um: float
    samples: int

    def predict(self, launch_arrival, capture_arrival, distance):
        return launch_arrival - capture_arrival + self.offset + self.per_um * distance


def outcome(after, before, margin):
    """0 for a move that meets the margin, 1 for one that only improves its chains, else None.

    These are the two ways in which try_reorder accepts a timed move."""
    if after >= margin - EPSILON:
        return 0
    if after > before + EPSILON:
        return 1
    return None


def hop_changes(old, new, previous_hops):
    """Hops that a move makes, as report entries, and how many previous hops it breaks.

    old and new give the cell names of each chain that the move touches."""
    lost = drop.hops_of(old) - drop.hops_of(new)
    return drop.changed_entries(new, old), len(lost & previous_hops)


def choose(measured):
    """The timed move to keep, from (outcome, broken, wire, rank, ...) entries, or None.

    The best outcome comes first, then the fewest hops of the previous order broken, then
    the least added wire, and rank keeps the order of try_reorder on a tie."""
    kept = [entry for entry in measured if entry[0] is not None]
    return min(kept, key=lambda entry: entry[:4]) if kept else None


def fit_model(points):
    """Least-squares fit of (distance, slack - skew) with a slope that is not negative."""
    if not points:
        return HoldModel(0.0, 0.0, 0)
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    slope = 0.0
    if count >= 3 and spread > 1e-9:
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
        slope = max(slope, 0.0)
    return HoldModel(mean_y - slope * mean_x, slope, count)


class HoldFix:
    def __init__(self, design, config, map_path, routed=False, spef=None, log=print,
                 previous_map=None):
        self.design = design
        self.block = design.getBlock()
        self.config = config
        self.map_path = map_path
        self.routed = routed
        self.spef = spef or {}
        self.log = log
        self.step = "holdfix_routed" if routed else "holdfix"
        self.margin = float(setting(config, "hold.margin_ns", 0.05))
        self.guard_s = float(setting(config, "hold.guard_s", 3600.0))
        self.started = time.monotonic()
        self.delay_masters = list(setting(config, "cells.delay") or [])
        self.unit = self.block.getDbUnitsPerMicron()
        self.edits = []
        self.moves = []
        self.port_moves = []
        self.ports = []
        self.new_cells = []
        self.removed_fill = []
        self.freed = {}
        self.touched_nets = set()
        self.eco = {}
        self.report_dir = None
        self._slack_cache = {}
        self._places = {}
        self.previous_map = previous_map
        self.previous_hops = None

    # set-up

    def prepare(self):
        from . import writers

        # the snapshot loads Liberty, the parasitics and the shift-mode SDC
        self.timer = ShiftTiming(self.design, self.config, spef=self.spef, propagated=True)
        self.segments = self._segments()
        self.library = verify.CellLibrary(self.design, self.config)
        self.timer.load()
        chains, failures, checker = verify.trace_design(self.design, self.config, self.library)
        if failures or not all(chain.complete for chain in chains):
            raise StepError("holdfix needs whole chains: " + "; ".join(failures[:5]))
        self.checker = checker
        checksum = writers.checksum(verify.to_plan(chains))
        header, _ = verify._read_map(self.map_path)
        if header.get("checksum") != checksum:
            raise InputError(f"map checksum {header.get('checksum')} does not match the database {checksum}")
        self.input_checksum = header.get("checksum")

        # stop before any edit on chains that break the clocking rules, such as a fall-ending
        # chain stitched without its tail latch, because the final check would refuse them
        broken = checker.check(chains)
        if broken:
            raise StepError("holdfix needs chains that meet the clocking rules: "
                            + "; ".join(broken[:5]))
        self.chains = {chain.index: chain for chain in chains}
        self.tail_pins = {chain.index: chain.tail_pin for chain in chains}
        if self.previous_map:
            self._read_previous()
        self.namer = Namer([inst.getName() for inst in self.block.getInsts()] +
                           [net.getName() for net in self.block.getNets()])
        self._check_arrivals()
        self._check_other_endpoints()

    def _read_previous(self):
        """Hops of the previous map's order, its survivors under this database's names."""
        from . import writers

        loaded = writers.read_map(self.previous_map)
        before, source = drop.load_previous(loaded)
        if sorted(before) != sorted(self.chains):
            raise InputError(f"previous map has chains {sorted(before)[:3]}... "
                             f"but the database has {len(self.chains)}")
        current = [element.name for chain in self.chains.values() for element in chain.cells]
        matched = drop.match_registers([name for chain in before.values() for name in chain],
                                       current)
        self.previous_hops = drop.hops_of({index: [matched.get(name, name) for name in chain]
                                           for index, chain in before.items()})
        self.previous_source = {"path": self.previous_map, "checksum": source["checksum"]}
        kept = len(self.previous_hops & drop.hops_of(self._cell_names(self.chains)))
        self.log(f"previous map {self.previous_map}: {len(matched)} registers matched, "
                 f"{kept} of its {len(self.previous_hops)} hops still in the chains")

    def _cell_names(self, sequences):
        """Cell names of each chain, from chains or element lists."""
        return {index: [element.name for element in getattr(elements, "elements", elements)
                        if element.kind == "cell"] for index, elements in sequences.items()}

    def _segments(self):
        """Segment of each fixed cell, from membership on the database snapshot."""
        from . import membership, odb_io

        # port budgets count from the mean clock arrival once the tree is built, as at sign-off
        odb_io.Tcl(self.design)("set ::clock_tree_built 1")
        snapshot = odb_io.read_snapshot(self.design, self.config, allow_stitched=True,
                                        func_slack=False, log=self.log,
                                        before_sdc=lambda tcl: self.timer.load_parasitics())
        self.snapshot = snapshot

        # Membership is settled by stitch, so holdfix lifts the share limit and
        # takes only the segments.
        relaxed = copy.deepcopy(self.config)
        relaxed.membership["max_excluded_share"] = 1.0
        members, _ = membership.classify(snapshot, relaxed)
        return {cell.name: cell.segment for cell in members if cell.segment is not None}

    def _clock_pin(self, element):
        inst = self.block.findInst(element.name)
        if element.kind == "cell":
            return inst.findITerm(self.library.scan_pins(element.master).clock), True
        if element.kind in LATCH_KINDS:
            pins = self.library.latch_pins(element.master)
            return inst.findITerm(pins.gate), pins.gate_active_low
        return None, True

    def _check_arrivals(self):
        """Read every clock arrival, and stop where a chain element has none."""
        self.arrival = {}
        missing = []
        for chain in self.chains.values():
            for element in chain.elements:
                iterm, active_rise = self._clock_pin(element)
                if iterm is None:
                    continue
                arrival = self.timer.clock_arrival(iterm, active_rise)
                if arrival is None:
                    missing.append(self.design.getITermName(iterm))
                self.arrival[element.name] = arrival
        if missing:
            shown = ", ".join(missing[:20])
            more = f" and {len(missing) - 20} more" if len(missing) > 20 else ""
            raise StepError(f"no shift-mode clock arrival at {len(missing)} clock pins: {shown}{more}")

    def _scan_pins(self):
        names = set()
        for chain in self.chains.values():
            for element in chain.elements:
                names.add(f"{element.name}/{element.in_pin}")
            names.add(chain.tail_pin)
        return names

    def _other_endpoints(self):
        """Hold slack of the endpoints that are no hop: (worst, [(name, slack)] under the margin)."""
        tails = [verify.find_pin(self.block, chain.tail_pin) for chain in self.chains.values()]
        ports, instances = scan_cone_ports(self.block, [term for term in tails if hasattr(term, "getInst")])
        skip = self._scan_pins() | ports
        return self.timer.endpoint_hold(skip_pins=skip, skip_instances=instances, limit=self.margin)

    def _check_other_endpoints(self):
        """Stop on endpoints that no hop move and no later step can mend.

        After the tree the stock repair still follows, so endpoints under zero that are no hop
        are listed and left to it. After routing nothing follows: an output port under the
        margin takes a delay cell once the hops are repaired, and any other endpoint under
        zero stops the step.
        """
        worst, failing = self._other_endpoints()
        self.worst_other = worst
        self.left_to_repair = []
        stopping = []
        for name, slack in failing:
            if self.routed and self.block.findBTerm(name) is not None:
                self.ports.append(PortHold(name, slack))
            elif slack >= 0:
                continue
            elif self.routed:
                stopping.append((name, slack))
            else:
                self.left_to_repair.append((name, slack))
        if self.left_to_repair:
            self.log(f"{len(self.left_to_repair)} other endpoints under zero are left to the stock "
                     f"repair, worst {self.left_to_repair[0][0]} {self.left_to_repair[0][1]:.3f}")
        if stopping:
            listed = ", ".join(f"{name} {slack:.3f}" for name, slack in stopping[:20])
            more = f" and {len(stopping) - 20} more" if len(stopping) > 20 else ""
            raise StepError(f"shift hold fails at {len(stopping)} endpoints that are no hop: "
                            f"{listed}{more}")

    # geometry and nets

    def _inst_xy(self, name):
        if name not in self._places:
            box = self.block.findInst(name).getBBox()
            self._places[name] = ((box.xMin() + box.xMax()) / 2 / self.unit,
                                  (box.yMin() + box.yMax()) / 2 / self.unit)
        return self._places[name]

    def _pin_xy(self, path):
        if path not in self._places:
            self._places[path] = self._find_pin_xy(path)
        return self._places[path]

    def _find_pin_xy(self, path):
        term = verify.find_pin(self.block, path)
        if term is None:
            return (0.0, 0.0)
        if hasattr(term, "getInst"):
            return self._inst_xy(term.getInst().getName())
        box = term.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / self.unit, (box.yMin() + box.yMax()) / 2 / self.unit)

    def _distance(self, launch, capture_entry, chain):
        start = self._inst_xy(launch.name) if launch else self._pin_xy(chain.head_pin)
        end = self._pin_xy(capture_entry)
        return abs(start[0] - end[0]) + abs(start[1] - end[1])

    def _out_net(self, element, chain):
        if element is None:
            return chain.head_net
        net = self.block.findInst(element.name).findITerm(element.out_pin).getNet()
        return net.getName() if net else None

    def _entry_net(self, entry):
        term = verify.find_pin(self.block, entry)
        net = term.getNet() if term is not None else None
        return net.getName() if net else None

    def _dont_touch(self, net_name):
        net = self.block.findNet(net_name) if net_name else None
        return bool(net and net.isDoNotTouch())

    # hops

    def _capture_pin(self, element, chain):
        """The timing endpoint of a hop: SI, latch D, or the tail pin."""
        if element is None:
            return verify.find_pin(self.block, chain.tail_pin)
        inst = self.block.findInst(element.name)
        return inst.findITerm(element.in_pin)

    def hops(self, chain):
        """(launch, capture) pairs of a chain, delay cells folded into their capture."""
        pairs = []
        launch = None
        for element in chain.elements:
            if element.kind == "delay":
                continue
            pairs.append((launch, element))
            launch = element
        pairs.append((launch, None))
        return pairs

    def measure(self, chain, launch, capture):
        pin = self._capture_pin(capture, chain)
        slack = self.timer.hold_slack(pin)
        if slack is None:
            raise StepError(f"chain {chain.index}: no shift hold check at {verify.term_name(self.design, pin)}")
        return slack

    def measure_all(self):
        found = []
        for chain in self.chains.values():
            for launch, capture in self.hops(chain):
                slack = self.measure(chain, launch, capture)
                found.append(Hop(chain.index, launch.name if launch else None,
                                 capture.name if capture else None, slack))
        return found

    def fit(self):
        points = []
        for chain in self.chains.values():
            for launch, capture in self.hops(chain):
                if not self._plain_cells(launch, capture):
                    continue
                if any(element.kind == "delay" for element in self._between(chain, launch, capture)):
                    continue
                slack = self.measure(chain, launch, capture)
                skew = self.arrival[launch.name] - self.arrival[capture.name]
                points.append((self._distance(launch, capture.entry, chain), slack - skew))
        self.model = fit_model(points)
        self.log(f"hold model: {self.model.offset:.3f} ns + {self.model.per_um * 1000:.3f} ps/um "
                 f"from {self.model.samples} plain hops")

    @staticmethod
    def _plain_cells(launch, capture):
        return launch is not None and capture is not None and launch.kind == "cell" \
            and capture.kind == "cell" and launch.edge == capture.edge

    def _between(self, chain, launch, capture):
        elements = chain.elements
        start = elements.index(launch) + 1 if launch else 0
        end = elements.index(capture) if capture else len(elements)
        return elements[start:end]

    # prediction

    def predict(self, chain, old_pairs, launch, capture, slot):
        """Predicted slack of a new hop; slot is the old hop it replaces."""
        key = (launch.name if launch else None, capture.name if capture else None)
        if key in old_pairs:
            return old_pairs[key]
        capture_entry = capture.entry if capture else chain.tail_entry
        distance = self._distance(launch, capture_entry, chain)
        if self._plain_cells(launch, capture):
            return self.model.predict(self.arrival[launch.name], self.arrival[capture.name], distance)
        old_launch, old_capture, old_slack = slot
        change = 0.0
        if launch is not None and old_launch is not None:
            change += self.arrival.get(launch.name, 0.0) - self.arrival.get(old_launch.name, 0.0)
        if capture is not None and old_capture is not None:
            change -= self.arrival.get(capture.name, 0.0) - self.arrival.get(old_capture.name, 0.0)
        old_entry = old_capture.entry if old_capture else chain.tail_entry
        old_distance = self._distance(old_launch, old_entry, chain)
        return old_slack + change + self.model.per_um * (distance - old_distance)

    # moves

    def _runs(self, chain):
        """Maximal runs of consecutive cells of one tree and edge."""
        runs = []
        current = []
        for position, element in enumerate(chain.elements):
            if element.kind == "cell" and current and \
                    (chain.elements[current[-1]].tree, chain.elements[current[-1]].edge) == \
                    (element.tree, element.edge) and current[-1] == position - 1:
                current.append(position)
                continue
            if current:
                runs.append(current)
            current = [position] if element.kind == "cell" else []
        if current:
            runs.append(current)
        return runs

    def _segments_kept(self, elements):
        """True when every segment's cells stay consecutive and in their order."""
        found = {}
        for position, element in enumerate(elements):
            segment = self.segments.get(element.name)
            if segment is not None:
                found.setdefault(segment, []).append((position, element.name))
        for segment, entries in found.items():
            positions = [position for position, _ in entries]
            names = [name for _, name in entries]
            if positions != list(range(positions[0], positions[0] + len(positions))):
                return False
            if names != [name for name in self.segment_order[segment] if name in names]:
                return False
        return True

    def _candidates(self, chain, hop_capture):
        """Reorderings of the chain, or pairs of chains, that touch the short hop."""
        elements = chain.elements
        position = elements.index(hop_capture) if hop_capture else len(elements)
        candidates = []
        for run in self._runs(chain):
            first, last = run[0], run[-1]
            # the short hop enters the run, lies inside it, or leaves it
            if not (first <= position <= last + 1):
                continue
            cells = [elements[index] for index in run]
            orders = [("reverse", list(reversed(cells)))]
            for shift in range(1, len(cells)):
                orders.append((f"shift {shift}", cells[shift:] + cells[:shift]))
            # move a cell of the hop to another place in the run
            for index in (position - 1, position):
                if not first <= index <= last:
                    continue
                rest = [cell for cell in cells if cell is not elements[index]]
                for place in range(len(rest) + 1):
                    if place == index - first:
                        continue
                    order = rest[:place] + [elements[index]] + rest[place:]
                    orders.append((f"move {elements[index].name} to {place}", order))
            for name, order in orders:
                candidates.append((name, {chain.index: elements[:first] + order + elements[last + 1:]}))
            # swap a cell of the hop with a nearby cell of the same run
            for index in (position - 1, position):
                if not first <= index <= last:
                    continue
                for other in run:
                    if other == index:
                        continue
                    a = elements[index]
                    b = elements[other]
                    if self._cell_distance(a, b) > SWAP_RADIUS_UM:
                        continue
                    swapped = list(elements)
                    swapped[index], swapped[other] = swapped[other], swapped[index]
                    candidates.append((f"swap {a.name} {b.name}", {chain.index: swapped}))
        # exchange the capture or the launch with a cell of a neighbouring chain
        for index in (position - 1, position):
            if not 0 <= index < len(elements) or elements[index].kind != "cell":
                continue
            cell = elements[index]
            if cell.name in self.segments:
                continue
            for other_chain, other_index in self._nearest_in_group(cell, chain.index):
                mine = list(elements)
                theirs = list(other_chain.elements)
                partner = theirs[other_index].name
                mine[index], theirs[other_index] = theirs[other_index], mine[index]
                candidates.append((f"exchange {cell.name} {partner}",
                                   {chain.index: mine, other_chain.index: theirs}))
        return candidates

    def _cell_distance(self, a, b):
        xa, ya = self._inst_xy(a.name)
        xb, yb = self._inst_xy(b.name)
        return abs(xa - xb) + abs(ya - yb)

    def _nearest_in_group(self, cell, chain_index):
        found = []
        for chain in self.chains.values():
            if chain.index == chain_index:
                continue
            for position, element in enumerate(chain.elements):
                if element.kind == "cell" and (element.tree, element.edge) == (cell.tree, cell.edge) \
                        and element.name not in self.segments:
                    found.append((self._cell_distance(cell, element), chain, position))
        found.sort(key=lambda item: item[0])
        return [(chain, position) for _, chain, position in found[:NEIGHBOURS]]

    def _pairs(self, chain, elements):
        pairs = []
        launch = None
        for element in elements:
            if element.kind == "delay":
                continue
            pairs.append((launch, element))
            launch = element
        pairs.append((launch, None))
        return pairs

    def evaluate(self, sequences):
        """Predicted worst slack and added wire of a candidate."""
        worst = math.inf
        wire = 0.0
        changed = []
        for index, elements in sequences.items():
            chain = self.chains[index]
            old = self._pairs(chain, chain.elements)
            new = self._pairs(chain, elements)
            old_pairs = self.chain_slacks(index)
            old_set = set(old_pairs)
            for slot, (launch, capture) in enumerate(new):
                key = (launch.name if launch else None, capture.name if capture else None)
                if key in old_set:
                    worst = min(worst, old_pairs[key])
                    continue
                previous = old[slot] if slot < len(old) else old[-1]
                slot_info = (previous[0], previous[1], old_pairs[(previous[0].name if previous[0] else None,
                                                                   previous[1].name if previous[1] else None)])
                predicted = self.predict(chain, old_pairs, launch, capture, slot_info)
                worst = min(worst, predicted)
                changed.append(key)
                entry = capture.entry if capture else chain.tail_entry
                old_entry = previous[1].entry if previous[1] else chain.tail_entry
                wire += self._distance(launch, entry, chain) - self._distance(previous[0], old_entry, chain)
        return worst, wire, changed

    def _legal(self, sequences):
        for index, elements in sequences.items():
            chain = self.chains[index]
            if not self._segments_kept(elements):
                return False

            # a delay cell stays on its own hop
            old = {element.name: position for position, element in enumerate(chain.elements)}
            for position, element in enumerate(elements):
                if element.kind != "delay":
                    continue
                before = elements[position - 1].name if position else None
                after = elements[position + 1].name if position + 1 < len(elements) else None
                was = old.get(element.name)
                if was is None:
                    return False
                old_before = chain.elements[was - 1].name if was else None
                old_after = chain.elements[was + 1].name if was + 1 < len(chain.elements) else None
                if (before, after) != (old_before, old_after):
                    return False

            for launch, capture in self._pairs(chain, elements):
                if launch is not None and capture is not None and launch.kind == "cell" \
                        and capture.kind == "cell" and rules.hop_rule(launch, capture) != "plain":
                    return False
            if not self._tail_kept(elements):
                return False

            # every reconnected net must be free to touch
            for _, old_net, new_net in self._reconnections(chain, elements):
                if self._dont_touch(old_net) or self._dont_touch(new_net):
                    return False
        return True

    @staticmethod
    def _tail_kept(elements):
        """True when the last cell still takes a tail latch clocked like it, or none.

        A move that changes the last cell keeps the tail latch where it is, so the new
        last cell must be a fall cell of the latch's tree and edge, or a rise cell where
        there is no tail latch."""
        cells = [element for element in elements if element.kind == "cell"]
        tails = [element for element in elements if element.kind == "tail"]
        if not cells:
            return not tails
        last = cells[-1]
        if rules.needs_tail_latch(last) != bool(tails):
            return False
        return all((latch.tree, latch.net_edge) == (last.tree, last.net_edge) for latch in tails)

    def _reconnections(self, chain, elements):
        """(entry pin, old net, new net) for every entry pin whose driver changes."""
        changes = []
        previous_net = chain.head_net
        for element in elements + [None]:
            entry = element.entry if element else chain.tail_entry
            current = self._entry_net(entry)
            if current != previous_net and previous_net not in self._upstream(current):
                changes.append((entry, current, previous_net))
            previous_net = self._out_net(element, chain) if element else None
        return changes

    def _upstream(self, net_name):
        """The net and the nets that drive it through plain, non-inverting buffers."""
        nets = []
        net = self.block.findNet(net_name) if net_name else None
        while net is not None and len(nets) < 16:
            nets.append(net.getName())
            driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
            single = self.library.single_input(driver.getInst().getMaster()) if driver else None
            if single is None or single[2]:
                break
            net = driver.getInst().findITerm(single[0]).getNet()
        return nets

    def _edits_for(self, sequences):
        edits = []
        for index, elements in sequences.items():
            for entry, old, new in self._reconnections(self.chains[index], elements):
                if old:
                    edits.append(Edit("disconnect", net=old, pin=entry))
                edits.append(Edit("connect", net=new, pin=entry))
                self.touched_nets.update(name for name in (old, new) if name)
        return edits

    def _apply(self, edits):
        apply.apply_edits(self.design, edits, log=lambda message: None)

    def _affected_slack(self, sequences):
        worst = math.inf
        for index, elements in sequences.items():
            chain = self.chains[index]
            for launch, capture in self._pairs(chain, elements):
                worst = min(worst, self.measure(chain, launch, capture))
        return worst

    def try_reorder(self, hop):
        chain = self.chains[hop.chain]
        capture = next((e for e in chain.elements if e.name == hop.capture), None) if hop.capture else None
        found = []
        for name, sequences in self._candidates(chain, capture):
            predicted, wire, changed = self.evaluate(sequences)
            if predicted >= self.margin:
                found.append((wire, name, sequences, predicted))
        found.sort(key=lambda item: item[0])
        if self.previous_hops is not None:
            return self._reorder_keeping(hop, found)

        # check legality on the cheapest few only, because it walks the nets
        candidates = []
        for item in found:
            if self._legal(item[2]):
                candidates.append(item)
            if len(candidates) == TRIES:
                break
        before = self._affected_slack({index: self.chains[index].elements
                                       for index in set().union(*[c[2].keys() for c in candidates[:3]])}) \
            if candidates else None
        for wire, name, sequences, predicted in candidates:
            old = {index: list(self.chains[index].elements) for index in sequences}
            forward = self._edits_for(sequences)
            self._apply(forward)
            for index, elements in sequences.items():
                self.chains[index].elements = list(elements)
            after = self._affected_slack(sequences)
            for index in sequences:
                self._slack_cache.pop(index, None)
            if after >= self.margin - EPSILON or after > before + EPSILON:
                self.edits.extend(forward)
                self.moves.append({"chain": hop.chain, "hop": [hop.launch, hop.capture], "move": name,
                                   "predicted_ns": round(predicted, 4), "measured_ns": round(after, 4),
                                   "added_wire_um": round(wire, 2)})
                self.log(f"chain {hop.chain} hop {hop.launch} -> {hop.capture}: {name}, "
                         f"predicted {predicted:.3f} ns, timed {after:.3f} ns")
                return name
            back = self._edits_for(old)
            for index, elements in old.items():
                self.chains[index].elements = elements
            self._apply(back)
        return None

    def _reorder_keeping(self, hop, found):
        """try_reorder with a previous map: time each candidate, then keep the best.

        The candidates are the cheapest few legal moves by wire, as without a previous map,
        and the few that break the fewest hops of the previous order. Each is judged against
        the worst slack of its own chains before the move. For a move that try_reorder would
        also time, that is never lower than the figure over all its candidates' chains."""
        index = {id(item): rank for rank, item in enumerate(found)}
        changes = {id(item): hop_changes(self._cell_names({number: self.chains[number]
                                                           for number in item[2]}),
                                         self._cell_names(item[2]), self.previous_hops)
                   for item in found}
        legal = {}

        def first_legal(items):
            chosen = []
            for item in items:
                if id(item) not in legal:
                    legal[id(item)] = self._legal(item[2])
                if legal[id(item)]:
                    chosen.append(item)
                if len(chosen) == TRIES:
                    break
            return chosen

        keeping = sorted(found, key=lambda item: (changes[id(item)][1], index[id(item)]))
        candidates = {id(item): item for item in first_legal(found) + first_legal(keeping)}

        # time each candidate and put its chains back
        measured = []
        for item in sorted(candidates.values(), key=lambda item: index[id(item)]):
            wire, name, sequences, predicted = item
            old = {number: list(self.chains[number].elements) for number in sequences}
            before = self._affected_slack(old)
            self._apply(self._edits_for(sequences))
            for number, elements in sequences.items():
                self.chains[number].elements = list(elements)
            after = self._affected_slack(sequences)
            for number in sequences:
                self._slack_cache.pop(number, None)
            back = self._edits_for(old)
            for number, elements in old.items():
                self.chains[number].elements = elements
            self._apply(back)
            measured.append((outcome(after, before, self.margin), changes[id(item)][1], wire,
                             index[id(item)], item))
        best = choose(measured)
        if best is None:
            return None

        # make the chosen move again
        wire, name, sequences, predicted = best[4]
        created, broken = changes[id(best[4])]
        forward = self._edits_for(sequences)
        self._apply(forward)
        for number, elements in sequences.items():
            self.chains[number].elements = list(elements)
        after = self._affected_slack(sequences)
        for number in sequences:
            self._slack_cache.pop(number, None)
        self.edits.extend(forward)
        self.moves.append({"chain": hop.chain, "hop": [hop.launch, hop.capture], "move": name,
                           "predicted_ns": round(predicted, 4), "measured_ns": round(after, 4),
                           "added_wire_um": round(wire, 2), "created_hops": created,
                           "broken_previous_hops": broken})
        self.log(f"chain {hop.chain} hop {hop.launch} -> {hop.capture}: {name}, "
                 f"predicted {predicted:.3f} ns, timed {after:.3f} ns, "
                 f"{broken} previous hops broken, {len(measured)} moves timed")
        return name

    def try_delay(self, hop):
        """Insert the shortest delay cell that meets the margin on the hop."""
        chain = self.chains[hop.chain]
        elements = chain.elements
        capture = next((e for e in elements if e.name == hop.capture), None) if hop.capture else None
        entry = capture.entry if capture else chain.tail_entry
        inserted, reason = self._insert_delay(entry, self._capture_pin(capture, chain))
        if inserted is None:
            return None, reason
        name, master, after = inserted
        cell_in, cell_out = self._delay_pins(self.design.getDb().findMaster(master))
        delay = verify.Traced("delay", name, cell_in, cell_out, master, entry=f"{name}/{cell_in}")
        position = elements.index(capture) if capture else len(elements)
        chain.elements = elements[:position] + [delay] + elements[position:]
        self._slack_cache.pop(hop.chain, None)
        self.moves.append({"chain": hop.chain, "hop": [hop.launch, hop.capture], "move": f"delay {master}",
                           "measured_ns": round(after, 4)})
        if self.previous_hops is not None:
            self.moves[-1].update({"created_hops": [], "broken_previous_hops": 0})
        self.log(f"chain {hop.chain} hop {hop.launch} -> {hop.capture}: delay cell {name} ({master}), "
                 f"timed {after:.3f} ns")
        return name, None if after >= self.margin - EPSILON else "no_move"

    def try_port_delay(self, port):
        """Insert the shortest delay cell that meets the margin ahead of an output port.

        The cell goes between the port net's driver and that net, so that the net keeps the
        port's name and the netlist written from the block keeps one driver on the port."""
        bterm = self.block.findBTerm(port.name)
        net = bterm.getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if net is None or len(drivers) != 1 or net.getITermCount() != 1 or net.getBTermCount() != 1:
            return None, "shared_port_net"
        if drivers[0].getInst().isDoNotTouch():
            return None, "dont_touch_net"
        inserted, reason = self._insert_delay(self.design.getITermName(drivers[0]), bterm, driver_side=True)
        if inserted is None:
            return None, reason
        name, master, after = inserted
        self.port_moves.append({"port": port.name, "instance": name, "move": f"delay {master}",
                                "measured_ns": round(after, 4)})
        self.log(f"port {port.name}: delay cell {name} ({master}), timed {after:.3f} ns")
        return name, None if after >= self.margin - EPSILON else "no_move"

    def _insert_delay(self, entry, endpoint, driver_side=False):
        """Put the shortest delay cell that meets the margin at the endpoint ahead of the entry pin.

        The entry is a load pin, which the cell drives on a new net, or with driver_side a
        driver pin, which drives the cell on a new net while the cell takes over the old one.
        Returns ((instance, master, slack after), None), or (None, reason)."""
        old_net = self._entry_net(entry)
        if self._dont_touch(old_net):
            return None, "dont_touch_net"
        name = self.namer("delay")
        net = self.namer("net")
        x, y = self._pin_xy(entry)
        best = None
        for master in self.delay_masters:
            master_object = self.design.getDb().findMaster(master)
            if master_object is None:
                raise InputError(f"cell {master} is not in Liberty")
            place = Edit("place", name=name, x=x, y=y)
            cell_in, cell_out = self._delay_pins(master_object)
            upstream, downstream = (net, old_net) if driver_side else (old_net, net)
            edits = [Edit("make_instance", name=name, master=master),
                     Edit("make_net", name=net, net=net),
                     Edit("disconnect", net=old_net, pin=entry),
                     Edit("connect", net=net, pin=entry),
                     Edit("connect", net=upstream, pin=f"{name}/{cell_in}"),
                     Edit("connect", net=downstream, pin=f"{name}/{cell_out}"),
                     place]
            edits = apply.add_supply_edits(self.design, edits, [master])
            if self.routed:
                site = self._clear_fill(x, y, master_object)
                if site is None:
                    return None, "no_free_site"
                place.x, place.y, place.orient = site
            self._apply(edits)
            try:
                apply.legalize(self.design, [name], edits, log=lambda message: None)
            except StepError:
                self._undo_delay(name, net, old_net, entry)
                return None, "no_free_site"
            after = self.timer.hold_slack(endpoint)
            if after >= self.margin - EPSILON or master == self.delay_masters[-1]:
                best = (master, edits, after)
                break
            self._undo_delay(name, net, old_net, entry)
        if best is None:
            return None, "no_move"
        master, edits, after = best
        self.edits.extend(edits)
        self.touched_nets.update((old_net, net))
        x, y = self._inst_xy(name)
        self.new_cells.append({"instance": name, "master": master, "x_um": round(x, 3), "y_um": round(y, 3)})
        return (name, master, after), None

    def _delay_pins(self, master):
        single = self.library.single_input(master)
        if single is None:
            raise InputError(f"cell {master.getName()} is not a buffer")
        return single[0], single[1]

    def _undo_delay(self, name, net, old_net, entry):
        inst = self.block.findInst(name)
        if inst is not None:
            self._apply([Edit("disconnect", net=net, pin=entry), Edit("delete_instance", name=name),
                         Edit("delete_net", name=net, net=net), Edit("connect", net=old_net, pin=entry)])

    # routed ECO

    def _clear_fill(self, x, y, master):
        """Free the nearest sites that take a new cell, and return its place.

        A routed block is filled, so the only free sites are those a removal opens. A cell
        whose window has no run of fill wide enough would be legalized into another
        cell's window hundreds of um away, so the window grows instead, and only the fill
        under the chosen sites is removed.
        """
        width = master.getWidth()
        half = FILL_WINDOW_UM * self.unit
        site = None
        for _ in range(FILL_WINDOW_DOUBLINGS + 1):
            site = self._free_site(x * self.unit, y * self.unit, half, width)
            if site is not None:
                break
            half *= 2
        if site is None:
            return None
        row, left, fill = site

        # remove the fill under the footprint, and keep the whole of it free for later cells
        bottom = row.getBBox().yMin()
        for inst in fill:
            box = inst.getBBox()
            if box.xMax() <= left or box.xMin() >= left + width:
                continue
            self.freed.setdefault(bottom, []).append((box.xMin(), box.xMax()))
            self.removed_fill.append(inst.getMaster().getName())
            edit = Edit("delete_instance", name=inst.getName())
            self.edits.append(edit)
            self._apply([edit])
        return left / self.unit, bottom / self.unit, row.getOrient()

    def _free_site(self, x, y, half, width):
        """(row, left edge, fill in the row) of the free run nearest to a point."""
        left_limit, right_limit = x - half - width, x + half + width
        rows = [row for row in self.block.getRows()
                if abs((row.getBBox().yMin() + row.getBBox().yMax()) / 2 - y) <= half]
        if not rows:
            return None
        low = min(row.getBBox().yMin() for row in rows)
        high = max(row.getBBox().yMax() for row in rows)
        fill, occupied = [], []
        for inst in self.block.getInsts():
            box = inst.getBBox()
            if box.xMax() <= left_limit or box.xMin() >= right_limit or box.yMax() <= low or box.yMin() >= high:
                continue
            (fill if inst.getMaster().isFiller() else occupied).append((inst, box))

        best = None
        for row in rows:
            bounds = row.getBBox()
            step = row.getSite().getWidth()
            in_row = [inst for inst, box in fill if box.yMin() == bounds.yMin()]
            spans = [(box.xMin(), box.xMax()) for inst, box in fill if box.yMin() == bounds.yMin()]
            spans += self.freed.get(bounds.yMin(), [])
            taken = [(box.xMin(), box.xMax()) for _, box in occupied
                     if box.yMin() < bounds.yMax() and box.yMax() > bounds.yMin()]
            for start, end in _subtract(_merge(spans), taken):
                start = max(start, bounds.xMin(), int(left_limit))
                end = min(end, bounds.xMax(), int(right_limit))
                first = bounds.xMin() + -(-(start - bounds.xMin()) // step) * step
                last = bounds.xMin() + (end - width - bounds.xMin()) // step * step
                if last < first:
                    continue
                target = bounds.xMin() + round((x - width / 2 - bounds.xMin()) / step) * step
                left = min(max(target, first), last)
                distance = abs(left + width / 2 - x) + abs((bounds.yMin() + bounds.yMax()) / 2 - y)
                if best is None or distance < best[0]:
                    best = (distance, row, left, in_row)
        return None if best is None else best[1:]

    def _routing_layers(self):
        low = os.environ.get("MIN_ROUTING_LAYER", "Metal2")
        high = os.environ.get("MAX_ROUTING_LAYER", "Metal5")
        return f"{low}-{high}"

    def start_eco(self):
        """Open an incremental global route before the first netlist edit."""
        from .odb_io import Tcl

        # The Python session starts with one thread whatever openroad -threads says, and the
        # router's pin access over the whole block then takes three times as long.
        tcl = Tcl(self.design)
        self.eco["threads"] = _threads()
        tcl(f"set_thread_count {self.eco['threads']}")
        self.started = time.monotonic()
        self.pins_at_start = _net_pins(self.block)
        self.wired_at_start = {net.getName() for net in self.block.getNets() if net.getWire() is not None}
        self.fill_masters = sorted({inst.getMaster().getName() for inst in self.block.getInsts()
                                    if inst.getMaster().isFiller()})
        tcl(f"set_routing_layers -signal {self._routing_layers()}")
        tcl("global_route -start_incremental")

    def route(self):
        """Refill the cleared sites and route the nets that lost their wires."""
        from odb import dbWire_destroy

        from .odb_io import Tcl, tcl_quote

        tcl = Tcl(self.design)

        # refill, and record the new fill so that the change list replays it
        fill = []
        if self.removed_fill:
            # Refill with every fill master of the block, because the gap left beside a new cell
            # need not match the removed masters.
            before = {inst.getName() for inst in self.block.getInsts()}
            tcl(f"filler_placement {tcl_quote(' '.join(self.fill_masters))}")
            for inst in self.block.getInsts():
                if inst.getName() in before:
                    continue
                x, y = inst.getLocation()
                fill += [Edit("make_instance", name=inst.getName(), master=inst.getMaster().getName()),
                         Edit("place", name=inst.getName(), x=x / self.unit, y=y / self.unit,
                              orient=inst.getOrient())]
            self.edits.extend(apply.add_supply_edits(self.design, fill, None))
            self.log(f"removed {len(self.removed_fill)} fill cells, refilled with {len(fill) // 2}")

        # end the global route, then take the wires off every net whose pins changed
        tcl("global_route -end_incremental")
        for name in sorted(self.touched_nets):
            net = self.block.findNet(name)
            if net is not None and net.getWire() is not None:
                dbWire_destroy(net.getWire())
        changed = sorted(name for name, pins in _net_pins(self.block).items()
                         if pins != self.pins_at_start.get(name) and name not in SUPPLY_NETS)
        unrouted = sorted(net.getName() for net in self.block.getNets() if net.getWire() is None
                          and net.getSigType() not in ("POWER", "GROUND")
                          and net.getITermCount() + net.getBTermCount() > 1)
        strays = [name for name in unrouted if name in self.wired_at_start and name not in self.touched_nets]
        self.log(f"{len(changed)} nets changed pins, {len(unrouted)} nets to route "
                 f"({len(strays)} of them untouched)")

        # route, and stop on any violation the router leaves
        drc = Path(self.report_dir or ".") / "holdfix_routed.drc.rpt"
        routing = time.monotonic()
        try:
            tcl(f"detailed_route -output_drc {tcl_quote(str(drc))} -verbose 1")
        except RuntimeError as error:
            raise StepError(f"detailed route failed: {error}") from None
        violations = router_violations(tcl("detailed_route_num_drvs"))
        routed_s = time.monotonic() - routing
        self.log(f"routed {len(unrouted)} nets in {routed_s / 60:.1f} min on {self.eco['threads']} threads, "
                 f"{violations} router violations")
        self.eco.update({"nets_changed": len(changed), "nets_routed": len(unrouted),
                         "untouched_routed": strays, "router_violations": violations,
                         "detailed_route_s": round(routed_s, 1),
                         "removed_fill": len(self.removed_fill), "refill": len(fill) // 2})
        if violations:
            raise StepError(f"detailed route left {violations} violations ({drc})")

        # time the hops on the new wires
        self.timer.estimate_parasitics()
        self.eco["eco_s"] = round(time.monotonic() - self.started, 1)
        self.log(f"extracted the routed block again ({self.timer.parasitics})")

    def chain_wire(self, chain):
        """Manhattan wire of a plan chain from head pin to tail pin, in um."""
        points = [self._pin_xy(chain.head_pin or chain.head_net)]
        points += [self._inst_xy(element.name) for element in chain.elements]
        points.append(self._pin_xy(chain.tail_pin))
        return round(sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])), 3)

    # main loop

    def check_guard(self):
        # The guard only stops the step, so that a block with thousands of short hops
        # cannot run for hours; it never cuts the repair short with a partial result.
        if time.monotonic() - self.started > self.guard_s:
            raise StepError(f"holdfix passed hold.guard_s ({self.guard_s:g} s) before it had "
                            f"tried every short hop; raise it, or look at the clock tree if "
                            f"that many hops are short")

    def repair(self):
        before = self.measure_all()
        self.hops_before = before
        self.fit()
        short = sorted([hop for hop in before if hop.slack < self.margin], key=lambda hop: hop.slack)
        self.log(f"{len(short)} of {len(before)} hops under the {self.margin:.3f} ns margin, "
                 f"worst {min((hop.slack for hop in before), default=0.0):.3f} ns")
        self.segment_order = {}
        for chain in self.chains.values():
            for element in chain.elements:
                segment = self.segments.get(element.name)
                if segment is not None:
                    self.segment_order.setdefault(segment, []).append(element.name)

        if self.routed:
            self.start_eco()

        # order first
        for hop in short:
            self.check_guard()
            current = self._current_slack(hop)
            if current is None or current >= self.margin:
                continue
            self.try_reorder(hop)

        # delay cells last, stacked where the longest one is not enough
        # Reorders make new hops that the first list does not hold, so the chains are timed again
        # before each round and every hop under the margin gets its turn once.
        tried = set()
        for _ in range(DELAY_ROUNDS):
            pending = sorted([hop for hop in self.measure_all() if hop.slack is not None and
                              hop.slack < self.margin and (hop.chain, hop.launch, hop.capture) not in tried],
                             key=lambda hop: hop.slack)
            if not pending:
                break
            for hop in pending:
                tried.add((hop.chain, hop.launch, hop.capture))
                for _ in range(MAX_DELAY_STACK):
                    self.check_guard()
                    current = self._current_slack(hop)
                    if current is None or current >= self.margin:
                        break
                    name, reason = self.try_delay(hop)
                    if name is None:
                        hop.reason = reason
                        break
                    if self._current_slack(hop) <= current + EPSILON:
                        hop.reason = "no_move"
                        break

        # output ports under the margin, where no order helps
        for port in self.ports:
            bterm = self.block.findBTerm(port.name)
            for _ in range(MAX_DELAY_STACK):
                self.check_guard()
                current = self.timer.hold_slack(bterm)
                if current is None or current >= self.margin - EPSILON:
                    break
                name, reason = self.try_port_delay(port)
                if name is None:
                    port.reason = reason
                    break
                if self.timer.hold_slack(bterm) <= current + EPSILON:
                    port.reason = "no_move"
                    break

        if self.routed and self.touched_nets:
            self.route()
        for port in self.ports:
            port.after = self.timer.hold_slack(self.block.findBTerm(port.name))
            if port.after is not None and port.after >= self.margin - EPSILON:
                port.reason = None
            elif port.reason is None:
                port.reason = "no_move"

        # Time every output port again, since reorders and the route move their arrivals too,
        # and stop on any under zero, because nothing after this step mends it.
        if self.routed:
            _, failing = self._other_endpoints()
            under = [(name, slack) for name, slack in failing
                     if slack < 0 and self.block.findBTerm(name) is not None]
            if under:
                reasons = {port.name: port.reason for port in self.ports}
                listed = ", ".join(f"{name} {slack:.3f}" + (f" ({reasons[name]})" if reasons.get(name) else "")
                                   for name, slack in under[:20])
                more = f" and {len(under) - 20} more" if len(under) > 20 else ""
                raise StepError(f"shift hold fails at {len(under)} output ports after the repair: "
                                f"{listed}{more}")

        after = self.measure_all()
        for hop in after:
            if hop.slack < self.margin:
                hop.reason = self._reason(hop)
        self.hops_after = after
        return after

    def _current_slack(self, hop):
        chain = self.chains[hop.chain]
        for launch, capture in self.hops(chain):
            if (launch.name if launch else None) == hop.launch and \
                    (capture.name if capture else None) == hop.capture:
                return self.measure(chain, launch, capture)
        return None

    def chain_slacks(self, index):
        """Measured hop slacks of one chain, kept until a move touches the chain."""
        if index not in self._slack_cache:
            chain = self.chains[index]
            self._slack_cache[index] = {
                (launch.name if launch else None, capture.name if capture else None):
                    self.measure(chain, launch, capture) for launch, capture in self.hops(chain)}
        return self._slack_cache[index]

    def _reason(self, hop):
        chain = self.chains[hop.chain]
        capture = next((e for e in chain.elements if e.name == hop.capture), None) if hop.capture else None
        entry = capture.entry if capture else chain.tail_entry
        if self._dont_touch(self._entry_net(entry)):
            return "dont_touch_net"
        if hop.launch in self.segments and hop.capture in self.segments and \
                self.segments[hop.launch] == self.segments[hop.capture]:
            return "fixed_segment"
        previous = next((old for old in self.hops_before if old.chain == hop.chain and
                         old.capture == hop.capture and old.reason), None)
        if previous is not None and previous.reason == "no_free_site":
            return "no_free_site"
        return "no_move"


def run(design, config, map_path, out_dir, routed=False, spef=None, input_sha256="", log=print,
        previous_map=None):
    """Repair shift hold and write the step's outputs; the caller writes the database."""
    from . import model, writers

    step = "holdfix_routed" if routed else "holdfix"
    base = Path(out_dir) / step
    Path(out_dir).mkdir(parents=True, exist_ok=True)

    fixer = HoldFix(design, config, map_path, routed=routed, spef=spef, log=log,
                    previous_map=previous_map)
    fixer.report_dir = Path(out_dir)
    fixer.prepare()
    log(f"traced {len(fixer.chains)} chains, worst other shift hold "
        f"{_ns(fixer.worst_other)}")
    fixer.repair()

    # check the repaired chains as verify would
    chains, failures, checker = verify.trace_design(design, config, fixer.library)
    failures.extend(checker.check(chains))
    verify.check_lengths(chains, int(setting(config, "scan.chains")), failures)
    if failures:
        raise StepError("holdfix left a broken chain: " + "; ".join(failures[:5]))

    # write the outputs, the database last
    plan = verify.to_plan(chains, design.getBlock().getName(), fixer.library)
    for name, cell in plan.cells.items():
        cell.segment = fixer.segments.get(name)
    for chain in plan.chains:
        chain.estimated_wire_um = fixer.chain_wire(chain)
    for cell in fixer.new_cells:
        plan.new_cells.append(model.NewCell(cell["instance"], cell["master"], "delay",
                                            cell["x_um"], cell["y_um"]))
    plan.short_hops = [{"chain": hop.chain, "from": hop.launch or "head", "to": hop.capture or "tail",
                        "slack_ns": round(hop.slack, 4), "reason": hop.reason}
                       for hop in fixer.hops_after if hop.slack < fixer.margin]
    checksum = writers.checksum(plan)
    writers.write_changes(fixer.edits, f"{base}.changes.tcl", step, input_sha256, checksum)
    writers.write_scandef(plan, f"{base}.scandef", step, plan.design)
    writers.write_map(plan, f"{base}.map.csv", step)
    extra = {
        "hold_margin_ns": fixer.margin,
        "hold_model": {"offset_ns": round(fixer.model.offset, 4),
                       "per_um_ns": round(fixer.model.per_um, 6), "samples": fixer.model.samples},
        "worst_hop_before_ns": round(min(hop.slack for hop in fixer.hops_before), 4),
        "worst_hop_after_ns": round(min(hop.slack for hop in fixer.hops_after), 4),
        "worst_other_endpoint_ns": None if fixer.worst_other is None else round(fixer.worst_other, 4),
        "left_to_repair": [{"pin": name, "slack_ns": round(slack, 4)} for name, slack in fixer.left_to_repair],
        "moves": fixer.moves,
        "ports": [{"port": port.name, "before_ns": round(port.slack, 4),
                   "after_ns": None if port.after is None else round(port.after, 4), "reason": port.reason}
                  for port in fixer.ports],
        "port_moves": fixer.port_moves,
        "parasitics": parasitics_source(fixer.timer.parasitics, spef),
    }
    if previous_map:
        extra["previous_map"] = fixer.previous_source
        extra["input_checksum"] = fixer.input_checksum
    if routed:
        extra["removed_fill"] = len(fixer.removed_fill)
        extra["routed_eco"] = fixer.eco
        extra["parasitics_after_edits"] = fixer.timer.parasitics
        extra["repaired_hops"] = _repaired_hops(fixer)
    writers.write_report(plan, str(out_dir), step, extra)
    short = [hop for hop in fixer.hops_after if hop.slack < fixer.margin]
    at_ports = f", {len(fixer.port_moves)} at output ports" if fixer.port_moves else ""
    log(f"{len(fixer.moves)} moves kept, {len(fixer.new_cells) - len(fixer.port_moves)} delay cells{at_ports}, "
        f"{len(short)} hops under the margin, worst hop {extra['worst_hop_after_ns']:.3f} ns "
        f"(checksum {checksum[:12]})")
    for hop in short:
        log(f"short hop chain {hop.chain} {hop.launch or 'head'} -> {hop.capture or 'tail'} "
            f"{hop.slack:.3f} ns: {hop.reason}")
    for port in fixer.ports:
        log(f"port {port.name} {port.slack:.3f} ns before, {_ns(port.after)} after"
            + (f": {port.reason}" if port.reason else ""))
    return plan


def parasitics_source(kind, spef=None):
    """Report text for the parasitics that the hops were timed with."""
    if kind == "SPEF":
        return f"SPEF given, slow {spef['slow']}, fast {spef['fast']}"
    if kind == "extracted":
        return "extracted from the routed wires of the input database"
    if kind == "placement estimate":
        return "estimated from placement"
    raise ValueError(f"unknown parasitics {kind}")


def _ns(value):
    return "none" if value is None else f"{value:.3f} ns"


def _repaired_hops(fixer):
    """Each hop that started under the margin, with its slack before and after."""
    after = {(hop.chain, hop.launch, hop.capture): hop.slack for hop in fixer.hops_after}
    return [{"chain": hop.chain, "from": hop.launch or "head", "to": hop.capture or "tail",
             "before_ns": round(hop.slack, 4),
             "after_ns": None if (hop.chain, hop.launch, hop.capture) not in after
             else round(after[(hop.chain, hop.launch, hop.capture)], 4)}
            for hop in fixer.hops_before if hop.slack < fixer.margin]


SUPPLY_NETS = ("VDD", "VSS")


def router_violations(text):
    """The count that detailed_route_num_drvs returns; anything else is no count."""
    if not re.fullmatch(r"\s*\d+\s*", text or ""):
        raise StepError(f"no router violation count: {text!r}")
    return int(text)


def _threads():
    for name in ("NUM_CORES", "OUIDAH_THREADS"):
        value = os.environ.get(name, "")
        if value.isdigit() and int(value) > 0:
            return int(value)
    return 4


def _net_pins(block):
    return {net.getName(): sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}"
                                  for term in net.getITerms()) for net in block.getNets()}


def _merge(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def _subtract(spans, taken):
    free = []
    for start, end in spans:
        pieces = [(start, end)]
        for low, high in taken:
            pieces = [piece for first, last in pieces
                      for piece in ((first, min(last, low)), (max(first, high), last)) if piece[1] > piece[0]]
        free += pieces
    return free
