"""Snapshot, plan and edit classes."""

import json
from dataclasses import dataclass, field, fields

from .errors import InputError

EDGES = ("rise", "fall")


@dataclass
class CellPins:
    si: str
    se: str
    q: str
    qn: str | None = None
    clock: str | None = None

    def __getitem__(self, key):
        return getattr(self, key)

    def get(self, key, default=None):
        return getattr(self, key, default)

    def to_dict(self):
        return {"si": self.si, "se": self.se, "q": self.q, "qn": self.qn, "clock": self.clock}


@dataclass
class ScanCell:
    name: str
    master: str
    x: float
    y: float
    scan: bool
    pins: CellPins | None
    clock_net: str | None
    tree: str | None
    edge: str | None
    clock_arrival: float | None = None
    q_net: str | None = None
    q_setup_slack: float | None = None
    dont_touch: bool = False
    dont_touch_net: bool = False
    async_held: bool = True
    d_driver: str | None = None
    d_constant: bool = False
    segment: str | None = None
    segment_position: int | None = None

    def to_dict(self):
        data = {item.name: getattr(self, item.name) for item in fields(self)}
        data["pins"] = self.pins.to_dict() if self.pins else None
        return data


@dataclass
class Obstacle:
    kind: str
    name: str
    box: tuple


@dataclass
class Head:
    index: int
    pin: str
    net: str | None
    x: float
    y: float


@dataclass
class Tail:
    index: int
    pin: str
    x: float
    y: float


def valid(value, kinds):
    kinds = kinds if isinstance(kinds, tuple) else (kinds,)
    if isinstance(value, bool) and bool not in kinds:
        return False
    return isinstance(value, kinds)


def need(data, key, kinds, where):
    if key not in data:
        raise InputError(f"snapshot {where}: {key} missing")
    value = data[key]
    if kinds is not None and not valid(value, kinds):
        raise InputError(f"snapshot {where}: {key} has the wrong type ({value!r})")
    return value


def optional(data, key, kinds, where, default=None):
    value = data.get(key, default)
    if value is not None and not valid(value, kinds):
        raise InputError(f"snapshot {where}: {key} has the wrong type ({value!r})")
    return value


NUMBER = (int, float)


def box_of(value, where):
    if not isinstance(value, (list, tuple)) or len(value) != 4 or \
            not all(isinstance(item, NUMBER) and not isinstance(item, bool) for item in value):
        raise InputError(f"snapshot {where}: box must be four numbers")
    return tuple(float(item) for item in value)


def cell_from(data):
    where = f"cell {data.get('name', '?')}"
    name = need(data, "name", str, where)
    scan = need(data, "scan", bool, where)
    pins = data.get("pins")
    if pins is not None:
        if not isinstance(pins, dict):
            raise InputError(f"snapshot {where}: pins must be a table")
        for key in ("si", "se", "q"):
            if not isinstance(pins.get(key), str):
                raise InputError(f"snapshot {where}: pins.{key} missing")
        pins = CellPins(pins["si"], pins["se"], pins["q"], pins.get("qn"), pins.get("clock"))
    elif scan:
        raise InputError(f"snapshot {where}: a scan cell needs its pins")
    edge = optional(data, "edge", str, where)
    if edge is not None and edge not in EDGES:
        raise InputError(f"snapshot {where}: edge {edge!r} is not rise or fall")
    tree = optional(data, "tree", str, where)
    if (tree is None) != (edge is None):
        raise InputError(f"snapshot {where}: tree and edge must both be given or both null")
    position = optional(data, "segment_position", int, where)
    return ScanCell(
        name=name,
        master=need(data, "master", str, where),
        x=float(need(data, "x", NUMBER, where)),
        y=float(need(data, "y", NUMBER, where)),
        scan=scan,
        pins=pins,
        clock_net=optional(data, "clock_net", str, where),
        tree=tree,
        edge=edge,
        clock_arrival=optional(data, "clock_arrival", NUMBER, where),
        q_net=optional(data, "q_net", str, where),
        q_setup_slack=optional(data, "q_setup_slack", NUMBER, where),
        dont_touch=bool(optional(data, "dont_touch", bool, where, False)),
        dont_touch_net=bool(optional(data, "dont_touch_net", bool, where, False)),
        async_held=bool(optional(data, "async_held", bool, where, True)),
        d_driver=optional(data, "d_driver", str, where),
        d_constant=bool(optional(data, "d_constant", bool, where, False)),
        segment=optional(data, "segment", str, where),
        segment_position=position,
    )


@dataclass
class Design:
    design: str
    chains: int
    die: tuple
    obstacles: list
    heads: list
    tails: list
    decompressor_clock: str | None
    cells: list
    _index: dict = field(default_factory=dict, repr=False, compare=False)

    @classmethod
    def from_json(cls, text):
        try:
            data = json.loads(text) if isinstance(text, (str, bytes)) else text
        except json.JSONDecodeError as error:
            raise InputError(f"snapshot: {error}") from None
        if not isinstance(data, dict):
            raise InputError("snapshot: not a JSON object")
        chains = need(data, "chains", int, "top")
        if chains < 1:
            raise InputError("snapshot top: chains must be at least 1")
        obstacles = []
        for entry in need(data, "obstacles", list, "top"):
            where = f"obstacle {entry.get('name', '?')}"
            obstacles.append(Obstacle(need(entry, "kind", str, where),
                                      need(entry, "name", str, where),
                                      box_of(need(entry, "box", None, where), where)))
        heads = []
        for entry in need(data, "heads", list, "top"):
            where = f"head {entry.get('index', '?')}"
            heads.append(Head(need(entry, "index", int, where), need(entry, "pin", str, where),
                              optional(entry, "net", str, where),
                              float(need(entry, "x", NUMBER, where)),
                              float(need(entry, "y", NUMBER, where))))
        tails = []
        for entry in need(data, "tails", list, "top"):
            where = f"tail {entry.get('index', '?')}"
            tails.append(Tail(need(entry, "index", int, where), need(entry, "pin", str, where),
                              float(need(entry, "x", NUMBER, where)),
                              float(need(entry, "y", NUMBER, where))))
        cells = [cell_from(entry) for entry in need(data, "cells", list, "top")]
        names = [item.name for item in cells]
        if len(set(names)) != len(names):
            raise InputError("snapshot top: a cell is listed twice")
        design = cls(
            design=need(data, "design", str, "top"),
            chains=chains,
            die=box_of(need(data, "die", None, "top"), "top"),
            obstacles=obstacles,
            heads=sorted(heads, key=lambda head: head.index),
            tails=sorted(tails, key=lambda tail: tail.index),
            decompressor_clock=optional(data, "decompressor_clock", str, "top"),
            cells=cells,
        )
        return design

    def to_json(self):
        data = {
            "design": self.design,
            "chains": self.chains,
            "die": list(self.die),
            "obstacles": [{"kind": item.kind, "name": item.name, "box": list(item.box)}
                          for item in self.obstacles],
            "heads": [{"index": item.index, "pin": item.pin, "net": item.net,
                       "x": item.x, "y": item.y} for item in self.heads],
            "tails": [{"index": item.index, "pin": item.pin, "x": item.x, "y": item.y}
                      for item in self.tails],
            "decompressor_clock": self.decompressor_clock,
            "cells": [item.to_dict() for item in self.cells],
        }
        return json.dumps(data, indent=1)

    def cell(self, name):
        if len(self._index) != len(self.cells):
            self._index = {item.name: item for item in self.cells}
        return self._index.get(name)

    def head(self, index):
        return next((item for item in self.heads if item.index == index), None)

    def tail(self, index):
        return next((item for item in self.tails if item.index == index), None)

    def check_ports(self):
        """Refuse heads and tails that do not number the chain count."""
        heads = sorted(item.index for item in self.heads)
        tails = sorted(item.index for item in self.tails)
        if heads != list(range(self.chains)) or tails != list(range(self.chains)):
            raise InputError(f"found {len(self.heads)} head pins and {len(self.tails)} tail "
                             f"pins for {self.chains} chains")


@dataclass
class Exclusion:
    instance: str
    master: str
    reason: str
    detail: str = ""


# elements that are latches of the lockup master; a tail latch follows the last cell
LATCH_KINDS = ("lockup", "head", "tail")


@dataclass
class Element:
    kind: str
    name: str
    in_pin: str
    out_pin: str


@dataclass
class Chain:
    index: int
    head_net: str
    tail_pin: str
    elements: list = field(default_factory=list)
    head_pin: str | None = None
    estimated_wire_um: float = 0.0

    def cells(self):
        return [element for element in self.elements if element.kind == "cell"]


@dataclass
class NewCell:
    name: str
    master: str
    kind: str
    x: float
    y: float
    clock_net: str | None = None
    net: str | None = None
    pins: dict = field(default_factory=dict)
    beside: str | None = None


@dataclass
class Plan:
    design: str
    chains: list
    new_cells: list = field(default_factory=list)
    members: list = field(default_factory=list)
    exclusions: list = field(default_factory=list)
    cells: dict = field(default_factory=dict)
    segments: dict = field(default_factory=dict)
    first_stages: set = field(default_factory=set)
    new_nets: dict = field(default_factory=dict)
    enable_net: str | None = None
    short_hops: list = field(default_factory=list)
    report: dict = field(default_factory=dict)

    def chain(self, index):
        return next((chain for chain in self.chains if chain.index == index), None)

    def new_cell(self, name):
        return next((item for item in self.new_cells if item.name == name), None)


EDIT_KINDS = ("make_instance", "make_net", "connect", "disconnect", "place",
              "delete_instance", "delete_net", "unset_dont_touch", "set_dont_touch")


@dataclass
class Edit:
    kind: str
    name: str | None = None
    master: str | None = None
    net: str | None = None
    pin: str | None = None
    x: float | None = None
    y: float | None = None
    orient: str | None = None

    def __post_init__(self):
        if self.kind not in EDIT_KINDS:
            raise ValueError(f"unknown edit kind {self.kind}")


@dataclass
class Connections:
    """Nets of the pins that stitching touches, as the database has them.

    pins maps a pin path (INSTANCE/PIN, or a port name) to its net or None, nets maps a
    net to every pin path on it, and ties holds the tie-cell instances.
    """
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    ties: set = field(default_factory=set)


class Namer:
    """New instance and net names, never one that the database already holds."""

    def __init__(self, taken=()):
        self.taken = set(taken)
        self.counters = {}

    def __call__(self, kind):
        prefix = f"ouidah_{kind}_"
        number = self.counters.get(prefix, 0)
        while f"{prefix}{number}" in self.taken:
            number += 1
        self.counters[prefix] = number + 1
        name = f"{prefix}{number}"
        self.taken.add(name)
        return name


def split_pin(path):
    """Instance and pin of INSTANCE/PIN, or (None, PORT) for a port."""
    if "/" not in path:
        return None, path
    instance, pin = path.rsplit("/", 1)
    return instance, pin
