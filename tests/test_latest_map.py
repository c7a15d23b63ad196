# Map handed to each hook of a tool run

import importlib.util
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def load(name):
    spec = importlib.util.spec_from_file_location(name, ROOT / "tools" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def write(path, text, age_s):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    stamp = 1_800_000_000 - age_s
    os.utime(path, (stamp, stamp))


def test_a_stitch_run_again_does_not_hide_the_holdfix_map(tmp_path):
    # The stitch was run again on the same start after holdfix, so its map is the newest file.
    write(tmp_path / "hooks" / "4_1_cts_hold" / "holdfix.map.csv", "holdfix", 3600)
    write(tmp_path / "stitch" / "stitch.map.csv", "stitch", 0)
    (tmp_path / "hooks" / "5_3_fillcell_hold").mkdir()
    found = load("latest_map").latest_map(tmp_path)
    print("map for the routed hook:", found.relative_to(tmp_path))
    assert found == tmp_path / "hooks" / "4_1_cts_hold" / "holdfix.map.csv"


def test_hooks_follow_flow_order(tmp_path):
    write(tmp_path / "stitch" / "stitch.map.csv", "stitch", 0)
    write(tmp_path / "hooks" / "5_3_fillcell_hold" / "holdfix.map.csv", "routed", 7200)
    write(tmp_path / "hooks" / "4_1_cts_hold" / "holdfix.map.csv", "tree", 0)
    found = load("latest_map").latest_map(tmp_path)
    assert found.parent.name == "5_3_fillcell_hold"


def test_stitch_map_before_any_hook(tmp_path):
    write(tmp_path / "stitch" / "stitch.map.csv", "stitch", 0)
    assert load("latest_map").latest_map(tmp_path) == tmp_path / "stitch" / "stitch.map.csv"


def test_no_map_is_an_error(tmp_path):
    result = subprocess.run([sys.executable, ROOT / "tools" / "latest_map.py", tmp_path],
                            capture_output=True, text=True)
    print(result.stderr.strip())
    assert result.returncode != 0 and "no map" in result.stderr


def test_a_hook_starts_from_an_empty_folder(tmp_path, monkeypatch):
    # A map left by an earlier, stopped run of the same hook must not survive into the new run.
    if "FLOW_HOME" not in os.environ:
        monkeypatch.setenv("FLOW_HOME", str(tmp_path / "orfs"))
    flow = load("flow")
    stale = tmp_path / "tool" / "hooks" / "5_3_fillcell_hold" / "holdfix.map.csv"
    write(stale, "stale", 0)
    results = tmp_path / "tool" / "results"
    results.mkdir(parents=True)
    (results / "5_3_fillcell.odb").write_text("db")
    (tmp_path / "tool" / "logs").mkdir()

    class Block:
        name, config, cores = "x", "full", 1

        def folder(self, variant):
            return tmp_path / variant

        def results(self, variant):
            return tmp_path / variant / "results"

    flow.run_hook(Block(), "tool", "ls \"$OUT_DIR\" > \"$OUT_DIR/../listing.txt\"", "5_3_fillcell.odb",
                  "5_3_fillcell_hold.odb")
    listing = (tmp_path / "tool" / "hooks" / "listing.txt").read_text()
    print("hook folder at start:", repr(listing))
    assert listing == ""


def test_a_hook_run_again_skips_the_maps_of_later_hooks(tmp_path):
    # holdfix after the tree runs again while the routed hook's map of the earlier run is still there.
    write(tmp_path / "stitch" / "stitch.map.csv", "stitch", 0)
    write(tmp_path / "hooks" / "5_3_fillcell_hold" / "holdfix_routed.map.csv", "routed", 3600)
    (tmp_path / "hooks" / "4_1_cts_hold").mkdir()
    module = load("latest_map")
    found = module.latest_map(tmp_path, before=tmp_path / "hooks" / "4_1_cts_hold")
    print("map for the hook after the tree:", found.relative_to(tmp_path))
    assert found == tmp_path / "stitch" / "stitch.map.csv"

    print("the routed hook takes the map of the hook after the tree")
    write(tmp_path / "hooks" / "4_1_cts_hold" / "holdfix.map.csv", "tree", 0)
    found = module.latest_map(tmp_path, before=tmp_path / "hooks" / "5_3_fillcell_hold")
    assert found == tmp_path / "hooks" / "4_1_cts_hold" / "holdfix.map.csv"
    assert module.latest_map(tmp_path) == tmp_path / "hooks" / "5_3_fillcell_hold" / "holdfix_routed.map.csv"


def test_tool_target_hands_each_hook_the_map_before_it():
    dry = subprocess.run(["make", "-n", "tool", "BLOCK=link_ctrl", "CFG=reduced"], cwd=ROOT,
                         capture_output=True, text=True, check=True).stdout
    commands = [line for line in dry.splitlines() if "--hold-command" in line or "--routed-command" in line]
    print("hook lines:", len(commands))
    assert len(commands) == 2
    assert all('latest_map.py' in line and '--before "$OUT_DIR"' in line for line in commands)
