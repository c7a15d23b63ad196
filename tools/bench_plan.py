#!/usr/bin/env python3
"""Plan timing on the synthetic full-size snapshot."""

import argparse
import json
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from make_cases import bench_snapshot, config_text  # noqa: E402

from ouidah_scan import config as config_module  # noqa: E402
from ouidah_scan import membership, model, plan as plan_module  # noqa: E402
from ouidah_scan.assign import assign  # noqa: E402
from ouidah_scan.distance import Router  # noqa: E402
from ouidah_scan.partition import chain_lengths  # noqa: E402


def baseline(design, members, router):
    """Nearest-neighbour chains inside each clock domain, heads and tails assigned."""
    domains = {}
    for cell in members:
        domains.setdefault((cell.tree, cell.edge), []).append(cell)
    total = len(members)

    # share the chains out by domain size
    keys = sorted(domains)
    counts = {key: max(1, int(design.chains * len(domains[key]) / total)) for key in keys}
    while sum(counts.values()) < design.chains:
        key = max(keys, key=lambda item: len(domains[item]) / counts[item])
        counts[key] += 1
    while sum(counts.values()) > design.chains:
        key = min((item for item in keys if counts[item] > 1),
                  key=lambda item: len(domains[item]) / counts[item])
        counts[key] -= 1

    chains = []
    for key in keys:
        left = sorted(domains[key], key=lambda cell: (cell.x + cell.y, cell.name))
        for length in chain_lengths(len(left), counts[key]):
            current = left.pop(0)
            chain = [current]
            while len(chain) < length:
                nearest = min(left, key=lambda cell: abs(cell.x - current.x) +
                              abs(cell.y - current.y))
                left.remove(nearest)
                chain.append(nearest)
                current = nearest
            chains.append(chain)

    cost = [[router.distance(head.x, head.y, chain[0].x, chain[0].y) +
             router.distance(chain[-1].x, chain[-1].y, tail.x, tail.y)
             for head, tail in zip(design.heads, design.tails)] for chain in chains]
    indices, ends = assign(cost)
    inner = sum(router.distance(a.x, a.y, b.x, b.y)
                for chain in chains for a, b in zip(chain, chain[1:]))
    lengths = [len(chain) for chain in chains]
    return inner + ends, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--cells", type=int, default=6400)
    parser.add_argument("--chains", type=int, default=64)
    parser.add_argument("--guard", type=float, default=600.0,
                        help="wall-clock guard of the ordering in seconds")
    parser.add_argument("--out", help="write the report JSON here")
    arguments = parser.parse_args()

    data = bench_snapshot(arguments.seed, arguments.cells, arguments.chains)
    design = model.Design.from_json(json.dumps(data))
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "bench.toml"
        path.write_text(config_text(arguments.chains, arguments.guard))
        config = config_module.load(str(path))
    print(f"bench: {len(design.cells)} cells, {design.chains} chains, "
          f"{len(design.obstacles)} obstacles, guard {arguments.guard} s", flush=True)

    started = time.monotonic()
    plan = plan_module.build(design, config, log=lambda text: print(f"  {text}", flush=True))
    elapsed = time.monotonic() - started
    lengths = [len(chain.cells()) for chain in plan.chains]
    wire = sum(chain.estimated_wire_um for chain in plan.chains)
    lockups = sum(1 for chain in plan.chains for element in chain.elements
                  if element.kind == "lockup")
    heads = sum(1 for chain in plan.chains for element in chain.elements
                if element.kind == "head")
    tails = sum(1 for chain in plan.chains for element in chain.elements
                if element.kind == "tail")
    print(f"plan: {elapsed:.1f} s, estimated wire {wire:.0f} um, {lockups} lockups, "
          f"{heads} head latches, {tails} tail latches, lengths {min(lengths)} to {max(lengths)}")

    members, _ = membership.classify(design, config)
    started = time.monotonic()
    base_wire, base_lengths = baseline(design, members, Router(design.die, design.obstacles))
    print(f"baseline: {time.monotonic() - started:.1f} s, estimated wire {base_wire:.0f} um, "
          f"0 lockups, lengths {min(base_lengths)} to {max(base_lengths)}")
    print(f"wire ratio plan/baseline {wire / base_wire:.3f}")
    if arguments.out:
        Path(arguments.out).write_text(json.dumps({
            "seconds": elapsed, "wire_um": wire, "lockups": lockups, "head_latches": heads,
            "tail_latches": tails,
            "length_spread": max(lengths) - min(lengths), "baseline_wire_um": base_wire},
            indent=1))
    return 0 if elapsed < 120 and max(lengths) - min(lengths) <= 1 else 1


if __name__ == "__main__":
    sys.exit(main())
