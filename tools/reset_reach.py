#!/usr/bin/env python3
# Reset reach check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

TEST_PORTS = ("test_mode", "scan_rst_n")
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
YOSYS_SECONDS = 900

# Targets are given as MODULE:PATH, a register or kit cell at PATH inside every instance of
# MODULE. Each clock port names the reset port of its own domain.
BLOCKS = {
    "link_ctrl": {
        "design": "blocks/link_ctrl/design{config}.json",
        "domains": {"core_clk": "core_rst_n", "tx_clk": "tx_rst_n", "rx_clk": "rx_rst_n"},
        "targets": ["lc_stat_bank:counter"],
    },
    "link_drop": {
        "design": "blocks/link_drop/design{config}.json",
        "domains": {"core_clk": "core_rst_n", "tx_clk": "tx_rst_n", "rx_clk": "rx_rst_n"},
        "targets": ["lc_stat_bank:counter"],
    },
    "crypto_engine": {
        "design": "blocks/crypto_engine/design{config}.json",
        "domains": {"core_clk": "core_rst_n", "host_clk": "host_rst_n"},
        "targets": ["ce_host_regs:u_tag_gate.u_gate"],
    },
}


class CheckError(Exception):
    pass


def log(message):
    print(f"reset_reach: {message}", flush=True)


# Liberty models of kit cells

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def liberty_body(tokens, position):
    items = []
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return items, position + 1
        if name == ";":
            position += 1
            continue
        mark = tokens[position + 1]
        if mark == ":":
            items.append(("attr", name, unquote(tokens[position + 2])))
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif mark == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = liberty_body(tokens, position + 1)
                items.append(("group", name, arguments, body))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append(("complex", name, arguments))
        else:
            raise CheckError(f"unexpected Liberty text near {name} {mark}")
    return items, position


def cell_text(text, name):
    match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if match is None:
        return None
    depth, position, in_string = 1, match.end(), False
    while depth:
        if position >= len(text):
            raise CheckError(f"Liberty cell {name} is not closed")
        char = text[position]
        if in_string:
            if char == "\\":
                position += 1
            elif char == '"':
                in_string = False
        elif char == '"':
            in_string = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        position += 1
    return text[match.end():position - 1]


def attributes(body):
    return {item[1]: item[2] for item in body if item[0] == "attr"}


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


class KitModel:
    """What a kit cell does, in the terms of the check: a register or combinational paths."""

    def __init__(self, name, body):
        self.name = name
        cell = attributes(body)
        pins = {}
        for item in body:
            if item[0] == "group" and item[1] in ("pin", "bus", "bundle"):
                for argument in item[2]:
                    pins[argument.split("[")[0]] = attributes(item[3])
        self.inputs = {pin for pin, facts in pins.items() if facts.get("direction") in ("input", "inout")}
        self.outputs = {pin for pin, facts in pins.items() if facts.get("direction") in ("output", "inout")}
        groups = {item[1]: attributes(item[3]) for item in body if item[0] == "group"}

        self.sequential = True
        self.asyncs = set()
        storage = groups.get("ff") or groups.get("latch")
        if storage is not None:
            clock = storage.get("clocked_on") or storage.get("enable")
            self.clocks = names_in(clock) & self.inputs
            self.asyncs = (names_in(storage.get("clear")) | names_in(storage.get("preset"))) & self.inputs
        elif "clock_gating_integrated_cell" in cell:
            self.clocks = {pin for pin, facts in pins.items() if facts.get("clock_gate_clock_pin") == "true"}
        elif "memory" in groups or any(facts.get("clock") == "true" for facts in pins.values()):
            self.clocks = {pin for pin, facts in pins.items() if facts.get("clock") == "true"}
        elif "statetable" in groups:
            raise CheckError(f"kit cell {name} has a state table that the check cannot model")
        else:
            self.sequential = False
            self.paths = {}
            for pin in self.outputs:
                function = pins[pin].get("function")
                self.paths[pin] = set(self.inputs) if function is None else names_in(function) & self.inputs
            return
        if not self.clocks:
            raise CheckError(f"kit cell {name} is sequential but names no clock pin")
        self.data = self.inputs - self.clocks - self.asyncs


def kit_models(types, liberty_files):
    texts = [Path(path).read_text(errors="replace") for path in liberty_files]
    models = {}
    for name in sorted(types):
        for text in texts:
            body_text = cell_text(text, name)
            if body_text is not None:
                body, _ = liberty_body(liberty_tokens(body_text), 0)
                models[name] = KitModel(name, body)
                break
        else:
            raise CheckError(f"no Liberty model for cell type {name}")
    return models


# Netlist

def gate_roles(kind, ports):
    """Clock, asynchronous and data ports of a Yosys gate-level register, or None for logic."""
    if kind.startswith("$_DLATCH"):
        return ["E"], [p for p in ("R", "S") if p in ports], ["D"]
    if kind.startswith("$_SR_"):
        return [], ["R", "S"], []
    if kind.startswith("$_SDFF"):
        return ["C"], [], [p for p in ("D", "R", "E") if p in ports]
    if kind.startswith(("$_DFF", "$_ALDFF", "$_FF_")):
        clocks = ["C"] if "C" in ports else []
        asyncs = [p for p in ("R", "S", "L", "AD") if p in ports]
        return clocks, asyncs, [p for p in ("D", "E") if p in ports]
    return None


class Register:
    def __init__(self, cell, clocks, asyncs, data, outputs):
        self.cell = cell
        self.clocks = [bit for bit in clocks if isinstance(bit, int)]
        self.asyncs = asyncs
        self.data = data
        self.outputs = outputs
        self.name = cell


class Netlist:
    def __init__(self, module, kit):
        self.ports = {}
        self.logic = {}
        self.registers = {}
        self.driven_by = {}
        self.names = defaultdict(list)
        self.scopes = defaultdict(list)
        self.cells = module["cells"]
        self.nets = module["netnames"]

        # input ports
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.ports[bit] = name

        # public names of every bit
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = name if len(bits) == 1 else f"{name}[{offset + index}]"
                    self.names[bit].append((name, label))

        # cells: registers, logic and instance scopes
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind == "$scopeinfo":
                if cell["parameters"].get("TYPE") == "module":
                    module_name = cell["attributes"].get("module", "").split("$")[0]
                    self.scopes[module_name].append(name)
                continue
            outputs = [bit for port, bits in connections.items()
                       if directions.get(port) in ("output", "inout") for bit in bits if isinstance(bit, int)]
            if not outputs:
                continue
            if kind.startswith("$_"):
                roles = gate_roles(kind, connections)
            elif kind.startswith("$"):
                raise CheckError(f"cell {name} of type {kind} is left after mapping to gates")
            elif kind in kit:
                model = kit[kind]
                roles = None
                if model.sequential:
                    roles = (sorted(model.clocks), sorted(model.asyncs), sorted(model.data))
            else:
                raise CheckError(f"cell {name} of type {kind} has no model")

            if roles is not None:
                clocks, asyncs, data = ([bit for port in group for bit in connections.get(port, [])]
                                        for group in roles)
                register = Register(name, clocks, asyncs, data, outputs)
                self.registers[name] = register
                for bit in outputs:
                    self.driven_by[bit] = register
            elif kind.startswith("$_"):
                inputs = [bit for port, bits in connections.items() if directions.get(port) == "input"
                          for bit in bits]
                for bit in outputs:
                    self.logic[bit] = inputs
            else:
                model = kit[kind]
                for port in model.outputs:
                    inputs = [bit for pin in model.paths.get(port, ()) for bit in connections.get(pin, [])]
                    for bit in connections.get(port, []):
                        if isinstance(bit, int):
                            self.logic[bit] = inputs

        # name each gate-level register by its output net
        for register in self.registers.values():
            cell = self.cells[register.cell]
            if cell.get("hide_name"):
                register.name = self.label(register.outputs[0], cell["attributes"].get("scopename"))

    def label(self, bit, scope=None):
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        if scope is not None:
            prefix = ".".join(scope.split()) + "."
            local = [label for name, label in names
                     if name.startswith(prefix) and "." not in name[len(prefix):]]
            if local:
                return min(local, key=len)
        return min((label for _, label in names), key=lambda text: (text.count("."), len(text)))

    def sources(self, bits):
        """Registers and ports behind the given bits, through combinational logic only."""
        registers, ports, undriven = set(), set(), set()
        seen = set()
        queue = deque(bit for bit in bits if isinstance(bit, int))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.driven_by:
                registers.add(self.driven_by[bit])
            elif bit in self.ports:
                ports.add(self.ports[bit])
            elif bit in self.logic:
                queue.extend(source for source in self.logic[bit] if isinstance(source, int))
            else:
                undriven.add(bit)
        return registers, ports, undriven


# The rule

class Checker:
    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.closures = {}

    def closure(self, register):
        """Registers and ports that can clear the register asynchronously.

        A clear passes through a register to its output, so the search goes on from the clear of
        every register that it reaches, and never through a data input.
        """
        if register.cell in self.closures:
            return self.closures[register.cell]
        reached, ports, undriven = set(), set(), set()
        pending = deque([register])
        visited = {register.cell}
        while pending:
            current = pending.popleft()
            registers, found, floating = self.netlist.sources(current.asyncs)
            ports |= found
            undriven |= floating
            for source in registers:
                reached.add(source)
                if source.cell not in visited:
                    visited.add(source.cell)
                    pending.append(source)
        result = (reached, ports, undriven)
        self.closures[register.cell] = result
        return result

    def own_reset(self, target):
        if len(target.clocks) != 1:
            raise CheckError(f"target {target.name} has {len(target.clocks)} clock nets, not one")
        _, ports, _ = self.netlist.sources(target.clocks)
        clock_ports = sorted(port for port in ports if port in self.domains)
        if len(clock_ports) != 1:
            raise CheckError(f"the clock of target {target.name} comes from {sorted(ports) or 'no port'}, "
                             "not from exactly one domain clock")
        return self.domains[clock_ports[0]]

    def check(self, target):
        """Every register or port that clears a decision of the target from outside its domain."""
        clock = target.clocks[0]
        allowed = {self.own_reset(target), *TEST_PORTS}
        cone, _, _ = self.netlist.sources(target.data)
        found = []
        for register in sorted(cone | {target}, key=lambda item: item.name):
            reached, ports, undriven = self.closure(register)
            via = "its own clear" if register is target else register.name

            # either edge of the target's clock net is its own clock
            for source in reached:
                if source.clocks != [clock]:
                    clocks = ", ".join(self.netlist.label(bit) for bit in source.clocks) or "no clock"
                    found.append(("register", source.name, f" on {clocks}", via))
            for port in ports - allowed:
                found.append(("port", port, "", via))
            for bit in undriven:
                found.append(("undriven net", self.netlist.label(bit), "", via))
        return found


# Targets

def word_of(label):
    match = re.fullmatch(r"(.*)\[(\d+)\]", label)
    return (match.group(1), int(match.group(2))) if match else (label, None)


def bit_ranges(indices):
    if None in indices:
        return ""
    ordered = sorted(indices, reverse=True)
    runs, start, end = [], ordered[0], ordered[0]
    for index in ordered[1:]:
        if index == end - 1:
            end = index
        else:
            runs.append((start, end))
            start = end = index
    runs.append((start, end))
    return "[" + ",".join(str(high) if high == low else f"{high}:{low}" for high, low in runs) + "]"


def find_targets(netlist, top, specs):
    targets = []
    for spec in specs:
        module, _, path = spec.rpartition(":")
        scopes = [""] if module in ("", top) else sorted(netlist.scopes.get(module, []))
        if not scopes:
            raise CheckError(f"target {spec}: no instance of module {module}")
        for scope in scopes:
            name = f"{scope}.{path}" if scope else path
            if name in netlist.registers:
                targets.append((name, netlist.registers[name]))
                continue
            net = netlist.nets.get(name)
            if net is None:
                raise CheckError(f"target {spec}: nothing named {name}")
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                register = netlist.driven_by.get(bit)
                if register is None:
                    raise CheckError(f"target {spec}: bit {index} of {name} is not a register output")
                label = name if len(bits) == 1 else f"{name}[{offset + index}]"
                targets.append((label, register))
    return targets


# Yosys

def elaborate(top, files, defines, liberty_files, work, label):
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"source {path} does not exist")
    for path in liberty_files:
        if not Path(path).is_file():
            raise CheckError(f"Liberty file {path} does not exist")

    # elaborate, flatten and map to gates, keeping the scope of every instance
    script = [f"read_liberty -lib {path}" for path in liberty_files]
    script.append("read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS "
                  + " ".join(f"-D {define}" for define in defines)
                  + f" --top {top} " + " ".join(str(path) for path in files))
    script += [f"hierarchy -check -top {top}", "proc", "flatten -scopename", "memory", "opt_clean",
               "techmap", "opt_clean", "write_json netlist.json"]
    (work / "netlist.ys").write_text("\n".join(script) + "\n")
    (work / "netlist.json").unlink(missing_ok=True)

    log(f"{label}: elaborating {len(files)} files with yosys")
    try:
        result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "-s", "netlist.ys"], cwd=work,
                                capture_output=True, text=True, timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys took longer than {YOSYS_SECONDS} s") from None
    if result.returncode != 0 or not (work / "netlist.json").is_file():
        log_text = (work / "yosys.log").read_text(errors="replace") if (work / "yosys.log").is_file() else ""
        errors = [line for line in (log_text + result.stderr).splitlines()
                  if "ERROR" in line or "error:" in line]
        raise CheckError("yosys failed: " + (" | ".join(errors[:5]) or f"exit code {result.returncode}"))

    design = json.loads((work / "netlist.json").read_text())
    if top not in design["modules"]:
        raise CheckError(f"yosys wrote no module {top}")
    return design


def run_design(label, top, files, defines, macros, domains, specs, work):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    liberty_files = [Path(pdk_root) / STDCELL_LIBERTY]
    liberty_files += [Path(pdk_root) / MACRO_LIBERTY.format(name=name) for name in macros]
    work.mkdir(parents=True, exist_ok=True)
    design = elaborate(top, files, defines, liberty_files, work, label)

    # model the kit cells and read the netlist
    module = design["modules"][top]
    used = {cell["type"] for cell in module["cells"].values() if not cell["type"].startswith("$")}
    log(f"{label}: modelling {len(used)} kit cell types from Liberty")
    kit = kit_models(used, liberty_files)
    netlist = Netlist(module, kit)
    log(f"{label}: netlist of {len(module['cells'])} cells, {len(netlist.registers)} registers")

    targets = find_targets(netlist, top, specs)
    words = {word_of(name)[0] for name, _ in targets}
    log(f"{label}: checking {len(targets)} target bits in {len(words)} registers")

    # check every target bit, then group the findings by word
    checker = Checker(netlist, domains)
    grouped = defaultdict(lambda: (set(), set(), set()))
    failing = set()
    for name, register in targets:
        word, index = word_of(name)
        for kind, reached, detail, via in checker.check(register):
            reached_word, reached_index = word_of(reached)
            indices, reached_indices, vias = grouped[(word, kind, reached_word, detail)]
            indices.add(index)
            reached_indices.add(reached_index)
            vias.add(via)
            failing.add(name)
    for (word, kind, reached_word, detail), (indices, reached_indices, vias) in sorted(grouped.items()):
        via = sorted(vias, key=lambda text: (text != "its own clear", text))[0]
        more = f" and {len(vias) - 1} more" if len(vias) > 1 else ""
        print(f"VIOLATION {label}: {word}{bit_ranges(indices)} reaches {kind} "
              f"{reached_word}{bit_ranges(reached_indices)}{detail}, through the clear of {via}{more}",
              flush=True)
    return len(targets), len(failing), len(grouped)


def block_design(root, block, config):
    rules = BLOCKS[block]
    path = root / rules["design"].format(config=config)
    if not path.is_file():
        raise CheckError(f"design file {path} does not exist")
    design = json.loads(path.read_text())
    files = [root / name for name in design["files"]]
    return design["top"], files, design.get("defines", []), design.get("macros", []), rules


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check that no target register takes a decision from registers that another "
                    "domain's reset clears asynchronously to the target's clock.")
    parser.add_argument("blocks", nargs="*", help=f"blocks to check: {', '.join(BLOCKS)} (all by default)")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree that holds the blocks")
    parser.add_argument("--full", action="store_true",
                        help="check the full configuration, not the reduced one")
    parser.add_argument("--work", type=Path, help="folder for the netlists and Yosys logs")
    parser.add_argument("--top", help="top module of a design given by --file")
    parser.add_argument("--file", action="append", default=[], help="source of a design given by --top")
    parser.add_argument("--define", action="append", default=[], help="macro for the sources")
    parser.add_argument("--macro", action="append", default=[],
                        help="SRAM macro that the sources instantiate")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="clock port and the reset port of its domain")
    parser.add_argument("--target", action="append", default=[], metavar="[MODULE:]PATH",
                        help="register or kit cell to check, inside every instance of MODULE; "
                             "replaces a block's own targets")
    args = parser.parse_args(argv)

    try:
        designs = collect(args)
        if args.work:
            results = check_all(designs, args.work.resolve())
        else:
            with tempfile.TemporaryDirectory(prefix="reset_reach_") as folder:
                results = check_all(designs, Path(folder))
    except CheckError as error:
        log(f"cannot check: {error}")
        return 2

    total = sum(results)
    failing = sum(1 for count in results if count)
    log(f"summary: {len(results)} designs, {failing} failing, {total} violations")
    return 1 if total else 0


def collect(args):
    if args.top:
        if args.blocks or not args.file or not args.target or not args.domain:
            raise CheckError("--top needs --file, --target and --domain, and no block names")
        if any("=" not in item for item in args.domain):
            raise CheckError("--domain takes CLOCK=RESET")
        domains = dict(item.split("=", 1) for item in args.domain)
        files = [Path(name).resolve() for name in args.file]
        return [(args.top, args.top, files, args.define, args.macro, domains, args.target)]

    unknown = [block for block in args.blocks if block not in BLOCKS]
    if unknown:
        raise CheckError(f"unknown block {', '.join(unknown)}")
    config = "" if args.full else "_reduced"
    designs = []
    for block in args.blocks or list(BLOCKS):
        top, files, defines, macros, rules = block_design(args.root.resolve(), block, config)
        specs = args.target or rules["targets"]
        designs.append((block, top, files, defines, macros, rules["domains"], specs))
    return designs


def check_all(designs, work):
    results = []
    for label, top, files, defines, macros, domains, specs in designs:
        bits, failing, violations = run_design(label, top, files, defines, macros, domains, specs,
                                               work / label)
        verdict = "fails" if violations else "passes"
        log(f"{label}: {verdict}, {violations} violations, {failing} of {bits} target bits affected")
        results.append(violations)
    return results


if __name__ == "__main__":
    sys.exit(main())
