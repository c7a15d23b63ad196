"""Command line"""

import argparse
import hashlib
import os
import sys
import time
import traceback
from pathlib import Path

from .errors import InputError, StepError

PROGRAM = "ouidah-scan"


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise InputError(message)


def build_parser():
    parser = Parser(prog=PROGRAM, description="Placement-aware scan stitching")
    steps = parser.add_subparsers(dest="step", required=True, parser_class=Parser)

    stitch = steps.add_parser("stitch", help="build the chains of a placed database")
    stitch.add_argument("--config", required=True)
    stitch.add_argument("--db", required=True)
    stitch.add_argument("--out-db", required=True)
    stitch.add_argument("--out-dir", required=True)
    stitch.add_argument("--previous-map", "--previous", dest="previous_map")

    holdfix = steps.add_parser("holdfix", help="repair shift hold after the clock tree")
    holdfix.add_argument("--config", required=True)
    holdfix.add_argument("--db", required=True)
    holdfix.add_argument("--out-db", required=True)
    holdfix.add_argument("--out-dir", required=True)
    holdfix.add_argument("--map", required=True)
    holdfix.add_argument("--routed", action="store_true")
    holdfix.add_argument("--spef", nargs=2, metavar=("SLOW", "FAST"))
    holdfix.add_argument("--previous-map", dest="previous_map")

    verify = steps.add_parser("verify", help="trace the chains and compare them with a map")
    verify.add_argument("--config", required=True)
    verify.add_argument("--db", required=True)
    verify.add_argument("--map", required=True)
    verify.add_argument("--scandef")
    return parser


class Progress:
    def __init__(self, step):
        self.step = step
        self.started = time.monotonic()
        self.marks = []

    def __call__(self, message):
        elapsed = time.monotonic() - self.started
        self.marks.append((message, round(elapsed, 2)))
        print(f"{PROGRAM} {self.step}: {message} [{elapsed:.1f} s]", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# session set-up

def open_database(path):
    import openroad

    if not os.path.isfile(path):
        raise InputError(f"database {path} not found")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    if design.getBlock() is None:
        raise InputError(f"database {path} has no block")
    # Keep the technology object alive with the design, because the session
    # crashes once Python collects it.
    design.ouidah_tech = tech
    return design


def prepare_outputs(args):
    """Refuse an output database that is the input, and clear a stale one."""
    if os.path.abspath(args.out_db) == os.path.abspath(args.db):
        raise InputError(f"output database {args.out_db} is the input database")
    if os.path.exists(args.out_db):
        os.remove(args.out_db)
    Path(args.out_dir).mkdir(parents=True, exist_ok=True)


def write_database(design, path, log):
    partial = f"{path}.partial"
    design.writeDb(partial)
    os.replace(partial, path)
    log(f"wrote {path}")


def load_config(path):
    from . import config as config_module

    return config_module.load(path)


def require_cells(config):
    from . import liberty

    names = [config.cells.lockup, config.cells.tie_high, *config.cells.delay]
    liberty.require_cells(config.all_liberty(), names)
    liberty.lockup_pins(config.all_liberty(), config.cells.lockup)
    for name in config.cells.delay:
        liberty.buffer_pins(config.all_liberty(), name)


def output_paths(out_dir, step):
    base = Path(out_dir) / step
    return {kind: f"{base}.{kind}" for kind in
            ("changes.tcl", "scandef", "map.csv", "report.txt", "report.json", "snapshot.json")}


# steps

def run_stitch(args, log):
    from . import apply, odb_io, plan, writers

    config = load_config(args.config)
    require_cells(config)
    prepare_outputs(args)
    paths = output_paths(args.out_dir, "stitch")
    input_sha256 = sha256(args.db)
    design = open_database(args.db)
    log(f"read {args.db}")

    # Refuse a stitched database with or without a previous map. The drop keeps the
    # previous order on a new, unstitched placement and cannot take out old latches.
    snapshot = odb_io.read_snapshot(design, config, log=log)
    Path(paths["snapshot.json"]).write_text(snapshot.to_json())
    scan_count = sum(1 for cell in snapshot.cells if cell.scan)
    log(f"snapshot: {len(snapshot.cells)} sequential cells, {scan_count} scan cells")

    # build and check the plan before the database is touched
    changed = None
    if args.previous_map:
        from . import drop

        the_plan, changed = drop.rebalance(args.previous_map, snapshot, config,
                                           taken=odb_io.taken_names(design), log=log)
    else:
        the_plan = plan.build(snapshot, config, taken=odb_io.taken_names(design), log=log)
    plan.check(the_plan, snapshot)
    log(f"plan: {len(the_plan.chains)} chains, {len(the_plan.members)} members, "
        f"{len(the_plan.exclusions)} exclusions, {len(the_plan.new_cells)} new cells")

    # edit, place and legalize
    connections = odb_io.read_connections(design, snapshot, config)
    edits = plan.plan_to_edits(the_plan, snapshot, connections, enable_net=config.scan.enable)
    edits = apply.add_supply_edits(design, edits, None)
    apply.apply_edits(design, edits, log=log)
    new_names = [edit.name for edit in edits if edit.kind == "make_instance"]
    apply.legalize(design, new_names, edits, log=log)
    for cell in the_plan.new_cells:
        placed = design.getBlock().findInst(cell.name)
        if placed is not None:
            box = placed.getBBox()
            unit = design.getBlock().getDbUnitsPerMicron()
            cell.x = round((box.xMin() + box.xMax()) / 2 / unit, 3)
            cell.y = round((box.yMin() + box.yMax()) / 2 / unit, 3)

    # write every output, the database last
    checksum = writers.checksum(the_plan)
    writers.write_changes(edits, paths["changes.tcl"], "stitch", input_sha256, checksum)
    writers.write_scandef(the_plan, paths["scandef"], "stitch", snapshot.design)
    writers.write_map(the_plan, paths["map.csv"], "stitch")
    extra = {"timings_s": dict(log.marks)}
    if changed is not None:
        extra["changed_hops"] = changed
    writers.write_report(the_plan, args.out_dir, "stitch", extra,
                         long_hop_um=config.report.long_hop_um)
    log(f"wrote {args.out_dir} (checksum {checksum[:12]})")
    write_database(design, args.out_db, log)
    return 0


def run_verify(args, log):
    from . import odb_io

    config = load_config(args.config)
    for path in [args.db, args.map] + ([args.scandef] if args.scandef else []):
        if not os.path.isfile(path):
            raise InputError(f"{path} not found")

    # name the database by its hash, for the bar table
    print(f"database sha256 {sha256(args.db)} {args.db}", flush=True)
    design = open_database(args.db)
    log(f"read {args.db}")
    odb_io.load_timer(design, config, "shift")
    log("timer loaded in shift mode")
    verify = _step_module("verify")
    result = verify.run(design, config, args.map, args.scandef)
    for line in verify.report_lines(result):
        print(line, flush=True)
    return 0 if result.ok else 1


def run_holdfix(args, log):
    config = load_config(args.config)
    require_cells(config)
    for path in [args.map] + ([args.previous_map] if args.previous_map else []):
        if not os.path.isfile(path):
            raise InputError(f"{path} not found")
    prepare_outputs(args)
    holdfix = _step_module("holdfix")
    input_sha256 = sha256(args.db)
    design = open_database(args.db)
    log(f"read {args.db}")
    spef = {"slow": args.spef[0], "fast": args.spef[1]} if args.spef else None
    holdfix.run(design, config, args.map, args.out_dir, routed=args.routed, spef=spef,
                input_sha256=input_sha256, log=log, previous_map=args.previous_map)
    write_database(design, args.out_db, log)
    return 0


def _step_module(name):
    import importlib

    try:
        module = importlib.import_module(f"ouidah_scan.{name}")
    except ImportError as error:
        if error.name == f"ouidah_scan.{name}":
            raise InputError(f"step {name} is not built yet") from None
        raise
    if not hasattr(module, "run"):
        raise InputError(f"step {name} is not built yet")
    return module


STEPS = {"stitch": run_stitch, "verify": run_verify, "holdfix": run_holdfix}


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    out_db = None
    try:
        args = build_parser().parse_args(argv)
        step = args.step if not getattr(args, "routed", False) else "holdfix_routed"
        if getattr(args, "out_db", None) and \
                os.path.abspath(args.out_db) != os.path.abspath(args.db):
            out_db = args.out_db
        log = Progress(step)
        status = STEPS[args.step](args, log)
        log(f"done, exit {status}")
    except InputError as error:
        print(f"{PROGRAM}: error: {error}", flush=True)
        status = 2
    except StepError as error:
        print(f"{PROGRAM}: stop: {error}", flush=True)
        status = 1
    except Exception as error:
        traceback.print_exc()
        print(f"{PROGRAM}: internal error: {error}", flush=True)
        status = 1

    # leave no output database after a refusal or a stop
    if status != 0 and out_db:
        for path in (out_db, f"{out_db}.partial"):
            if os.path.exists(path):
                os.remove(path)
    return status
