# Routed wire on the scan chain paths

import argparse
import heapq
import json
import os
import sys

import odb

# Pins that take chain data, by master prefix. A net is followed through pass-through cells
# (buffers, delay cells, inverters) when what they drive leads on to the chain.
CHAIN_INPUTS = {"sg13g2_sdf": "SCD", "sg13g2_dllrq_": "D"}
PASS_THROUGH = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate4sd": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
SKIPPED_TYPES = {"CLOCK", "POWER", "GROUND", "SCAN", "RESET", "TIEOFF"}

# Cells that the stitcher or the back end may add on a chain path. A counted cell of any other master
# fails the meter, so that a new cell type is classified before it is measured.
SCAN_FLOP = "sg13g2_sdf"
KINDS = {"sg13g2_dllrq_": "latch", "sg13g2_tiehi": "tie", "sg13g2_tielo": "tie", "sg13g2_dlygate": "delay",
         "sg13g2_buf_": "buffer", "sg13g2_inv_": "inverter"}


def fail(message):
    print(f"scan_wire: FAIL: {message}", flush=True)
    sys.exit(1)


def by_prefix(table, name):
    for prefix, value in table.items():
        if name.startswith(prefix):
            return value
    return None


class Meter:
    def __init__(self, block, tails):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.tail_pins = {(t.getName(), "A") for t in tails}
        self.memo = {}
        self.leads = {}

    def pin_key(self, iterm):
        return (iterm.getInst().getName(), iterm.getMTerm().getName())

    def is_chain_pin(self, iterm):
        key = self.pin_key(iterm)
        if key in self.tail_pins:
            return True
        return by_prefix(CHAIN_INPUTS, iterm.getInst().getMaster().getName()) == key[1]

    def pass_output(self, iterm):
        pins = by_prefix(PASS_THROUGH, iterm.getInst().getMaster().getName())
        if pins is None or iterm.getMTerm().getName() != pins[0]:
            return None
        return iterm.getInst().findITerm(pins[1])

    def loads(self, net):
        return [i for i in net.getITerms() if i.isInputSignal()]

    def chain_only(self, iterm):
        # True when every path from this load pin ends at chain pins.
        key = self.pin_key(iterm)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = False
        result = self.is_chain_pin(iterm)
        output = None if result else self.pass_output(iterm)
        if output is not None and output.getNet() is not None:
            downstream = self.loads(output.getNet())
            result = bool(downstream) and not output.getNet().getBTerms() \
                and all(self.chain_only(load) for load in downstream)
        self.memo[key] = result
        return result

    def leads_to_chain(self, iterm):
        # The repair can string dozens of buffers on one path, so the walk has no depth limit; a pin
        # already on the walk counts as leading nowhere, which ends a loop.
        key = self.pin_key(iterm)
        if key in self.leads:
            return self.leads[key]
        self.leads[key] = False
        result = self.is_chain_pin(iterm)
        output = None if result else self.pass_output(iterm)
        if output is not None and output.getNet() is not None:
            result = any(self.leads_to_chain(load) for load in self.loads(output.getNet()))
        self.leads[key] = result
        return result

    def graph(self, net):
        # Nodes are wire points (x, y, routing level); edges carry their length in dbu. The router writes
        # each piece of wire as a path of its own, so pieces join where their points meet, and a point
        # that lies inside another piece's segment splits it (a T).
        wire = net.getWire()
        if wire is None:
            fail(f"net {net.getName()} has no routing")
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        segments = []
        vias = []
        junctions = {}
        previous = None
        level = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                level = decoder.getLayer().getRoutingLevel()
                previous = None
            elif op == odb.dbWireDecoder.JUNCTION:
                level = decoder.getLayer().getRoutingLevel()
                previous = junctions.get(decoder.getJunctionValue())
                if previous is not None:
                    level = previous[2]
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                current = (x, y, level)
                junctions[decoder.getJunctionId()] = current
                if previous is not None and previous != current:
                    segments.append((previous, current))
                previous = current
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and previous is not None:
                via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
                bottom = via.getBottomLayer().getRoutingLevel()
                top = via.getTopLayer().getRoutingLevel()
                other = top if previous[2] == bottom else bottom
                current = (previous[0], previous[1], other)
                junctions[decoder.getJunctionId()] = current
                vias.append((previous, current))
                previous = current
                level = other
        points = {}
        for a_point, b_point in segments + vias:
            points.setdefault(a_point, len(points))
            points.setdefault(b_point, len(points))
        if not points:
            fail(f"net {net.getName()} has no routing")
        by_level = {}
        for point in points:
            by_level.setdefault(point[2], []).append(point)
        edges = {}

        def link(a_point, b_point, length):
            edges.setdefault(points[a_point], []).append((points[b_point], length))
            edges.setdefault(points[b_point], []).append((points[a_point], length))

        for a_point, b_point in segments:
            (x0, y0, lvl), (x1, y1, _) = a_point, b_point
            inside = [p for p in by_level[lvl]
                      if min(x0, x1) <= p[0] <= max(x0, x1) and min(y0, y1) <= p[1] <= max(y0, y1)
                      and (x0 == x1 == p[0] or y0 == y1 == p[1])]
            inside.sort(key=lambda p: abs(p[0] - x0) + abs(p[1] - y0))
            for near, far in zip(inside, inside[1:]):
                link(near, far, abs(near[0] - far[0]) + abs(near[1] - far[1]))
        for a_point, b_point in vias:
            link(a_point, b_point, 0)
        return points, edges

    def attach(self, points, edges, term):
        # A pin joins every wire point that lands on it (the router may enter a pin at one access point
        # and leave it at another), else the nearest point.
        box = term.getBBox()
        inside = [index for (x, y, lvl), index in points.items()
                  if lvl <= 2 and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()]
        if not inside:
            best = min(points.items(), key=lambda item: (
                max(box.xMin() - item[0][0], 0, item[0][0] - box.xMax())
                + max(box.yMin() - item[0][1], 0, item[0][1] - box.yMax()), item[0][2]))
            inside = [best[1]]
        pin = ("pin", id(term), len(edges))
        for index in inside:
            edges.setdefault(pin, []).append((index, 0))
            edges.setdefault(index, []).append((pin, 0))
        return pin

    def tree(self, edges, root):
        # Shortest-path tree from the driver: each node's parent and the length of the edge to it.
        parent = {root: (None, 0)}
        distance = {root: 0}
        queue = [(0, 0, root)]
        order = 1
        while queue:
            dist, _, at = heapq.heappop(queue)
            if dist > distance[at]:
                continue
            for to, length in edges.get(at, []):
                if to not in distance or dist + length < distance[to]:
                    distance[to] = dist + length
                    parent[to] = (at, length)
                    heapq.heappush(queue, (dist + length, order, to))
                    order += 1
        return parent

    def net_wire(self, net, counted_loads):
        # Whole wire when every load counts, else only the branches that lead to counted loads alone.
        points, edges = self.graph(net)
        total = sum(length for node in edges for _, length in edges[node]) / 2
        loads = self.loads(net)
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            fail(f"net {net.getName()} has no driver")
        root = self.attach(points, edges, drivers[0])
        marks = {}
        ends = [(load, self.pin_key(load) in counted_loads) for load in loads]
        ends += [(bterm, False) for bterm in net.getBTerms()]
        ends = [(self.attach(points, edges, load), chain) for load, chain in ends]
        parent = self.tree(edges, root)
        for at, chain in ends:
            if at not in parent:
                fail(f"net {net.getName()}: a pin is not reached by its wire")
            while at is not None and at != root:
                edge = (at, parent[at][0])
                marks[edge] = marks.get(edge, True) and chain
                at = parent[at][0]
        if all(chain for _, chain in ends):
            return total / self.dbu
        branch = 0
        for (at, up), chain in marks.items():
            if chain:
                branch += parent[at][1]
        return branch / self.dbu


def constant_source(inst):
    # A cell without signal inputs that drives a net (a tie cell)
    terms = [m for m in inst.getMaster().getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
    return bool(terms) and all(m.getIoType() == "OUTPUT" for m in terms)


def added_cells(block, on_chain, latches):
    # Ties count when their net reaches latches on the chain paths and nothing else.
    counted = dict(on_chain)
    shared_ties = set()
    for name in sorted(latches):
        for iterm in block.findInst(name).getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not constant_source(drivers[0].getInst()):
                continue
            tie = drivers[0].getInst()
            others = [i for i in net.getITerms() if i.getInst().getName() != tie.getName()]
            if net.getBTerms() or any(i.getInst().getName() not in latches for i in others):
                shared_ties.add(tie.getName())
            else:
                counted[tie.getName()] = tie

    # Classify by master and sum the areas
    dbu = block.getDbUnitsPerMicron()
    by_master = {}
    by_kind = {kind: {"count": 0, "area_um2": 0.0} for kind in dict.fromkeys(KINDS.values())}
    for name in sorted(counted):
        master = counted[name].getMaster()
        kind = by_prefix(KINDS, master.getName())
        if kind is None:
            fail(f"added cell {name} on a chain path is a {master.getName()}, "
                 "which is no latch, tie, delay cell, buffer or inverter")
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        for entry in (by_master.setdefault(master.getName(), {"count": 0, "area_um2": 0.0}), by_kind[kind]):
            entry["count"] += 1
            entry["area_um2"] += area
    total = sum(entry["area_um2"] for entry in by_kind.values())
    for entry in list(by_master.values()) + list(by_kind.values()):
        entry["area_um2"] = round(entry["area_um2"], 3)
    return {"added_area_um2": round(total, 3), "cells": len(counted), "by_master": by_master,
            "by_kind": by_kind, "shared_ties": len(shared_ties)}


def main():
    parser = argparse.ArgumentParser(description="Routed scan wire from chain heads to chain tails.")
    parser.add_argument("odb")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--head", required=True, help="head instance, with {index}")
    parser.add_argument("--tail", required=True, help="tail instance, with {index}")
    parser.add_argument("--head-pin", default="X")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--added-json", help="write the area of the cells added on the chain paths here")
    args = parser.parse_args()

    print(f"scan_wire: reading {args.odb}", flush=True)
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    # Read with odb alone: the timer is not needed, and Design.readDb crashes without Liberty.
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{args.odb} holds no block")

    heads, tails = [], []
    for index in range(args.chains):
        head = block.findInst(args.head.format(index=index))
        tail = block.findInst(args.tail.format(index=index))
        if head is None or tail is None:
            fail(f"chain end {index} not found")
        heads.append(head)
        tails.append(tail)
    meter = Meter(block, tails)

    total = 0.0
    per_chain = []
    seen_nets = set()
    on_chain = {}
    latches = set()
    shared_passes = set()
    for index, head in enumerate(heads):
        net = head.findITerm(args.head_pin).getNet()
        if net is None:
            fail(f"head {index} drives no net")
        wire = 0.0
        elements = 0
        buffers = 0
        reached = None
        visited = set()
        frontier = [net]
        while frontier:
            net = frontier.pop()
            if net.getName() in visited:
                continue
            visited.add(net.getName())
            if net.getSigType() in SKIPPED_TYPES:
                fail(f"chain {index} runs into the {net.getSigType()} net {net.getName()}")
            chain_loads = [load for load in meter.loads(net) if meter.leads_to_chain(load)]
            if not chain_loads:
                fail(f"chain {index} stops at net {net.getName()}, which feeds no chain pin")
            counted = {meter.pin_key(load) for load in meter.loads(net) if meter.chain_only(load)}
            if net.getName() not in seen_nets:
                wire += meter.net_wire(net, counted)
                seen_nets.add(net.getName())
            for load in chain_loads:
                key = meter.pin_key(load)
                if key in meter.tail_pins:
                    if reached is not None and reached != key[0]:
                        fail(f"chain {index} reaches two tails")
                    reached = key[0]
                    continue
                output = meter.pass_output(load)
                inst = load.getInst()
                if output is None:
                    elements += 1
                    if not inst.getMaster().getName().startswith(SCAN_FLOP):
                        on_chain[inst.getName()] = inst
                        latches.add(inst.getName())
                    outputs = [i for i in load.getInst().getITerms() if i.isOutputSignal() and i.getNet()]
                    nexts = [o.getNet() for o in outputs
                             if any(meter.leads_to_chain(l) for l in meter.loads(o.getNet()))]
                    if not nexts:
                        fail(f"chain {index} ends at {load.getInst().getName()} without reaching a tail")
                    frontier.extend(nexts)
                else:
                    buffers += 1
                    frontier.append(output.getNet())
                    # A pass-through cell that also serves functional loads is not an added cell.
                    if meter.chain_only(load):
                        on_chain[inst.getName()] = inst
                    else:
                        shared_passes.add(inst.getName())
        if reached is None:
            fail(f"chain {index} does not reach a tail")
        per_chain.append({"chain": index, "tail": reached, "elements": elements, "buffers": buffers,
                          "wire_um": round(wire, 2)})
        total += wire

    lengths = [chain["elements"] for chain in per_chain]
    figures = {"odb": args.odb, "scan_wire_um": round(total, 2), "chain_cells_min": min(lengths),
               "chain_cells_max": max(lengths), "chains": per_chain}
    print(f"scan_wire: {args.chains} chains of {min(lengths)} to {max(lengths)} cells, "
          f"{total:.1f} um of routed scan wire", flush=True)

    # Measure the cells added on the chain paths
    added = None
    if args.added_json:
        added = {"odb": args.odb, **added_cells(block, on_chain, latches)}
        kinds = ", ".join(f"{kind} {entry['count']}" for kind, entry in added["by_kind"].items())
        print(f"scan_wire: {added['cells']} added cells on the chain paths, {added['added_area_um2']:.1f} um2 "
              f"({kinds}); not counted: {added['shared_ties']} shared ties, "
              f"{len(shared_passes)} pass-through cells with functional loads", flush=True)

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=2)
    if added is not None:
        with open(args.added_json, "w") as handle:
            json.dump(added, handle, indent=2)
    print("scan_wire: PASS", flush=True)


main()
