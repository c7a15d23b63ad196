# Small scan chain databases for the meter tests

import json
import os
import sys

import odb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


def center(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def route(block, net, layer, paths):
    # Each path is a list of points; a path may start at the junction of an earlier point.
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    length = 0
    for start_junction, points in paths:
        if start_junction is None:
            encoder.newPath(layer, "ROUTED")
        else:
            encoder.newPath(junctions[start_junction], "ROUTED")
        previous = start_junction
        for point in points:
            junctions[point] = encoder.addPoint(*point)
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    encoder.end()
    return length


def manhattan_path(a, b, y_first=False):
    # An L: along x first, then along y (or the other way round).
    corner = (a[0], b[1]) if y_first else (b[0], a[1])
    return [a, corner, b] if corner not in (a, b) else [a, b]


def new_block():
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "chain")
    block.setDieArea(odb.Rect(0, 0, 200000, 100000))
    return db, tech, block, tech.findLayer("Metal2")


def build(variant, out):
    db, tech, block, layer = new_block()

    def place(master, name, x, y, placed=True):
        inst = odb.dbInst_create(block, db.findMaster(master), name)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED" if placed else "NONE")
        return inst

    head = place("sg13g2_buf_1", "u_scan_ports.scan_head_0", 10000, 7560)
    first = place("sg13g2_sdfrbpq_1", "ff_a", 50000, 7560)
    second = place("sg13g2_sdfrbpq_1", "ff_b", 120000, 45360)
    tail = place("sg13g2_buf_1", "u_scan_ports.scan_tail_0", 170000, 45360)
    other = place("sg13g2_inv_1", "func_inv", 90000, 75600, placed=(variant != "unplaced"))
    place("sg13g2_fill_2", "fill_0", 100000, 7560)

    def connect(name, driver, *loads):
        net = odb.dbNet_create(block, name)
        driver.connect(net)
        for load in loads:
            load.connect(net)
        return net

    net_head = connect("head_0", head.findITerm("X"), first.findITerm("SCD"))

    # a string of 30 buffers, as the repair can leave on a chain path, between the two flops
    stages = []
    if variant == "buffered":
        stages = [place("sg13g2_buf_1", f"rebuffer_{index}", 80000 + 3000 * index, 26460) for index in range(30)]
    chain_load = stages[0].findITerm("A") if stages else second.findITerm("SCD")
    net_shared = connect("ff_a_q", first.findITerm("Q"), chain_load, other.findITerm("A"))
    stage_nets = []
    for index, stage in enumerate(stages):
        load = stages[index + 1].findITerm("A") if index + 1 < len(stages) else second.findITerm("SCD")
        stage_nets.append((connect(f"rebuffer_{index}_x", stage.findITerm("X"), load), stage.findITerm("X"), load))
    if variant == "broken":
        net_tail = connect("ff_b_q", second.findITerm("Q"))
    else:
        net_tail = connect("ff_b_q", second.findITerm("Q"), tail.findITerm("A"))

    expected = 0
    if variant != "unrouted":
        expected += route(block, net_head, layer,
                          [(None, manhattan_path(center(head.findITerm("X")), center(first.findITerm("SCD"))))])
        q = center(first.findITerm("Q"))
        junction = (q[0] + 4000, q[1])
        to_chain = manhattan_path(junction, center(chain_load))
        to_logic = manhattan_path(junction, center(other.findITerm("A")), y_first=True)
        route(block, net_shared, layer, [(None, [q, junction]), (junction, to_chain[1:]), (junction, to_logic[1:])])
        expected += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(to_chain, to_chain[1:]))
        for net, driver, load in stage_nets:
            expected += route(block, net, layer, [(None, manhattan_path(center(driver), center(load)))])
        if variant != "broken":
            expected += route(block, net_tail, layer,
                              [(None, manhattan_path(center(second.findITerm("Q")), center(tail.findITerm("A"))))])

    dbu = block.getDbUnitsPerMicron()
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
               if not i.getMaster().getName().startswith("sg13g2_fill")) / (dbu * dbu)
    odb.write_db(db, os.path.join(out, f"{variant}.odb"))
    return {"scan_wire_um": expected / dbu, "cell_area_um2": area}


def unknown_master(db, tech):
    # A constant source of a library that no meter knows
    library = odb.dbLib_create(db, "spare", tech, ",")
    master = odb.dbMaster_create(library, "spare_const")
    master.setWidth(2880)
    master.setHeight(3780)
    master.setType("CORE")
    odb.dbMTerm_create(master, "Z", "OUTPUT", "SIGNAL")
    master.setFrozen()
    return master


def build_added(variant, out):
    # One chain through a head latch, a lockup latch, a delay cell and own and shared pass-through cells.
    # The scan enable and test clock trees are routed too, but count neither as wire nor as area.
    db, tech, block, layer = new_block()
    spare = unknown_master(db, tech) if variant == "added_unknown" else None

    def place(master, name, x, y):
        inst = odb.dbInst_create(block, master if isinstance(master, odb.dbMaster) else db.findMaster(master), name)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        return inst

    # place the chain, its functional loads and its ties
    head = place("sg13g2_buf_1", "u_scan_ports.scan_head_0", 10000, 7560)
    head_latch = place("sg13g2_dllrq_1", "head_latch", 25000, 7560)
    first = place("sg13g2_sdfrbpq_1", "ff_a", 50000, 7560)
    func_a = place("sg13g2_inv_1", "func_a", 60000, 30240)
    lockup = place("sg13g2_dllrq_1", "lockup", 80000, 26460)
    delay = place("sg13g2_dlygate4sd3_1", "dly", 95000, 15120)
    buf_own = place("sg13g2_buf_1", "buf_own", 110000, 22680)
    second = place("sg13g2_sdfrbpq_1", "ff_b", 120000, 45360)
    buf_shared = place("sg13g2_buf_1", "buf_shared", 145000, 45360)
    inv_own = place("sg13g2_inv_1", "inv_own", 155000, 52920)
    func_b = place("sg13g2_inv_1", "func_b", 150000, 75600)
    tail = place("sg13g2_buf_1", "u_scan_ports.scan_tail_0", 170000, 45360)
    if spare is None:
        tie_own = place("sg13g2_tiehi", "tie_own", 75000, 15120)
    else:
        tie_own = place(spare, "tie_odd", 75000, 15120)
    tie_shared = place("sg13g2_tiehi", "tie_shared", 30000, 15120)

    def connect(name, driver, *loads):
        net = odb.dbNet_create(block, name)
        driver.connect(net)
        for load in loads:
            load.connect(net)
        return net

    def pin(inst, name):
        return center(inst.findITerm(name))

    def single(name, driver, driver_pin, load, load_pin):
        # Route a two-pin net whole
        net = connect(name, driver.findITerm(driver_pin), load.findITerm(load_pin))
        return route(block, net, layer, [(None, manhattan_path(pin(driver, driver_pin), pin(load, load_pin)))])

    def shared(name, driver, driver_pin, chain_load, chain_pin, other_load, other_pin):
        # Route a trunk to a junction and a branch from there to each load. Only the chain branch is scan wire.
        net = connect(name, driver.findITerm(driver_pin), chain_load.findITerm(chain_pin),
                      other_load.findITerm(other_pin))
        start = pin(driver, driver_pin)
        junction = (start[0] + 4000, start[1])
        to_chain = manhattan_path(junction, pin(chain_load, chain_pin))
        to_other = manhattan_path(junction, pin(other_load, other_pin), y_first=True)
        route(block, net, layer, [(None, [start, junction]), (junction, to_chain[1:]), (junction, to_other[1:])])
        return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(to_chain, to_chain[1:]))

    # connect and route the chain
    expected = 0
    expected += single("head_0", head, "X", head_latch, "D")
    expected += single("head_latch_q", head_latch, "Q", first, "SCD")
    expected += shared("ff_a_q", first, "Q", lockup, "D", func_a, "A")
    expected += single("lockup_q", lockup, "Q", delay, "A")
    expected += single("dly_x", delay, "X", buf_own, "A")
    expected += single("buf_own_x", buf_own, "X", second, "SCD")
    # The net from ff_b to the shared buffer leads to functional logic as well, so none of it counts.
    single("ff_b_q", second, "Q", buf_shared, "A")
    expected += shared("buf_shared_x", buf_shared, "X", inv_own, "A", func_b, "A")
    expected += single("inv_own_y", inv_own, "Y", tail, "A")

    # tie the latch resets, one tie for the lockup alone and one shared with a scan flop
    connect("tie_own_hi", tie_own.findITerm("Z" if spare is not None else "L_HI"), lockup.findITerm("RESET_B"))
    connect("tie_shared_hi", tie_shared.findITerm("L_HI"), head_latch.findITerm("RESET_B"),
            first.findITerm("RESET_B"))

    # add scan enable from a port through two buffers, and a test clock through one buffer
    counted = [head_latch, lockup, tie_own, delay, buf_own, inv_own]
    if variant in ("added", "added_unknown"):
        for prefix, ends in (("scan_en", [(first, "SCE"), (second, "SCE")]),
                             ("test_clk", [(head_latch, "GATE_N"), (lockup, "GATE_N"),
                                           (first, "CLK"), (second, "CLK")])):
            port_net = odb.dbNet_create(block, prefix)
            port = odb.dbBTerm_create(port_net, prefix)
            port.setIoType("INPUT")
            stages = [place("sg13g2_buf_1", f"{prefix}_buf_{index}", 20000 + 40000 * index,
                            60480 if prefix == "scan_en" else 83160) for index in range(2 if prefix == "scan_en" else 1)]
            stages[0].findITerm("A").connect(port_net)
            route(block, port_net, layer, [(None, manhattan_path((0, pin(stages[0], "A")[1]), pin(stages[0], "A")))])
            for index, (driver, load) in enumerate(zip(stages, stages[1:])):
                single(f"{prefix}_{index}", driver, "X", load, "A")
            net = connect(f"{prefix}_leaf", stages[-1].findITerm("X"), *(inst.findITerm(name) for inst, name in ends))
            start = pin(stages[-1], "X")
            trunk = (start[0], start[1] + 1000)
            route(block, net, layer, [(None, [start, trunk])]
                  + [(trunk, manhattan_path(trunk, pin(inst, name), y_first=True)[1:]) for inst, name in ends])

    dbu = block.getDbUnitsPerMicron()
    kinds = {"latch": 2, "tie": 1, "delay": 1, "buffer": 1, "inverter": 1}
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in counted) / (dbu * dbu)
    odb.write_db(db, os.path.join(out, f"{variant}.odb"))
    return {"scan_wire_um": expected / dbu, "added_area_um2": area, "added_cells": len(counted),
            "added_by_kind": kinds, "unknown_instance": tie_own.getName() if spare is not None else None}


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    expected = {}
    for variant in ("good", "unrouted", "broken", "unplaced", "buffered"):
        print(f"meters_fixture: writing {variant}.odb", flush=True)
        expected[variant] = build(variant, out)
    for variant in ("added", "added_bare", "added_unknown"):
        print(f"meters_fixture: writing {variant}.odb", flush=True)
        expected[variant] = build_added(variant, out)
    with open(os.path.join(out, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=2)


main()
