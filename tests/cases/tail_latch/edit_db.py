# Tail latch block dump and edits, run in openroad -python
import json
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def split(pin):
    inst_name, pin_name = pin.rsplit("/", 1)
    return inst_name, pin_name


def iterm_of(block, pin):
    inst_name, pin_name = split(pin)
    inst = block.findInst(inst_name)
    if inst is None:
        raise SystemExit(f"edit_db: no instance {inst_name}")
    return inst.findITerm(pin_name)


def net_named(block, name):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"edit_db: no net {name}")
    return net


def dump(path, out):
    """Every instance with its master, box and pin nets, in microns."""
    _, block = load(path)
    unit = block.getDbUnitsPerMicron()
    instances = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = {
                "net": net.getName() if net else None,
                "io": iterm.getMTerm().getIoType(),
            }
        instances[inst.getName()] = {
            "master": inst.getMaster().getName(),
            "status": inst.getPlacementStatus(),
            "box": [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit],
            "pins": pins,
        }
    with open(out, "w") as stream:
        json.dump({"design": block.getName(), "instances": instances}, stream, indent=1)
    print(f"edit_db: dumped {len(instances)} instances to {out}")


def move_loads(block, source, target):
    """Put every input pin of net source on net target."""
    for iterm in list(source.getITerms()):
        if iterm.getMTerm().getIoType() == "INPUT":
            iterm.disconnect()
            iterm.connect(target)


def drop_latch(block, name):
    """Take a latch out of its hop and join its D net to its loads."""
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"edit_db: no instance {name}")
    d_net = inst.findITerm("D").getNet()
    q_net = inst.findITerm("Q").getNet()
    move_loads(block, q_net, d_net)
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(q_net)


def reconnect(block, pin, net_name):
    iterm = iterm_of(block, pin)
    iterm.disconnect()
    iterm.connect(net_named(block, net_name))


def add_latch(db, block, cell_name, load_pin, name):
    """Put a lockup-style latch between a cell's Q net and one load pin."""
    cell = block.findInst(cell_name)
    q_net = cell.findITerm("Q").getNet()
    clock_net = cell.findITerm("CLK").getNet()
    latch = odb.dbInst_create(block, db.findMaster("sg13g2_dllrq_1"), name)
    tie = odb.dbInst_create(block, db.findMaster("sg13g2_tiehi"), f"{name}_tie")
    out_net = odb.dbNet_create(block, f"{name}_q")
    tie_net = odb.dbNet_create(block, f"{name}_hi")

    load = iterm_of(block, load_pin)
    load.disconnect()
    load.connect(out_net)
    latch.findITerm("D").connect(q_net)
    latch.findITerm("GATE_N").connect(clock_net)
    latch.findITerm("RESET_B").connect(tie_net)
    latch.findITerm("Q").connect(out_net)
    tie.findITerm("L_HI").connect(tie_net)

    x, y = cell.getLocation()
    for inst in (latch, tie):
        inst.findITerm("VDD").connect(net_named(block, "VDD"))
        inst.findITerm("VSS").connect(net_named(block, "VSS"))
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")


def main(arguments):
    command = arguments[0]
    if command == "dump":
        dump(arguments[1], arguments[2])
        return
    db, block = load(arguments[1])
    out = arguments[2]
    if command == "drop_latch":
        drop_latch(block, arguments[3])
    elif command == "reconnect":
        reconnect(block, arguments[3], arguments[4])
    elif command == "add_latch":
        add_latch(db, block, arguments[3], arguments[4], arguments[5])
    else:
        raise SystemExit(f"edit_db: unknown command {command}")
    odb.write_db(db, out)
    print(f"edit_db: {command} written to {out}")


main(sys.argv[1:])
