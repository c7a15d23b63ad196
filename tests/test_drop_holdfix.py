# holdfix with a previous map, on the shift test block

import json
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "shift_tiny"))
import harness  # noqa: E402

sys.path.insert(0, str(harness.ROOT))
from ouidah_scan import drop, holdfix as holdfix_module, writers  # noqa: E402

CONFIG = harness.CONFIG
MARGIN = 0.05


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    folder = tmp_path_factory.mktemp("drop_holdfix")
    database = harness.build(folder)
    late = folder / "late.odb"
    harness.edit("skew", database, late, 3, "u_core.a4_reg")
    harness.edit("map", late, CONFIG, str(folder / "late"))
    return folder, late, folder / "late.map.csv"


def holdfix(block, name, *options):
    folder, database, map_path = block
    out_dir = folder / name
    result = harness.scan("holdfix", "--config", CONFIG, "--db", database,
                          "--out-db", out_dir / "out.odb", "--out-dir", out_dir,
                          "--map", map_path, *options)
    return result, out_dir


def report(out_dir):
    return json.loads((out_dir / "holdfix.report.json").read_text())


def map_hops(path):
    return drop.hops_of(drop.previous_chains(str(path)))


def test_previous_map_breaks_no_more_of_its_order(block):
    folder, _, map_path = block
    plain, plain_dir = holdfix(block, "plain")
    keeping, keeping_dir = holdfix(block, "keeping", "--previous-map", map_path)
    assert plain.returncode == 0 and keeping.returncode == 0

    before = map_hops(map_path)
    lost = {}
    for name, out_dir in (("plain", plain_dir), ("keeping", keeping_dir)):
        data = report(out_dir)
        lost[name] = len(before - map_hops(out_dir / "holdfix.map.csv"))
        print(f"{name}: {len(data['moves'])} moves, worst hop {data['worst_hop_after_ns']} ns, "
              f"{lost[name]} hops of the previous order broken")
        assert data["worst_hop_after_ns"] >= MARGIN
    assert lost["keeping"] <= lost["plain"]

    data = report(keeping_dir)
    assert data["previous_map"]["path"] == str(map_path)
    assert data["previous_map"]["checksum"] == writers.read_map(str(map_path)).header["checksum"]
    assert data["input_checksum"] == data["previous_map"]["checksum"]
    assert data["moves"] and all("created_hops" in move and "broken_previous_hops" in move
                                 for move in data["moves"])


def test_created_hops_cover_every_changed_hop(block):
    _, _, map_path = block
    result, out_dir = holdfix(block, "created", "--previous-map", map_path)
    assert result.returncode == 0
    created = {drop.hop_key(entry) for move in report(out_dir)["moves"]
               for entry in move["created_hops"]}
    changed = map_hops(out_dir / "holdfix.map.csv") - map_hops(map_path)
    print(f"{len(changed)} changed hops, {len(created)} made by moves")
    assert changed and changed <= created


def test_report_without_previous_map_is_unchanged(block):
    result, out_dir = holdfix(block, "without")
    assert result.returncode == 0
    data = report(out_dir)
    assert "previous_map" not in data and "input_checksum" not in data
    assert all(set(move) <= {"chain", "hop", "move", "predicted_ns", "measured_ns", "added_wire_um"}
               for move in data["moves"])


def test_renamed_register_in_the_previous_map_matches(block):
    folder, _, map_path = block
    renamed = folder / "renamed.map.csv"
    renamed.write_text(map_path.read_text().replace("u_core.a4_reg,", "u_core.a4_reg$_DFF_PN0_,"))
    result, out_dir = holdfix(block, "renamed", "--previous-map", renamed)
    assert result.returncode == 0
    assert "registers matched" in result.stdout
    lines = [line for line in result.stdout.splitlines() if "registers matched" in line]
    print(lines)
    count = len(writers.read_map(str(map_path)).rows)
    assert f"{count} registers matched" in lines[0]


def write_rows(path, step, checksum, rows):
    """A map file of the given rows, positions and lengths renumbered."""
    lengths = {}
    for row in rows:
        row["position"] = lengths.get(row["chain"], 0)
        lengths[row["chain"]] = row["position"] + 1
    lines = ["# ouidah-scan map", f"# step {step}", f"# checksum {checksum}",
             ",".join(writers.MAP_COLUMNS)]
    for row in rows:
        row["chain_length"] = lengths[row["chain"]]
        lines.append(",".join(str(row[column]) for column in writers.MAP_COLUMNS))
    path.write_text("\n".join(lines) + "\n")


def test_ambiguous_previous_map_is_refused(block):
    folder, _, map_path = block
    loaded = writers.read_map(str(map_path))
    rows = []
    for row in loaded.rows:
        rows.append(dict(row))
        if row["instance"] == "u_core.a4_reg":
            rows.append(dict(row, instance="u_core.a4_reg$_DFFE_PP_"))
    ambiguous = folder / "ambiguous.map.csv"
    write_rows(ambiguous, "holdfix", loaded.header["checksum"], rows)
    result, out_dir = holdfix(block, "ambiguous", "--previous-map", ambiguous)
    print(result.stdout[-400:])
    assert result.returncode == 2
    assert "ouidah-scan: error: previous map cells u_core.a4_reg and u_core.a4_reg$_DFFE_PP_ " \
           "are the same register u_core.a4_reg" in result.stdout
    assert not (out_dir / "out.odb").exists()


def test_move_that_restores_the_previous_order_is_preferred(block):
    # The previous order ran a4 a5 a3. Moving a3 behind a4 is the cheapest repair in wire
    # and breaks the previous hop a4 -> a5; shifting the run back breaks none.
    folder, _, map_path = block
    loaded = writers.read_map(str(map_path))
    rows = [dict(row) for row in loaded.rows]
    order = {"u_core.a4_reg": 2, "u_core.a5_reg": 3, "u_core.a3_reg": 4}
    rows.sort(key=lambda row: (row["chain"], order.get(row["instance"], row["position"])))
    previous = folder / "previous.map.csv"
    write_rows(previous, "holdfix_routed", "0" * 64, rows)

    plain, plain_dir = holdfix(block, "plain_order")
    keeping, keeping_dir = holdfix(block, "previous_order", "--previous-map", previous)
    assert plain.returncode == 0 and keeping.returncode == 0
    moves = {name: report(out_dir)["moves"] for name, out_dir in
             (("plain", plain_dir), ("keeping", keeping_dir))}
    print({name: [move["move"] for move in found] for name, found in moves.items()})
    assert [move["move"] for move in moves["plain"]] == ["move u_core.a3_reg to 1"]
    assert [move["move"] for move in moves["keeping"]] in (["shift 1"], ["move u_core.a3_reg to 2"])
    assert moves["keeping"][0]["broken_previous_hops"] == 0
    assert report(keeping_dir)["worst_hop_after_ns"] >= MARGIN
    after = drop.previous_chains(str(keeping_dir / "holdfix.map.csv"))
    assert after[1] == drop.previous_chains(str(previous))[1]


def test_missing_previous_map_is_refused(block):
    folder, _, _ = block
    result, out_dir = holdfix(block, "missing", "--previous-map", folder / "no.map.csv")
    assert result.returncode == 2
    assert f"ouidah-scan: error: {folder / 'no.map.csv'} not found" in result.stdout


def test_drop_hops_attributes_holdfix_moves(block):
    # The skew changes no scan connection, so a drop stitch of this block keeps every hop;
    # its report is written here as that stitch would write it.
    folder, _, map_path = block
    result, out_dir = holdfix(block, "counted", "--previous-map", map_path)
    assert result.returncode == 0
    loaded = writers.read_map(str(map_path))
    stitch = {"step": "stitch", "checksum": loaded.header["checksum"],
              "previous_map": {"path": str(map_path), "checksum": loaded.header["checksum"]},
              "changed_hops": 0, "lower_bound": 0,
              "lower_bound_terms": {"insertions": 0, "removal_runs": 0, "chains_over_target": 0},
              "matching": {"survivors": len(loaded.rows), "removed": 0, "inserted": 0,
                           "renamed": []},
              "changed_hop_list": []}
    stitch_report = folder / "stitch.report.json"
    stitch_report.write_text(json.dumps(stitch))
    out = folder / "drop_hops.json"
    counted = subprocess.run([sys.executable, str(harness.ROOT / "tools" / "drop_hops.py"),
                              "--previous-map", map_path, "--map", out_dir / "holdfix.map.csv",
                              "--stitch-report", stitch_report,
                              "--holdfix-report", out_dir / "holdfix.report.json", "--out", out],
                             capture_output=True, text=True, timeout=120)
    print(counted.stdout, counted.stderr)
    assert counted.returncode == 0
    data = json.loads(out.read_text())
    assert data["changed_hops"] == 3 and data["lower_bound"] == 0
    assert data["changed_hops_by_cause"]["hold_move"] == 3
    assert all(entry["step"] == "holdfix" for entry in data["changed_hop_list"])


# Choice among timed moves

def test_choice_prefers_outcome_then_kept_hops_then_wire():
    choose = holdfix_module.choose
    assert choose([]) is None
    assert choose([(None, 0, 1.0, 0, "a")]) is None
    assert choose([(1, 0, 1.0, 0, "improves"), (0, 3, 9.0, 1, "meets")])[4] == "meets"
    assert choose([(0, 2, 1.0, 0, "cheap"), (0, 1, 9.0, 1, "keeps")])[4] == "keeps"
    assert choose([(0, 1, 5.0, 0, "dear"), (0, 1, 2.0, 1, "cheap")])[4] == "cheap"
    assert choose([(0, 1, 2.0, 3, "later"), (0, 1, 2.0, 1, "first")])[4] == "first"


def test_outcome_follows_the_acceptance_test():
    outcome = holdfix_module.outcome
    epsilon = holdfix_module.EPSILON
    assert outcome(MARGIN, -0.3, MARGIN) == 0
    assert outcome(MARGIN - epsilon / 2, -0.3, MARGIN) == 0
    assert outcome(0.0, -0.3, MARGIN) == 1
    assert outcome(-0.3 + epsilon / 2, -0.3, MARGIN) is None
    assert outcome(-0.4, -0.3, MARGIN) is None


def test_hop_changes_count_broken_previous_hops():
    previous = drop.hops_of({0: ["a", "b", "c", "d"], 1: ["e", "f"]})
    old = {0: ["a", "b", "c", "d"]}
    made, broken = holdfix_module.hop_changes(old, {0: ["a", "c", "b", "d"]}, previous)
    print(made, broken)
    assert [(entry["from"], entry["to"]) for entry in made] == [("a", "c"), ("c", "b"), ("b", "d")]
    assert broken == 3
    made, broken = holdfix_module.hop_changes({0: ["a", "b", "c", "d"], 1: ["e", "f"]},
                                              {0: ["a", "f", "c", "d"], 1: ["e", "b"]}, previous)
    assert {(entry["chain"], entry["from"], entry["to"]) for entry in made} == \
        {(0, "a", "f"), (0, "f", "c"), (1, "e", "b"), (1, "b", "tail")}
    assert broken == 4


def test_cli_declares_previous_map_for_holdfix():
    from ouidah_scan import cli

    arguments = ["holdfix", "--config", "c", "--db", "d", "--out-db", "o", "--out-dir", "x",
                 "--map", "m.csv"]
    parser = cli.build_parser()
    assert parser.parse_args(arguments).previous_map is None
    assert parser.parse_args(arguments + ["--previous-map", "p.csv"]).previous_map == "p.csv"
