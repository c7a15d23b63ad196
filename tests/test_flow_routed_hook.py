# Routed hook stops in the flow driver

import importlib.util
import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

STOP_LINE = "ouidah-scan: stop: shift hold fails at 220 endpoints that are no hop: test"


def load_flow(monkeypatch, tmp_path):
    monkeypatch.setenv("FLOW_HOME", str(tmp_path / "orfs"))
    spec = importlib.util.spec_from_file_location("flow", ROOT / "tools" / "flow.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)

    # Stand in for the tool and stitcher hashes, which read the installed tools
    monkeypatch.setattr(module, "tool_hash", lambda: "tools")
    monkeypatch.setattr(module, "stitcher_hash", lambda: "stitcher")
    monkeypatch.setattr(module, "BACKEND_STAGES", [
        ("route", ["do-5_2_route"], ["5_3_fillcell.odb", "5_route.sdc"]),
        ("finish", ["do-6_report"], ["6_final.odb", "6_final.sdc", "6_final.v"]),
    ])
    return module


class FakeBlock:
    """Writes each stage's outputs as text in place of running ORFS."""

    def __init__(self, base):
        self.base = base
        self.block_dir = base / "block"
        self.name = "fake"
        self.config = "test"
        self.cores = 1
        self.runs = []
        self.nice = {}

    def folder(self, variant):
        return self.base / variant

    def results(self, variant):
        return self.base / variant / "results"

    def settings_hash(self, stage):
        return f"settings {stage}"

    def make(self, variant, targets, variables=None, log_name=None, nice=0):
        folder = self.folder(variant)
        for sub in ("results", "logs", "reports", "objects"):
            (folder / sub).mkdir(parents=True, exist_ok=True)
        results = self.results(variant)
        self.runs.append((variant, log_name))
        self.nice[log_name] = nice
        if log_name == "grt":
            (results / "5_1_grt.odb").write_text("global route\n")
        elif log_name == "route":
            place = (results / "3_place.odb").read_text()
            (results / "5_3_fillcell.odb").write_text(f"routed {place}\n")
            (results / "5_route.sdc").write_text("route sdc\n")
        elif log_name == "finish":
            start = (results / "5_route.odb").read_text()
            (results / "6_final.odb").write_text(f"final from {start}")
            (results / "6_final.sdc").write_text("final sdc\n")
            (results / "6_final.v").write_text("final netlist\n")
        else:
            raise AssertionError(f"unexpected stage {log_name}")


def placed_block(base, variant="hook"):
    block = FakeBlock(base)
    results = block.results(variant)
    results.mkdir(parents=True)
    (results / "3_place.odb").write_text("placed")
    (results / "3_place.sdc").write_text("place sdc\n")
    return block


def finish_key(block, variant):
    return json.loads((block.folder(variant) / "stamps" / "finish.json").read_text())["key"]


def test_hook_success_finishes_from_the_edited_block(monkeypatch, tmp_path):
    flow = load_flow(monkeypatch, tmp_path)
    block = placed_block(tmp_path / "build")
    stopped = block.folder("hook") / "routed_hook.stopped"
    stopped.write_text("ouidah-scan: stop: left from an earlier run\n")

    # Run the back end with a hook that edits the routed block
    command = '{ cat "$DB"; echo "held"; } > "$OUT_DB"'
    flow.backend(block, "hook", routed_command=command)
    results = block.results("hook")
    print("hook run:", block.runs)

    assert (results / "5_3_fillcell_hold.odb").read_text() == "routed placed\nheld\n"
    assert (results / "5_route.odb").read_text() == "routed placed\nheld\n"
    assert (results / "6_final.odb").read_text() == "final from routed placed\nheld\n"
    assert not stopped.exists()
    assert block.runs == [("hook", "route"), ("hook", "finish")]


def test_hook_stop_finishes_from_the_unedited_block(monkeypatch, tmp_path):
    flow = load_flow(monkeypatch, tmp_path)
    block = placed_block(tmp_path / "build")

    # Leave a partial OUT_DB behind before the stop, which finish must never take
    command = f"echo partial > \"$OUT_DB\"; echo 'scan report follows'; echo '{STOP_LINE}'; exit 1"
    flow.backend(block, "hook", routed_command=command)
    results = block.results("hook")
    stopped = block.folder("hook") / "routed_hook.stopped"
    print("stop run:", block.runs, stopped.read_text().strip())

    assert stopped.read_text() == STOP_LINE + "\n"
    assert (results / "5_route.odb").read_text() == "routed placed\n"
    assert (results / "6_final.odb").read_text() == "final from routed placed\n"
    assert block.runs == [("hook", "route"), ("hook", "finish")]
    assert not (block.folder("hook") / "stamps" / "routed_hook.json").exists()


def test_hook_stop_keeps_the_finish_key_of_a_run_without_hook(monkeypatch, tmp_path):
    flow = load_flow(monkeypatch, tmp_path)

    # Run the same placed block once with no hook and once with a stopping hook, in separate builds
    plain = placed_block(tmp_path / "plain")
    flow.backend(plain, "hook")
    stopping = placed_block(tmp_path / "stopping")
    flow.backend(stopping, "hook", routed_command=f"echo '{STOP_LINE}'; exit 1")
    print("finish keys:", finish_key(plain, "hook")[:12], finish_key(stopping, "hook")[:12])

    assert (stopping.folder("hook") / "routed_hook.stopped").exists()
    assert finish_key(stopping, "hook") == finish_key(plain, "hook")

    # Check that an edited block changes the key, so the comparison can fail
    editing = placed_block(tmp_path / "editing")
    flow.backend(editing, "hook", routed_command='{ cat "$DB"; echo "held"; } > "$OUT_DB"')
    assert finish_key(editing, "hook") != finish_key(plain, "hook")


@pytest.mark.parametrize("command", ["exit 3", "echo 'ouidah-scan: error: no scan chains'; exit 2",
                                     "echo 'stop: without the tool prefix'; exit 1"])
def test_hook_crash_raises_and_skips_finish(monkeypatch, tmp_path, command):
    flow = load_flow(monkeypatch, tmp_path)
    block = placed_block(tmp_path / "build")

    # Expect the crash to pass through without a stop record or a finished block
    with pytest.raises(RuntimeError, match="hook '.*' failed"):
        flow.backend(block, "hook", routed_command=command)
    print("crash run:", block.runs)

    assert block.runs == [("hook", "route")]
    assert not (block.folder("hook") / "routed_hook.stopped").exists()
    assert not (block.results("hook") / "5_route.odb").exists()
    assert not (block.results("hook") / "6_final.odb").exists()
    assert not (block.folder("hook") / "stamps" / "finish.json").exists()


def test_hook_without_output_raises_and_skips_finish(monkeypatch, tmp_path):
    flow = load_flow(monkeypatch, tmp_path)
    block = placed_block(tmp_path / "build")

    # Exit cleanly without writing OUT_DB, which is a failure and no stop
    with pytest.raises(RuntimeError, match="5_3_fillcell_hold.odb"):
        flow.backend(block, "hook", routed_command="echo 'nothing written'")
    print("no-output run:", block.runs)

    assert block.runs == [("hook", "route")]
    assert not (block.folder("hook") / "routed_hook.stopped").exists()
    assert not (block.results("hook") / "6_final.odb").exists()


def test_reruns_lower_priority_from_the_route_on(monkeypatch, tmp_path):
    flow = load_flow(monkeypatch, tmp_path)
    monkeypatch.setattr(flow, "BACKEND_STAGES", [("grt", ["do-5_1_grt"], ["5_1_grt.odb"])] + flow.BACKEND_STAGES)
    block = placed_block(tmp_path / "build", "baseline_seed2")

    print("rerun back end with a lowered route")
    flow.backend(block, "baseline_seed2", seed=2, late_nice=flow.SEED_NICE)
    assert block.nice == {"grt": 0, "route": flow.SEED_NICE, "finish": flow.SEED_NICE}

    print("baseline back end at the normal priority")
    block = placed_block(tmp_path / "other", "baseline")
    flow.backend(block, "baseline")
    assert block.nice == {"grt": 0, "route": 0, "finish": 0}


def hook_key(block, variant):
    return json.loads((block.folder(variant) / "stamps" / "routed_hook.json").read_text())["key"]


def test_a_hook_file_keys_the_hook_by_its_content(monkeypatch, tmp_path):
    flow = load_flow(monkeypatch, tmp_path)
    command = '{ cat "$DB"; echo "held"; } > "$OUT_DB"'
    previous = tmp_path / "previous.map.csv"
    previous.write_text("map one\n")

    print("hook without a hook file, then with one")
    plain = placed_block(tmp_path / "plain")
    flow.backend(plain, "hook", routed_command=command)
    reading = placed_block(tmp_path / "reading")
    flow.backend(reading, "hook", routed_command=command, hook_files=[previous])
    assert hook_key(reading, "hook") != hook_key(plain, "hook")

    print("same file: hook up to date; changed file: hook runs again")
    flow.backend(reading, "hook", routed_command=command, hook_files=[previous])
    first = hook_key(reading, "hook")
    assert reading.runs == [("hook", "route"), ("hook", "finish")]
    previous.write_text("map two\n")
    flow.backend(reading, "hook", routed_command=command, hook_files=[previous])
    assert hook_key(reading, "hook") != first


def test_no_hook_file_keeps_the_hook_key(monkeypatch, tmp_path):
    flow = load_flow(monkeypatch, tmp_path)
    command = '{ cat "$DB"; echo "held"; } > "$OUT_DB"'
    block = placed_block(tmp_path / "build")
    flow.backend(block, "hook", routed_command=command, hook_files=[])
    inputs = json.loads((block.folder("hook") / "stamps" / "routed_hook.json").read_text())["inputs"]
    print("routed hook inputs:", sorted(inputs))
    assert sorted(inputs) == ["command", "previous", "stitcher", "tools"]


@pytest.mark.parametrize("block_name, config", [("link_ctrl", "reduced"), ("crypto_engine", "full")])
def test_tool_target_keys_its_hooks_by_the_block_configuration(block_name, config):
    dry = subprocess.run(["make", "-n", "tool", f"BLOCK={block_name}", f"CFG={config}"], cwd=ROOT,
                         capture_output=True, text=True, check=True).stdout
    backend = [line for line in dry.splitlines() if " backend --variant tool " in line]
    print("tool back end line:", backend[0][:160] if backend else "none")
    assert len(backend) == 1
    assert f"--hook-file blocks/{block_name}/dft/scan_{config}.toml" in backend[0]
