# Flow driver settings of a netlist drop

import pytest

from test_flow_stamps import ROOT, load_flow


def test_the_drop_takes_the_link_controllers_settings_and_hooks():
    flow = load_flow()
    drop = flow.Block("link_drop", "reduced", 1)
    link_ctrl = ROOT / "blocks" / "link_ctrl" / "flow"
    print([str(folder) for folder in drop.flow_dirs()])
    assert drop.included_flow_dirs() == [link_ctrl]
    assert drop.flow_dirs() == [ROOT / "blocks" / "link_drop" / "flow", link_ctrl]
    assert drop.flow_script("cts", "repair.tcl") == link_ctrl / "cts" / "repair.tcl"
    assert drop.flow_script("place", "seed.tcl") == ROOT / "blocks" / "link_drop" / "flow" / "place" / "seed.tcl"


def test_the_link_controllers_settings_hash_is_unchanged():
    # Its stamps in an existing build must stay current: the paths are the ones hashed before drops
    flow = load_flow()
    block = flow.Block("link_ctrl", "reduced", 1)
    flow_dir = ROOT / "blocks" / "link_ctrl" / "flow"
    assert block.included_flow_dirs() == [] and block.previous_start() is None
    for stage in ("synth", "floorplan", "place", "stitch", "cts", "route"):
        paths = list(flow_dir.glob("config*.mk")) + flow.files_under(flow_dir / "timing")
        for hooks in flow.STAGE_HOOKS.get(stage, []):
            paths += flow.files_under(flow_dir / hooks)
        assert block.settings_hash(stage) == flow.tree_hash(paths), stage
    sources = flow.files_under(ROOT / "blocks" / "link_ctrl" / "rtl", {".sv", ".v", ".svh", ".vh"})
    sources += flow.files_under(ROOT / "blocks" / "link_ctrl" / "sdc")
    assert block.sources_hash() == flow.tree_hash(sources)


def test_the_drop_hashes_the_link_controllers_files():
    flow = load_flow()
    drop = flow.Block("link_drop", "reduced", 1)
    link_ctrl = flow.Block("link_ctrl", "reduced", 1)
    own = ROOT / "blocks" / "link_drop" / "flow"
    paths = list(own.glob("config*.mk")) + list((ROOT / "blocks" / "link_ctrl" / "flow").glob("config*.mk"))
    for folder in (own, ROOT / "blocks" / "link_ctrl" / "flow"):
        paths += flow.files_under(folder / "timing") + flow.files_under(folder / "place")
    assert drop.settings_hash("place") == flow.tree_hash(paths)
    assert drop.settings_hash("place") != link_ctrl.settings_hash("place")
    sources = flow.files_under(ROOT / "blocks" / "link_drop" / "rtl", {".sv"})
    sources += flow.files_under(ROOT / "blocks" / "link_ctrl" / "rtl", {".sv", ".v", ".svh", ".vh"})
    sources += flow.files_under(ROOT / "blocks" / "link_ctrl" / "sdc")
    assert drop.sources_hash() == flow.tree_hash(sources)


def test_a_drop_needs_its_previous_start(tmp_path, monkeypatch):
    flow = load_flow()
    monkeypatch.setattr(flow, "BUILD", tmp_path)
    drop = flow.Block("link_drop", "reduced", 1)
    with pytest.raises(RuntimeError, match="build that block's start first"):
        drop.previous_start()
    placed = tmp_path / "link_ctrl" / "reduced" / "start" / "results" / "3_place.odb"
    placed.parent.mkdir(parents=True)
    placed.write_bytes(b"odb")
    print(drop.previous_start())
    assert drop.previous_start() == placed
