# Unfit delay and lockup cells, verify on an unstitched block

import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path
from types import SimpleNamespace

import pytest

from conftest import ROOT
from openroad_cases import openroad_command, run_tcl

sys.path.insert(0, str(ROOT / "tests" / "cases" / "shift_tiny"))
import harness  # noqa: E402

PROGRAM = ROOT / "bin" / "ouidah-scan"
CASES = ROOT / "tests" / "cases"
ERROR = "ouidah-scan: error: "
STEPS = ["stitch", "holdfix"]
LISTED_MAP_DIFFERENCES = 50
NO_RESET_LATCH = "dllrq_1_noreset"

BLOCKS = {
    "tail": SimpleNamespace(
        config=CASES / "tail_latch" / "tail_block.toml", place=CASES / "tail_latch" / "place.tcl",
        netlist=None, floorplan={}, start_heads={}, summarised=False),
    "wide": SimpleNamespace(
        config=CASES / "wide_block" / "wide_block.toml", place=CASES / "tail_latch" / "place.tcl",
        netlist=CASES / "wide_block" / "netlist.py",
        floorplan={"TOP": "wide_block", "DIE_AREA": "0 0 110 110", "CORE_AREA": "7.2 7.56 102.72 102.06"},
        start_heads={1: ("u_rx.q_reg_0", "fall"), 2: ("u_core.q_reg_0", "rise")},
        summarised=True),
}


def scan(*arguments):
    command = [str(PROGRAM), *[str(item) for item in arguments]]
    print("running:", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    print(result.stdout[-6000:], result.stderr[-3000:], sep="\n", flush=True)
    print(f"exit {result.returncode}", flush=True)
    return result


# Placed and stitched blocks

def built(name, folder):
    case = BLOCKS[name]
    openroad_command()
    environment = {"OUT_DB": str(folder / "placed.odb"), **case.floorplan}

    # write the netlist where the case generates it
    if case.netlist:
        netlist = folder / f"{name}.v"
        print(f"writing the {name} netlist to {netlist}", flush=True)
        subprocess.run([sys.executable, str(case.netlist), str(netlist)], check=True)
        environment["NETLIST"] = str(netlist)

    print(f"placing the {name} block", flush=True)
    placed = folder / "placed.odb"
    result = run_tcl(case.place, env=environment)
    if result.returncode != 0 or not placed.exists():
        pytest.fail(f"placing the {name} block failed (exit {result.returncode})")

    print(f"stitching the {name} block with its own configuration", flush=True)
    stitched = folder / "stitched.odb"
    out_dir = folder / "stitch"
    result = scan("stitch", "--config", case.config, "--db", placed, "--out-db", stitched,
                  "--out-dir", out_dir)
    if result.returncode != 0 or not stitched.exists():
        pytest.fail(f"stitching the {name} block failed (exit {result.returncode})")
    chains = tomllib.loads(case.config.read_text())["scan"]["chains"]
    return SimpleNamespace(name=name, case=case, folder=folder, config=case.config,
                           placed=placed, stitched=stitched, map=out_dir / "stitch.map.csv",
                           chains=chains)


@pytest.fixture(scope="module")
def tail_block(tmp_path_factory):
    return built("tail", tmp_path_factory.mktemp("tail_block"))


@pytest.fixture(scope="module")
def wide_block(tmp_path_factory):
    return built("wide", tmp_path_factory.mktemp("wide_block"))


@pytest.fixture(scope="module")
def tiny_block(tmp_path_factory):
    """The stitched shift test block after its clock tree, with its map, for holdfix."""
    folder = tmp_path_factory.mktemp("tiny_block")
    print("building the shift test block through its clock tree", flush=True)
    database = harness.build(folder)
    harness.edit("map", database, harness.CONFIG, str(folder / "start"))
    return SimpleNamespace(name="tiny", config=harness.CONFIG, stitched=database,
                           map=folder / "start.map.csv")


@pytest.fixture(params=STEPS)
def step(request):
    """A step with the block it runs on: stitch on the placed tail block, holdfix on the
    shift test block after its clock tree."""
    block = request.getfixturevalue("tail_block" if request.param == "stitch" else "tiny_block")
    return SimpleNamespace(name=request.param, block=block)


# Configuration variants

def replaced(text, key, value):
    """Set one key of the configuration text, which must hold it exactly once."""
    pattern = re.compile(rf"^{re.escape(key)} = .*$", re.MULTILINE)
    assert len(pattern.findall(text)) == 1, f"{key} is not set once in the configuration"
    return pattern.sub(lambda _: f"{key} = {json.dumps(value)}", text)


def variant(block, folder, name, delay=None, lockup=None, liberty=None):
    text = block.config.read_text()
    if delay is not None:
        text = replaced(text, "delay", delay)
    if lockup is not None:
        text = replaced(text, "lockup", lockup)
    if liberty is not None:
        corners = tomllib.loads(text)["liberty"]
        for corner in ("slow", "fast"):
            text = replaced(text, corner, corners[corner] + [str(liberty[corner])])
    path = folder / f"{name}.toml"
    path.write_text(text)
    print(f"configuration {path.name}: delay {tomllib.loads(text)['cells']['delay']}, "
          f"lockup {tomllib.loads(text)['cells']['lockup']}", flush=True)
    return path


# Liberty of a latch without reset

def first_group(lines):
    """The Liberty group that opens on the first line, as nested lists of header line,
    members and closing line."""
    top = []
    stack = [top]
    for line in lines:
        stripped = line.strip()
        if stripped.endswith("{"):
            group = [line]
            stack[-1].append(group)
            stack.append(group)
        elif stripped.startswith("}"):
            stack[-1].append(line)
            stack.pop()
            if len(stack) == 1:
                return top[0]
        else:
            stack[-1].append(line)
    raise AssertionError("unbalanced Liberty groups")


def flattened(group):
    for item in group:
        if isinstance(item, list):
            yield from flattened(item)
        else:
            yield item


def without_reset(group):
    """A group with every member that names RESET_B left out.

    The latch group keeps its state and enable and loses only its clear line. Any other
    group that names the pin (its arcs, checks and power) goes whole.
    """
    kept = []
    for item in group:
        if isinstance(item, str):
            if "RESET_B" not in item:
                kept.append(item)
            continue
        header = item[0].strip()
        own = [line for line in item if isinstance(line, str)]
        if "RESET_B" in header:
            continue
        if not header.startswith("latch") and any("RESET_B" in line for line in own):
            continue
        kept.append(without_reset(item))
    return kept


def latch_library(source, corner, folder):
    """The stock sg13g2_dllrq_1 of one corner without its reset pin, as a library of its own."""
    lines = Path(os.path.expandvars(source)).read_text().splitlines()
    first_cell = next(number for number, line in enumerate(lines)
                      if re.match(r"\s*cell\s*\(", line))
    header = "\n".join(lines[:first_cell])
    header, renamed = re.subn(r"library\s*\(\s*([^)\s]+)\s*\)", rf"library (\1_{NO_RESET_LATCH})",
                              header, count=1)
    assert renamed == 1, f"no library statement in {source}"

    start = next(number for number, line in enumerate(lines)
                 if re.fullmatch(r"\s*cell\s*\(\s*\"?sg13g2_dllrq_1\"?\s*\)\s*\{", line))
    cell = first_group(lines[start:])
    body = "\n".join(flattened(without_reset(cell)))
    body = body.replace("sg13g2_dllrq_1", NO_RESET_LATCH, 1)
    assert "RESET_B" not in body
    assert "latch (" in body and "GATE_N" in body

    path = folder / f"{NO_RESET_LATCH}_{corner}.lib"
    path.write_text(f"{header}\n{body}\n}}\n")
    print(f"wrote {path} from {source}", flush=True)
    return path


def no_reset_libraries(block, folder):
    corners = tomllib.loads(block.config.read_text())["liberty"]
    return {corner: latch_library(corners[corner][0], corner, folder)
            for corner in ("slow", "fast")}


# Refusals

def run_step(step, config, folder):
    out_db = folder / f"{step.name}_out.odb"
    out_dir = folder / f"{step.name}_out"
    block = step.block
    if step.name == "stitch":
        result = scan("stitch", "--config", config, "--db", block.placed, "--out-db", out_db,
                      "--out-dir", out_dir)
    else:
        result = scan("holdfix", "--config", config, "--db", block.stitched, "--out-db", out_db,
                      "--out-dir", out_dir, "--map", block.map)
    return result, out_db


def refusal(step, config, folder):
    """Run a step with a configuration that it must refuse, and give the message after error:."""
    result, out_db = run_step(step, config, folder)
    text = result.stdout + result.stderr
    errors = [line for line in text.splitlines() if line.startswith(ERROR)]
    print(f"{step.name}: exit {result.returncode}, error lines {errors}", flush=True)
    assert "Traceback" not in text and "internal error" not in text, "the step crashed"
    assert result.returncode == 2, f"{step.name} exit {result.returncode}, error lines {errors}"
    assert len(errors) == 1, f"{len(errors)} error lines: {errors}"
    assert not out_db.exists(), f"{step.name} wrote {out_db.name} although it refused"
    return errors[0][len(ERROR):]


def test_step_takes_the_configured_cells(step, tmp_path):
    config = variant(step.block, tmp_path, "unchanged")
    result, out_db = run_step(step, config, tmp_path)
    assert result.returncode == 0
    assert out_db.exists()


@pytest.mark.parametrize("delay", [["sg13g2_inv_1"], ["sg13g2_dlygate4sd1_1", "sg13g2_inv_1"]],
                         ids=["alone", "after_a_buffer"])
def test_inverting_delay_cell_is_refused(step, delay, tmp_path):
    config = variant(step.block, tmp_path, "inverter", delay=delay)
    message = refusal(step, config, tmp_path)
    assert message == "cell sg13g2_inv_1 is not a buffer"


@pytest.mark.parametrize("cell", ["sg13g2_and2_1", "sg13g2_mux2_1"])
def test_delay_cell_with_more_inputs_is_refused(step, cell, tmp_path):
    config = variant(step.block, tmp_path, "gate", delay=["sg13g2_dlygate4sd1_1", cell])
    message = refusal(step, config, tmp_path)
    assert message == f"cell {cell} is not a one-input, one-output cell"


def test_lockup_open_while_enable_high_is_refused(step, tmp_path):
    config = variant(step.block, tmp_path, "high_latch", lockup="sg13g2_dlhrq_1")
    message = refusal(step, config, tmp_path)
    assert message == "cell sg13g2_dlhrq_1 is not transparent while its enable is low"


def test_lockup_without_reset_is_refused(step, tmp_path):
    libraries = no_reset_libraries(step.block, tmp_path)
    config = variant(step.block, tmp_path, "no_reset", lockup=NO_RESET_LATCH, liberty=libraries)
    message = refusal(step, config, tmp_path)
    assert message == f"cell {NO_RESET_LATCH} has no reset pin to tie"


def test_lockup_with_neither_is_refused(step, tmp_path):
    # sg13g2_dlhq_1 has both faults, and either message names one of them
    config = variant(step.block, tmp_path, "plain_latch", lockup="sg13g2_dlhq_1")
    message = refusal(step, config, tmp_path)
    assert message in ("cell sg13g2_dlhq_1 is not transparent while its enable is low",
                       "cell sg13g2_dlhq_1 has no reset pin to tie")


# verify on the unstitched and the stitched block

def map_rows(path):
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    return list(csv.DictReader(lines))


def verdict(output, chains):
    """The chain lines, checksum, faults and count of a verify run."""
    lines = output.splitlines()
    chain_lines = [line for line in lines if re.match(r"chain \d+: ", line)]
    checksums = [line for line in lines if line.startswith("checksum ")]
    faults = [line for line in lines if line.startswith("FAIL ")]
    summaries = [line for line in faults if re.fullmatch(r"FAIL \d+ more map differences", line)]
    verdicts = [line for line in lines if line.startswith("verify ")]
    print(f"{len(chain_lines)} chain lines, {checksums}, {len(faults)} FAIL lines, "
          f"summaries {summaries}, verdicts {verdicts}", flush=True)

    assert not re.search(r"\bNone\b", output), "verify printed None"
    assert len(verdicts) == 1, f"verdict lines {verdicts}"
    found = re.fullmatch(r"verify failed: (\d+) failures", verdicts[0])
    assert found, verdicts[0]
    after = lines[lines.index(verdicts[0]) + 1:]
    assert all(line.startswith("ouidah-scan ") for line in after), \
        f"lines after the verdict: {after}"

    edges = {}
    for line in chain_lines:
        found_edge = re.fullmatch(r"chain (\d+): \d+ cells, head edge (\w+), .+", line)
        assert found_edge, f"chain line {line!r}"
        index, edge = int(found_edge.group(1)), found_edge.group(2)
        assert edge in ("rise", "fall", "unknown"), line
        assert index not in edges, f"chain {index} listed twice"
        edges[index] = edge
    assert sorted(edges) == list(range(chains))

    assert len(checksums) == 1, f"checksum lines {checksums}"
    assert re.fullmatch(r"checksum ([0-9a-f]{64}|not computed)", checksums[0]), checksums[0]

    assert len(summaries) <= 1
    summarised = int(summaries[0].split()[1]) if summaries else 0
    return SimpleNamespace(edges=edges, checksum=checksums[0], faults=faults,
                           summaries=summaries, summarised=summarised,
                           count=int(found.group(1)),
                           individual=[line for line in faults if line not in summaries])


def map_differences(result):
    return [line for line in result.individual if line.startswith("FAIL map ")]


@pytest.mark.parametrize("name", ["tail", "wide"])
def test_verify_of_the_unstitched_block_counts_every_fault(name, request):
    block = request.getfixturevalue(f"{name}_block")
    rows = map_rows(block.map)
    print(f"{name} block: verify the unstitched database against the stitched map "
          f"({len(rows)} rows)", flush=True)
    run = scan("verify", "--config", block.config, "--db", block.placed, "--map", block.map)
    assert "Traceback" not in run.stdout + run.stderr
    assert run.returncode == 1
    result = verdict(run.stdout, block.chains)

    # head edges of the traced cells, unknown on a chain with none
    heads = block.case.start_heads
    expected = {index: heads[index][1] if index in heads else "unknown"
                for index in range(block.chains)}
    assert result.edges == expected
    assert result.checksum == "checksum not computed"

    # count each fault once, the summarised map differences included
    print(f"{len(result.individual)} listed faults + {result.summarised} summarised, "
          f"verify counts {result.count}", flush=True)
    assert result.count == len(result.individual) + result.summarised
    listed = map_differences(result)
    if block.case.summarised:
        assert result.summaries, "no summary line although more than 50 rows differ"
        assert len(listed) == LISTED_MAP_DIFFERENCES
    else:
        assert not result.summaries
        assert len(listed) <= LISTED_MAP_DIFFERENCES

    # every map row off its traced place is a difference
    traced = {(index, 0): cell for index, (cell, _) in heads.items()}
    misplaced = [row for row in rows
                 if traced.get((int(row["chain"]), int(row["position"]))) != row["instance"]]
    print(f"{len(misplaced)} map rows are not traced where the map puts them", flush=True)
    assert len(listed) + result.summarised >= len(misplaced)

    # name each listed row as the guide words it
    places = {cell: place for place, cell in traced.items()}
    by_place = {(int(row["chain"]), int(row["position"])): row["instance"] for row in rows}
    for line in listed:
        found = re.fullmatch(r"FAIL map row chain (\d+) position (\d+) \((\S+)\) (.+)", line)
        if not found:
            continue
        chain, position, cell, rest = found.groups()
        assert by_place[(int(chain), int(position))] == cell, line
        if cell in places:
            assert rest == "is traced at chain {} position {}".format(*places[cell]), line
        else:
            assert rest == "is in the database but on no traced chain", line


@pytest.mark.parametrize("name", ["tail", "wide"])
def test_verify_of_the_stitched_block_passes(name, request):
    block = request.getfixturevalue(f"{name}_block")
    run = scan("verify", "--config", block.config, "--db", block.stitched, "--map", block.map)
    assert run.returncode == 0
    assert "verify passed" in run.stdout.splitlines()
    assert not re.search(r"\bNone\b", run.stdout)
