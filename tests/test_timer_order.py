# Parasitics before the SDC
import json
import re
import sys
from pathlib import Path

import pytest

from openroad_cases import CASE, placed_database, run_python

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "shift_tiny"))
import harness  # noqa: E402

SMALL_CONFIG = CASE / "small_block.toml"
SMALL_SDC = "tests/cases/small_block/small_block.sdc"

# The copied SDC stops unless the callback has run, and logs its own read.
GUARD = """\
if {![info exists ::parasitics_first]} { error "SDC read before parasitics" }
lappend ::timer_order sdc
"""

LOAD_SCRIPT = '''\
# Timer set-up with an optional callback before the SDC
import json
import sys

import openroad

from ouidah_scan import config as config_module
from ouidah_scan import odb_io
from ouidah_scan.errors import InputError


def main(step, hook, config_path, db_path, out_path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(db_path)
    design.keep_tech = tech
    config = config_module.load(config_path)
    seen = {}

    def before_sdc(tcl):
        seen["libraries"] = int(tcl("llength [get_libs *]"))
        seen["clocks_before"] = int(tcl("llength [all_clocks]"))
        tcl("set ::parasitics_first 1")
        tcl("lappend ::timer_order before_sdc")

    callback = before_sdc if hook == "with" else None
    try:
        if step == "load_timer":
            tcl = odb_io.load_timer(design, config, "shift", before_sdc=callback)
        else:
            odb_io.read_snapshot(design, config, before_sdc=callback)
            tcl = odb_io.Tcl(design)
    except InputError as error:
        print(f"ouidah-scan: error: {error}")
        return 2
    seen["order"] = tcl("set ::timer_order").split()
    seen["clocks_after"] = int(tcl("llength [all_clocks]"))
    with open(out_path, "w") as stream:
        json.dump(seen, stream)
    print(f"timer order: {seen}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:6]))
'''

HOLDFIX_SCRIPT = '''\
# holdfix with its parasitics and SDC reads logged
import json
import re
import sys

from ouidah_scan import cli, odb_io, timing

events = []


def unannotated(tcl):
    """Drivers the timer holds no parasitics for, from report_parasitic_annotation."""
    try:
        text = tcl("sta::redirect_string_begin\\n"
                   "report_parasitic_annotation\\n"
                   "sta::redirect_string_end")
    except RuntimeError as error:
        return f"report failed: {error}"
    match = re.search(r"Found (\\d+) unannotated drivers", text)
    return int(match.group(1)) if match else f"unparsed report: {text!r}"


original_source_sdc = odb_io.source_sdc
original_load_parasitics = timing.ShiftTiming.load_parasitics
original_read_snapshot = odb_io.read_snapshot


def source_sdc(tcl, config, mode):
    events.append({"event": "source_sdc", "mode": mode, "unannotated": unannotated(tcl)})
    return original_source_sdc(tcl, config, mode)


def load_parasitics(self):
    result = original_load_parasitics(self)
    events.append({"event": "load_parasitics", "parasitics": self.parasitics,
                   "unannotated": unannotated(self.tcl)})
    return result


def read_snapshot_without_callback(*arguments, **options):
    options.pop("before_sdc", None)
    return original_read_snapshot(*arguments, **options)


def main(variant, events_path, *arguments):
    odb_io.source_sdc = source_sdc
    timing.ShiftTiming.load_parasitics = load_parasitics
    # Drop the callback to model a holdfix that reads the SDC first.
    if variant == "dropped":
        odb_io.read_snapshot = read_snapshot_without_callback
    status = cli.main(list(arguments))
    with open(events_path, "w") as stream:
        json.dump({"status": status, "events": events}, stream, indent=1)
    for event in events:
        print("timer event:", event)
    return status


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
'''


# load_timer and read_snapshot

def guarded_config(tmp_path):
    sdc = tmp_path / "guarded.sdc"
    sdc.write_text(GUARD + (harness.ROOT / SMALL_SDC).read_text())
    text = SMALL_CONFIG.read_text()
    assert f'file = "{SMALL_SDC}"' in text
    config = tmp_path / "guarded.toml"
    config.write_text(text.replace(f'file = "{SMALL_SDC}"', f'file = "{sdc}"'))
    return config, sdc


def load(tmp_path, step, hook):
    config, sdc = guarded_config(tmp_path)
    script = tmp_path / "load_order.py"
    script.write_text(LOAD_SCRIPT)
    out = tmp_path / "order.json"
    print(f"{step} {hook} before_sdc", flush=True)
    result = run_python(script, step, hook, config, placed_database(), out)
    seen = json.loads(out.read_text()) if out.exists() else None
    return result, seen, sdc


def refusal(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith("ouidah-scan: error:")]
    assert result.returncode == 2, result.stdout
    assert len(lines) == 1, result.stdout
    return lines[0]


@pytest.mark.parametrize("step", ["load_timer", "read_snapshot"])
def test_callback_runs_between_liberty_and_sdc(tmp_path, step):
    result, seen, _ = load(tmp_path, step, "with")
    assert result.returncode == 0, result.stdout
    assert seen["libraries"] == 2
    assert seen["clocks_before"] == 0
    assert seen["order"][0] == "before_sdc"
    assert seen["order"].count("before_sdc") == 1
    assert "sdc" in seen["order"][1:]
    assert seen["clocks_after"] >= 1


@pytest.mark.parametrize("step", ["load_timer", "read_snapshot"])
def test_sdc_without_callback_is_refused(tmp_path, step):
    result, seen, sdc = load(tmp_path, step, "without")
    message = refusal(result)
    assert seen is None
    assert f"SDC {sdc} in shift mode" in message
    assert "SDC read before parasitics" in message


# holdfix in its own session

def order_problems(events):
    """SDC reads that come before any parasitics, or a missing read of either."""
    problems = []
    loaded = False
    for event in events:
        if event["event"] == "load_parasitics":
            loaded = True
        elif not loaded:
            problems.append(f"SDC sourced in {event['mode']} mode before any parasitics")
    if not any(event["event"] == "source_sdc" for event in events):
        problems.append("SDC never sourced")
    if not loaded:
        problems.append("parasitics never loaded")
    return problems


@pytest.fixture(scope="module")
def stitched(tmp_path_factory):
    folder = tmp_path_factory.mktemp("timer_order")
    database = harness.build(folder)
    harness.edit("map", database, harness.CONFIG, str(folder / "plain"))
    script = folder / "holdfix_order.py"
    script.write_text(HOLDFIX_SCRIPT)
    return folder, database, folder / "plain.map.csv", script


def holdfix_events(stitched, variant):
    folder, database, map_path, script = stitched
    out_dir = folder / f"{variant}_out"
    events_path = folder / f"{variant}_events.json"
    print(f"holdfix, {variant} callback", flush=True)
    result = run_python(script, variant, events_path, "holdfix", "--config", harness.CONFIG,
                        "--db", database, "--out-db", out_dir / "out.odb", "--out-dir", out_dir,
                        "--map", map_path)
    assert events_path.exists(), result.stdout
    data = json.loads(events_path.read_text())
    return result, data


@pytest.fixture(scope="module")
def kept(stitched):
    return holdfix_events(stitched, "kept")


@pytest.fixture(scope="module")
def dropped(stitched):
    return holdfix_events(stitched, "dropped")


def shift_read(data):
    reads = [event for event in data["events"] if event["event"] == "source_sdc"]
    assert [event["mode"] for event in reads] == ["shift"], data["events"]
    return reads[0]


def test_holdfix_has_parasitics_when_sdc_is_sourced(kept, dropped):
    result, data = kept
    assert result.returncode == 0 and data["status"] == 0, result.stdout
    assert order_problems(data["events"]) == []
    assert data["events"][0]["event"] == "load_parasitics"
    assert data["events"][0]["parasitics"] == "placement estimate"

    # compare the annotation at the SDC read with a session that has none
    with_parasitics = shift_read(data)["unannotated"]
    without_parasitics = shift_read(dropped[1])["unannotated"]
    print(f"unannotated drivers at the SDC read: {with_parasitics} with parasitics, "
          f"{without_parasitics} without", flush=True)
    assert isinstance(with_parasitics, int) and isinstance(without_parasitics, int)
    assert with_parasitics == data["events"][0]["unannotated"]
    assert with_parasitics < without_parasitics


def test_order_check_fails_when_sdc_comes_first(dropped):
    result, data = dropped
    assert result.returncode == 0 and data["status"] == 0, result.stdout
    problems = order_problems(data["events"])
    print("order problems:", problems, flush=True)
    assert problems == ["SDC sourced in shift mode before any parasitics"]
    assert re.fullmatch(r"\d+", str(shift_read(data)["unannotated"]))
