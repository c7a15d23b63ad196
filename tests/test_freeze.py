# Block freeze manifest

import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FREEZE = ROOT / "tools" / "freeze.py"
BLOCK = "blk"

FROZEN = {
    f"blocks/{BLOCK}/rtl/top.sv": "module top; endmodule\n",
    f"blocks/{BLOCK}/rtl/sub/core.sv": "module core; endmodule\n",
    f"blocks/{BLOCK}/sdc/{BLOCK}.sdc": "create_clock -name clk -period 10 [get_ports clk]\n",
    f"blocks/{BLOCK}/flow/config.mk": "export DESIGN_NAME = top\n",
    f"blocks/{BLOCK}/flow/place/post_place.tcl": "puts placed\n",
    f"blocks/{BLOCK}/dft/full.json": '{"chains": 8}\n',
    f"blocks/{BLOCK}/design.json": '{"top": "top"}\n',
    f"blocks/{BLOCK}/design_reduced.json": '{"top": "top"}\n',
    f"signoff/{BLOCK}.toml": "[design]\n",
    f"signoff/{BLOCK}_full.toml": "[limits]\n",
    f"signoff/{BLOCK}.reduced.toml": "[limits]\n",
}
LOOSE = {
    f"blocks/{BLOCK}/tb/top_tb.sv": "module top_tb; endmodule\n",
    f"blocks/{BLOCK}/dft/scan_full.toml": "[scan]\nchains = 8\n",
    f"blocks/{BLOCK}/rtl/__pycache__/gen.cpython-311.pyc": "byte code\n",
    f"blocks/{BLOCK}/rtl/top.sv~": "module top; endmodule\n",
    f"blocks/{BLOCK}/rtl/.top.sv.swp": "swap\n",
    f"blocks/{BLOCK}/flow/#config.mk#": "autosave\n",
    f"blocks/{BLOCK}/sdc/.#{BLOCK}.sdc": "lock\n",
    "signoff/other.toml": "[design]\n",
}


def freeze(*args, root=None):
    command = [sys.executable, str(FREEZE), *args]
    if root is not None:
        command += ["--root", str(root)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result


def write_tree(root, files):
    for path, text in files.items():
        (root / path).parent.mkdir(parents=True, exist_ok=True)
        (root / path).write_text(text)


@pytest.fixture
def tree(tmp_path):
    write_tree(tmp_path, FROZEN | LOOSE)
    return tmp_path


@pytest.fixture
def recorded(tree):
    result = freeze("record", "--block", BLOCK, "--note", "first floorplan", root=tree)
    assert result.returncode == 0, result.stdout + result.stderr
    return tree


def manifest_of(root):
    return json.loads((root / "blocks" / BLOCK / "freeze.json").read_text())


def check(root):
    return freeze("check", "--block", BLOCK, root=root)


def failed(result, *lines):
    assert result.returncode == 1
    output = result.stdout.splitlines()
    for line in lines:
        assert line in output
    assert any(line.startswith("freeze: FAIL") for line in output)


def test_record_writes_manifest_of_frozen_files_only(recorded):
    text = (recorded / "blocks" / BLOCK / "freeze.json").read_text()
    manifest = json.loads(text)
    assert next(iter(manifest)) == "generated_by"
    assert manifest["generated_by"] == "tools/freeze.py record"
    assert manifest["block"] == BLOCK
    assert manifest["version"] == 1
    assert [entry["version"] for entry in manifest["versions"]] == [1]
    assert manifest["versions"][0]["note"] == "first floorplan"
    assert manifest["patterns"] and manifest["not_frozen"]
    assert list(manifest["files"]) == sorted(FROZEN)
    for path, digest in manifest["files"].items():
        assert digest == hashlib.sha256(FROZEN[path].encode()).hexdigest()
    assert str(recorded) not in text
    assert "\\" not in "".join(manifest["files"])


def test_check_passes_on_unchanged_tree(recorded):
    result = check(recorded)
    assert result.returncode == 0
    assert f"freeze: {BLOCK} version 1, {len(FROZEN)} files match" in result.stdout.splitlines()


def test_changed_rtl_byte_fails_naming_file(recorded):
    path = recorded / f"blocks/{BLOCK}/rtl/sub/core.sv"
    data = bytearray(path.read_bytes())
    data[7] ^= 0x20
    path.write_bytes(bytes(data))
    result = check(recorded)
    failed(result, f"changed: blocks/{BLOCK}/rtl/sub/core.sv")
    assert result.stdout.splitlines()[-1].startswith("freeze: FAIL, 1 files differ from version 1")


def test_added_sdc_file_fails(recorded):
    write_tree(recorded, {f"blocks/{BLOCK}/sdc/extra.sdc": "set_false_path -from [get_ports rst]\n"})
    failed(check(recorded), f"added: blocks/{BLOCK}/sdc/extra.sdc")


def test_removed_flow_file_fails(recorded):
    (recorded / f"blocks/{BLOCK}/flow/place/post_place.tcl").unlink()
    failed(check(recorded), f"removed: blocks/{BLOCK}/flow/place/post_place.tcl")


@pytest.mark.parametrize("path", [f"blocks/{BLOCK}/dft/full.json", f"blocks/{BLOCK}/design_reduced.json",
                                  f"signoff/{BLOCK}.toml", f"signoff/{BLOCK}_full.toml",
                                  f"signoff/{BLOCK}.reduced.toml"])
def test_changed_description_or_signoff_file_fails(recorded, path):
    (recorded / path).write_text(FROZEN[path] + "# changed\n")
    failed(check(recorded), f"changed: {path}")


def test_changed_bench_and_scan_configuration_pass(recorded):
    write_tree(recorded, {
        f"blocks/{BLOCK}/tb/top_tb.sv": "module top_tb; initial $finish; endmodule\n",
        f"blocks/{BLOCK}/tb/new_tb.sv": "module new_tb; endmodule\n",
        f"blocks/{BLOCK}/dft/scan_full.toml": "[scan]\nchains = 8\nhold_margin_ns = 0.05\n",
        f"blocks/{BLOCK}/dft/scan_reduced.toml": "[scan]\nchains = 2\n",
        f"blocks/{BLOCK}/rtl/__pycache__/other.cpython-311.pyc": "byte code\n",
        f"blocks/{BLOCK}/sdc/{BLOCK}.sdc~": "backup\n",
        "signoff/other.toml": "[limits]\n",
    })
    result = check(recorded)
    assert result.returncode == 0
    assert f"freeze: {BLOCK} version 1, {len(FROZEN)} files match" in result.stdout.splitlines()


def test_record_again_gives_version_2_and_keeps_version_1(recorded):
    first = manifest_of(recorded)["versions"][0]
    refused = freeze("record", "--block", BLOCK, "--note", "nothing new", root=recorded)
    assert refused.returncode == 1
    assert manifest_of(recorded)["version"] == 1

    (recorded / f"blocks/{BLOCK}/rtl/top.sv").write_text("module top(input clk); endmodule\n")
    failed(check(recorded), f"changed: blocks/{BLOCK}/rtl/top.sv")
    result = freeze("record", "--block", BLOCK, "--note", "wider port list", root=recorded)
    assert result.returncode == 0
    manifest = manifest_of(recorded)
    assert manifest["version"] == 2
    assert [entry["version"] for entry in manifest["versions"]] == [1, 2]
    assert manifest["versions"][0] == first
    assert manifest["versions"][1]["note"] == "wider port list"
    assert manifest["versions"][1]["files_sha256"] != first["files_sha256"]
    result = check(recorded)
    assert result.returncode == 0
    assert f"freeze: {BLOCK} version 2, {len(FROZEN)} files match" in result.stdout.splitlines()


def test_missing_manifest_fails(tree):
    result = check(tree)
    assert result.returncode == 1
    assert "freeze.json" in result.stdout


def test_hand_edited_hash_fails(recorded):
    manifest = manifest_of(recorded)
    path = f"blocks/{BLOCK}/rtl/top.sv"
    manifest["files"][path] = hashlib.sha256(b"module top; wire x; endmodule\n").hexdigest()
    (recorded / "blocks" / BLOCK / "freeze.json").write_text(json.dumps(manifest, indent=2) + "\n")
    result = check(recorded)
    assert result.returncode == 1
    assert "freeze: FAIL" in result.stdout


def test_unreadable_manifest_fails(recorded):
    (recorded / "blocks" / BLOCK / "freeze.json").write_text('{"generated_by": "tools/freeze.py record",\n')
    result = check(recorded)
    assert result.returncode == 1
    assert "freeze: FAIL" in result.stdout


@pytest.mark.parametrize("key", ["generated_by", "block", "version", "versions", "patterns", "not_frozen", "files"])
def test_manifest_without_key_fails(recorded, key):
    manifest = manifest_of(recorded)
    del manifest[key]
    (recorded / "blocks" / BLOCK / "freeze.json").write_text(json.dumps(manifest, indent=2) + "\n")
    result = check(recorded)
    assert result.returncode == 1
    assert key in result.stdout


def test_empty_frozen_set_fails(tmp_path):
    write_tree(tmp_path, LOOSE)
    result = freeze("record", "--block", BLOCK, "--note", "bench only", root=tmp_path)
    assert result.returncode == 1
    assert not (tmp_path / "blocks" / BLOCK / "freeze.json").exists()


def test_frozen_files_removed_after_record_fail(recorded):
    for path in FROZEN:
        (recorded / path).unlink()
    result = check(recorded)
    assert result.returncode == 1
    assert "freeze: FAIL" in result.stdout


def test_repository_block_matches_its_record():
    result = freeze("check", "--block", "link_ctrl")
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1].startswith("freeze: link_ctrl version ")
