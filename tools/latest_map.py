#!/usr/bin/env python3
# Latest scan map of a tool run

import argparse
import sys
from pathlib import Path


def latest_map(tool_dir):
    # Hook folders are named after the ORFS step that they follow (4_1_cts_hold, 5_3_fillcell_hold),
    # so their names sort in flow order, and every hook comes after the stitch.
    tool_dir = Path(tool_dir)
    maps = sorted(tool_dir.glob("stitch/*.map.csv"))
    for hook in sorted(p for p in (tool_dir / "hooks").glob("*") if p.is_dir()):
        maps += sorted(hook.glob("*.map.csv"))
    return maps[-1] if maps else None


def main():
    parser = argparse.ArgumentParser(description="Print the map of the latest step of a tool run.")
    parser.add_argument("tool_dir")
    args = parser.parse_args()
    found = latest_map(args.tool_dir)
    if found is None:
        sys.exit(f"latest_map: no map under {args.tool_dir}")
    print(found)


if __name__ == "__main__":
    main()
