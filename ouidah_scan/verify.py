"""Chain trace and verification"""

from dataclasses import dataclass, field

from . import liberty, rules, writers
from .errors import InputError
from .model import LATCH_KINDS
from .timing import setting


# cell knowledge

@dataclass
class LatchPins:
    d: str
    gate: str
    reset: str | None
    q: str
    gate_active_low: bool


class CellLibrary:
    """What the trace must know about masters, from Liberty and the database."""

    def __init__(self, design, config):
        self.design = design
        paths = list(setting(config, "liberty.slow") or []) + \
            list(setting(config, "liberty.fast") or [])
        self.paths = list(dict.fromkeys(paths))
        self.scan = liberty.read_scan_masters(self.paths)
        self.sequential = liberty.read_sequential(self.paths)
        self.latches = {}
        for name, facts in self.sequential.items():
            if facts.kind == "latch" and facts.scan is None and len(facts.clock_pins) == 1:
                try:
                    pins = liberty.latch_pins(self.paths, name)
                except InputError:
                    continue
                self.latches[name] = LatchPins(pins["d"], pins["enable"], pins["clear"],
                                               pins["q"], pins["enable_low"])
        self.tie_high = setting(config, "cells.tie_high")
        self.delay = set(setting(config, "cells.delay") or [])
        self._single = {}

    def scan_pins(self, master_name):
        return self.scan.get(master_name)

    def latch_pins(self, master_name):
        return self.latches.get(master_name)

    def single_input(self, master):
        """(input, output, inverting) for a buffer or inverter master, else None."""
        name = master.getName()
        if name not in self._single:
            result = None
            buffer = self.design.isBuffer(master)
            inverter = self.design.isInverter(master)
            if buffer or inverter:
                inputs = [term.getName() for term in master.getMTerms()
                          if term.getIoType() == "INPUT" and term.getSigType() in ("SIGNAL", "CLOCK")]
                outputs = [term.getName() for term in master.getMTerms()
                           if term.getIoType() == "OUTPUT" and term.getSigType() in ("SIGNAL", "CLOCK")]
                if len(inputs) == 1 and len(outputs) == 1:
                    result = (inputs[0], outputs[0], bool(inverter))
            self._single[name] = result
        return self._single[name]


def find_pin(block, spec):
    """An instance pin ``INSTANCE/PIN`` or a port ``NAME`` of the block."""
    if "/" in spec:
        instance, pin = spec.rsplit("/", 1)
        inst = block.findInst(instance)
        if inst is None:
            return None
        return inst.findITerm(pin)
    return block.findBTerm(spec)


def pin_net(term):
    return None if term is None else term.getNet()


def term_name(design, term):
    if term is None:
        return "-"
    if hasattr(term, "getInst"):
        return design.getITermName(term)
    return term.getName()


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


# shift clock trace

class ShiftClocks:
    """Shift tree and edge of clock pins and nets, from the snapshot's clock trace."""

    def __init__(self, design, config, library):
        from . import odb_io

        self.design = design
        tcl = odb_io.Tcl(design)
        tcl(odb_io.SIM_PROC)
        self.test_clock = setting(config, "scan.test_clock")
        self.trace = odb_io.Trace(design, tcl, odb_io.read_cell_logic(library.paths),
                                  library.sequential, self.test_clock)
        self.details = {}

    def pin(self, iterm):
        """(tree, edge) of a clock pin, or None where no test clock reaches it."""
        if iterm is None or iterm.getNet() is None:
            return None
        return self.net(iterm.getNet())

    def net(self, net):
        reached, detail, mux_net, parity = self.trace.clock_source(net)
        if not reached:
            self.details[net.getName()] = detail
            return None
        return (mux_net or self.test_clock, "rise" if parity == 0 else "fall")


# chain trace

@dataclass
class Traced:
    kind: str
    name: str
    in_pin: str
    out_pin: str
    master: str
    parity: int = 0
    tree: str | None = None
    edge: str | None = None
    entry: str | None = None
    net_edge: str | None = None


@dataclass
class TracedChain:
    index: int
    head_pin: str
    tail_pin: str
    head_net: str | None = None
    elements: list = field(default_factory=list)
    complete: bool = False
    tail_entry: str | None = None

    @property
    def cells(self):
        return [element for element in self.elements if element.kind == "cell"]

    @property
    def head_edge(self):
        cells = self.cells
        return cells[0].edge if cells else None


@dataclass
class VerifyResult:
    chains: list
    failures: list
    checksum: str | None = None
    map_checksum: str | None = None
    scandef_checksum: str | None = None
    unlisted: int = 0

    @property
    def ok(self):
        return not self.failures

    @property
    def failure_count(self):
        # the summary line of unlisted map differences stands for all of them
        return len(self.failures) + max(self.unlisted - 1, 0)


class ChainTracer:
    """Follows every chain from its head net to its tail pin in shift mode."""

    def __init__(self, design, config, library):
        self.design = design
        self.block = design.getBlock()
        self.config = config
        self.library = library
        self.count = int(setting(config, "scan.chains"))
        self.failures = []
        self._relevant = {}
        self.tail_terms = {}

    def fail(self, message):
        self.failures.append(message)

    def pins(self):
        from .odb_io import chain_ports

        heads, tails = chain_ports(self.design, self.config)
        return ([find_pin(self.block, entry["pin"]) for entry in heads],
                [find_pin(self.block, entry["pin"]) for entry in tails])

    def _is_tail(self, term):
        return (term.getId(), hasattr(term, "getInst")) in self.tail_terms

    def _step(self, iterm):
        """Classify a load as (kind, [(output pin, inverting)]), or None off the chain."""
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        scan = self.library.scan_pins(master)
        if scan is not None:
            if pin == scan.si:
                outputs = [(scan.q, 0)]
                if scan.qn:
                    outputs.append((scan.qn, 1))
                return "cell", outputs
            return None
        latch = self.library.latch_pins(master)
        if latch is not None:
            if pin == latch.d:
                return "latch", [(latch.q, 0)]
            return None
        single = self.library.single_input(inst.getMaster())
        if single is not None and pin == single[0]:
            kind = "delay" if master in self.library.delay else "buffer"
            return kind, [(single[1], int(single[2]))]
        return None

    def _leads_on(self, net, depth=0):
        """True when a net reaches a scan-in pin, a chain latch or a tail pin."""
        if net is None:
            return False
        key = net.getName()
        if key in self._relevant:
            return self._relevant[key]
        self._relevant[key] = False
        result = any(self._load_relevant(term, depth) for term in self._loads(net))
        self._relevant[key] = result
        return result

    def _loads(self, net):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]
        return loads

    def _load_relevant(self, term, depth):
        if self._is_tail(term):
            return True
        if not hasattr(term, "getInst"):
            return False
        step = self._step(term)
        if step is None:
            return False
        kind, outputs = step
        if kind == "cell":
            return True
        if depth > 64:
            return False
        inst = term.getInst()
        return any(self._leads_on(pin_net(inst.findITerm(out)), depth + 1) for out, _ in outputs)

    def trace(self):
        heads, tails = self.pins()
        for index, term in enumerate(tails):
            if term is not None:
                self.tail_terms[(term.getId(), hasattr(term, "getInst"))] = index
        chains = []
        seen = {}
        for index in range(self.count):
            chain = TracedChain(index, term_name(self.design, heads[index]),
                                term_name(self.design, tails[index]))
            chains.append(chain)
            if heads[index] is None or tails[index] is None:
                continue
            self._trace_chain(chain, heads[index], tails[index], seen)
        return chains

    def _trace_chain(self, chain, head, tail, seen):
        design = self.design
        net = head.getNet()
        if net is None:
            self.fail(f"chain {chain.index}: head pin {chain.head_pin} has no net")
            return
        chain.head_net = net.getName()
        parity = 0
        last = chain.head_pin
        visited = set()
        entry = None
        while True:
            if net is None:
                self.fail(f"chain {chain.index} does not reach its tail: {last} drives no net")
                return
            if net.getName() in visited:
                self.fail(f"chain {chain.index} loops back to net {net.getName()}")
                return
            visited.add(net.getName())
            loads = self._loads(net)
            relevant = [term for term in loads if self._load_relevant(term, 0)]
            if not relevant:
                self.fail(f"chain {chain.index} does not reach its tail: net {net.getName()} "
                          f"after {last} reaches no scan-in pin, latch or tail pin")
                return
            if len(relevant) > 1:
                names = ", ".join(term_name(design, term) for term in relevant)
                self.fail(f"chain {chain.index} branches at net {net.getName()} to {names}")
                return
            term = relevant[0]
            # Take the entry after the last net that also feeds other loads, so that rewiring a
            # hop never moves a buffer that the flow's repair shares with functional logic.
            if entry is None or len(loads) > 1:
                entry = term_name(design, term)
            if self._is_tail(term):
                owner = self.tail_terms[(term.getId(), hasattr(term, "getInst"))]
                if term.getId() != tail.getId() or owner != chain.index:
                    self.fail(f"chain {chain.index} ends on {term_name(design, term)}, "
                              f"not on its tail pin {chain.tail_pin}")
                    return
                chain.complete = True
                chain.tail_entry = entry
                mark_tail_latches(chain)
                return
            inst = term.getInst()
            kind, outputs = self._step(term)
            in_pin = term.getMTerm().getName()
            name = inst.getName()
            # treat a delay cell that also drives functional loads as a shared buffer
            if kind == "delay" and len(self._loads(pin_net(inst.findITerm(outputs[0][0])))) > 1:
                kind = "buffer"
            if kind in ("cell", "latch", "delay"):
                if name in seen:
                    self.fail(f"cell {name} is in chain {seen[name]} and chain {chain.index}")
                    return
                seen[name] = chain.index
            # pick the output that carries the chain on
            leading = [(out, inverting) for out, inverting in outputs
                       if self._leads_on(pin_net(inst.findITerm(out)))]
            if kind == "cell" and len(leading) > 1:
                self.fail(f"chain {chain.index} branches at {name}: both {leading[0][0]} and "
                          f"{leading[1][0]} drive scan loads")
                return
            if not leading:
                out_pin = outputs[0][0]
                inverting = outputs[0][1]
            else:
                out_pin, inverting = leading[0]
            if kind in ("cell", "latch", "delay"):
                role = kind
                if kind == "latch":
                    role = "lockup" if chain.cells else "head"
                chain.elements.append(Traced(role, name, in_pin, out_pin,
                                             inst.getMaster().getName(), parity, entry=entry))
                entry = None
            parity ^= inverting
            last = f"{name}/{out_pin}"
            net = pin_net(inst.findITerm(out_pin))


def mark_tail_latches(chain):
    """Mark every latch between the last cell and the tail pin as a tail latch."""
    cells = [position for position, element in enumerate(chain.elements) if element.kind == "cell"]
    if not cells:
        return
    for element in chain.elements[cells[-1] + 1:]:
        if element.kind == "lockup":
            element.kind = "tail"


# rule checks

class ClockingChecker:
    def __init__(self, design, config, library, clocks):
        self.design = design
        self.block = design.getBlock()
        self.config = config
        self.library = library
        self.clocks = clocks
        self.failures = []
        self.enable = setting(config, "scan.enable")
        self.decompressor_clock = setting(config, "scan.decompressor_clock")

    def fail(self, message):
        self.failures.append(message)

    def annotate(self, chains):
        for chain in chains:
            for element in chain.elements:
                inst = self.block.findInst(element.name)
                inverted = False
                if element.kind == "cell":
                    pins = self.library.scan_pins(element.master)
                    found = self.clocks.pin(inst.findITerm(pins.clock))
                    facts = self.library.sequential.get(element.master)
                    inverted = bool(facts and facts.clock_inverted)
                elif element.kind in LATCH_KINDS:
                    pins = self.library.latch_pins(element.master)
                    found = self.clocks.pin(inst.findITerm(pins.gate))
                else:
                    found = None
                if found:
                    element.tree, element.net_edge = found
                    element.edge = element.net_edge
                    if inverted:
                        element.edge = "fall" if element.net_edge == "rise" else "rise"

    def check(self, chains):
        for chain in chains:
            self._check_chain(chain)
        return self.failures

    def _decompressor(self):
        if not self.decompressor_clock:
            return None
        net = self.block.findNet(self.decompressor_clock)
        if net is None:
            bterm = self.block.findBTerm(self.decompressor_clock)
            net = bterm.getNet() if bterm else None
        if net is None:
            self.fail(f"decompressor clock net {self.decompressor_clock} not found")
            return None
        return self.clocks.net(net)

    def _check_chain(self, chain):
        index = chain.index
        cells = chain.cells
        for element in cells:
            if element.tree is None:
                self.fail(f"chain {index}: {element.name} has no shift clock")
        if not cells:
            return
        # head latch
        heads = [element for element in chain.elements if element.kind == "head"]
        first = cells[0]
        if rules.needs_head_latch(first) and not heads:
            self.fail(f"chain {index}: rise-headed chain has no head latch before {first.name}")
        if first.edge is not None and not rules.needs_head_latch(first) and heads:
            self.fail(f"chain {index}: fall-headed chain has head latch {heads[0].name}")
        if len(heads) > 1:
            self.fail(f"chain {index}: {len(heads)} head latches")
        decompressor = self._decompressor() if heads else None
        for head in heads:
            if head.tree is None:
                self.fail(f"chain {index}: head latch {head.name} has no shift clock")
            elif decompressor and (head.tree, head.net_edge) != decompressor:
                self.fail(f"chain {index}: head latch {head.name} is clocked by {head.tree} "
                          f"{head.net_edge}, not by the decompressor clock "
                          f"({decompressor[0]} {decompressor[1]})")
        # hops between consecutive cells
        launch = None
        between = []
        for element in chain.elements:
            if element.kind == "cell":
                if launch is not None:
                    self._check_hop(index, launch, element, between)
                launch = element
                between = []
            elif launch is not None:
                between.append(element)
        self._check_tail(chain)
        # latch pins
        for element in chain.elements:
            if element.kind in LATCH_KINDS:
                self._check_reset(index, element)
        for element in cells:
            self._check_enable(index, element)

    def _check_hop(self, index, launch, capture, between):
        latches = [element for element in between if element.kind == "lockup"]
        if launch.tree is None or capture.tree is None:
            return
        rule = rules.hop_rule(launch, capture)
        hop = f"chain {index}: hop {launch.name} -> {capture.name}"
        if rule == "forbidden":
            self.fail(f"{hop} goes from {launch.edge} to {capture.edge}")
            return
        if rule == "lockup" and not latches:
            self.fail(f"{hop} crosses from tree {launch.tree} to {capture.tree} without a lockup latch")
            return
        if rule == "plain" and latches:
            self.fail(f"{hop} has lockup latch {latches[0].name} on a plain hop")
            return
        if len(latches) > 1:
            self.fail(f"{hop} has {len(latches)} lockup latches")
        for latch in latches:
            self._check_latch_clock(hop, "lockup", latch, launch)

    def _check_tail(self, chain):
        """One tail latch clocked like the last cell after a fall cell, none after a rise cell."""
        index = chain.index
        last = chain.cells[-1]
        tails = [element for element in chain.elements if element.kind == "tail"]
        if last.edge is None:
            return
        if not rules.needs_tail_latch(last):
            if tails:
                self.fail(f"chain {index}: rise-ending chain has tail latch {tails[0].name} "
                          f"before its tail pin {chain.tail_pin}")
            return
        if not tails:
            self.fail(f"chain {index}: fall-ending chain has no tail latch between {last.name} "
                      f"and its tail pin {chain.tail_pin}")
            return
        if len(tails) > 1:
            self.fail(f"chain {index}: {len(tails)} tail latches after {last.name}")
        for latch in tails:
            self._check_latch_clock(f"chain {index}", "tail", latch, last)

    def _check_latch_clock(self, where, role, latch, cell):
        """A latch must be clocked on the tree and edge of the cell that launches into it."""
        if latch.tree is None:
            self.fail(f"{where}: {role} latch {latch.name} has no shift clock")
        elif (latch.tree, latch.net_edge) != (cell.tree, cell.net_edge):
            self.fail(f"{where}: {role} latch {latch.name} is clocked by {latch.tree} "
                      f"{latch.net_edge}, not like {cell.name} ({cell.tree} {cell.net_edge})")

    def _check_reset(self, index, element):
        pins = self.library.latch_pins(element.master)
        if not pins.reset:
            return
        inst = self.block.findInst(element.name)
        net = pin_net(inst.findITerm(pins.reset))
        driver = net_driver(net) if net is not None else None
        tied = driver is not None and hasattr(driver, "getInst") and \
            driver.getInst().getMaster().getName() == self.library.tie_high
        if not tied:
            where = net.getName() if net is not None else "no net"
            self.fail(f"chain {index}: {element.name}/{pins.reset} is not tied high ({where})")

    def _check_enable(self, index, element):
        pins = self.library.scan_pins(element.master)
        inst = self.block.findInst(element.name)
        net = pin_net(inst.findITerm(pins.se))
        names = []
        for _ in range(64):
            if net is None:
                break
            names.append(net.getName())
            if net.getName() == self.enable:
                return
            driver = net_driver(net)
            if driver is None or not hasattr(driver, "getInst"):
                break
            single = self.library.single_input(driver.getInst().getMaster())
            if single is None or single[2]:
                break
            net = pin_net(driver.getInst().findITerm(single[0]))
        where = names[-1] if names else "no net"
        self.fail(f"chain {index}: {element.name}/{pins.se} is on {where}, not on scan enable {self.enable}")


# comparison with the map and SCANDEF

def check_lengths(chains, count, failures):
    complete = [chain for chain in chains if chain.complete]
    if len(complete) != count:
        failures.append(f"traced {len(complete)} whole chains, configured {count}")
    lengths = [len(chain.cells) for chain in complete]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths spread from {min(lengths)} to {max(lengths)}")


def trace_rows(chains):
    rows = []
    for chain in chains:
        cells = chain.cells
        for position, element in enumerate(cells):
            rows.append({"chain": chain.index, "position": position, "instance": element.name,
                         "parity": element.parity, "tree": element.tree, "edge": element.edge,
                         "head_edge": chain.head_edge, "chain_length": len(cells)})
    return rows


def _row_value(row, key):
    value = row[key] if isinstance(row, dict) else getattr(row, key)
    return value


def compare_map(traced_rows, map_rows, failures, instances, limit=50):
    keys = ("instance", "parity", "tree", "edge", "head_edge", "chain_length")
    expected = {(int(_row_value(row, "chain")), int(_row_value(row, "position"))): row for row in map_rows}
    found = {(row["chain"], row["position"]): row for row in traced_rows}
    traced_at = {row["instance"]: (row["chain"], row["position"]) for row in traced_rows}
    problems = []
    for key in sorted(set(expected) | set(found)):
        if key not in found:
            name = _row_value(expected[key], "instance")
            if name in traced_at:
                where = "is traced at chain {} position {}".format(*traced_at[name])
            elif name in instances:
                where = "is in the database but on no traced chain"
            else:
                where = "is not in the database"
            problems.append(f"map row chain {key[0]} position {key[1]} ({name}) {where}")
            continue
        if key not in expected:
            problems.append(f"chain {key[0]} position {key[1]} ({found[key]['instance']}) has no map row")
            continue
        for column in keys:
            want = str(_row_value(expected[key], column))
            have = str(found[key][column])
            if want != have:
                problems.append(f"map chain {key[0]} position {key[1]} {column} is {want}, "
                                f"the database has {have}")
    failures.extend(problems[:limit])
    if len(problems) > limit:
        failures.append(f"{len(problems) - limit} more map differences")
    return max(len(problems) - limit, 0)


def to_plan(chains, design_name="", library=None):
    """The plan that the traced chains describe, with the facts the writers need."""
    from . import model

    plan_chains = []
    cells = {}
    for chain in chains:
        elements = [model.Element(element.kind, element.name, element.in_pin, element.out_pin)
                    for element in chain.elements]
        plan_chains.append(model.Chain(index=chain.index, head_net=chain.head_net,
                                       tail_pin=chain.tail_pin, elements=elements,
                                       head_pin=chain.head_pin))
        for element in chain.cells:
            scan = library.scan_pins(element.master) if library else None
            pins = model.CellPins(scan.si, scan.se, scan.q, scan.qn, scan.clock) if scan else None
            cells[element.name] = model.ScanCell(element.name, element.master, 0.0, 0.0, True, pins,
                                                 None, element.tree, element.edge)
    return model.Plan(design=design_name, chains=plan_chains, cells=cells)


def trace_design(design, config, library=None):
    """Trace and annotate every chain; returns (chains, failures, library, clocks)."""
    library = library or CellLibrary(design, config)
    tracer = ChainTracer(design, config, library)
    chains = tracer.trace()
    clocks = ShiftClocks(design, config, library)
    checker = ClockingChecker(design, config, library, clocks)
    checker.annotate(chains)
    failures = list(tracer.failures)
    return chains, failures, checker


def run(design, config, map_path, scandef_path=None):
    """Verify the chains of the database against a map and SCANDEF.

    Raises InputError on a checksum that does not match the database."""
    chains, failures, checker = trace_design(design, config)
    count = int(setting(config, "scan.chains"))
    failures.extend(checker.check(chains))
    check_lengths(chains, count, failures)

    result = VerifyResult(chains=chains, failures=failures)
    whole = all(chain.complete for chain in chains) and len(chains) == count
    if whole:
        result.checksum = writers.checksum(to_plan(chains, design.getBlock().getName(), checker.library))
    else:
        failures.append("scan checksum not computed: the database has broken chains")

    header, map_rows = _read_map(map_path)
    result.map_checksum = header.get("checksum")
    if whole and result.map_checksum != result.checksum:
        raise InputError(f"map checksum {result.map_checksum} does not match the database {result.checksum}")
    scandef = writers.read_scandef(scandef_path) if scandef_path else None
    if scandef is not None:
        result.scandef_checksum = scandef.checksum
        if whole and scandef.checksum != result.checksum:
            raise InputError(f"SCANDEF {scandef_path} checksum {scandef.checksum} does not "
                             f"match the database {result.checksum}")
    instances = {inst.getName() for inst in design.getBlock().getInsts()}
    result.unlisted = compare_map(trace_rows(chains), map_rows, failures, instances)
    if scandef is not None:
        compare_scandef(chains, scandef, failures)
    return result


def _read_map(path):
    found = writers.read_map(path)
    return found.header, found.rows


def compare_scandef(chains, scandef, failures):
    """Cell order of each chain in the SCANDEF against the trace."""
    listed = {}
    for entry in scandef.chains:
        parts = entry["name"].split("_")
        if len(parts) != 3 or parts[0] != "chain" or not parts[1].isdigit() or not parts[2].isdigit():
            failures.append(f"SCANDEF chain {entry['name']} is not named chain_I_K")
            continue
        listed.setdefault(int(parts[1]), []).append((int(parts[2]), entry))
    for chain in chains:
        cells = [element.name for element in chain.cells]
        others = {element.name for element in chain.elements if element.kind != "cell"}
        order = [name for _, entry in sorted(listed.get(chain.index, []), key=lambda item: item[0])
                 for name, _, _ in entry["elements"] if name not in others]
        if order != cells:
            failures.append(f"SCANDEF chain {chain.index} lists {len(order)} cells that differ "
                            f"from the {len(cells)} traced cells")


def report_lines(result):
    lines = []
    for chain in result.chains:
        state = "whole" if chain.complete else "broken"
        lines.append(f"chain {chain.index}: {len(chain.cells)} cells, head edge {chain.head_edge or 'unknown'}, "
                     f"{state}")
    lines.append(f"checksum {result.checksum or 'not computed'}")
    for failure in result.failures:
        lines.append(f"FAIL {failure}")
    lines.append("verify passed" if result.ok else f"verify failed: {result.failure_count} failures")
    return lines
