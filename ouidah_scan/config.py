"""Block configuration."""

import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError

ROOT = Path(__file__).resolve().parents[1]

REQUIRED = object()

# key: (type, default); type is one of int, float, str, list_str, table, list_table
KEYS = {
    "scan.chains": ("int", REQUIRED),
    "scan.head_pin": ("str", REQUIRED),
    "scan.tail_pin": ("str", REQUIRED),
    "scan.enable": ("str", REQUIRED),
    "scan.decompressor_clock": ("str", REQUIRED),
    "scan.test_clock": ("str", REQUIRED),
    "liberty.slow": ("list_str", REQUIRED),
    "liberty.fast": ("list_str", REQUIRED),
    "sdc.file": ("str", REQUIRED),
    "sdc.shift": ("table", {}),
    "sdc.func": ("table", {}),
    "cells.lockup": ("str", REQUIRED),
    "cells.tie_high": ("str", REQUIRED),
    "cells.delay": ("list_str", REQUIRED),
    "membership.max_excluded_share": ("float", 0.02),
    "membership.exclude": ("list_table", []),
    "membership.segments": ("list_table", []),
    "hold.margin_ns": ("float", 0.05),
    "hold.derate": ("float", 0.05),
    "hold.guard_s": ("float", 3600.0),
    "order.critical_slack_ns": ("float", 0.2),
    "order.critical_weight": ("float", 3.0),
    "order.clock_net_penalty_um": ("float", 60.0),
    "order.kicks": ("int", 12),
    "order.moves_per_cell": ("int", 40000),
    "order.guard_s": ("float", 600.0),
    "report.long_hop_um": ("float", 200.0),
}

REPLACED = {
    "order.time_limit_s": "order.moves_per_cell and order.kicks bound the ordering now, "
                          "and order.guard_s only stops a run that overruns",
}

ENTRY_KEYS = {
    "membership.exclude": {"pattern": str, "reason": str, "count": int},
    "membership.segments": {"pattern": str},
}


class Section(dict):
    """A table of the configuration, read as attributes or as a mapping."""

    def __getattr__(self, name):
        try:
            return self[name]
        except KeyError:
            raise AttributeError(name) from None


@dataclass
class Exclude:
    pattern: str
    reason: str
    count: int


@dataclass
class SegmentRule:
    pattern: str


@dataclass
class Config:
    path: str
    scan: Section = field(default_factory=Section)
    liberty: Section = field(default_factory=Section)
    sdc: Section = field(default_factory=Section)
    cells: Section = field(default_factory=Section)
    membership: Section = field(default_factory=Section)
    hold: Section = field(default_factory=Section)
    order: Section = field(default_factory=Section)
    report: Section = field(default_factory=Section)

    def get(self, dotted):
        table, key = dotted.split(".")
        return getattr(self, table)[key]

    def head_pin(self, index):
        return self.scan.head_pin.replace("{index}", str(index))

    def tail_pin(self, index):
        return self.scan.tail_pin.replace("{index}", str(index))

    def liberty_files(self, corner):
        return list(self.liberty[corner])

    def all_liberty(self):
        return list(dict.fromkeys(self.liberty.slow + self.liberty.fast))


def expand(path):
    """Expand $FLOW_HOME and $PDK_ROOT and resolve against the repository root."""
    def substitute(match):
        name = match.group(1) or match.group(2)
        value = os.environ.get(name)
        if value is None:
            raise InputError(f"config path {path}: ${name} is not set")
        return value

    text = re.sub(r"\$\{(\w+)\}|\$(\w+)", substitute, path)
    return str((ROOT / text) if not os.path.isabs(text) else Path(text))


def check_type(key, kind, value):
    if kind == "int":
        if isinstance(value, bool) or not isinstance(value, int):
            raise InputError(f"config {key}: expected an integer, got {value!r}")
        return value
    if kind == "float":
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"config {key}: expected a number, got {value!r}")
        return float(value)
    if kind == "str":
        if not isinstance(value, str):
            raise InputError(f"config {key}: expected a string, got {value!r}")
        return value
    if kind == "list_str":
        if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
            raise InputError(f"config {key}: expected a list of strings, got {value!r}")
        return list(value)
    if kind == "table":
        if not isinstance(value, dict):
            raise InputError(f"config {key}: expected a table, got {value!r}")
        for name, item in value.items():
            if not isinstance(item, (str, int, float, bool)):
                raise InputError(f"config {key}.{name}: expected a plain value, got {item!r}")
        return dict(value)
    if kind == "list_table":
        if not isinstance(value, list) or not all(isinstance(item, dict) for item in value):
            raise InputError(f"config {key}: expected a list of tables, got {value!r}")
        entries = []
        for position, item in enumerate(value):
            fields = ENTRY_KEYS[key]
            for name in item:
                if name not in fields:
                    raise InputError(f"config {key}[{position}].{name}: unknown key")
            for name in fields:
                if name not in item:
                    raise InputError(f"config {key}[{position}].{name}: missing")
                given = item[name]
                if fields[name] is int:
                    if isinstance(given, bool) or not isinstance(given, int) or given < 1:
                        raise InputError(f"config {key}[{position}].{name}: expected a positive integer")
                elif not isinstance(given, str) or not given:
                    raise InputError(f"config {key}[{position}].{name}: expected a string")
            if key == "membership.exclude":
                entries.append(Exclude(item["pattern"], item["reason"], item["count"]))
            else:
                entries.append(SegmentRule(item["pattern"]))
        return entries
    raise AssertionError(kind)


def load(path):
    """Read and check a block configuration."""
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except FileNotFoundError:
        raise InputError(f"config {path}: file not found") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"config {path}: {error}") from None

    # refuse unknown tables and keys
    tables = {key.split(".")[0] for key in KEYS}
    for table, entries in data.items():
        if table not in tables:
            raise InputError(f"config {table}: unknown table")
        if not isinstance(entries, dict):
            raise InputError(f"config {table}: expected a table")
        for name in entries:
            key = f"{table}.{name}"
            if key in REPLACED:
                raise InputError(f"config {key}: no longer read; {REPLACED[key]}")
            if key not in KEYS:
                raise InputError(f"config {key}: unknown key")

    # check types and fill defaults
    config = Config(path=str(path))
    for key, (kind, default) in KEYS.items():
        table, name = key.split(".")
        entries = data.get(table, {})
        if name in entries:
            value = check_type(key, kind, entries[name])
        elif default is REQUIRED:
            raise InputError(f"config {key}: missing")
        else:
            value = check_type(key, kind, default)
        getattr(config, table)[name] = value

    # check values
    if config.scan.chains < 1:
        raise InputError(f"config scan.chains: must be at least 1, got {config.scan.chains}")
    for key in ("scan.head_pin", "scan.tail_pin"):
        if "{index}" not in config.get(key):
            raise InputError(f"config {key}: pattern has no {{index}}")
    share = config.membership.max_excluded_share
    if not 0.0 <= share <= 1.0:
        raise InputError(f"config membership.max_excluded_share: {share} is not in [0, 1]")
    if not config.cells.delay:
        raise InputError("config cells.delay: no delay cell given")
    for key in ("hold.derate", "order.critical_weight", "order.clock_net_penalty_um",
                "order.kicks", "report.long_hop_um"):
        if config.get(key) < 0:
            raise InputError(f"config {key}: must not be negative")
    for key in ("order.moves_per_cell", "order.guard_s", "hold.guard_s"):
        if config.get(key) <= 0:
            raise InputError(f"config {key}: must be positive")

    # resolve paths
    config.sdc["file"] = expand(config.sdc.file)
    for corner in ("slow", "fast"):
        files = [expand(item) for item in config.liberty[corner]]
        if not files:
            raise InputError(f"no Liberty for corner {corner}")
        missing = [item for item in files if not os.path.isfile(item)]
        if missing:
            raise InputError(f"no Liberty for corner {corner}: {', '.join(missing)} not found")
        config.liberty[corner] = files
    return config
