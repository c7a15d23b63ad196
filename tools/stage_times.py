#!/usr/bin/env python3
# Stage times of a block's flow from its stamps

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ORDER = ["synth", "floorplan", "seed", "place", "stitch", "cts", "holdfix", "cts_repair", "grt", "route", "routed_hook",
         "finish", "gds"]


def read_variant(folder):
    stamps = {}
    for path in sorted((folder / "stamps").glob("*.json")):
        record = json.loads(path.read_text())
        stamps[path.stem] = record
    return stamps


def main():
    parser = argparse.ArgumentParser(description="Print the stage times recorded in a block's stamps.")
    parser.add_argument("--block", default="link_ctrl")
    parser.add_argument("--config", default="full")
    parser.add_argument("--build", default=str(ROOT / "build"))
    args = parser.parse_args()

    base = Path(args.build) / args.block / args.config
    variants = sorted(p.name for p in base.iterdir() if (p / "stamps").is_dir()) if base.is_dir() else []
    if not variants:
        sys.exit(f"stage_times: no stamped variant under {base}")
    tables = {v: read_variant(base / v) for v in variants}
    stages = [s for s in ORDER if any(s in t for t in tables.values())]
    stages += sorted({s for t in tables.values() for s in t} - set(stages))

    print("| stage | " + " | ".join(variants) + " |")
    print("|---|" + "---|" * len(variants))
    for stage in stages:
        cells = []
        for variant in variants:
            record = tables[variant].get(stage)
            if record is None:
                cells.append("")
            elif record.get("reused_from"):
                cells.append(f"copied from {record['reused_from']}")
            else:
                cells.append(f"{record['seconds']:,.0f} s")
        print(f"| {stage} | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
