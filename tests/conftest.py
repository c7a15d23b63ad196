# Shared test fixtures

import importlib
import json
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "spec"

if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))
if str(ROOT / "tools") not in sys.path:
    sys.path.insert(0, str(ROOT / "tools"))

SLOW_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
FAST_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
DECOMPRESSOR_CLOCK = "test_clk"


def need(name):
    """Import a module of the package, failing the test when it is missing."""
    try:
        return importlib.import_module(name)
    except Exception as error:  # a broken module fails too, never skips
        pytest.fail(f"cannot import {name}: {type(error).__name__}: {error}")


def errors():
    module = need("ouidah_scan.errors")
    return module.InputError, module.StepError


@pytest.fixture(autouse=True)
def at_root(monkeypatch):
    monkeypatch.chdir(ROOT)


@pytest.fixture
def root():
    return ROOT


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not on PATH; this check cannot run")
    return path


# Snapshot builders

def cell(name, tree="core_clk", edge="rise", x=10.0, y=10.0, **facts):
    """One sequential cell of a snapshot, a plain scan cell unless told otherwise."""
    scan = facts.pop("scan", True)
    qn = facts.pop("qn", None)
    entry = {
        "name": name,
        "master": facts.pop("master", "sg13g2_sdfrbpq_1" if scan else "sg13g2_dfrbpq_1"),
        "x": float(x),
        "y": float(y),
        "scan": scan,
        "pins": ({"si": "SCD", "se": "SCE", "q": "Q", "qn": qn, "clock": "CLK"}
                 if scan else None),
        "clock_net": facts.pop("clock_net", f"clknet_{tree}" if tree else "floating_clk"),
        "tree": tree,
        "edge": edge,
        "clock_arrival": None,
        "q_net": facts.pop("q_net", f"{name}_q"),
        "q_setup_slack": facts.pop("q_setup_slack", 1.0),
        "dont_touch": False,
        "dont_touch_net": False,
        "async_held": True,
        "d_driver": None,
        "d_constant": False,
        "segment": None,
        "segment_position": None,
    }
    for key, value in facts.items():
        if key not in entry:
            raise KeyError(key)
        entry[key] = value
    return entry


def snapshot(cells, chains, die=(0.0, 0.0, 400.0, 300.0), obstacles=()):
    """Snapshot JSON text with heads on the left edge and tails on the right."""
    x0, y0, x1, y1 = die
    heads, tails = [], []
    for index in range(chains):
        y = y0 + (y1 - y0) * (index + 0.5) / chains
        heads.append({"index": index, "pin": f"u_scan_ports.scan_head_{index}/X",
                      "net": f"scan_head_net_{index}", "x": x0, "y": y})
        tails.append({"index": index, "pin": f"u_scan_ports.scan_tail_{index}/A",
                      "x": x1 - 1.0, "y": y})
    data = {
        "design": "top",
        "chains": chains,
        "die": list(die),
        "obstacles": list(obstacles),
        "heads": heads,
        "tails": tails,
        "decompressor_clock": DECOMPRESSOR_CLOCK,
        "cells": cells,
    }
    return json.dumps(data, indent=1)


def design_of(cells, chains, **options):
    model = need("ouidah_scan.model")
    return model.Design.from_json(snapshot(cells, chains, **options))


def scattered(prefix, count, tree, edge, box, seed):
    """Cells of one group spread at random over a box."""
    generator = random.Random(seed)
    x0, y0, x1, y1 = box
    return [cell(f"{prefix}_reg[{i}]", tree=tree, edge=edge,
                 x=round(generator.uniform(x0, x1), 2),
                 y=round(generator.uniform(y0, y1), 2))
            for i in range(count)]


# Block configuration builder

def config_text(chains=2, share=None, exclude=(), segments=(), slow=(SLOW_LIB,),
                fast=(FAST_LIB,), extra=""):
    def strings(items):
        return "[" + ", ".join(json.dumps(item) for item in items) + "]"

    lines = [
        "[scan]",
        f"chains = {chains}",
        'head_pin = "u_scan_ports.scan_head_{index}/X"',
        'tail_pin = "u_scan_ports.scan_tail_{index}/A"',
        'enable = "scan_enable"',
        f'decompressor_clock = "{DECOMPRESSOR_CLOCK}"',
        'test_clock = "test_clk"',
        "",
        "[liberty]",
        f"slow = {strings(slow)}",
        f"fast = {strings(fast)}",
        "",
        "[sdc]",
        'file = "tests/cases/spec/block.sdc"',
        'shift = {sdc_mode = "shift"}',
        'func = {sdc_mode = "func"}',
        "",
        "[cells]",
        'lockup = "sg13g2_dllrq_1"',
        'tie_high = "sg13g2_tiehi"',
        'delay = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]',
        "",
        "[membership]",
    ]
    if share is not None:
        lines.append(f"max_excluded_share = {share}")
    def excluded(pattern, reason, *count):
        text = f"pattern = {json.dumps(pattern)}, reason = {json.dumps(reason)}"
        return "{" + text + "".join(f", count = {number}" for number in count) + "}"

    lines.append("exclude = [" + ", ".join(excluded(*entry) for entry in exclude) + "]")
    lines.append("segments = [" + ", ".join(
        f"{{pattern = {json.dumps(p)}}}" for p in segments) + "]")
    lines += ["", "[order]", "guard_s = 120.0", ""]
    return "\n".join(lines) + extra


@pytest.fixture
def make_config(tmp_path):
    """Write a configuration variant and load it with config.load."""
    def build(**options):
        config = need("ouidah_scan.config")
        path = tmp_path / f"config_{len(list(tmp_path.glob('config_*.toml')))}.toml"
        path.write_text(config_text(**options))
        return config.load(str(path))
    return build


# Plan inspection

def chain_elements(chain):
    return list(chain.elements)


def cells_of(chain):
    return [element for element in chain.elements if element.kind == "cell"]


def run_openroad_python(script, args, cwd, timeout=600):
    """Run a script in openroad -python; a missing openroad fails the test."""
    require_tool("openroad")
    command = ["openroad", "-python", "-exit", "-no_splash", str(script)] + [str(a) for a in args]
    env = dict(os.environ)
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True,
                            timeout=timeout, env=env)
    return result


def run_tclsh(text, folder, timeout=60):
    """Run a Tcl script in tclsh from a file, and return its status, output lines and errors.

    A file, because tclsh reading standard input carries on after an error."""
    require_tool("tclsh")
    driver = Path(folder) / "driver.tcl"
    driver.write_text(text)
    result = subprocess.run(["tclsh", str(driver)], capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout.splitlines(), result.stderr


def plan_chains(plan):
    return sorted(plan.chains, key=lambda chain: chain.index)


def rule_problems(plan, facts, chains):
    """Independent check of a plan against the shift clocking rules.

    facts maps instance name to its snapshot entry. Returns a list of problems.
    """
    problems = []
    ordered = plan_chains(plan)
    if [chain.index for chain in ordered] != list(range(chains)):
        problems.append(f"chain indices {[chain.index for chain in ordered]}")
    lengths = [len(cells_of(chain)) for chain in ordered]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"length spread {max(lengths) - min(lengths)}: {lengths}")

    for chain in ordered:
        elements = chain_elements(chain)
        kinds = [element.kind for element in elements]
        cells = cells_of(chain)
        for kind in kinds:
            if kind not in ("cell", "lockup", "head", "tail"):
                problems.append(f"chain {chain.index}: unexpected element kind {kind}")
        if not cells:
            continue

        # head latch iff rise head
        first = facts[cells[0].name]
        wants_head = first["edge"] == "rise"
        has_head = kinds[0] == "head"
        if wants_head != has_head:
            problems.append(f"chain {chain.index}: head latch {has_head} for "
                            f"{first['edge']} head {first['name']}")
        if kinds.count("head") > (1 if has_head else 0):
            problems.append(f"chain {chain.index}: head latch not at the head")

        # fall run then rise run, lockup exactly at same-edge tree changes
        positions = [i for i, kind in enumerate(kinds) if kind == "cell"]
        for a, b in zip(positions, positions[1:]):
            launch = facts[elements[a].name]
            capture = facts[elements[b].name]
            between = kinds[a + 1:b]
            if launch["edge"] == "rise" and capture["edge"] == "fall":
                problems.append(f"chain {chain.index}: rise to fall "
                                f"{launch['name']} -> {capture['name']}")
            wants_lockup = (launch["edge"] == capture["edge"]
                            and launch["tree"] != capture["tree"])
            if between.count("lockup") != (1 if wants_lockup else 0) or "head" in between:
                problems.append(f"chain {chain.index}: {between} between "
                                f"{launch['name']} ({launch['tree']} {launch['edge']}) and "
                                f"{capture['name']} ({capture['tree']} {capture['edge']})")
        # a tail latch after a fall last cell only
        last = facts[elements[positions[-1]].name]
        trailing = kinds[positions[-1] + 1:]
        if trailing != (["tail"] if last["edge"] == "fall" else []):
            problems.append(f"chain {chain.index}: {trailing} after the {last['edge']} "
                            f"last cell {last['name']}")
        if "tail" in kinds[:positions[-1]]:
            problems.append(f"chain {chain.index}: tail latch before the last cell")
    return problems


def member_problems(plan, names):
    """Every member exactly once, nothing else."""
    seen = [element.name for chain in plan.chains for element in cells_of(chain)]
    problems = []
    missing = set(names) - set(seen)
    extra = set(seen) - set(names)
    repeated = {name for name in seen if seen.count(name) > 1}
    if missing:
        problems.append(f"missing {sorted(missing)[:5]} ({len(missing)})")
    if extra:
        problems.append(f"not members {sorted(extra)[:5]} ({len(extra)})")
    if repeated:
        problems.append(f"repeated {sorted(repeated)[:5]}")
    return problems


def group_changes(plan, facts):
    """Hops between cells of different (edge, tree) groups."""
    count = 0
    for chain in plan.chains:
        cells = cells_of(chain)
        for a, b in zip(cells, cells[1:]):
            left, right = facts[a.name], facts[b.name]
            if (left["edge"], left["tree"]) != (right["edge"], right["tree"]):
                count += 1
    return count
