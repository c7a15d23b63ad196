#!/usr/bin/env python3
# Stage driver for the block flows

import argparse
import concurrent.futures
import contextlib
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"
if "FLOW_HOME" not in os.environ:
    sys.exit("flow: FLOW_HOME is not set")
FLOW_HOME = Path(os.environ["FLOW_HOME"])
PLATFORM_DIR = FLOW_HOME / "platforms" / "ihp-sg13g2"
VIEWS_DIR = BUILD / "views" / "ihp-sg13g2"
SHARED_FLOW = ROOT / "flow"
# The router seeds its generator with OR_SEED, and seed 0 gave the same route as seed 1, so the
# reruns of the baseline (seed 0) take 2, 3 and 4.
SEEDS = (2, 3, 4)
CLAIM_POLL_S = 15
# The reruns route at a lower priority than the baseline and the tool's run. Their tree and global
# route are the baseline's own, and whichever variant claims them first runs them, so those keep the
# normal priority and the baseline never waits on a lowered run.
SEED_NICE = 10

# ORFS steps of each stage, with the files each leaves in RESULTS_DIR
START_STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], ["1_synth.odb", "1_synth.sdc", "1_2_yosys.v"]),
    ("floorplan", ["do-floorplan"], ["2_floorplan.odb", "2_floorplan.sdc"]),
    ("place", ["do-place"], ["3_place.odb", "3_place.sdc"]),
]
BACKEND_STAGES = [
    ("cts", ["do-4_1_cts"], ["4_1_cts.odb", "4_1_cts.sdc"]),
    ("cts_repair", None, ["4_cts.odb", "4_cts.sdc"]),
    ("grt", ["do-5_1_grt"], ["5_1_grt.odb", "5_1_grt.sdc"]),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route.sdc"], ["5_3_fillcell.odb", "5_route.sdc"]),
    ("finish", ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report"],
     ["6_final.odb", "6_final.sdc", "6_final.v"]),
    ("gds", ["do-gds"], ["6_final.gds"]),
]


# Netlist drop: the seed file that tools/drop_seed.py writes before placement, and the survivors it renamed
DROP_SEEDS = "drop_seeds.csv"
DROP_RENAMED = "drop_renamed.csv"
INCLUDED_SETTINGS = re.compile(r"(?:^|/)([\w.-]+)/flow/config\w*\.mk")
PREVIOUS_BLOCK = re.compile(r"^\s*(?:export\s+)?DROP_PREVIOUS_BLOCK\s*[:?]?=\s*(\S+)", re.M)

STAGE_HOOKS = {"floorplan": ["floorplan"], "place": ["place"], "stitch": ["dft"], "cts": ["cts"], "cts_repair": ["cts"],
               "grt": ["route"], "route": ["route"]}


def log(message):
    print(f"[flow {time.strftime('%H:%M:%S')}] {message}", flush=True)


def file_hash(path, cache={}):
    path = Path(path)
    stat = path.stat()
    key = (str(path), stat.st_size, stat.st_mtime_ns)
    if key not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        cache[key] = digest.hexdigest()
    return cache[key]


def tree_hash(paths):
    digest = hashlib.sha256()
    for path in sorted(set(Path(p) for p in paths)):
        digest.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
        digest.update(file_hash(path).encode())
    return digest.hexdigest()


def files_under(folder, suffixes=None):
    folder = Path(folder)
    if not folder.exists():
        return []
    return [p for p in folder.rglob("*") if p.is_file() and "__pycache__" not in p.parts
            and (suffixes is None or p.suffix in suffixes)]


def tool_hash(cache={}):
    # Tool versions by content: the executables, the ORFS scripts and the platform views.
    if "value" not in cache:
        tools = [shutil.which("openroad"), shutil.which("yosys"), shutil.which("klayout")]
        if None in tools:
            sys.exit("flow: openroad, yosys or klayout is not on PATH")
        paths = [Path(os.path.realpath(t)) for t in tools]
        paths += files_under(FLOW_HOME / "scripts") + [FLOW_HOME / "Makefile"]
        paths += files_under(PLATFORM_DIR, {".tcl", ".mk", ".lef", ".lib", ".lyt", ".lyp", ".json", ".map", ".v"})
        cache["value"] = tree_hash(paths)
    return cache["value"]


def stitcher_hash():
    # The project's own tool, which the hooks and the stock stitch script run or import
    paths = files_under(ROOT / "ouidah_scan", {".py"}) + files_under(ROOT / "tcl", {".tcl"})
    return tree_hash(paths + [ROOT / "bin" / "ouidah-scan"])


class Block:
    def __init__(self, name, config, cores, block_dir=None, sdc=None):
        self.sdc = Path(sdc).resolve() if sdc else None
        self.name = name
        self.config = config
        self.cores = cores
        self.block_dir = Path(block_dir).resolve() if block_dir else ROOT / "blocks" / name
        suffix = "" if config == "full" else f"_{config}"
        self.config_mk = self.block_dir / "flow" / f"config{suffix}.mk"
        if not self.config_mk.exists():
            sys.exit(f"flow: no settings file {self.config_mk}")
        self.base = BUILD / name / config

    def folder(self, variant):
        return self.base / variant

    def results(self, variant):
        return self.folder(variant) / "results"

    def settings_files(self):
        return sorted((self.block_dir / "flow").glob("config*.mk"))

    def included_flow_dirs(self):
        # Flow folders of other blocks whose settings this block's settings include
        own = self.block_dir / "flow"
        found = []
        for path in self.settings_files():
            for line in path.read_text().splitlines():
                words = line.split()
                if not words or words[0] not in ("include", "-include", "sinclude"):
                    continue
                for match in INCLUDED_SETTINGS.finditer(line):
                    folder = ROOT / "blocks" / match.group(1) / "flow"
                    if folder.is_dir() and folder != own and folder not in found:
                        found.append(folder)
        return found

    def flow_dirs(self):
        # The block's own settings and hooks, those of the blocks it includes, and the shared hooks where
        # its settings take them
        flow = self.block_dir / "flow"
        folders = [flow] + self.included_flow_dirs()
        shared = any("BLOCK_FLOW_DIR" in (folder / "config.mk").read_text() for folder in folders)
        return folders + [SHARED_FLOW] if shared else folders

    def previous_start(self):
        # The placed start that a netlist drop is seeded from, or None for other blocks
        names = {match for path in self.settings_files() for match in PREVIOUS_BLOCK.findall(path.read_text())}
        if not names:
            return None
        if len(names) > 1:
            raise RuntimeError(f"{self.name} names more than one previous block: {', '.join(sorted(names))}")
        path = BUILD / names.pop() / self.config / "start" / "results" / "3_place.odb"
        if not path.exists():
            shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
            raise RuntimeError(f"no previous start {shown}: build that block's start first")
        return path

    def flow_script(self, *parts):
        # A block's own copy of a hook first, then the shared one
        for folder in self.flow_dirs():
            if folder.joinpath(*parts).exists():
                return folder.joinpath(*parts)
        raise RuntimeError(f"no {'/'.join(parts)} for {self.name}")

    def settings_hash(self, stage):
        # The settings files and the hook folder of the stage, the included blocks' too.
        paths = self.settings_files()
        for folder in self.included_flow_dirs():
            paths += folder.glob("config*.mk")
        for folder in self.flow_dirs():
            paths += files_under(folder / "timing")
            for hooks in STAGE_HOOKS.get(stage, []):
                paths += files_under(folder / hooks)
        return tree_hash(paths)

    def sources_hash(self):
        paths = []
        for block_dir in [self.block_dir] + [folder.parent for folder in self.included_flow_dirs()]:
            paths += files_under(block_dir / "rtl", {".sv", ".v", ".svh", ".vh"})
            paths += files_under(block_dir / "sdc")
        if self.sdc:
            paths.append(self.sdc)
        if not paths:
            sys.exit(f"flow: no RTL under {self.block_dir / 'rtl'}")
        return tree_hash(paths)

    def make(self, variant, targets, variables=None, log_name=None, nice=0):
        folder = self.folder(variant)
        for sub in ("results", "logs", "reports", "objects"):
            (folder / sub).mkdir(parents=True, exist_ok=True)
        command = ["make", "-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={self.config_mk}",
                   f"RESULTS_DIR={folder / 'results'}", f"LOG_DIR={folder / 'logs'}",
                   f"REPORTS_DIR={folder / 'reports'}", f"OBJECTS_DIR={folder / 'objects'}",
                   f"NUM_CORES={self.cores}"]
        if self.sdc:
            command.append(f"SDC_FILE={self.sdc}")
        command += [f"{key}={value}" for key, value in (variables or {}).items()]
        command += targets
        env = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM", "xterm"))
        # ORFS's steps of one stage must run in order. Under a parallel make of this project, the
        # jobserver in MAKEFLAGS would run them side by side, and fill would start before routing ends.
        for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
            env.pop(name, None)
        out = folder / "logs" / f"{log_name or targets[0]}.make.log"
        with open(out, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            lowered = {"preexec_fn": lambda: os.nice(nice)} if nice else {}
            status = subprocess.run(command, cwd=folder, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    **lowered)
        if status.returncode != 0:
            tail = out.read_text().splitlines()[-15:]
            print("\n".join(tail), flush=True)
            raise RuntimeError(f"{variant}: {' '.join(targets)} failed, see {out.relative_to(ROOT)}")


class Stage:
    """One stamped step: redone when the hash of its inputs changes."""

    def __init__(self, block, variant, name, inputs, outputs, run):
        self.block = block
        self.variant = variant
        self.name = name
        self.inputs = inputs
        self.outputs = [block.results(variant) / o for o in outputs]
        self.run = run
        self.stamp = block.folder(variant) / "stamps" / f"{name}.json"

    def key(self):
        return hashlib.sha256(json.dumps([self.name, self.inputs], sort_keys=True).encode()).hexdigest()

    def current(self, key):
        if not self.stamp.exists() or not all(o.exists() for o in self.outputs):
            return False
        stamp = json.loads(self.stamp.read_text())
        return stamp["key"] == key and stamp["outputs"] == {o.name: file_hash(o) for o in self.outputs}

    def reuse(self, key):
        # Take the outputs of another variant's stage with the same key.
        for stamp_path in self.block.base.glob(f"*/stamps/{self.name}.json"):
            if stamp_path == self.stamp:
                continue
            stamp = json.loads(stamp_path.read_text())
            source = stamp_path.parent.parent / "results"
            if stamp["key"] != key:
                continue
            if not all((source / o.name).exists() and file_hash(source / o.name) == stamp["outputs"][o.name]
                       for o in self.outputs):
                continue
            for output in self.outputs:
                output.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(source / output.name, output)
            self.write_stamp(key, 0.0, reused=stamp_path.parent.parent.name)
            return stamp_path.parent.parent.name
        return None

    def write_stamp(self, key, seconds, reused=None):
        self.stamp.parent.mkdir(parents=True, exist_ok=True)
        record = {"key": key, "inputs": self.inputs, "seconds": round(seconds, 1),
                  "outputs": {o.name: file_hash(o) for o in self.outputs}}
        if reused:
            record["reused_from"] = reused
        self.stamp.write_text(json.dumps(record, indent=2) + "\n")

    def output_hash(self):
        return json.loads(self.stamp.read_text())["outputs"]

    @contextlib.contextmanager
    def claim(self, key):
        # Variants that share a stage's inputs (the seed reruns' tree and global route) run side by side.
        # The first to claim the key runs the stage, and the others wait for it and copy its outputs.
        locks = self.block.base / "locks"
        locks.mkdir(parents=True, exist_ok=True)
        lock = locks / f"{self.name}-{key[:24]}"
        waited = False
        while True:
            try:
                handle = os.open(lock, os.O_CREAT | os.O_EXCL | os.O_WRONLY)
                break
            except FileExistsError:
                try:
                    owner = lock.read_text()
                    if owner:
                        os.kill(int(owner), 0)
                except FileNotFoundError:
                    continue
                except ProcessLookupError:
                    # Left by a run that was stopped
                    lock.unlink(missing_ok=True)
                    continue
                if not waited:
                    log(f"{self.block.config}/{self.variant} {self.name}: waiting for another variant's run")
                    waited = True
                time.sleep(CLAIM_POLL_S)
        os.write(handle, str(os.getpid()).encode())
        os.close(handle)
        try:
            yield
        finally:
            lock.unlink(missing_ok=True)

    def __call__(self):
        key = self.key()
        if self.current(key):
            log(f"{self.block.config}/{self.variant} {self.name}: up to date")
            return
        with self.claim(key):
            # Another run of this variant may have made it while this one waited
            if self.current(key):
                log(f"{self.block.config}/{self.variant} {self.name}: up to date")
                return
            self.run_claimed(key)

    def run_claimed(self, key):
        source = self.reuse(key)
        if source:
            log(f"{self.block.config}/{self.variant} {self.name}: same inputs as {source}, outputs copied")
            return
        log(f"{self.block.config}/{self.variant} {self.name}: running")
        started = time.time()
        for output in self.outputs:
            output.unlink(missing_ok=True)
        self.run()
        missing = [o.name for o in self.outputs if not o.exists()]
        if missing:
            raise RuntimeError(f"{self.variant} {self.name}: no {', '.join(missing)}")
        self.write_stamp(key, time.time() - started)
        log(f"{self.block.config}/{self.variant} {self.name}: done in {time.time() - started:.0f} s")


def prepare_views(block):
    # Run-time copies of the SRAM Liberty with A_DOUT's max_capacitance in pF (the kit gives farads).
    VIEWS_DIR.mkdir(parents=True, exist_ok=True)
    for lib in sorted((PLATFORM_DIR / "lib").glob("RM_IHPSG13_1P_*.lib")):
        text = lib.read_text()
        if text.count('max_capacitance  : "6.4e-14"') != 1:
            sys.exit(f"flow: {lib.name} no longer has the one max_capacitance this copy corrects")
        fixed = text.replace('max_capacitance  : "6.4e-14"', "max_capacitance  : 0.064")
        target = VIEWS_DIR / lib.name
        if not target.exists() or target.read_text() != fixed:
            target.write_text(fixed)


def start(block):
    prepare_views(block)
    previous_start = block.previous_start()
    previous = None
    for name, targets, outputs in START_STAGES:
        inputs = {"tools": tool_hash(), "settings": block.settings_hash(name), "previous": previous,
                  "views": tree_hash(VIEWS_DIR.glob("*.lib"))}
        if name == "synth":
            inputs["sources"] = block.sources_hash()
        variables = {}
        # A netlist drop takes its floorplan from the previous start and is placed from its seeds.
        if previous_start and name in ("floorplan", "place"):
            inputs["previous_start"] = file_hash(previous_start)
            variables["DROP_PREVIOUS_ODB"] = previous_start
        if previous_start and name == "place":
            inputs["drop_seeds"] = drop_seeds(block, previous_start)
            variables["DROP_SEED_FILE"] = block.results("start") / DROP_SEEDS
        stage = Stage(block, "start", name, inputs, outputs,
                      lambda targets=targets, name=name, variables=variables:
                      block.make("start", targets, variables, log_name=name))
        stage()
        previous = stage.output_hash()
    return previous


def drop_seeds(block, previous_start):
    # The seed file, written from the drop's floorplan before placement
    results = block.results("start")
    floorplan = results / "2_floorplan.odb"
    script = ROOT / "tools" / "drop_seed.py"

    def run():
        command = ["openroad", "-python", "-exit", script, "--previous", previous_start, "--db", floorplan,
                   "--seeds", results / DROP_SEEDS, "--renamed", results / DROP_RENAMED]
        out = block.folder("start") / "logs" / "seed.log"
        with open(out, "w") as handle:
            status = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT)
        print("\n".join(line for line in out.read_text().splitlines() if line.startswith("drop_seed:")), flush=True)
        if status.returncode != 0:
            raise RuntimeError(f"start: seeds not written, see {out.relative_to(ROOT)}")

    inputs = {"tools": tool_hash(), "previous_start": file_hash(previous_start), "floorplan": file_hash(floorplan),
              "seeder": tree_hash([script]), "stitcher": stitcher_hash()}
    stage = Stage(block, "start", "seed", inputs, [DROP_SEEDS, DROP_RENAMED], run)
    stage()
    return stage.output_hash()


def fresh(block):
    # The drop's netlist placed without seeds on the same floorplan, the reference for the survivors' moves
    start(block)
    source = block.results("start")
    results = block.results("fresh")
    floorplan = {name: file_hash(source / name) for name in ("2_floorplan.odb", "2_floorplan.sdc")}

    def run():
        results.mkdir(parents=True, exist_ok=True)
        for name in floorplan:
            shutil.copy2(source / name, results / name)
        block.make("fresh", ["do-place"], {"DROP_SEED_FILE": "none"}, log_name="place")

    inputs = {"tools": tool_hash(), "settings": block.settings_hash("place"), "previous": floorplan,
              "views": tree_hash(VIEWS_DIR.glob("*.lib")), "drop_seeds": None}
    Stage(block, "fresh", "place", inputs, ["3_place.odb", "3_place.sdc"], run)()


def stitch_stock(block):
    start_place = block.results("start") / "3_place.odb"
    results = block.results("baseline")
    results.mkdir(parents=True, exist_ok=True)

    def run():
        shutil.copy2(start_place, results / "3_place_start.odb")
        shutil.copy2(block.results("start") / "3_place.sdc", results / "3_place.sdc")
        script = block.flow_script("dft", "stock_stitch.py")
        block.make("baseline", ["run"], {"RUN_SCRIPT": script, "RUN_LOG_NAME_STEM": "3_6_stock_stitch"},
                   log_name="stitch")

    inputs = {"tools": tool_hash(), "settings": block.settings_hash("stitch"), "start": file_hash(start_place),
              "stitcher": stitcher_hash()}
    Stage(block, "baseline", "stitch", inputs, ["3_place.odb", "3_place.sdc"], run)()


def backend(block, variant, seed=None, hold_command=None, routed_command=None, late_nice=0, hook_files=()):
    results = block.results(variant)
    if not (results / "3_place.odb").exists():
        raise RuntimeError(f"{variant}: no 3_place.odb to start the back end from")
    variables = {"OR_SEED": seed} if seed is not None else {}
    previous = {"3_place.odb": file_hash(results / "3_place.odb"), "3_place.sdc": file_hash(results / "3_place.sdc")}
    routed = None
    nice = 0
    # A file that the hooks read but their command names only by path, such as a drop's previous map, keys
    # them by its content too. Without such files the hooks' keys are those of earlier runs.
    read_by_hooks = {"hook_files": [file_hash(path) for path in hook_files]} if hook_files else {}
    for name, targets, outputs in BACKEND_STAGES:
        inputs = {"tools": tool_hash(), "settings": block.settings_hash(name), "previous": previous}
        if name == "route":
            inputs["seed"] = seed
            inputs["or_k"] = os.environ.get("OR_K")
            nice = late_nice

        if name == "cts_repair" and hold_command:
            hold_inputs = dict(inputs, command=hold_command, stitcher=stitcher_hash(), **read_by_hooks)
            Stage(block, variant, "holdfix", hold_inputs, ["4_1_cts_hold.odb"],
                  lambda: run_hook(block, variant, hold_command, "4_1_cts.odb", "4_1_cts_hold.odb"))()
            inputs["previous"] = {"4_1_cts_hold.odb": file_hash(results / "4_1_cts_hold.odb")}

        if name == "cts_repair":
            cts_input = "4_1_cts_hold.odb" if hold_command else "4_1_cts.odb"
            run = (lambda cts_input=cts_input: block.make(
                variant, ["run"], {"RUN_SCRIPT": block.flow_script("cts", "repair.tcl"),
                                   "RUN_LOG_NAME_STEM": "4_2_cts_repair", "LC_CTS_INPUT": cts_input,
                                   "BLOCK_CTS_INPUT": cts_input},
                log_name=name))
        elif name == "cts":
            def run(targets=targets, name=name):
                block.make(variant, targets, variables, log_name=name)
                shutil.copy2(results / "4_cts.sdc", results / "4_1_cts.sdc")
        elif name == "finish":
            def run(targets=targets, name=name, routed=routed, nice=nice):
                shutil.copy2(results / routed, results / "5_route.odb")
                block.make(variant, targets, variables, log_name=name, nice=nice)
        else:
            run = (lambda targets=targets, name=name, nice=nice:
                   block.make(variant, targets, variables, log_name=name, nice=nice))
        stage = Stage(block, variant, name, inputs, outputs, run)
        stage()
        previous = stage.output_hash()

        if name == "route":
            routed = "5_3_fillcell.odb"
        if name == "route" and routed_command:
            hook_inputs = {"tools": tool_hash(), "previous": previous, "command": routed_command,
                           "stitcher": stitcher_hash(), **read_by_hooks}
            stopped = block.folder(variant) / "routed_hook.stopped"
            try:
                Stage(block, variant, "routed_hook", hook_inputs, ["5_3_fillcell_hold.odb"],
                      lambda: run_hook(block, variant, routed_command, "5_3_fillcell.odb",
                                       "5_3_fillcell_hold.odb"))()
                stopped.unlink(missing_ok=True)
                routed = "5_3_fillcell_hold.odb"
                previous = {routed: file_hash(results / routed)}
            except RuntimeError:
                # A stop that the tool decided (its "stop:" line) leaves the routed block unedited, and the
                # flow finishes from it so that sign-off can judge it. Anything else is a failure.
                hook_log = block.folder(variant) / "logs" / "5_3_fillcell_hold.hook.log"
                reason = [line for line in hook_log.read_text().splitlines() if ": stop: " in line]
                if not reason:
                    raise
                stopped.write_text(reason[-1] + "\n")
                log(f"{block.config}/{variant} routed_hook: stopped, finishing from {routed}: {reason[-1][:200]}")


def run_hook(block, variant, command, source, target):
    # Hook commands get DB, OUT_DB, OUT_DIR, the results folder and the stage's core count in their
    # environment.
    results = block.results(variant)
    staged = results / f"{Path(source).stem}.hook_in.odb"
    shutil.copy2(results / source, staged)
    # Clear the hook's folder first, so that a map from an earlier run can never be taken for its own.
    out_dir = block.folder(variant) / "hooks" / Path(target).stem
    shutil.rmtree(out_dir, ignore_errors=True)
    out_dir.mkdir(parents=True)
    env = dict(os.environ, DB=str(staged), OUT_DB=str(results / target), OUT_DIR=str(out_dir),
               RESULTS_DIR=str(results), BLOCK=block.name, CONFIG=block.config, NUM_CORES=str(block.cores))
    with open(block.folder(variant) / "logs" / f"{Path(target).stem}.hook.log", "w") as handle:
        status = subprocess.run(command, shell=True, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise RuntimeError(f"{variant}: hook '{command}' failed")


def push(block, variant, database, sdc=None):
    # Make a database the 3_place.odb of a variant, so that the back end starts from it.
    results = block.results(variant)
    results.mkdir(parents=True, exist_ok=True)
    source = Path(database).resolve()
    if source != (results / "3_place.odb").resolve():
        shutil.copy2(source, results / "3_place.odb")
    sdc = Path(sdc) if sdc else block.results("start") / "3_place.sdc"
    if sdc.resolve() != (results / "3_place.sdc").resolve():
        shutil.copy2(sdc, results / "3_place.sdc")


def seeds(block, jobs=2):
    base = block.results("baseline") / "3_place.odb"
    if not base.exists():
        raise RuntimeError("no stitched baseline to rerun")

    def one(seed):
        variant = f"baseline_seed{seed}"
        push(block, variant, base, block.results("baseline") / "3_place.sdc")
        backend(block, variant, seed=seed, late_nice=SEED_NICE)
        return variant

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for variant in pool.map(one, SEEDS):
            log(f"{block.config}/{variant}: routed")


def scan_config(block):
    import tomllib
    path = block.block_dir / "dft" / f"scan_{block.config}.toml"
    if not path.exists():
        raise RuntimeError(f"no scan configuration {path}")
    scan = tomllib.loads(path.read_text())["scan"]
    return scan["chains"], scan["head_pin"].split("/")[0], scan["tail_pin"].split("/")[0]


def judge(block, variant, groups):
    # Own meters first, then one signoff run for each group, each in a folder of its own.
    folder = block.folder(variant)
    final = block.results(variant) / ("3_place.odb" if variant == "start" else "6_final.odb")
    if not final.exists():
        raise RuntimeError(f"{variant}: no {final.name} to judge")
    figures = folder / "figures"
    figures.mkdir(parents=True, exist_ok=True)
    chains, head, tail = scan_config(block)
    meters = [("cell_area", [ROOT / "tools" / "cell_area.py", final, "--json", figures / "cell_area.json"])]
    if variant != "start":
        meters.append(("scan_wire", [ROOT / "tools" / "scan_wire.py", final, "--chains", chains, "--head", head,
                                     "--tail", tail, "--json", figures / "scan_wire.json",
                                     "--added-json", figures / "scan_added.json"]))
    failed = []
    for name, args in meters:
        log(f"{block.config}/{variant} {name}")
        with open(figures / f"{name}.log", "w") as handle:
            status = subprocess.run(["openroad", "-python", "-exit", *map(str, args)], cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT)
        if status.returncode != 0:
            failed.append(name)
    # The start is unrouted and unstitched: sign-off judges only its netlist's structure and crossings.
    extra = []
    if variant == "start":
        groups = [group for group in groups if group in ("structure", "crossings")]
        extra = ["-D", "stage=3_place", "-D", "scan=none"]
    elif variant.startswith("tool"):
        extra = ["-D", "scan=tool"]
    config = ROOT / "signoff" / (f"{block.name}.toml" if block.config == "full"
                                 else f"{block.name}_{block.config}.toml")
    if not config.exists():
        raise RuntimeError(f"no signoff configuration for {block.name} {block.config}")

    # Run the groups side by side, since DRC alone takes over an hour at full size.
    def run_group(group):
        out = folder / "signoff" / group
        log(f"{block.config}/{variant} signoff --only {group}")
        started = time.time()
        with open(folder / "logs" / f"signoff_{group}.log", "w") as handle:
            status = subprocess.run(["signoff", "run", str(config.relative_to(ROOT)), "-D", f"variant={variant}",
                                     *extra, "-j", str(block.cores), "--only", group, "--out", str(out)],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        log(f"{block.config}/{variant} signoff --only {group}: exit {status.returncode} "
            f"in {time.time() - started:.0f} s")
        return status.returncode

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(groups) or 1) as pool:
        for group, status in zip(groups, pool.map(run_group, groups)):
            if status != 0:
                failed.append(f"signoff {group}")
    if failed:
        raise RuntimeError(f"{variant}: failed {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description="Run block flow stages with content-hash stamps.")
    parser.add_argument("command", choices=["start", "fresh", "stitch", "baseline", "seeds", "backend", "views",
                                            "judge"])
    parser.add_argument("--block", default="link_ctrl")
    parser.add_argument("--block-dir", help="block folder, if not blocks/BLOCK")
    parser.add_argument("--config", default="full")
    parser.add_argument("--variant", help="back end variant name")
    parser.add_argument("--odb", help="database to push through the back end")
    parser.add_argument("--sdc", help="its SDC (default: the start's)")
    parser.add_argument("--seed", type=int)
    parser.add_argument("--sdc-file", help="constraints in place of the block's own")
    parser.add_argument("--hold-command", help="shell command run after the tree, before repair")
    parser.add_argument("--routed-command", help="shell command run after detailed routing")
    parser.add_argument("--hook-file", action="append", default=[],
                        help="file that the hook commands read, keyed by its content; repeat")
    parser.add_argument("--jobs", type=int, default=3, help="back ends at once for seeds (at most 3)")
    parser.add_argument("--only", default="timing,placement,routing,equiv,structure,crossings,drc",
                        help="signoff groups for judge, each run on its own")
    parser.add_argument("--cores", type=int, default=int(os.environ.get("FLOW_CORES", "7")))
    args = parser.parse_args()

    if not 1 <= args.jobs <= 3:
        parser.error("--jobs is 1 to 3")
    block = Block(args.block, args.config, args.cores, args.block_dir, args.sdc_file)
    try:
        if args.command == "views":
            prepare_views(block)
        elif args.command == "start":
            start(block)
        elif args.command == "fresh":
            if block.previous_start() is None:
                parser.error(f"{args.block} names no previous block (DROP_PREVIOUS_BLOCK)")
            fresh(block)
        elif args.command == "stitch":
            start(block)
            stitch_stock(block)
        elif args.command == "baseline":
            start(block)
            stitch_stock(block)
            backend(block, "baseline")
        elif args.command == "seeds":
            seeds(block, args.jobs)
        elif args.command == "judge":
            judge(block, args.variant or "baseline", args.only.split(","))
        elif args.command == "backend":
            if not args.variant or args.variant in ("start", "baseline"):
                parser.error("backend needs --variant, other than start and baseline")
            if args.odb:
                push(block, args.variant, args.odb, args.sdc)
            missing = [path for path in args.hook_file if not Path(path).is_file()]
            if missing:
                parser.error(f"no hook file {missing[0]}")
            backend(block, args.variant, args.seed, args.hold_command, args.routed_command,
                    hook_files=args.hook_file)
    except RuntimeError as error:
        sys.exit(f"flow: {error}")


if __name__ == "__main__":
    main()
