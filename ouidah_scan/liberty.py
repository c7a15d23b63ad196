"""Liberty reader for sequential and scan cells."""

import os
import re
from dataclasses import dataclass, field
from typing import NamedTuple

from .errors import InputError

TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\',
                   re.S)

# groups whose bodies the reader keeps; everything else is skipped
KEPT = {
    "library": {"cell"},
    "cell": {"pin", "bus", "bundle", "ff", "latch", "statetable", "test_cell", "memory",
             "ff_bank", "latch_bank"},
    "bus": {"pin"},
    "bundle": {"pin"},
    "test_cell": {"pin", "ff", "latch", "statetable"},
    "pin": set(),
    "ff": set(),
    "latch": set(),
    "ff_bank": set(),
    "latch_bank": set(),
    "statetable": set(),
    "memory": set(),
}

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*")


class ScanPins(NamedTuple):
    si: str
    se: str
    q: str
    qn: str | None
    clock: str | None


@dataclass
class Pin:
    name: str
    direction: str | None = None
    function: str | None = None
    signal_type: str | None = None
    clock: bool = False


@dataclass
class Storage:
    kind: str
    names: list
    attributes: dict = field(default_factory=dict)


@dataclass
class LibCell:
    name: str
    area: float | None = None
    dont_use: bool = False
    memory: bool = False
    pins: dict = field(default_factory=dict)
    storage: list = field(default_factory=list)
    test_pins: dict = field(default_factory=dict)
    test_storage: list = field(default_factory=list)
    has_test_cell: bool = False


@dataclass
class Sequential:
    name: str
    kind: str
    clock_pins: list
    clock_inverted: bool
    async_pins: list
    data_pins: list
    outputs: list
    scan: ScanPins | None = None


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    children: list = field(default_factory=list)


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1].replace("\\\n", "").replace("\\\r\n", "")
    return text


def expression_pins(expression):
    """Pin names used in a Liberty boolean expression."""
    if not expression:
        return []
    names = []
    for name in NAME.findall(expression):
        if name not in names:
            names.append(name)
    return names


def inverted(expression, pin):
    """True when a single-pin expression names the pin complemented."""
    text = expression.replace(" ", "")
    return text in (f"{pin}'", f"!{pin}", f"({pin})'", f"!({pin})")


def parse(text, path):
    """Parse the groups the reader keeps into a tree of Group."""
    tokens = [token for token in TOKEN.findall(text)
              if not token.startswith("/*") and not token.startswith("\\")]
    count = len(tokens)
    position = 0
    root = Group("root", [])
    stack = [(root, {"library"})]

    def skip_group(start):
        depth = 0
        index = start
        while index < count:
            token = tokens[index]
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1
        raise InputError(f"Liberty {path}: unbalanced braces")

    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise InputError(f"Liberty {path}: unexpected '}}'")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        group, wanted = stack[-1]
        following = tokens[position + 1] if position + 1 < count else ""

        # simple attribute
        if following == ":":
            value = []
            index = position + 2
            while index < count and tokens[index] not in (";", "}") and \
                    not (index + 1 < count and tokens[index + 1] == ":"):
                value.append(tokens[index])
                index += 1
            group.attributes[token] = unquote(" ".join(value))
            position = index
            continue

        # group or complex attribute
        if following == "(":
            index = position + 2
            arguments = []
            current = []
            while index < count and tokens[index] != ")":
                if tokens[index] == ",":
                    arguments.append("".join(current))
                    current = []
                else:
                    current.append(unquote(tokens[index]))
                index += 1
            if current:
                arguments.append("".join(current))
            index += 1
            if index < count and tokens[index] == "{":
                if token in wanted:
                    child = Group(token, arguments)
                    group.children.append(child)
                    stack.append((child, KEPT.get(token, set())))
                    position = index + 1
                else:
                    position = skip_group(index)
            else:
                group.attributes.setdefault(token, arguments)
                position = index
            continue
        position += 1
    return root


def build_cell(group):
    cell = LibCell(name=group.args[0] if group.args else "")
    area = group.attributes.get("area")
    if area is not None:
        try:
            cell.area = float(area)
        except ValueError:
            cell.area = None
    cell.dont_use = str(group.attributes.get("dont_use", "")).lower() == "true"

    def pins_of(parent, into):
        for child in parent.children:
            if child.kind in ("bus", "bundle"):
                for pin_group in child.children:
                    add_pin(pin_group, into, child)
            elif child.kind == "pin":
                add_pin(child, into, None)

    def add_pin(pin_group, into, parent):
        attributes = dict(parent.attributes) if parent else {}
        attributes.update(pin_group.attributes)
        for name in pin_group.args:
            into[name] = Pin(
                name=name,
                direction=unquote(str(attributes.get("direction", ""))) or None,
                function=attributes.get("function"),
                signal_type=attributes.get("signal_type"),
                clock=str(attributes.get("clock", "")).strip('"').lower() == "true",
            )

    pins_of(group, cell.pins)
    for child in group.children:
        if child.kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
            cell.storage.append(Storage(child.kind, child.args, dict(child.attributes)))
        elif child.kind == "memory":
            cell.memory = True
        elif child.kind == "test_cell":
            cell.has_test_cell = True
            pins_of(child, cell.test_pins)
            for grandchild in child.children:
                if grandchild.kind in ("ff", "latch", "statetable"):
                    cell.test_storage.append(
                        Storage(grandchild.kind, grandchild.args, dict(grandchild.attributes)))
    return cell


CACHE = {}


def read_file(path):
    """Cells of one Liberty file, cached for the process."""
    try:
        status = os.stat(path)
    except OSError:
        raise InputError(f"Liberty {path} not found") from None
    key = (os.path.abspath(path), status.st_mtime_ns, status.st_size)
    if key in CACHE:
        return CACHE[key]
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    root = parse(text, path)
    cells = {}
    for library in root.children:
        for group in library.children:
            if group.kind == "cell":
                cell = build_cell(group)
                cells[cell.name] = cell
    if not root.children:
        raise InputError(f"Liberty {path}: no library group")
    CACHE[key] = cells
    return cells


def read_library(paths):
    """Every cell of the files, the first file that has a cell giving it."""
    cells = {}
    for path in paths:
        for name, cell in read_file(path).items():
            cells.setdefault(name, cell)
    return cells


def scan_pins(cell):
    """ScanPins from a cell's test_cell, or None."""
    if not cell.has_test_cell:
        return None
    roles = {}
    for pin in cell.test_pins.values():
        if pin.signal_type in ("test_scan_in", "test_scan_enable", "test_scan_out",
                               "test_scan_out_inverted"):
            roles.setdefault(pin.signal_type, pin.name)
    if not {"test_scan_in", "test_scan_enable"} <= set(roles):
        return None
    if "test_scan_out" not in roles and "test_scan_out_inverted" not in roles:
        return None
    clock = None
    for storage in cell.test_storage + cell.storage:
        if storage.kind == "ff":
            names = expression_pins(storage.attributes.get("clocked_on"))
            if names:
                clock = names[0]
                break
    return ScanPins(si=roles["test_scan_in"], se=roles["test_scan_enable"],
                    q=roles.get("test_scan_out") or roles["test_scan_out_inverted"],
                    qn=roles.get("test_scan_out_inverted") if "test_scan_out" in roles else None,
                    clock=clock)


def read_scan_masters(paths):
    """Master name to ScanPins for every master with scan pins in its test_cell."""
    masters = {}
    for name, cell in read_library(paths).items():
        pins = scan_pins(cell)
        if pins is not None:
            masters[name] = pins
    return masters


def sequential(cell):
    """Sequential facts of a cell, or None for a combinational cell."""
    outputs = [pin.name for pin in cell.pins.values() if pin.direction == "output"]
    clock_pins, async_pins, data_pins = [], [], []
    clock_inverted = False
    kind = None
    for storage in cell.storage:
        attributes = storage.attributes
        if storage.kind in ("ff", "ff_bank"):
            kind = kind or "ff"
            clocked_on = attributes.get("clocked_on", "")
            names = expression_pins(clocked_on)
            clock_pins += [name for name in names if name not in clock_pins]
            if len(names) == 1 and inverted(clocked_on, names[0]):
                clock_inverted = True
            data_pins += expression_pins(attributes.get("next_state"))
        elif storage.kind in ("latch", "latch_bank"):
            kind = kind or "latch"
            enable = attributes.get("enable", "")
            names = expression_pins(enable)
            clock_pins += [name for name in names if name not in clock_pins]
            if len(names) == 1 and inverted(enable, names[0]):
                clock_inverted = True
            data_pins += expression_pins(attributes.get("data_in"))
        elif storage.kind == "statetable":
            kind = kind or "statetable"
            inputs = storage.names[0].split() if storage.names else []
            clocks = [name for name in inputs
                      if name in cell.pins and cell.pins[name].clock]
            clock_pins += [name for name in clocks if name not in clock_pins]
            data_pins += [name for name in inputs if name not in clocks]
        for key in ("clear", "preset"):
            for name in expression_pins(attributes.get(key)):
                if name not in async_pins:
                    async_pins.append(name)
    if kind is None and cell.memory:
        kind = "memory"
        clock_pins = [pin.name for pin in cell.pins.values() if pin.clock]
        data_pins = [pin.name for pin in cell.pins.values()
                     if pin.direction == "input" and not pin.clock]
    if kind is None:
        return None
    # take the functional data pins of a scan master from its test_cell
    functional = [name for storage in cell.test_storage if storage.kind == "ff"
                  for name in expression_pins(storage.attributes.get("next_state"))]
    if functional:
        data_pins = functional
    internal = {name for storage in cell.storage for name in storage.names}
    data_pins = [name for name in dict.fromkeys(data_pins)
                 if name not in clock_pins and name not in async_pins and name not in internal
                 and name in cell.pins]
    return Sequential(name=cell.name, kind=kind, clock_pins=clock_pins,
                      clock_inverted=clock_inverted, async_pins=async_pins,
                      data_pins=data_pins, outputs=outputs, scan=scan_pins(cell))


def read_sequential(paths):
    """Master name to Sequential for every sequential master."""
    masters = {}
    for name, cell in read_library(paths).items():
        facts = sequential(cell)
        if facts is not None:
            masters[name] = facts
    return masters


def cell_names(paths):
    return set(read_library(paths))


def require_cells(paths, names):
    """Refuse a configured cell that the Liberty files do not have."""
    known = read_library(paths)
    for name in names:
        if name not in known:
            raise InputError(f"cell {name} is not in Liberty")


def latch_pins(paths, name):
    """Data, enable, clear and output pins of a latch master."""
    cells = read_library(paths)
    if name not in cells:
        raise InputError(f"cell {name} is not in Liberty")
    cell = cells[name]
    facts = sequential(cell)
    if facts is None or facts.kind != "latch" or len(facts.clock_pins) != 1:
        raise InputError(f"cell {name} is not a latch with one enable pin")
    storage = next(item for item in cell.storage if item.kind == "latch")
    state = storage.names[0] if storage.names else None
    output = next((pin.name for pin in cell.pins.values()
                   if pin.direction == "output" and pin.function
                   and pin.function.replace(" ", "").strip('"') == state), None)
    data = expression_pins(storage.attributes.get("data_in"))
    if output is None or len(data) != 1:
        raise InputError(f"cell {name}: cannot find the latch data and output pins")
    return {"d": data[0], "enable": facts.clock_pins[0], "enable_low": facts.clock_inverted,
            "clear": facts.async_pins[0] if facts.async_pins else None, "q": output}


def lockup_pins(paths, name):
    """Latch pins of a lockup master, which must open while its enable is low and have a reset."""
    pins = latch_pins(paths, name)
    if not pins["enable_low"]:
        raise InputError(f"cell {name} is not transparent while its enable is low")
    if pins["clear"] is None:
        raise InputError(f"cell {name} has no reset pin to tie")
    return pins


def tie_pin(paths, name, value="1"):
    """Output pin of a tie cell that drives the constant value."""
    cells = read_library(paths)
    if name not in cells:
        raise InputError(f"cell {name} is not in Liberty")
    for pin in cells[name].pins.values():
        if pin.direction == "output" and (pin.function or "").strip('" ') == value:
            return pin.name
    raise InputError(f"cell {name} has no output tied to {value}")


def tie_masters(paths):
    """Masters whose every output is a constant."""
    names = set()
    for name, cell in read_library(paths).items():
        outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
        inputs = [pin for pin in cell.pins.values() if pin.direction == "input"]
        if outputs and not inputs and all(
                (pin.function or "").strip('" ') in ("0", "1") for pin in outputs):
            names.add(name)
    return names


def buffer_pins(paths, name):
    """Input and output pins of a one-input, one-output cell such as a delay cell."""
    cells = read_library(paths)
    if name not in cells:
        raise InputError(f"cell {name} is not in Liberty")
    pins = cells[name].pins.values()
    inputs = [pin.name for pin in pins if pin.direction == "input"]
    outputs = [pin.name for pin in pins if pin.direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise InputError(f"cell {name} is not a one-input, one-output cell")
    function = next(pin.function for pin in pins if pin.direction == "output") or ""
    if function.replace(" ", "").strip('"').strip("()") != inputs[0]:
        raise InputError(f"cell {name} is not a buffer")
    return inputs[0], outputs[0]
