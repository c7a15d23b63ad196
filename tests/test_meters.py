# Scan wire and cell area meters

import json
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHAIN = ["--chains", "1", "--head", "u_scan_ports.scan_head_{index}", "--tail", "u_scan_ports.scan_tail_{index}"]


def openroad_python(script, *args):
    # A missing openroad is a failure, never a skip: the meters cannot run without it.
    assert shutil.which("openroad"), "openroad is not on PATH"
    result = subprocess.run(["openroad", "-python", "-exit", str(script), *map(str, args)],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout[-2000:])
    return result


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("meters")
    result = openroad_python(ROOT / "tests" / "cases" / "meters_fixture.py", folder)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder, json.loads((folder / "expected.json").read_text())


def test_scan_wire_counts_chain_nets_and_chain_branch(cases):
    folder, expected = cases
    out = folder / "wire.json"
    result = openroad_python(ROOT / "tools" / "scan_wire.py", folder / "good.odb", *CHAIN, "--json", out)
    assert result.returncode == 0
    figures = json.loads(out.read_text())
    assert figures["scan_wire_um"] == pytest.approx(expected["good"]["scan_wire_um"], abs=0.01)
    assert figures["chains"][0]["elements"] == 2


def test_scan_wire_follows_a_long_string_of_buffers(cases):
    folder, expected = cases
    out = folder / "buffered.json"
    result = openroad_python(ROOT / "tools" / "scan_wire.py", folder / "buffered.odb", *CHAIN, "--json", out)
    assert result.returncode == 0, result.stdout
    figures = json.loads(out.read_text())
    assert figures["scan_wire_um"] == pytest.approx(expected["buffered"]["scan_wire_um"], abs=0.01)
    assert figures["chains"][0]["elements"] == 2
    assert figures["chains"][0]["buffers"] == 30


def test_scan_wire_fails_without_routing(cases):
    folder, _ = cases
    result = openroad_python(ROOT / "tools" / "scan_wire.py", folder / "unrouted.odb", *CHAIN)
    assert result.returncode != 0
    assert "has no routing" in result.stdout


def test_scan_wire_fails_on_chain_without_tail(cases):
    folder, _ = cases
    result = openroad_python(ROOT / "tools" / "scan_wire.py", folder / "broken.odb", *CHAIN)
    assert result.returncode != 0
    assert "without reaching a tail" in result.stdout


def test_scan_wire_fails_on_missing_database(tmp_path):
    result = openroad_python(ROOT / "tools" / "scan_wire.py", tmp_path / "none.odb", *CHAIN)
    assert result.returncode != 0


def test_cell_area_leaves_out_fill(cases):
    folder, expected = cases
    out = folder / "area.json"
    result = openroad_python(ROOT / "tools" / "cell_area.py", folder / "good.odb", "--json", out)
    assert result.returncode == 0
    figures = json.loads(out.read_text())
    assert figures["cell_area_um2"] == pytest.approx(expected["good"]["cell_area_um2"], abs=0.001)
    assert figures["left_out"]["fill"] == 1


def test_cell_area_fails_on_unplaced_cell(cases):
    folder, _ = cases
    result = openroad_python(ROOT / "tools" / "cell_area.py", folder / "unplaced.odb")
    assert result.returncode != 0
    assert "not placed" in result.stdout


# Scan-added area

def measure_added(folder, variant):
    wire, added = folder / f"{variant}.wire.json", folder / f"{variant}.added.json"
    result = openroad_python(ROOT / "tools" / "scan_wire.py", folder / f"{variant}.odb", *CHAIN,
                             "--json", wire, "--added-json", added)
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads(wire.read_text()), json.loads(added.read_text())


def test_added_area_counts_own_latches_ties_delays_and_pass_through_cells(cases):
    folder, expected = cases
    wire, added = measure_added(folder, "added")
    want = expected["added"]
    assert added["cells"] == want["added_cells"] == 6
    assert {kind: entry["count"] for kind, entry in added["by_kind"].items() if entry["count"]} \
        == want["added_by_kind"]
    assert added["added_area_um2"] == pytest.approx(want["added_area_um2"], abs=0.002)
    assert wire["scan_wire_um"] == pytest.approx(want["scan_wire_um"], abs=0.01)


def test_scan_enable_and_test_clock_trees_count_neither_as_wire_nor_as_area(cases):
    folder, _ = cases
    wire, added = measure_added(folder, "added")
    bare_wire, bare_added = measure_added(folder, "added_bare")
    assert wire["scan_wire_um"] == bare_wire["scan_wire_um"]
    assert added["added_area_um2"] == bare_added["added_area_um2"]
    assert added["cells"] == bare_added["cells"]
    assert added["by_kind"]["buffer"]["count"] == 1


def test_added_area_fails_on_cell_of_unknown_master(cases):
    folder, expected = cases
    result = openroad_python(ROOT / "tools" / "scan_wire.py", folder / "added_unknown.odb", *CHAIN,
                             "--added-json", folder / "unknown.added.json")
    assert result.returncode == 1
    assert expected["added_unknown"]["unknown_instance"] in result.stdout
