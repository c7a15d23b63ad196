# Placement seeds of a netlist drop

import argparse
import csv
import os
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from ouidah_scan.drop import match_registers  # noqa: E402
from ouidah_scan.errors import InputError  # noqa: E402

LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# Lower-left corner and size in um, as the database has them
Placed = namedtuple("Placed", "x y orientation master width height")


class Refused(Exception):
    pass


def log(message):
    print(f"drop_seed: {message}", flush=True)


def scan_masters(liberty=None):
    from ouidah_scan import liberty as reader
    if liberty is None:
        if "FLOW_HOME" not in os.environ:
            raise Refused("FLOW_HOME is not set, so the cell library cannot be found (or give --liberty)")
        liberty = Path(os.environ["FLOW_HOME"]) / LIBERTY
    if not Path(liberty).exists():
        raise Refused(f"no cell library {liberty}")
    return set(reader.read_scan_masters([str(liberty)]))


def open_block(path):
    import odb
    if not Path(path).exists():
        raise Refused(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Refused(f"{path} holds no block")
    return db, db.getChip().getBlock()


def read_placement(block, masters):
    """Scan cells and macros of a block, each as name to Placed."""
    dbu = block.getDbUnitsPerMicron()
    scan, macros = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = macros
        elif master.getName() in masters:
            kind = scan
        else:
            continue
        box = inst.getBBox()
        kind[inst.getName()] = Placed(box.xMin() / dbu, box.yMin() / dbu, inst.getOrient(), master.getName(),
                                      (box.xMax() - box.xMin()) / dbu, (box.yMax() - box.yMin()) / dbu)
    return scan, macros


def floorplan(block):
    """Die, core, rows, blockages and signal pins, in database units."""
    def box(rect):
        return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[bterm.getName()] = sorted((shape.getTechLayer().getName(), *box(shape))
                                       for bpin in bterm.getBPins() for shape in bpin.getBoxes())
    return {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
            "rows": len(list(block.getRows())),
            "blockages": sorted(box(item.getBBox()) + (item.isSoft(),) for item in block.getBlockages()),
            "pins": pins}


def floorplan_differences(previous, current):
    """What differs between two floorplans, in words; empty when they are the same."""
    found = [f"{key} differs" for key in ("die", "core", "rows", "blockages") if previous[key] != current[key]]
    moved = [name for name in previous["pins"] if current["pins"].get(name) != previous["pins"][name]]
    moved += [name for name in current["pins"] if name not in previous["pins"]]
    if moved:
        found.append(f"pin {moved[0]} differs ({len(moved)} pins in all)")
    return found


def seed_rows(previous_scan, current_scan, previous_macros, current_macros):
    """Seed rows, renamed pairs and counts from the scan cells and macros of both sides.

    Survivors are the scan cells whose register names match one to one. Every macro must be
    on both sides with the same master.
    """
    try:
        pairs = match_registers(previous_scan, current_scan, "drop")
    except InputError as error:
        raise Refused(f"ambiguous match: {error}") from None
    if previous_scan and current_scan and not pairs:
        raise Refused("no scan cell of the drop matches one of the previous start")

    missing = sorted(set(previous_macros) ^ set(current_macros))
    if missing:
        raise Refused(f"macro {missing[0]} is on one side only ({len(missing)} in all)")
    for name, placed in previous_macros.items():
        if current_macros[name].master != placed.master:
            raise Refused(f"macro {name} is a {current_macros[name].master} in the drop, "
                          f"a {placed.master} before")

    rows = []
    for old, new in sorted(pairs.items(), key=lambda item: item[1]):
        rows.append((new, *previous_scan[old][:3]))
    for name in sorted(previous_macros):
        rows.append((name, *previous_macros[name][:3]))
    for name, *_ in rows:
        if any(mark in name for mark in ",\n\r\""):
            raise Refused(f"instance name {name!r} cannot be written to the seed file")

    renamed = sorted((old, new) for old, new in pairs.items() if old != new)
    counts = {"previous": len(previous_scan), "drop": len(current_scan), "survivors": len(pairs),
              "removed": len(previous_scan) - len(pairs), "inserted": len(current_scan) - len(pairs),
              "renamed": len(renamed), "macros": len(previous_macros)}
    return rows, renamed, counts


def write_seeds(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "x", "y", "orientation"])
        for name, x, y, orientation in rows:
            writer.writerow([name, f"{x:.3f}", f"{y:.3f}", orientation])


def write_renamed(path, renamed):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["previous", "drop"])
        writer.writerows(renamed)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the placement seeds of a netlist drop.")
    parser.add_argument("--previous", required=True, help="previous start, placed (3_place.odb)")
    parser.add_argument("--db", required=True, help="the drop's database, from its floorplan on")
    parser.add_argument("--seeds", required=True, help="seed file to write (CSV)")
    parser.add_argument("--renamed", required=True, help="survivors with a renamed suffix (CSV)")
    parser.add_argument("--liberty", help="cell library that names the scan masters")
    args = parser.parse_args(argv)

    try:
        for path in (args.previous, args.db):
            if not Path(path).exists():
                raise Refused(f"no database {path}")
        masters = scan_masters(args.liberty)
        log(f"{len(masters)} scan masters: {' '.join(sorted(masters))}")

        previous_db, previous_block = open_block(args.previous)
        current_db, current_block = open_block(args.db)
        if previous_block.getDbUnitsPerMicron() != current_block.getDbUnitsPerMicron():
            raise Refused("the two databases have different database units")
        log(f"read {Path(args.previous).name} of the previous start and {Path(args.db).name} of the drop")

        # Seeds hold only on the floorplan they came from
        differences = floorplan_differences(floorplan(previous_block), floorplan(current_block))
        if differences:
            raise Refused(f"the drop's floorplan is not the previous start's: {'; '.join(differences)}")
        log("die, core, rows, blockages and pins equal the previous start's")

        previous_scan, previous_macros = read_placement(previous_block, masters)
        current_scan, current_macros = read_placement(current_block, masters)
        rows, renamed, counts = seed_rows(previous_scan, current_scan, previous_macros, current_macros)
    except Refused as error:
        print(f"drop_seed: refused: {error}", file=sys.stderr, flush=True)
        return 2

    write_seeds(args.seeds, rows)
    write_renamed(args.renamed, renamed)
    log(f"scan cells: {counts['previous']} before, {counts['drop']} in the drop, {counts['survivors']} survivors "
        f"({counts['renamed']} renamed), {counts['removed']} removed, {counts['inserted']} inserted")
    log(f"wrote {len(rows)} seeds ({counts['macros']} macros) to {args.seeds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
