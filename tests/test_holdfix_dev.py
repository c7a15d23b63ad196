# holdfix on the shift test block
import json
import os
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "shift_tiny"))
import harness  # noqa: E402

sys.path.insert(0, str(harness.ROOT))
from ouidah_scan import holdfix as holdfix_module  # noqa: E402
from ouidah_scan import liberty  # noqa: E402
from ouidah_scan.errors import StepError  # noqa: E402
from ouidah_scan.odb_io import Function  # noqa: E402

CONFIG = harness.CONFIG
MARGIN = 0.05


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    folder = tmp_path_factory.mktemp("holdfix")
    return folder, harness.build(folder)


def skewed(block, name, instance, stages=3):
    """A copy of the block with a late clock at one cell, and its map."""
    folder, database = block
    out = folder / f"{name}.odb"
    harness.edit("skew", database, out, stages, instance)
    harness.edit("map", out, CONFIG, str(folder / name))
    return out, folder / f"{name}.map.csv"


def holdfix(block, name, database, map_path, config=CONFIG, routed=False):
    folder, _ = block
    out_dir = folder / f"{name}_out"
    result = harness.scan("holdfix", *(["--routed"] if routed else []), "--config", config,
                          "--db", database, "--out-db", out_dir / "out.odb", "--out-dir", out_dir,
                          "--map", map_path)
    return result, out_dir


def report(out_dir, step="holdfix"):
    return json.loads((out_dir / f"{step}.report.json").read_text())


def verify(out_dir, database=None):
    return harness.scan("verify", "--config", CONFIG, "--db", database or out_dir / "out.odb",
                        "--map", out_dir / "holdfix.map.csv",
                        "--scandef", out_dir / "holdfix.scandef")


def replay(block, source, out_dir, name):
    folder, _ = block
    replayed = folder / f"{name}_replayed.odb"
    environment = dict(os.environ, IN=str(source), CHANGES=str(out_dir / "holdfix.changes.tcl"),
                       OUT=str(replayed))
    harness.checked(harness.run(["openroad", "-no_init", "-exit",
                                 harness.ROOT / "tcl" / "replay.tcl"], env=environment))
    return replayed


def test_reorder_repairs_large_skew(block):
    database, map_path = skewed(block, "late_a4", "u_core.a4_reg")
    result, out_dir = holdfix(block, "late_a4", database, map_path)
    assert result.returncode == 0
    data = report(out_dir)
    assert data["worst_hop_before_ns"] < -1.0
    assert data["worst_hop_after_ns"] >= MARGIN
    assert data["new_cells"] == []
    assert data["moves"] and all(not move["move"].startswith("delay") for move in data["moves"])
    assert data["short_hops"] == []
    assert verify(out_dir).returncode == 0

    # replay the change list on the holdfix input
    replayed = replay(block, database, out_dir, "late_a4")
    assert verify(out_dir, replayed).returncode == 0


def pin_nets(database, pins):
    result = harness.edit("nets", database, *pins)
    return dict(line.split()[1:] for line in result.stdout.splitlines() if line.startswith("net "))


def test_reorder_keeps_a_shared_buffer_on_its_loads(block):
    # The flow's repair can put a buffer on a hop that also drives functional logic. A reorder
    # must rewire the scan-in pin behind it, never the buffer's input.
    folder, database = block
    shared = folder / "shared.odb"
    harness.edit("share", database, shared, "u_core.a4_reg")
    before = pin_nets(shared, ["shared_buf/A", "shared_buf/X", "shared_load/A"])
    late = folder / "shared_late.odb"
    harness.edit("skew", shared, late, 3, "u_core.a4_reg")
    harness.edit("map", late, CONFIG, str(folder / "shared_late"))
    result, out_dir = holdfix(block, "shared_late", late, folder / "shared_late.map.csv")
    assert result.returncode == 0
    data = report(out_dir)
    assert data["moves"] and data["worst_hop_after_ns"] >= MARGIN
    assert pin_nets(out_dir / "out.odb", ["shared_buf/A", "shared_buf/X", "shared_load/A"]) == before
    assert verify(out_dir).returncode == 0


def test_guard_stops_a_repair_that_runs_too_long(block):
    folder, _ = block
    database, map_path = skewed(block, "late_guard", "u_core.a4_reg")
    config = folder / "guard.toml"
    config.write_text(Path(CONFIG).read_text() + "\n[hold]\nguard_s = 0.000001\n")
    print("holdfix with a guard that has passed before the first short hop")
    result, out_dir = holdfix(block, "late_guard", database, map_path, config=config)
    print(result.stdout[-600:])
    assert result.returncode == 1
    assert "ouidah-scan: stop: holdfix passed hold.guard_s" in result.stdout + result.stderr
    assert not (out_dir / "out.odb").exists()


def test_delay_cell_repairs_fixed_segment(block):
    database, map_path = skewed(block, "late_s1", "u_core.s1_reg")
    result, out_dir = holdfix(block, "late_s1", database, map_path)
    assert result.returncode == 0
    data = report(out_dir)
    assert data["worst_hop_before_ns"] < -1.0
    assert data["worst_hop_after_ns"] >= MARGIN
    assert data["new_cells"]
    assert all(cell["master"].startswith("sg13g2_dlygate4sd") for cell in data["new_cells"])
    assert all(move["move"].startswith("delay") for move in data["moves"])
    assert verify(out_dir).returncode == 0

    replayed = replay(block, database, out_dir, "late_s1")
    assert verify(out_dir, replayed).returncode == 0
    assert places(replayed) == places(out_dir / "out.odb")


def routed(block, database, name):
    """A routed and filled copy of a database, as the flow hands it to the routed hook."""
    folder, _ = block
    out = folder / f"{name}_routed.odb"
    environment = dict(os.environ, IN_DB=str(database), OUT_DB=str(out))
    result = harness.checked(harness.run(["openroad", "-no_init", "-exit", harness.CASE / "route.tcl"],
                                         env=environment, cwd=folder))
    assert "router violations 0" in result.stdout
    return out


def test_routed_delay_cells_route_clean(block):
    folder, _ = block
    database, _ = skewed(block, "late_s1_eco", "u_core.s1_reg")
    database = routed(block, database, "late_s1_eco")
    harness.edit("map", database, CONFIG, str(folder / "late_s1_eco_routed"))
    result, out_dir = holdfix(block, "late_s1_eco_routed", database,
                              folder / "late_s1_eco_routed.map.csv", routed=True)
    assert result.returncode == 0, result.stdout
    data = report(out_dir, "holdfix_routed")
    eco = data["routed_eco"]
    print("routed ECO:", eco, flush=True)
    assert data["new_cells"]
    assert eco["router_violations"] == 0
    assert eco["nets_routed"] >= eco["nets_changed"] > 0
    assert eco["untouched_routed"] == []
    assert eco["removed_fill"] > 0 and eco["refill"] > 0
    assert data["parasitics_after_edits"] == "extracted"
    assert data["worst_hop_after_ns"] >= MARGIN
    assert all(hop["after_ns"] is None or hop["after_ns"] >= MARGIN for hop in data["repaired_hops"])
    assert (out_dir / "holdfix_routed.drc.rpt").exists()

    # each delay cell stands beside the hop it repairs
    capture = places(database, "u_core.s1_reg")[0].split()
    for line in places(out_dir / "out.odb", "ouidah_delay_"):
        _, _, x, y, _ = line.split()
        distance = abs(int(x) - int(capture[2])) + abs(int(y) - int(capture[3]))
        assert distance <= 4 * holdfix_module.FILL_WINDOW_UM * 1000, line


def test_router_violation_count_is_read_or_refused():
    assert holdfix_module.router_violations("0") == 0
    assert holdfix_module.router_violations("12\n") == 12
    for text in ("", "[ERROR DRT-0002] Detailed routing has not been run yet.", "-1"):
        with pytest.raises(StepError):
            holdfix_module.router_violations(text)


def test_free_runs_leave_out_taken_sites():
    runs = holdfix_module._merge([(0, 10), (10, 20), (30, 40), (35, 50)])
    assert runs == [(0, 20), (30, 50)]
    assert holdfix_module._subtract(runs, [(5, 8), (30, 50)]) == [(0, 5), (8, 20)]


def places(database, prefix="ouidah_delay_"):
    result = harness.edit("places", database, prefix)
    return [line for line in result.stdout.splitlines() if line.startswith("place ")]


def test_other_endpoint_under_zero_is_left_to_repair_after_the_tree(block):
    folder, database = block
    harness.edit("map", database, CONFIG, str(folder / "plain"))
    config = harness.config_with(folder, "keep_d_hold.toml", keep_d_hold="1")
    result, out_dir = holdfix(block, "keep_d_hold", database, folder / "plain.map.csv", config)
    assert result.returncode == 0, result.stdout
    listed = report(out_dir)["left_to_repair"]
    assert listed and all(entry["slack_ns"] < 0 for entry in listed)
    assert any(entry["pin"].startswith("u_core.") and entry["pin"].endswith("/D") for entry in listed)


def test_other_endpoint_under_zero_stops_after_routing(block):
    folder, database = block
    harness.edit("map", database, CONFIG, str(folder / "plain"))
    config = harness.config_with(folder, "keep_d_hold.toml", keep_d_hold="1")
    result, out_dir = holdfix(block, "keep_d_hold_routed", database, folder / "plain.map.csv",
                              config, routed=True)
    assert result.returncode == 1
    assert "endpoints that are no hop: u_core." in result.stdout
    assert "/D " in result.stdout
    assert not (out_dir / "out.odb").exists()


def test_stale_map_is_refused(block):
    folder, database = block
    harness.edit("map", database, CONFIG, str(folder / "fresh"))
    text = (folder / "fresh.map.csv").read_text()
    digest = text.splitlines()[2].split()[-1]
    stale = folder / "stale.map.csv"
    stale.write_text(text.replace(digest, "f" * 64))
    result, out_dir = holdfix(block, "stale", database, stale)
    assert result.returncode == 2
    assert f"map checksum {'f' * 64} does not match the database {digest}" in result.stdout
    assert not (out_dir / "out.odb").exists()


def test_missing_clock_arrival_stops(block):
    folder, database = block
    out = folder / "unclocked.odb"
    harness.edit("mutate", database, out, "unclocked")
    # the scan connections, and so the checksum, are those of the start
    harness.edit("map", database, CONFIG, str(folder / "clocked"))
    result, out_dir = holdfix(block, "unclocked", out, folder / "clocked.map.csv")
    assert result.returncode == 1
    assert "u_core.b2_reg" in result.stdout
    assert not (out_dir / "out.odb").exists()


def test_scan_enable_deselects_d():
    """The shift SDC's false path on D hold rests on this cell function."""
    paths = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/"
                                "sg13g2_stdcell_fast_1p32V_m40C.lib")]
    cells = liberty.read_library(paths)
    masters = liberty.read_scan_masters(paths)
    assert masters
    for name, pins in masters.items():
        storage = next(item for item in cells[name].storage if item.kind == "ff")
        function = Function(storage.attributes["next_state"])
        senses = function.sensitized({pins.se: 1})
        print(name, storage.attributes["next_state"], senses)
        assert "D" not in senses and pins.si in senses
