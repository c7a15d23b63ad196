# Tail latch of chains that end on a falling-edge cell

import copy
import hashlib
import json
import math
import re
import subprocess
import tomllib
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

import pytest

from conftest import ROOT, cell, cells_of, design_of, errors, need, plan_chains
from openroad_cases import openroad_command, run_python, run_tcl
from test_spec_writers import listed_cells, scandef_chains

CASE = ROOT / "tests" / "cases" / "tail_latch"
CONFIG = CASE / "tail_block.toml"
EDIT = CASE / "edit_db.py"
PROGRAM = ROOT / "bin" / "ouidah-scan"
REPLAY = ROOT / "tcl" / "replay.tcl"
COMPARE = ROOT / "tests" / "compare_db.py"

LOCKUP = tomllib.loads(CONFIG.read_text())["cells"]["lockup"]
LOCKUP_NAME = re.compile(r"ouidah_lockup_\d+")
TIE_HIGH = "sg13g2_tiehi"
BESIDE_UM = 10.0


# Hand-built designs

def row(prefix, count, tree, edge, x, y, **facts):
    """Cells of one group on a line, 30 um apart, so that every cell has its own spot."""
    return [cell(f"{prefix}_reg[{k}]", tree=tree, edge=edge, x=x + 30 * k, y=y, **facts)
            for k in range(count)]


def two_fall_trees():
    """Fall cells only, of two trees that no split into two chains of three keeps apart."""
    return (row("u_rx.a", 4, "rx_clk", "fall", 250, 60)
            + row("u_sx.b", 2, "sx_clk", "fall", 250, 140, clock_net="sx_gated_clk"))


def fall_and_rise():
    """Six fall and six rise cells in three chains: fall only, fall then rise, rise only."""
    return (row("u_rx.f", 6, "rx_clk", "fall", 220, 40)
            + row("u_core.r", 6, "core_clk", "rise", 20, 250))


def two_rise_trees():
    """Rise cells only, with a lockup between the two trees."""
    return (row("u_core.c", 4, "core_clk", "rise", 20, 60)
            + row("u_tx.t", 2, "tx_clk", "rise", 250, 200))


DESIGNS = {"two_fall_trees": (two_fall_trees, 2), "fall_and_rise": (fall_and_rise, 3),
           "two_rise_trees": (two_rise_trees, 2)}
FALL_ENDING = ["fall_and_rise", "two_fall_trees"]
RISE_ENDING = ["fall_and_rise", "two_rise_trees"]


def built(name, make_config):
    plan_module = need("ouidah_scan.plan")
    maker, chains = DESIGNS[name]
    cells = maker()
    design = design_of(cells, chains)
    plan = plan_module.build(design, make_config(chains=chains))
    facts = {entry["name"]: entry for entry in cells}
    for chain in plan_chains(plan):
        print(f"{name} chain {chain.index}: "
              + " ".join(f"{element.kind}:{element.name}" for element in chain.elements))
    return SimpleNamespace(plan=plan, design=design, facts=facts, chains=chains,
                           plan_module=plan_module)


def after_last_cell(chain):
    elements = list(chain.elements)
    last = max(index for index, element in enumerate(elements) if element.kind == "cell")
    return elements[last + 1:]


def last_edge(case, chain):
    return case.facts[cells_of(chain)[-1].name]["edge"]


def new_cell(plan, name):
    found = [item for item in plan.new_cells if item.name == name]
    assert len(found) == 1, f"{len(found)} new cells named {name}"
    return found[0]


def tail_latch_of(case, chain):
    """The tail latch element of a chain that ends on a fall cell, else None."""
    trailing = after_last_cell(chain)
    if last_edge(case, chain) == "rise":
        assert trailing == [], f"chain {chain.index} ends on a rise cell, then {trailing}"
        return None
    assert len(trailing) == 1, \
        f"chain {chain.index} ends on a fall cell, then {trailing} instead of one tail latch"
    return trailing[0]


def ending(case, edge):
    chains = [chain for chain in plan_chains(case.plan) if last_edge(case, chain) == edge]
    assert chains, f"no chain ends on a {edge} cell"
    return chains


def without_tail_latches(plan):
    doctored = copy.deepcopy(plan)
    dropped = set()
    for chain in doctored.chains:
        trailing = after_last_cell(chain)
        dropped.update(element.name for element in trailing)
        del chain.elements[len(chain.elements) - len(trailing):]
    doctored.new_cells = [item for item in doctored.new_cells if item.name not in dropped]
    return doctored, dropped


# Plan: which chains get a tail latch

@pytest.mark.parametrize("name", FALL_ENDING)
def test_plan_fall_ending_chain_gets_one_tail_latch(name, make_config):
    case = built(name, make_config)
    for chain in ending(case, "fall"):
        latch = tail_latch_of(case, chain)
        assert LOCKUP_NAME.fullmatch(latch.name), latch.name
        assert (latch.in_pin, latch.out_pin) == ("D", "Q")
        assert new_cell(case.plan, latch.name).master == LOCKUP


@pytest.mark.parametrize("name", RISE_ENDING)
def test_plan_rise_ending_chain_has_no_tail_latch(name, make_config):
    case = built(name, make_config)
    for chain in ending(case, "rise"):
        assert after_last_cell(chain) == [], f"chain {chain.index}"


def test_plan_fall_then_rise_chain_has_no_tail_latch(make_config):
    case = built("fall_and_rise", make_config)
    mixed = [chain for chain in case.plan.chains
             if {case.facts[item.name]["edge"] for item in cells_of(chain)} == {"fall", "rise"}]
    assert len(mixed) == 1, "six fall and six rise cells in chains of four share one chain"
    assert after_last_cell(mixed[0]) == []


@pytest.mark.parametrize("name", FALL_ENDING)
def test_plan_tail_latch_takes_the_last_cell_clock_net(name, make_config):
    case = built(name, make_config)
    for chain in ending(case, "fall"):
        last = case.facts[cells_of(chain)[-1].name]
        latch = new_cell(case.plan, tail_latch_of(case, chain).name)
        print(f"{latch.name} on {latch.clock_net}, {last['name']} on {last['clock_net']}")
        assert latch.clock_net == last["clock_net"]


def test_plan_tail_latch_follows_the_tree_of_the_last_cell(make_config):
    case = built("two_fall_trees", make_config)
    crossing = [chain for chain in case.plan.chains
                if len({case.facts[item.name]["clock_net"] for item in cells_of(chain)}) == 2]
    assert crossing, "four rx and two sx cells in chains of three share a chain"
    for chain in crossing:
        cells = cells_of(chain)
        first, last = case.facts[cells[0].name], case.facts[cells[-1].name]
        latch = new_cell(case.plan, tail_latch_of(case, chain).name)
        assert latch.clock_net == last["clock_net"] != first["clock_net"]


@pytest.mark.parametrize("name", FALL_ENDING)
def test_plan_tail_latch_sits_beside_the_last_cell(name, make_config):
    case = built(name, make_config)
    for chain in ending(case, "fall"):
        latch = new_cell(case.plan, tail_latch_of(case, chain).name)
        distances = {entry["name"]: math.dist((latch.x, latch.y), (entry["x"], entry["y"]))
                     for entry in case.facts.values()}
        nearest = min(distances, key=distances.get)
        last = cells_of(chain)[-1].name
        print(f"{latch.name} at ({latch.x}, {latch.y}), {distances[last]:.1f} um from {last}")
        assert distances[last] <= BESIDE_UM
        assert nearest == last


@pytest.mark.parametrize("name", sorted(DESIGNS))
def test_plan_lockup_names_count_from_zero(name, make_config):
    case = built(name, make_config)
    names = [item.name for item in case.plan.new_cells]
    assert len(names) == len(set(names))
    latches = [element.name for chain in case.plan.chains for element in chain.elements
               if LOCKUP_NAME.fullmatch(element.name)]
    numbers = sorted(int(item.rpartition("_")[2]) for item in names
                     if LOCKUP_NAME.fullmatch(item))
    assert numbers == list(range(len(numbers)))
    assert sorted(latches) == sorted(item for item in names if LOCKUP_NAME.fullmatch(item))
    for chain in case.plan.chains:
        tail_latch_of(case, chain)


@pytest.mark.parametrize("name", FALL_ENDING)
def test_plan_check_refuses_a_missing_tail_latch(name, make_config):
    case = built(name, make_config)
    _, step_error = errors()
    for chain in ending(case, "fall"):
        tail_latch_of(case, chain)
    doctored, _ = without_tail_latches(case.plan)
    with pytest.raises(step_error):
        case.plan_module.check(doctored, case.design)


# Plan: map, checksum, SCANDEF and report

def map_body(path):
    return [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]


@pytest.mark.parametrize("name", FALL_ENDING)
def test_plan_map_is_the_same_with_and_without_the_tail_latch(name, make_config, tmp_path):
    writers = need("ouidah_scan.writers")
    case = built(name, make_config)
    doctored, dropped = without_tail_latches(case.plan)
    assert dropped, "no tail latch in the plan"
    writers.write_map(case.plan, str(tmp_path / "with.csv"), "stitch")
    writers.write_map(doctored, str(tmp_path / "without.csv"), "stitch")
    body = map_body(tmp_path / "with.csv")
    print("\n".join(body))
    assert body == map_body(tmp_path / "without.csv")
    assert not any(",ouidah_" in line for line in body)


@pytest.mark.parametrize("name", sorted(DESIGNS))
def test_plan_canonical_text_lists_the_tail_latch_after_the_last_cell(name, make_config):
    writers = need("ouidah_scan.writers")
    case = built(name, make_config)
    text = writers.canonical_text(case.plan)
    print(text)
    lines = text.splitlines()
    for chain in plan_chains(case.plan):
        words = lines[chain.index].split()
        last = f"{cells_of(chain)[-1].name}:SCD:Q"
        latch = tail_latch_of(case, chain)
        assert words[0] == str(chain.index) and words[-1] == chain.tail_pin
        if latch:
            assert words[-3:-1] == [last, f"{latch.name}:D:Q"]
        else:
            assert words[-2] == last
    assert writers.checksum(case.plan) == hashlib.sha256(text.encode("utf-8")).hexdigest()


@pytest.mark.parametrize("name", FALL_ENDING)
def test_plan_canonical_text_differs_only_by_the_tail_latch(name, make_config):
    writers = need("ouidah_scan.writers")
    case = built(name, make_config)
    doctored, dropped = without_tail_latches(case.plan)
    assert dropped, "no tail latch in the plan"
    text = writers.canonical_text(case.plan)
    stripped = re.sub(r" (" + "|".join(map(re.escape, dropped)) + r"):D:Q", "", text)
    assert stripped == writers.canonical_text(doctored)


def run_lists(chain):
    """Instances of a SCANDEF chain under FLOATING and under each ORDERED group."""
    floating = [name for tokens in chain.get("FLOATING", []) for name in listed_cells(tokens)]
    ordered = [listed_cells(tokens) for tokens in chain.get("ORDERED", [])]
    return floating, ordered


def scandef_runs(text, index):
    chains = scandef_chains(text)
    runs = sorted((int(name.rsplit("_", 1)[1]), parts) for name, parts in chains.items()
                  if name.startswith(f"chain_{index}_"))
    assert [number for number, _ in runs] == list(range(len(runs)))
    return [parts for _, parts in runs]


def check_scandef_tail(text, index, last, latch, tail_pin):
    """The latch closes the last run, under ORDERED right after the last cell."""
    runs = scandef_runs(text, index)
    for number, run in enumerate(runs[:-1]):
        floating, ordered = run_lists(run)
        assert latch not in floating + [name for group in ordered for name in group], \
            f"{latch} in run {number}"
    floating, ordered = run_lists(runs[-1])
    assert latch not in floating
    holding = [group for group in ordered if latch in group]
    assert len(holding) == 1, f"{latch} under ORDERED {ordered}"
    assert holding[0][-2:] == [last, latch]
    assert re.search(rf"{re.escape(latch)}\s+\(\s*IN\s+D\s*\)\s*\(\s*OUT\s+Q\s*\)", text)
    assert runs[-1]["STOP"][0] == tail_pin.rsplit("/", 1)


def check_scandef_no_tail(text, index):
    floating, ordered = run_lists(scandef_runs(text, index)[-1])
    listed = floating + [item for group in ordered for item in group]
    assert not any(LOCKUP_NAME.fullmatch(item) for item in listed), listed


@pytest.mark.parametrize("name", sorted(DESIGNS))
def test_plan_scandef_puts_the_tail_latch_in_the_last_run(name, make_config, tmp_path):
    writers = need("ouidah_scan.writers")
    case = built(name, make_config)
    path = tmp_path / "stitch.scandef"
    writers.write_scandef(case.plan, str(path), "stitch", "top")
    text = path.read_text()
    print(text)
    for chain in plan_chains(case.plan):
        latch = tail_latch_of(case, chain)
        if latch:
            check_scandef_tail(text, chain.index, cells_of(chain)[-1].name, latch.name,
                               chain.tail_pin)
        else:
            check_scandef_no_tail(text, chain.index)


def test_plan_scandef_keeps_the_inner_lockup_in_its_own_run(make_config, tmp_path):
    writers = need("ouidah_scan.writers")
    case = built("two_fall_trees", make_config)
    path = tmp_path / "stitch.scandef"
    writers.write_scandef(case.plan, str(path), "stitch", "top")
    text = path.read_text()
    print(text)
    checked = 0
    for chain in case.plan.chains:
        latch = tail_latch_of(case, chain)
        inner = [element.name for element in chain.elements
                 if element.kind != "cell" and element.name != latch.name]
        if not inner:
            continue
        runs = scandef_runs(text, chain.index)
        assert len(runs) == 2, "one run for each fall tree"
        _, ordered = run_lists(runs[0])
        assert any(group[-1:] == inner for group in ordered), ordered
        check_scandef_tail(text, chain.index, cells_of(chain)[-1].name, latch.name,
                           chain.tail_pin)
        checked += 1
    assert checked, "no chain crosses from one fall tree to the other"


@pytest.mark.parametrize("name", sorted(DESIGNS))
def test_plan_report_gives_tail_latch_and_leaves_it_out_of_lockups(name, make_config, tmp_path):
    writers = need("ouidah_scan.writers")
    case = built(name, make_config)
    data = writers.write_report(case.plan, str(tmp_path), "stitch")
    for chain in plan_chains(case.plan):
        summary = next(item for item in data["chains"] if item["index"] == chain.index)
        cells = [case.facts[item.name] for item in cells_of(chain)]
        changes = sum(1 for left, right in zip(cells, cells[1:])
                      if left["edge"] == right["edge"] and left["tree"] != right["tree"])
        print(f"chain {chain.index}: {summary}")
        assert summary["tail_latch"] is (cells[-1]["edge"] == "fall")
        assert summary["lockups"] == changes
        assert summary["head_latch"] is (cells[0]["edge"] == "rise")
    latches = sum(item["lockups"] + item["head_latch"] + item["tail_latch"]
                  for item in data["chains"])
    assert latches == sum(1 for item in data["new_cells"] if item["master"] == LOCKUP)


# Placed block: build and stitch

def scan(*arguments):
    command = [str(PROGRAM), *[str(item) for item in arguments]]
    print("running:", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    print(result.stdout[-4000:], result.stderr[-2000:], flush=True)
    return result


def dumped(database, folder):
    path = Path(folder) / (Path(database).stem + ".json")
    result = run_python(EDIT, "dump", database, path)
    if result.returncode != 0:
        pytest.fail(f"dumping {Path(database).name} failed (exit {result.returncode})")
    return json.loads(path.read_text())


def edited(block, name, *arguments):
    out = block.folder / f"{name}.odb"
    result = run_python(EDIT, arguments[0], block.stitched, out, *arguments[1:])
    if result.returncode != 0:
        pytest.fail(f"edit {name} failed (exit {result.returncode})")
    return out


def edge_of(name):
    return "fall" if name.startswith("u_rx.") else "rise"


def trace(netlist, chains):
    """Chains as the netlist holds them, from head net to tail pin."""
    # Follow scan-in, latch D and tail pins only. A stitched block has no hold buffers
    # yet, and a generic buffer walk would wander into the functional logic on Q nets.
    instances = netlist["instances"]
    loads = defaultdict(list)
    for name, entry in instances.items():
        for pin, facts in entry["pins"].items():
            if facts["net"] and facts["io"] == "INPUT":
                loads[facts["net"]].append((name, pin))

    def takes_scan(name, pin):
        master = instances[name]["master"]
        return ((master.startswith("sg13g2_sdf") and pin == "SCD")
                or (master == LOCKUP and pin == "D"))

    traced = []
    for index in range(chains):
        head_inst, head_pin = f"u_scan_ports.scan_head_{index}/X".rsplit("/", 1)
        tail = f"u_scan_ports.scan_tail_{index}/A"
        head_net = instances[head_inst]["pins"][head_pin]["net"]
        net, elements = head_net, []
        while True:
            following = [(name, pin) for name, pin in loads[net]
                         if f"{name}/{pin}" == tail or takes_scan(name, pin)]
            assert len(following) == 1, f"chain {index} at net {net}: {following}"
            name, pin = following[0]
            if f"{name}/{pin}" == tail:
                break
            elements.append(name)
            assert len(elements) <= len(instances), f"chain {index} loops"
            net = instances[name]["pins"]["Q"]["net"]
        cells = [name for name in elements if instances[name]["master"] != LOCKUP]
        traced.append(SimpleNamespace(index=index, head_net=head_net, tail=tail,
                                      elements=elements, cells=cells))
    return traced


def canonical(netlist, chains):
    lines = []
    for chain in trace(netlist, chains):
        words = [f"{name}:D:Q" if netlist["instances"][name]["master"] == LOCKUP
                 else f"{name}:SCD:Q" for name in chain.elements]
        lines.append(" ".join([str(chain.index), chain.head_net, *words, chain.tail]) + "\n")
    return "".join(lines)


def kind_of(chain):
    edges = {edge_of(name) for name in chain.cells}
    return {frozenset({"fall"}): "fall_only", frozenset({"rise"}): "rise_only",
            frozenset({"fall", "rise"}): "fall_then_rise"}[frozenset(edges)]


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    openroad_command()
    folder = tmp_path_factory.mktemp("tail_block")
    placed = folder / "placed.odb"
    print("placing the tail latch block", flush=True)
    result = run_tcl(CASE / "place.tcl", env={"OUT_DB": str(placed)})
    if result.returncode != 0 or not placed.exists():
        pytest.fail(f"placing the tail latch block failed (exit {result.returncode})")

    stitched = folder / "stitched.odb"
    result = scan("stitch", "--config", CONFIG, "--db", placed, "--out-db", stitched,
                  "--out-dir", folder)
    if result.returncode != 0:
        pytest.fail(f"stitch failed (exit {result.returncode})")

    chains = tomllib.loads(CONFIG.read_text())["scan"]["chains"]
    netlist = dumped(stitched, folder)
    traced = trace(netlist, chains)
    for chain in traced:
        print(f"chain {chain.index} ({kind_of(chain)}): {' '.join(chain.elements)}")
    return SimpleNamespace(folder=folder, placed=placed, stitched=stitched, chains=chains,
                           netlist=netlist, traced=traced)


def chain_of_kind(block, kind):
    found = [chain for chain in block.traced if kind_of(chain) == kind]
    assert len(found) == 1, f"{len(found)} {kind} chains"
    return found[0]


def tail_of(block):
    """The fall-only chain and its tail latch."""
    chain = chain_of_kind(block, "fall_only")
    latch = chain.elements[-1]
    assert block.netlist["instances"][latch]["master"] == LOCKUP, \
        f"chain {chain.index} ends on {latch}, with no tail latch before {chain.tail}"
    return chain, latch


def pin_net(block, inst, pin):
    return block.netlist["instances"][inst]["pins"][pin]["net"]


def gap(block, first, second):
    """Edge-to-edge distance of two placed instances, 0 where they touch."""
    ax0, ay0, ax1, ay1 = block.netlist["instances"][first]["box"]
    bx0, by0, bx1, by1 = block.netlist["instances"][second]["box"]
    return max(0.0, bx0 - ax1, ax0 - bx1) + max(0.0, by0 - ay1, ay0 - by1)


def output(block, suffix):
    return block.folder / f"stitch.{suffix}"


def map_file(block):
    lines = output(block, "map.csv").read_text().splitlines()
    return lines, [line.split(",") for line in lines if not line.startswith(("#", "chain,"))]


def checksum_of(block):
    return map_file(block)[0][2].split()[-1]


# Placed block: the netlist

def test_block_has_each_kind_of_chain(block):
    # Six fall and six rise cells in three chains of four fill one chain with each group
    # and share the third.
    kinds = sorted(kind_of(chain) for chain in block.traced)
    assert kinds == ["fall_only", "fall_then_rise", "rise_only"]


def test_fall_only_chain_ends_in_one_tail_latch(block):
    chain, latch = tail_of(block)
    assert chain.elements == chain.cells + [latch]
    assert LOCKUP_NAME.fullmatch(latch), latch


def test_tail_latch_is_connected_as_a_lockup_latch(block):
    chain, latch = tail_of(block)
    last = chain.cells[-1]
    entry = block.netlist["instances"][latch]
    assert entry["master"] == LOCKUP
    assert pin_net(block, latch, "GATE_N") == pin_net(block, last, "CLK")
    assert pin_net(block, latch, "D") == pin_net(block, last, "Q")
    tail_inst, tail_pin = chain.tail.rsplit("/", 1)
    assert pin_net(block, latch, "Q") == pin_net(block, tail_inst, tail_pin)

    # check that RESET_B is driven by a tie-high cell
    reset = pin_net(block, latch, "RESET_B")
    drivers = [name for name, item in block.netlist["instances"].items()
               for pin, facts in item["pins"].items()
               if facts["net"] == reset and facts["io"] == "OUTPUT"]
    assert [block.netlist["instances"][name]["master"] for name in drivers] == [TIE_HIGH]


def test_tail_latch_is_placed_beside_the_last_cell(block):
    chain, latch = tail_of(block)
    last = chain.cells[-1]
    assert block.netlist["instances"][latch]["status"] == "PLACED"
    distance = gap(block, latch, last)
    print(f"{latch} is {distance:.2f} um from {last}, edge to edge")
    assert distance <= BESIDE_UM


@pytest.mark.parametrize("kind", ["fall_then_rise", "rise_only"])
def test_chain_ending_on_a_rise_cell_has_no_tail_latch(block, kind):
    chain = chain_of_kind(block, kind)
    assert chain.elements[-1] == chain.cells[-1]
    tail_inst, tail_pin = chain.tail.rsplit("/", 1)
    assert pin_net(block, tail_inst, tail_pin) == pin_net(block, chain.cells[-1], "Q")


def test_only_the_head_and_tail_latches_are_added(block):
    latches = sorted(name for name, entry in block.netlist["instances"].items()
                     if entry["master"] == LOCKUP)
    head = chain_of_kind(block, "rise_only").elements[0]
    _, tail = tail_of(block)
    assert latches == sorted([head, tail])


# Placed block: outputs

def test_map_positions_leave_the_tail_latch_out(block):
    tail_of(block)
    _, rows = map_file(block)
    for chain in block.traced:
        mine = [item for item in rows if int(item[0]) == chain.index]
        print(f"chain {chain.index}: {[item[2] for item in mine]}")
        assert [item[2] for item in mine] == chain.cells
        assert [int(item[1]) for item in mine] == list(range(len(chain.cells)))
        assert {int(item[7]) for item in mine} == {len(chain.cells)}
        assert {item[6] for item in mine} == {edge_of(chain.cells[0])}
    assert not any(item[2].startswith("ouidah_") for item in rows)


def test_checksum_text_holds_the_tail_latch_after_the_last_cell(block):
    chain, latch = tail_of(block)
    text = canonical(block.netlist, block.chains)
    print(text)
    words = text.splitlines()[chain.index].split()
    assert words[-3:] == [f"{chain.cells[-1]}:SCD:Q", f"{latch}:D:Q", chain.tail]

    digest = hashlib.sha256(text.encode("utf-8")).hexdigest()
    report = json.loads(output(block, "report.json").read_text())
    changes = output(block, "changes.tcl").read_text().splitlines()
    assert checksum_of(block) == digest
    assert report["checksum"] == digest
    assert f"# checksum {digest}" in changes[:4]
    assert f"checksum {digest}" in output(block, "scandef").read_text()


def test_scandef_closes_the_last_run_with_the_tail_latch(block):
    text = output(block, "scandef").read_text()
    print(text)
    chain, latch = tail_of(block)
    check_scandef_tail(text, chain.index, chain.cells[-1], latch, chain.tail)
    for kind in ("fall_then_rise", "rise_only"):
        check_scandef_no_tail(text, chain_of_kind(block, kind).index)


def test_report_tail_latch_and_lockups(block):
    data = json.loads(output(block, "report.json").read_text())
    chain, latch = tail_of(block)
    for summary in data["chains"]:
        print(f"chain {summary['index']}: {summary}")
        assert summary["tail_latch"] is (summary["index"] == chain.index)
        assert summary["lockups"] == 0
    listed = {item["instance"]: item["master"] for item in data["new_cells"]}
    assert listed.get(latch) == LOCKUP
    assert latch in output(block, "report.txt").read_text().split()


# Placed block: verify

def verify(database, map_path, scandef=None):
    arguments = ["verify", "--config", CONFIG, "--db", database, "--map", map_path]
    if scandef:
        arguments += ["--scandef", scandef]
    return scan(*arguments)


def map_for(block, database, name):
    """The stitch map with the checksum of an edited database, traced here."""
    netlist = dumped(database, block.folder)
    digest = hashlib.sha256(canonical(netlist, block.chains).encode("utf-8")).hexdigest()
    lines, _ = map_file(block)
    lines[2] = f"# checksum {digest}"
    path = block.folder / f"{name}.map.csv"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_verify_passes_on_the_stitched_block(block):
    result = verify(block.stitched, output(block, "map.csv"), output(block, "scandef"))
    assert result.returncode == 0
    assert "verify passed" in result.stdout


def test_verify_fails_without_the_tail_latch(block):
    _, latch = tail_of(block)
    database = edited(block, "no_tail_latch", "drop_latch", latch)
    result = verify(database, map_for(block, database, "no_tail_latch"))
    assert result.returncode == 1
    assert "verify passed" not in result.stdout


@pytest.mark.parametrize("net", ["clk_core_mux", "test_clk"])
def test_verify_fails_on_a_tail_latch_clocked_by_another_net(block, net):
    _, latch = tail_of(block)
    database = edited(block, f"tail_gate_{net}", "reconnect", f"{latch}/GATE_N", net)
    result = verify(database, output(block, "map.csv"))
    assert result.returncode == 1
    assert "verify passed" not in result.stdout


def test_verify_fails_on_a_tail_latch_with_a_free_reset(block):
    _, latch = tail_of(block)
    database = edited(block, "tail_reset_free", "reconnect", f"{latch}/RESET_B", "rst_n")
    result = verify(database, output(block, "map.csv"))
    assert result.returncode == 1
    assert "verify passed" not in result.stdout


@pytest.mark.parametrize("kind", ["fall_then_rise", "rise_only"])
def test_verify_fails_on_a_latch_before_a_rise_tail(block, kind):
    chain = chain_of_kind(block, kind)
    database = edited(block, f"rise_tail_latch_{kind}", "add_latch", chain.cells[-1],
                      chain.tail, "extra_tail_latch")
    result = verify(database, map_for(block, database, f"rise_tail_latch_{kind}"))
    assert result.returncode == 1
    assert "verify passed" not in result.stdout


# Placed block: replay

def test_change_list_makes_and_places_the_tail_latch(block):
    _, latch = tail_of(block)
    lines = output(block, "changes.tcl").read_text().splitlines()
    assert f"make_instance {latch} {LOCKUP}" in lines
    assert any(line.startswith(f"place_inst -name {latch} ") for line in lines)


def test_replay_reproduces_the_tail_latch(block):
    tail_of(block)
    replayed = block.folder / "replayed.odb"
    changes = output(block, "changes.tcl")
    result = run_tcl(REPLAY, env={"IN": str(block.placed), "CHANGES": str(changes),
                                  "OUT": str(replayed)})
    assert result.returncode == 0
    result = run_python(COMPARE, block.stitched, replayed)
    assert result.returncode == 0
    assert "compare: PASS" in result.stdout

    netlist = dumped(replayed, block.folder)
    again = SimpleNamespace(netlist=netlist, traced=trace(netlist, block.chains))
    assert [chain.elements for chain in again.traced] == \
        [chain.elements for chain in block.traced]
    _, latch = tail_of(again)
    assert LOCKUP_NAME.fullmatch(latch), latch
