# Survivors' movement after a netlist drop

import argparse
import json
import math
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from drop_seed import (InputError, Refused, floorplan, floorplan_differences, match_registers, open_block,  # noqa: E402
                       read_placement, scan_masters)


def log(message):
    print(f"drop_movement: {message}", flush=True)


def centre(placed):
    return placed.x + placed.width / 2, placed.y + placed.height / 2


def displacements(previous, current):
    """Survivor name in the drop to its centre's move in um, scan cells matched by register name."""
    pairs = match_registers(previous, current, "drop")
    moves = {}
    for old, new in pairs.items():
        (x0, y0), (x1, y1) = centre(previous[old]), centre(current[new])
        moves[new] = math.hypot(x1 - x0, y1 - y0)
    return moves


def summary(moves):
    values = sorted(moves.values())
    if len(values) < 2:
        raise Refused(f"{len(values)} survivors: too few to measure")
    largest = max(moves, key=moves.get)
    return {"survivors": len(values), "median_um": round(statistics.median(values), 3),
            "p95_um": round(statistics.quantiles(values, n=100, method="inclusive")[94], 3),
            "max_um": round(values[-1], 3), "max_instance": largest,
            "unmoved": sum(1 for value in values if value < 1e-6)}


def macro_moves(previous, current):
    return sum(1 for name, placed in previous.items()
               if name not in current or (current[name].x, current[name].y, current[name].orientation)
               != (placed.x, placed.y, placed.orientation))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Survivors' displacement from a previous start to a drop's.")
    parser.add_argument("--previous", required=True, help="previous start, placed")
    parser.add_argument("--seeded", required=True, help="the drop placed from its seeds")
    parser.add_argument("--fresh", help="the drop placed without seeds")
    parser.add_argument("--json", required=True, help="figures to write")
    parser.add_argument("--liberty", help="cell library that names the scan masters")
    args = parser.parse_args(argv)

    placements = {"seeded": args.seeded}
    if args.fresh:
        placements["fresh"] = args.fresh
    figures = {"previous": args.previous}
    try:
        for path in [args.previous, *placements.values()]:
            if not Path(path).exists():
                raise Refused(f"no database {path}")
        masters = scan_masters(args.liberty)
        databases = [open_block(args.previous)]
        previous_scan, previous_macros = read_placement(databases[0][1], masters)
        log(f"previous start: {len(previous_scan)} scan cells, {len(previous_macros)} macros")
        for name, path in placements.items():
            databases.append(open_block(path))
            scan, macros = read_placement(databases[-1][1], masters)
            figures[name] = dict(summary(displacements(previous_scan, scan)), database=path,
                                 macros_moved=macro_moves(previous_macros, macros),
                                 floorplan=floorplan_differences(floorplan(databases[0][1]), floorplan(databases[-1][1])))
            log(f"{name}: {figures[name]['survivors']} survivors measured")
    except (InputError, Refused) as error:
        print(f"drop_movement: refused: {error}", file=sys.stderr, flush=True)
        return 2

    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    print(f"{'placement':<10} {'survivors':>9} {'median um':>10} {'95% um':>9} {'largest um':>11} "
          f"{'unmoved':>8} {'macros moved':>13}  floorplan")
    for name in placements:
        row = figures[name]
        print(f"{name:<10} {row['survivors']:>9} {row['median_um']:>10.2f} {row['p95_um']:>9.2f} "
              f"{row['max_um']:>11.2f} {row['unmoved']:>8} {row['macros_moved']:>13}  "
              f"{'; '.join(row['floorplan']) or 'same'}")
    log(f"wrote {args.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
