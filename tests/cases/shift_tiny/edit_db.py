# Shift test database edits, run in openroad -python
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))


def open_db(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    design.keep_tech = tech
    return design


def write_map(db, config_path, prefix):
    from ouidah_scan import config, odb_io, verify, writers

    settings = config.load(config_path)
    design = open_db(db)
    odb_io.load_timer(design, settings, "shift")
    chains, failures, checker = verify.trace_design(design, settings)
    if failures:
        raise SystemExit("trace failed: " + "; ".join(failures))
    plan = verify.to_plan(chains, design.getBlock().getName(), checker.library)
    print("map checksum", writers.write_map(plan, prefix + ".map.csv", "stitch"))
    writers.write_scandef(plan, prefix + ".scandef", "stitch", plan.design)


def skew(db, out, stages, names):
    """Put delay cells in front of the clock pins of the named cells."""
    design = open_db(db)
    block = design.getBlock()
    master = design.getDb().findMaster("sg13g2_dlygate4sd3_1")
    for number, name in enumerate(names):
        inst = block.findInst(name)
        clock = inst.findITerm("CLK")
        previous = clock.getNet()
        x, y = inst.getLocation()
        for stage in range(stages):
            cell = odb.dbInst_create(block, master, f"skew_{number}_{stage}")
            net = odb.dbNet_create(block, f"skew_net_{number}_{stage}")
            cell.findITerm("A").connect(previous)
            cell.findITerm("X").connect(net)
            cell.findITerm("VDD").connect(block.findNet("VDD"))
            cell.findITerm("VSS").connect(block.findNet("VSS"))
            cell.setLocation(x, y)
            cell.setPlacementStatus("PLACED")
            previous = net
        clock.disconnect()
        clock.connect(previous)
    design.evalTclString("detailed_placement")
    design.writeDb(out)


def reconnect(block, pin, net_name):
    inst_name, pin_name = pin.rsplit("/", 1)
    iterm = block.findInst(inst_name).findITerm(pin_name)
    iterm.disconnect()
    if net_name is not None:
        net = block.findNet(net_name)
        if net is None:
            raise SystemExit(f"no net {net_name}")
        iterm.connect(net)


def net_of(block, pin):
    inst_name, pin_name = pin.rsplit("/", 1)
    return block.findInst(inst_name).findITerm(pin_name).getNet().getName()


def mutate(db, out, kind):
    design = open_db(db)
    block = design.getBlock()
    if kind == "cut":
        reconnect(block, "u_core.a4_reg/SCD", None)
    elif kind == "wrong_phase":
        # the lockup latch takes its gate from the falling-edge branch
        reconnect(block, "ouidah_lockup_0/GATE_N", net_of(block, "u_core.f0_reg/CLK"))
    elif kind == "no_head_latch":
        reconnect(block, "u_core.a0_reg/SCD", "head0")
        reconnect(block, "ouidah_head_0/D", None)
    elif kind == "reset_free":
        reconnect(block, "ouidah_lockup_0/RESET_B", "rst_n")
    elif kind == "enable_off":
        reconnect(block, "u_core.b0_reg/SCE", "test_mode")
    elif kind == "branch":
        reconnect(block, "u_core.s0_reg/SCD", "q_a3")
    elif kind == "unclocked":
        reconnect(block, "u_core.b2_reg/CLK", None)
    elif kind == "rise_to_fall":
        # chain 1 with the fall run moved behind the rise run
        reconnect(block, "u_core.f0_reg/SCD", "q_s1")
        reconnect(block, "u_core.a3_reg/SCD", "head1")
        reconnect(block, "u_tail_buf_1/A", "q_f1")
    else:
        raise SystemExit(f"unknown mutation {kind}")
    design.writeDb(out)


def share(db, out, capture):
    """Put a buffer that also drives a functional load in front of a scan-in pin."""
    design = open_db(db)
    block = design.getBlock()
    inst = block.findInst(capture)
    scan_in = inst.findITerm("SCD")
    source = scan_in.getNet()
    shared = odb.dbNet_create(block, "shared_net")
    x, y = inst.getLocation()
    for name, master, pins in (("shared_buf", "sg13g2_buf_1", {"A": source, "X": shared}),
                               ("shared_load", "sg13g2_inv_1", {"A": shared})):
        cell = odb.dbInst_create(block, design.getDb().findMaster(master), name)
        for pin, net in pins.items():
            cell.findITerm(pin).connect(net)
        cell.findITerm("VDD").connect(block.findNet("VDD"))
        cell.findITerm("VSS").connect(block.findNet("VSS"))
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
    scan_in.disconnect()
    scan_in.connect(shared)
    design.evalTclString("detailed_placement")
    design.writeDb(out)


def nets(db, pins):
    """The net of each named pin."""
    design = open_db(db)
    block = design.getBlock()
    for pin in pins:
        print(f"net {pin} {net_of(block, pin)}")


def places(db, prefix):
    """Origin and orientation of the instances whose names start with prefix."""
    design = open_db(db)
    for inst in sorted(design.getBlock().getInsts(), key=lambda item: item.getName()):
        if inst.getName().startswith(prefix):
            x, y = inst.getOrigin()
            print(f"place {inst.getName()} {x} {y} {inst.getOrient()}")


command = sys.argv[1]
if command == "places":
    places(sys.argv[2], sys.argv[3])
elif command == "map":
    write_map(*sys.argv[2:5])
elif command == "skew":
    skew(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5:])
elif command == "share":
    share(*sys.argv[2:5])
elif command == "nets":
    nets(sys.argv[2], sys.argv[3:])
elif command == "mutate":
    mutate(*sys.argv[2:5])
else:
    raise SystemExit(f"unknown command {command}")
