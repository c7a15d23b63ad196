# Stock scan stitching for the baseline

import fnmatch
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# heads and tails are matched by the same assignment as the tool's chains
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from ouidah_scan.assign import assign  # noqa: E402


def fail(message):
    print(f"[ERROR] stock stitch: {message}", flush=True)
    sys.exit(1)


def captured(design, command):
    design.evalTclString("utl::redirectStringBegin")
    try:
        design.evalTclString(command)
    finally:
        text = design.evalTclString("utl::redirectStringEnd")
    return text


def parse_plan(text):
    chains = []
    current = None
    for line in text.splitlines():
        header = re.match(r"\s*Scan chain '(\S+)' has (\d+) cells \((\d+) bits\)", line)
        if header:
            current = {"name": header.group(1), "cells": int(header.group(2)),
                       "bits": int(header.group(3)), "domain": None}
            chains.append(current)
            continue
        tag = re.search(r"\((\S+), (rising|falling)\)\s*$", line)
        if tag and current is not None and current["domain"] is None:
            current["domain"] = f"{tag.group(1)}/{tag.group(2)}"
    for chain in chains:
        if chain["domain"] is None:
            fail(f"no clock domain in the plan for {chain['name']}")
    return chains


def chain_counts(bits, length, cap):
    return {domain: min(math.ceil(count / length), cap) for domain, count in bits.items()}


def search_pair(bits, target):
    # Return (max_length, cap) giving exactly target chains with the shortest longest chain.
    best = None
    largest = max(bits.values())
    for cap in range(1, target + 1):
        for length in range(1, largest + 1):
            counts = chain_counts(bits, length, cap)
            if sum(counts.values()) != target:
                continue
            longest = max(math.ceil(bits[d] / counts[d]) for d in bits)
            key = (longest, -cap, length)
            if best is None or key < best[0]:
                best = (key, length, cap)
    if best is None:
        return None
    return best[1], best[2]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    results = os.environ["RESULTS_DIR"]
    reports = os.environ["REPORTS_DIR"]
    target = int(os.environ["BLOCK_CHAINS"])
    head_pattern = os.environ["BLOCK_HEAD_INST"]
    tail_pattern = os.environ["BLOCK_TAIL_INST"]
    enable_port = os.environ["BLOCK_SCAN_ENABLE_PORT"]
    sync_first = os.environ["BLOCK_SYNC_FIRST"].split()

    tech = Tech()
    design = Design(tech)
    design.evalTclString("source $::env(SCRIPTS_DIR)/load.tcl")
    design.evalTclString("load_design 3_place_start.odb 3_place.sdc")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    ports_before = {bterm.getName() for bterm in block.getBTerms()}

    # Find the bits of each clock and edge
    captured(design, "set_dft_config -max_length 1000000000 -clock_mixing no_mix")
    domains = parse_plan(captured(design, "report_dft_plan -verbose"))
    bits = {}
    for chain in domains:
        bits[chain["domain"]] = bits.get(chain["domain"], 0) + chain["bits"]
    print(f"Scan bits by clock and edge: {bits}", flush=True)

    # Search max_length and the per-domain cap together
    pair = search_pair(bits, target)
    if pair is None:
        fail(f"no (max_length, max_chains) pair gives exactly {target} chains for {bits}")
    length, cap = pair
    print(f"Chosen max_length {length}, max_chains {cap}: {chain_counts(bits, length, cap)}", flush=True)
    captured(design, f"set_dft_config -max_length {length} -max_chains {cap} -clock_mixing no_mix")
    plan = parse_plan(captured(design, "report_dft_plan -verbose"))
    if len(plan) != target:
        fail(f"the architect planned {len(plan)} chains, not {target}")

    # Stitch
    design.evalTclString("execute_dft_plan")
    new_ports = [bterm for bterm in block.getBTerms() if bterm.getName() not in ports_before]
    scan_in_ports = {}
    enable_nets = []
    for bterm in new_ports:
        name = bterm.getName()
        match = re.fullmatch(r"scan_in_(\d+)", name)
        if match:
            scan_in_ports[int(match.group(1))] = bterm
        elif name.startswith("scan_enable"):
            enable_nets.append(bterm.getNet())
    if len(scan_in_ports) != target or len(enable_nets) != 1:
        fail(f"execute_dft_plan made {len(scan_in_ports)} scan-in ports and {len(enable_nets)} enables")
    enable_net = enable_nets[0]

    # Trace each chain from its scan-in port along SI pins fed by Q nets
    chains = []
    for ordinal in sorted(scan_in_ports):
        net = scan_in_ports[ordinal].getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1:
            fail(f"scan_in_{ordinal} has {len(loads)} loads")
        scan_pin = loads[0].getMTerm().getName()
        cells = [loads[0].getInst()]
        seen = {cells[0].getName()}
        while True:
            successor = None
            for iterm in cells[-1].getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    if load.getMTerm().getName() != scan_pin:
                        continue
                    sce = load.getInst().findITerm("SCE")
                    if sce is not None and sce.getNet() == enable_net:
                        successor = (iterm, load)
            if successor is None:
                break
            if successor[1].getInst().getName() in seen:
                fail(f"chain {ordinal} loops at {successor[1].getInst().getName()}")
            cells.append(successor[1].getInst())
            seen.add(cells[-1].getName())
        last_out = None
        for iterm in cells[-1].getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getMTerm().getName() == "Q":
                last_out = iterm
        if last_out is None:
            fail(f"chain {ordinal} ends on {cells[-1].getName()} with no Q net")
        chains.append({"ordinal": ordinal, "cells": cells, "scan_pin": scan_pin,
                       "first_in": loads[0], "last_out": last_out})
    # execute_dft_plan numbers the chains in the order of their names (chain_0, chain_1, chain_10, ...)
    by_name = sorted(plan, key=lambda chain: chain["name"])
    for chain, planned in zip(chains, by_name):
        if len(chain["cells"]) != planned["cells"]:
            fail(f"chain {chain['ordinal']} has {len(chain['cells'])} cells, {planned['name']} was planned with "
                 f"{planned['cells']}")
        chain["domain"] = planned["domain"]
    lengths = [len(chain["cells"]) for chain in chains]
    print(f"Chains {len(chains)}, lengths {min(lengths)} to {max(lengths)}", flush=True)

    # Keep synchronizer first stages off the chain tails
    # The architect may end a chain on a first stage, whose Q then reaches a port through the
    # compactor, and the crossing check fails it. Move the last other cell of the chain to its
    # tail, as a block owner would by hand.
    def first_stage(inst):
        return any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in sync_first)

    moved = []
    for chain in chains:
        cells = chain["cells"]
        if not first_stage(cells[-1]):
            continue
        others = [k for k, inst in enumerate(cells) if not first_stage(inst)]
        if not others:
            fail(f"chain {chain['ordinal']} holds only synchronizer first stages")
        k = others[-1]
        order = cells[:k] + cells[k + 1:] + [cells[k]]
        feeds = [chain["first_in"].getNet()] + [inst.findITerm("Q").getNet() for inst in order[:-1]]
        for inst in order:
            inst.findITerm(chain["scan_pin"]).disconnect()
        for inst, net in zip(order, feeds):
            inst.findITerm(chain["scan_pin"]).connect(net)
        chain["cells"] = order
        chain["first_in"] = order[0].findITerm(chain["scan_pin"])
        chain["last_out"] = order[-1].findITerm("Q")
        moved.append(cells[k].getName())
    print(f"Chains given another tail cell than a synchronizer first stage: {len(moved)} {moved}", flush=True)

    # Match chains to decompressor outputs and compactor inputs
    heads = []
    tails = []
    for index in range(target):
        head = block.findInst(head_pattern.format(index=index))
        tail = block.findInst(tail_pattern.format(index=index))
        if head is None or tail is None:
            fail(f"head or tail instance {index} not found ({head_pattern}, {tail_pattern})")
        heads.append(head)
        tails.append(tail)
    cost = []
    for chain in chains:
        first = center(chain["cells"][0])
        last = center(chain["cells"][-1])
        cost.append([manhattan(center(heads[i]), first) + manhattan(last, center(tails[i]))
                     for i in range(target)])
    assignment, _ = assign(cost)
    total = sum(cost[k][assignment[k]] for k in range(target)) / dbu
    print(f"Head and tail assignment: {total:.1f} um in all", flush=True)

    # Hook each chain to its head net and tail pin
    # The port cells are dont-touch, which odb enforces on every connection, so each is released
    # while it is rewired.
    for k, chain in enumerate(chains):
        index = assignment[k]
        for inst in (heads[index], tails[index]):
            inst.setDoNotTouch(False)
        head_out = heads[index].findITerm("X")
        head_net = head_out.getNet()
        if head_net is None:
            head_net = odb.dbNet_create(block, f"scan_head_net_{index}")
            head_out.connect(head_net)
        chain["first_in"].disconnect()
        chain["first_in"].connect(head_net)
        tail_in = tails[index].findITerm("A")
        tie_net = tail_in.getNet()
        tail_in.disconnect()
        tail_in.connect(chain["last_out"].getNet())
        if tie_net is not None and not any(i.isInputSignal() for i in tie_net.getITerms()):
            for driver in list(tie_net.getITerms()):
                if driver.isOutputSignal() and driver.getInst().getMaster().getName().startswith("sg13g2_tie"):
                    driver.getInst().setDoNotTouch(False)
                    odb.dbInst_destroy(driver.getInst())
            odb.dbNet_destroy(tie_net)
        for inst in (heads[index], tails[index]):
            inst.setDoNotTouch(True)
        chain["index"] = index

    # Move scan enable to the block's port
    port = block.findBTerm(enable_port)
    if port is None or port.getNet() is None:
        fail(f"scan enable port {enable_port} has no net")
    for iterm in list(enable_net.getITerms()):
        iterm.disconnect()
        iterm.connect(port.getNet())

    # Point the recorded chains at their new ends
    # execute_dft_plan records each chain with its new ports, which are removed below; write_def then
    # fails on the dangling names. The records are in chain order.
    records = block.getDft().getScanChains()
    if len(records) != len(chains):
        fail(f"{len(records)} recorded chains for {len(chains)} stitched")
    for record, chain in zip(records, chains):
        members = {scan_inst.getInst().getName()
                   for partition in record.getScanPartitions()
                   for scan_list in partition.getScanLists()
                   for scan_inst in scan_list.getScanInsts()}
        if members != {cell.getName() for cell in chain["cells"]}:
            fail(f"recorded chain {record.getName()} does not hold the cells of chain {chain['ordinal']}")
        record.setScanIn(heads[chain["index"]].findITerm("X"))
        record.setScanOut(tails[chain["index"]].findITerm("A"))
        record.setScanEnable(port)

    # Remove the ports execute_dft_plan made
    for bterm in new_ports:
        net = bterm.getNet()
        odb.dbBTerm_destroy(bterm)
        if net is not None and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
            odb.dbNet_destroy(net)

    design.evalTclString("orfs_write_db $::env(RESULTS_DIR)/3_place.odb")

    # Record the plan
    counts = chain_counts(bits, length, cap)
    record = {
        "chains": target,
        "max_length": length,
        "max_chains": cap,
        "bits_by_domain": bits,
        "chains_by_domain": counts,
        "chain_lengths": sorted(lengths),
        "assignment_um": round(total, 1),
        "moved_to_tail": moved,
        "chains_detail": [
            {"head": chain["index"], "domain": chain["domain"], "length": len(chain["cells"]),
             "first": chain["cells"][0].getName(), "last": chain["cells"][-1].getName()}
            for chain in chains],
    }
    with open(os.path.join(reports, "stock_stitch.json"), "w") as handle:
        json.dump(record, handle, indent=2)
    print(f"Stock stitch: {target} chains, max_length {length}, max_chains {cap}, by domain {counts}",
          flush=True)


main()
