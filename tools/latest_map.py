#!/usr/bin/env python3
# Latest scan map of a tool run

import argparse
import sys
from pathlib import Path


def latest_map(tool_dir, before=None):
    # Hook folders are named after the ORFS step that they follow (4_1_cts_hold, 5_3_fillcell_hold),
    # so their names sort in flow order, and every hook comes after the stitch.
    # A hook that runs again leaves the folders of later hooks from the earlier run in place, so a
    # hook takes only the maps of the steps before its own folder.
    tool_dir = Path(tool_dir)
    maps = sorted(tool_dir.glob("stitch/*.map.csv"))
    for hook in sorted(p for p in (tool_dir / "hooks").glob("*") if p.is_dir()):
        if before is not None and hook.name >= Path(before).name:
            break
        maps += sorted(hook.glob("*.map.csv"))
    return maps[-1] if maps else None


def main():
    parser = argparse.ArgumentParser(description="Print the map of the latest step of a tool run.")
    parser.add_argument("tool_dir")
    parser.add_argument("--before", help="hook folder whose own and later maps are left out")
    args = parser.parse_args()
    found = latest_map(args.tool_dir, args.before)
    if found is None:
        sys.exit(f"latest_map: no map under {args.tool_dir}")
    print(found)


if __name__ == "__main__":
    main()
