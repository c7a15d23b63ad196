#!/usr/bin/env python3
# Bar table of a judged block configuration

import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path
from xml.etree import ElementTree

from freeze import file_sha256

ROOT = Path(__file__).resolve().parents[1]
SEEDS = ("baseline_seed2", "baseline_seed3", "baseline_seed4")
ROLES = ("slow", "fast")

# Bars
AREA_RATIO = 1.02
ADDED_FRACTION = 0.02
WIRE_RATIO = 0.85
CUBES = 2000
AGREEMENT_NS = 0.001

VERIFY_CHAIN = re.compile(r"chain (\d+): (\d+) cells, head edge (rise|fall|unknown), (whole|broken)")
VERIFY_CHECKSUM = re.compile(r"checksum ([0-9a-f]+|not computed)")
VERIFY_FAIL = re.compile(r"FAIL (.+)")
VERIFY_END = re.compile(r"verify passed|verify failed: .+")
LOG_DATABASE = re.compile(r"database sha256 ([0-9a-f]{64}) (.+)")
PATTERNS_ENCODED = re.compile(r"patterns: encoded (\d+) of (\d+) cubes drawn, rate ([0-9.]+)")
PATTERNS_CHECK = re.compile(r"check: (\d+) care bits in (\d+) cubes, (\d+) misses; (\d+) loaded values, "
                            r"(\d+) cells with a load mismatch")
PATTERNS_DONE = "check_patterns: every care bit landed in its mapped cell"


class NotJudged(Exception):
    pass


def shown(path):
    return os.path.relpath(path, ROOT)


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise NotJudged(f"{what} is not a number ({value!r})")
    return value


class Sources:
    """Every input file, with what became of it; each is read once."""

    def __init__(self):
        self.states = {}
        self.cache = {}

    def text(self, path):
        key = shown(path)
        if key not in self.cache:
            try:
                self.cache[key] = ("ok", Path(path).read_text(encoding="utf-8"))
                self.states[key] = "read"
            except FileNotFoundError:
                self.cache[key] = ("error", f"no {key}")
                self.states[key] = "missing"
            except (OSError, UnicodeDecodeError) as error:
                self.cache[key] = ("error", f"{key} is unreadable: {error}")
                self.states[key] = "unreadable"
        state, value = self.cache[key]
        if state == "error":
            raise NotJudged(value)
        return value

    def json(self, path):
        text = self.text(path)
        try:
            value = json.loads(text)
        except ValueError as error:
            self.states[shown(path)] = "unparsed"
            raise NotJudged(f"{shown(path)} is not JSON: {error}") from None
        if not isinstance(value, dict):
            self.states[shown(path)] = "unparsed"
            raise NotJudged(f"{shown(path)} holds no JSON object")
        return value

    def xml(self, path):
        text = self.text(path)
        try:
            return ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            self.states[shown(path)] = "unparsed"
            raise NotJudged(f"{shown(path)} is not XML: {error}") from None

    def unparsed(self, path, message):
        self.states[shown(path)] = "unparsed"
        raise NotJudged(f"{shown(path)}: {message}")


def remembered(method):
    # Keep each result or refusal, so that every row sees the same answer.
    def wrapper(self, *args):
        key = (method.__name__, args)
        if key not in self.memo:
            try:
                self.memo[key] = ("ok", method(self, *args))
            except NotJudged as error:
                self.memo[key] = ("error", str(error))
        state, value = self.memo[key]
        if state == "error":
            raise NotJudged(value)
        return value
    return wrapper


class Run:
    """The judged files of one variant: figures, sign-off reports and the tool's logs."""

    def __init__(self, sources, folder, config, name):
        self.sources = sources
        self.folder = folder
        self.config = config
        self.name = name
        self.memo = {}

    def figures(self, stem, database="6_final.odb"):
        path = self.folder / "figures" / f"{stem}.json"
        data = self.sources.json(path)
        odb = data.get("odb")
        if not isinstance(odb, str) or Path(odb).parts[-4:] != (self.config, self.name, "results", database):
            self.sources.unparsed(path, f"names the database {odb!r}, not {self.config}/{self.name}/results/{database}")
        return path, data

    @remembered
    def cell_area(self):
        path, data = self.figures("cell_area", "3_place.odb" if self.name == "start" else "6_final.odb")
        return number(data.get("cell_area_um2"), f"{shown(path)} cell_area_um2")

    @remembered
    def scan_wire(self):
        path, data = self.figures("scan_wire")
        chains = data.get("chains")
        if not isinstance(chains, list) or not chains:
            self.sources.unparsed(path, "no per-chain records")
        lengths = {}
        for record in chains:
            if not isinstance(record, dict) or not isinstance(record.get("chain"), int) \
                    or isinstance(record.get("elements"), bool) or not isinstance(record.get("elements"), int):
                self.sources.unparsed(path, f"chain record {record!r} has no chain index and element count")
            lengths[record["chain"]] = record["elements"]
        if len(lengths) != len(chains):
            self.sources.unparsed(path, "a chain index is listed twice")
        return {"wire_um": number(data.get("scan_wire_um"), f"{shown(path)} scan_wire_um"), "lengths": lengths}

    @remembered
    def scan_added(self):
        path = self.folder / "figures" / "scan_added.json"
        return number(self.sources.json(path).get("added_area_um2"), f"{shown(path)} added_area_um2")

    @remembered
    def database_sha256(self):
        odb = self.folder / "results" / "6_final.odb"
        if not odb.is_file():
            raise NotJudged(f"no {shown(odb)} to match the sign-off reports and tool logs against")
        return file_sha256(odb)

    @remembered
    def report(self, group):
        # A sign-off report counts only when it judged this variant's final database as it is now.
        path = self.folder / "signoff" / group / "report.json"
        data = self.sources.json(path)
        checks, inputs, figures = data.get("checks"), data.get("inputs"), data.get("figures")
        if not isinstance(checks, dict) or not checks or not isinstance(inputs, dict) or not isinstance(figures, dict):
            self.sources.unparsed(path, "no checks, inputs or figures")
        ending = f"/{self.config}/{self.name}/results/6_final.odb"
        judged = [digest for name, digest in inputs.items() if name.endswith(ending)]
        if len(judged) != 1:
            self.sources.unparsed(path, f"names no single input ending in {ending}")
        if judged[0] != self.database_sha256():
            raise NotJudged(f"{shown(path)} judged another results/6_final.odb than the one there now")
        return data

    @remembered
    def group(self, group):
        data = self.report(group)
        if group not in data["checks"]:
            self.sources.unparsed(self.folder / "signoff" / group / "report.json", f"has no {group} check")
        failed = [name for name, check in data["checks"].items()
                  if not isinstance(check, dict) or check.get("status") != "pass"]
        return not failed, failed

    def signoff_figure(self, group, key):
        figures = self.report(group)["figures"]
        if key not in figures:
            raise NotJudged(f"{shown(self.folder / 'signoff' / group / 'report.json')} has no figure {key}")
        return number(figures[key], f"{group} figure {key}")

    @remembered
    def corner(self, mode, role):
        keys = self.report("timing")["figures"]
        pattern = re.compile(rf"(setup|hold)_slack_{mode}_(.+)_ns")
        corners = {found[2] for found in map(pattern.fullmatch, keys) if found}
        named = sorted(c for c in corners if role in c and not any(r in c for r in ROLES if r != role))
        if len(named) != 1:
            raise NotJudged(f"{self.name}: {len(named)} {mode} corners named {role} in the timing figures "
                            f"({', '.join(sorted(corners)) or 'none'})")
        return named[0]

    def slack(self, check, mode, role):
        corner = self.corner(mode, role)
        return self.signoff_figure("timing", f"{check}_slack_{mode}_{corner}_ns")

    @remembered
    def functional(self, role):
        # WNS from sign-off's figures, TNS summed from its endpoint table, whose worst must agree.
        corner = self.corner("func", role)
        path = self.folder / "signoff" / "timing" / "timing" / "func" / corner / "sta.tsv"
        text = self.sources.text(path)
        slacks = {"max": [], "min": []}
        for line_number, line in enumerate(text.splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in slacks or not fields[2] or fields[3] not in ("0", "1") \
                    or not fields[5]:
                self.sources.unparsed(path, f"line {line_number} is no slack record: {line[:120]!r}")
            try:
                value = float(fields[4])
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                self.sources.unparsed(path, f"line {line_number} has no slack value: {fields[4]!r}")
            slacks[fields[1]].append(value)
        figures = {}
        for side, check in (("max", "setup"), ("min", "hold")):
            if not slacks[side]:
                self.sources.unparsed(path, f"no {side} slack line")
            wns = self.slack(check, "func", role)
            worst = min(slacks[side])
            if abs(worst - wns) > AGREEMENT_NS:
                self.sources.unparsed(path, f"worst {check} slack {worst:.6f} ns, sign-off's figure {wns:.6f} ns")
            figures[f"{check}_wns"] = wns
            figures[f"{check}_tns"] = sum(value for value in slacks[side] if value < 0)
        return figures

    @remembered
    def drc_markers(self):
        report = self.report("drc")
        items = report["checks"].get("drc", {}).get("items")
        if not isinstance(items, list):
            self.sources.unparsed(self.folder / "signoff" / "drc" / "report.json", "no drc check items")
        if not any(item.get("name") == "deck" and item.get("status") == "pass" for item in items):
            raise NotJudged(f"{self.name}: the DRC decks did not run to the end (no passed 'deck' item)")
        broken = [item.get("name") for item in items if item.get("status") != "pass"
                  and not str(item.get("name")).startswith(("rule/", "own/"))]
        if broken:
            raise NotJudged(f"{self.name}: DRC failed {', '.join(map(str, broken))}, so its markers are not comparable")
        folder = self.folder / "signoff" / "drc" / "drc"
        files = sorted(folder.glob("*.lyrdb"))
        if not files:
            raise NotJudged(f"no marker database (*.lyrdb) in {shown(folder)}")
        markers = {}
        for path in files:
            root = self.sources.xml(path)
            if root.tag != "report-database" or root.find("items") is None:
                self.sources.unparsed(path, "is no KLayout marker database")
            for item in root.iterfind("items/item"):
                rule = (item.findtext("category") or "").strip().strip("'\"")
                if not rule:
                    self.sources.unparsed(path, "a marker names no rule")
                markers[rule] = markers.get(rule, 0) + 1
        return markers

    def log_database(self, path, lines):
        # A tool log counts only when it read this variant's final database as it is now.
        found = [match for match in map(LOG_DATABASE.fullmatch, lines) if match]
        if not found:
            self.sources.unparsed(path, "has no 'database sha256' line, so the database it read is unknown")
        if len(found) > 1:
            self.sources.unparsed(path, f"has {len(found)} 'database sha256' lines")
        if found[0][1] != self.database_sha256():
            raise NotJudged(f"{shown(path)} read another results/6_final.odb than the one there now "
                            f"(the log gives sha256 {found[0][1][:12]} of {found[0][2]})")

    @remembered
    def verify(self):
        path = self.folder / "verify.log"
        chains, checksums, failures, ending, databases = {}, [], [], None, []
        for line_number, line in enumerate(self.sources.text(path).splitlines(), 1):
            line = line.strip()
            if not line or line.startswith(("ouidah-scan verify:", "[INFO ")):
                continue
            if ending is not None:
                self.sources.unparsed(path, f"line {line_number} follows the verdict: {line[:120]!r}")
            if found := VERIFY_CHAIN.fullmatch(line):
                index = int(found[1])
                if index in chains:
                    self.sources.unparsed(path, f"chain {index} is listed twice")
                chains[index] = (int(found[2]), found[4] == "whole")
            elif found := VERIFY_CHECKSUM.fullmatch(line):
                checksums.append(found[1])
            elif found := VERIFY_FAIL.fullmatch(line):
                failures.append(found[1])
            elif VERIFY_END.fullmatch(line):
                ending = line
            elif LOG_DATABASE.fullmatch(line):
                databases.append(line)
            else:
                self.sources.unparsed(path, f"line {line_number} not understood: {line[:120]!r}")
        self.log_database(path, databases)
        if ending is None:
            self.sources.unparsed(path, "no 'verify passed' or 'verify failed' line at the end")
        if len(checksums) != 1:
            self.sources.unparsed(path, f"{len(checksums)} checksum lines")
        if not chains:
            self.sources.unparsed(path, "no chain line")
        return {"passed": ending == "verify passed" and not failures, "chains": chains, "failures": failures}

    @remembered
    def patterns(self):
        path = self.folder / "patterns.log"
        lines = [line.strip() for line in self.sources.text(path).splitlines() if line.strip()]
        self.log_database(path, lines)
        encoded = [found for found in map(PATTERNS_ENCODED.fullmatch, lines) if found]
        checked = [found for found in map(PATTERNS_CHECK.fullmatch, lines) if found]
        if len(encoded) != 1 or len(checked) != 1:
            self.sources.unparsed(path, f"{len(encoded)} 'patterns: encoded' and {len(checked)} 'check:' summary lines")
        result = {"encoded": int(encoded[0][1]), "drawn": int(encoded[0][2]), "care_bits": int(checked[0][1]),
                  "cubes": int(checked[0][2]), "misses": int(checked[0][3]), "mismatched_cells": int(checked[0][5]),
                  "finished": lines[-1] == PATTERNS_DONE and "check: PASS" in lines}
        if not result["finished"] and result["misses"] == 0 and result["mismatched_cells"] == 0:
            self.sources.unparsed(path, f"does not end with '{PATTERNS_DONE}'")
        return result


class Row:
    def __init__(self, bar, measure, unit=""):
        self.bar = bar
        self.measure = measure
        self.unit = unit
        self.values = {"baseline": None, "noise": None, "limit": None, "tool": None}
        self.texts = {}
        self.reasons = []
        self.status = None

    def get(self, compute):
        try:
            return compute()
        except NotJudged as error:
            if str(error) not in self.reasons:
                self.reasons.append(str(error))
            return None

    def take(self, column, compute, text=None):
        value = self.get(compute)
        if value is None:
            return None
        self.values[column] = value
        if text is not None:
            self.texts[column] = text(value)
        return value

    def judge(self, met):
        if self.reasons:
            self.status = "not judged"
        else:
            self.status = "met" if met() else "open"
        return self

    def show(self, column):
        if column in self.texts:
            return self.texts[column]
        value = self.values[column]
        if value is None:
            return "—"
        if self.unit == "ns":
            return f"{value:.3f} ns" if column == "noise" else f"{value:+.3f} ns"
        if self.unit == "um2":
            return f"{value:,.0f} µm²"
        if self.unit == "um":
            return f"{value:,.0f} µm"
        return str(value)

    def record(self):
        return {"bar": self.bar, "measure": self.measure, "unit": self.unit, **self.values,
                "status": self.status, "reasons": self.reasons}


def lengths_text(lengths):
    values = list(lengths.values())
    return f"{len(values)} chains of {min(values)} to {max(values)}"


def chain_row(runs, chains):
    row = Row("chain count and lengths", f"{chains} chains, longest minus shortest at most 1 (verify)")
    row.take("baseline", lambda: runs["baseline"].scan_wire()["lengths"], lengths_text)
    verify = row.take("tool", lambda: runs["tool"].verify(), lambda result: lengths_text(
        {index: length for index, (length, _) in result["chains"].items()}))
    row.values["limit"] = {"chains": chains, "spread": 1}
    row.texts["limit"] = f"{chains} chains, spread ≤ 1"
    if verify:
        lengths = [length for length, _ in verify["chains"].values()]
        row.values["tool"] = {"chains": len(lengths), "shortest": min(lengths), "longest": max(lengths),
                              "whole": all(whole for _, whole in verify["chains"].values()),
                              "verify_passed": verify["passed"], "failures": verify["failures"]}
        if not verify["passed"]:
            row.texts["tool"] += ", verify failed"
    if row.values["baseline"] is not None:
        lengths = list(row.values["baseline"].values())
        row.values["baseline"] = {"chains": len(lengths), "shortest": min(lengths), "longest": max(lengths)}
    return row.judge(lambda: verify["passed"] and sorted(verify["chains"]) == list(range(chains))
                     and row.values["tool"]["whole"]
                     and row.values["tool"]["longest"] - row.values["tool"]["shortest"] <= 1)


def shift_rows(runs):
    rows = []
    for role in ROLES:
        row = Row(f"shift hold WNS, {role}", "tool at least 0 ns (baseline for reference)", "ns")
        row.take("baseline", lambda: runs["baseline"].slack("hold", "shift", role))
        tool = row.take("tool", lambda: runs["tool"].slack("hold", "shift", role))
        row.values["limit"] = 0.0
        rows.append(row.judge(lambda: tool >= 0))
    return rows


def functional_rows(runs):
    rows = []
    for check in ("setup", "hold"):
        for role in ROLES:
            for kind in ("wns", "tns"):
                key = f"{check}_{kind}"
                row = Row(f"functional {check} {kind.upper()}, {role}",
                          "tool at least baseline minus noise (noise: spread over the baseline and three reruns)", "ns")
                baseline = row.take("baseline", lambda: runs["baseline"].functional(role)[key])
                seeds, refused = [], []
                for seed in SEEDS:
                    try:
                        seeds.append(runs[seed].functional(role)[key])
                    except NotJudged as error:
                        refused.append(f"{seed}: {error}")
                if refused:
                    row.reasons.append(f"{len(seeds)} of 3 seeds judged ({'; '.join(refused)})")
                elif baseline is not None:
                    runs_all = [baseline] + seeds
                    row.values["noise"] = max(runs_all) - min(runs_all)
                    row.values["seeds"] = seeds
                if baseline is not None and row.values["noise"] is not None:
                    row.values["limit"] = baseline - row.values["noise"]
                tool = row.take("tool", lambda: runs["tool"].functional(role)[key])
                rows.append(row.judge(lambda: tool >= row.values["limit"] - 1e-9))
    return rows


def area_rows(runs):
    row = Row("standard-cell area", f"tool at most {AREA_RATIO} times the baseline's", "um2")
    baseline = row.take("baseline", lambda: runs["baseline"].cell_area())
    tool = row.take("tool", lambda: runs["tool"].cell_area())
    if baseline is not None:
        row.values["limit"] = AREA_RATIO * baseline
    rows = [row.judge(lambda: tool <= row.values["limit"])]

    row = Row("cells added on chain paths", f"tool's latches, ties, delay cells and buffers on the chain paths, "
              f"at most {ADDED_FRACTION:.0%} of the start's standard-cell area", "um2")
    start = row.take("limit", lambda: runs["start"].cell_area())
    if start is not None:
        row.values["limit"] = ADDED_FRACTION * start
        row.values["start_area"] = start
        row.texts["limit"] = (f"{row.values['limit']:,.0f} µm² ({ADDED_FRACTION:.0%} of the start's "
                              f"{start:,.0f} µm²)")
    added = row.take("tool", lambda: runs["tool"].scan_added())
    rows.append(row.judge(lambda: added <= row.values["limit"]))
    return rows


def wire_row(runs):
    row = Row("scan wire", f"routed wire on the chain paths, tool at most {WIRE_RATIO} times the baseline's", "um")
    baseline = row.take("baseline", lambda: runs["baseline"].scan_wire()["wire_um"])
    tool = row.take("tool", lambda: runs["tool"].scan_wire()["wire_um"])
    if baseline is not None:
        row.values["limit"] = WIRE_RATIO * baseline
    if baseline and tool is not None:
        row.values["ratio"] = tool / baseline
        row.texts["tool"] = f"{tool:,.0f} µm ({tool / baseline:.3f})"
    return row.judge(lambda: tool <= row.values["limit"])


def patterns_row(runs):
    row = Row("patterns", f"{CUBES:,} cubes loaded into the routed netlist, every care bit in its mapped cell")
    result = row.take("tool", lambda: runs["tool"].patterns(), lambda found: (
        f"{found['cubes']:,} cubes, {found['care_bits']:,} care bits, {found['misses']} misses"
        + (f", {found['mismatched_cells']} cells with a load mismatch" if found["mismatched_cells"] else "")))
    row.values["limit"] = {"cubes": CUBES, "misses": 0}
    row.texts["limit"] = f"{CUBES:,} cubes, 0 misses"
    return row.judge(lambda: result["finished"] and result["cubes"] >= CUBES and result["misses"] == 0
                     and result["mismatched_cells"] == 0)


def verdict_text(result):
    passed, failed = result
    return "pass" if passed else f"fail ({', '.join(failed)})"


def layout_rows(runs):
    rows = []
    for group, bar, measure in (("placement", "placement", "legal placement (sign-off placement group passes)"),
                                ("equiv", "equivalence", "functional mode proved equal to the synthesized netlist")):
        row = Row(bar, measure)
        row.take("baseline", lambda: runs["baseline"].group(group), verdict_text)
        tool = row.take("tool", lambda: runs["tool"].group(group), verdict_text)
        row.values["limit"], row.texts["limit"] = "pass", "pass"
        rows.append(row.judge(lambda: tool[0]))

    def routing(name):
        run = runs[name]
        return {"passed": run.group("routing")[0], "failed": run.group("routing")[1],
                "router_violations": run.signoff_figure("routing", "router_violations"),
                "wire_length_um": run.signoff_figure("routing", "wire_length_um")}

    def routing_text(found):
        state = "pass" if found["passed"] else f"fail ({', '.join(found['failed'])})"
        return f"{state}, {found['router_violations']:g} violations, {found['wire_length_um']:,.0f} µm wire"

    row = Row("routing", "sign-off routing group passes with 0 router violations")
    row.take("baseline", lambda: routing("baseline"), routing_text)
    tool = row.take("tool", lambda: routing("tool"), routing_text)
    row.values["limit"], row.texts["limit"] = "pass, 0 violations", "pass, 0 violations"
    rows.append(row.judge(lambda: tool["passed"] and tool["router_violations"] == 0))

    def markers_text(markers):
        return f"{sum(markers.values()):,} markers in {len(markers)} rule{'' if len(markers) == 1 else 's'}"

    row = Row("DRC", "no rule with more markers than the baseline's (KLayout marker databases)")
    baseline = row.take("baseline", lambda: runs["baseline"].drc_markers(), markers_text)
    tool = row.take("tool", lambda: runs["tool"].drc_markers(), markers_text)
    row.values["limit"], row.texts["limit"] = "baseline's count per rule", "baseline's count per rule"
    if baseline is not None and tool is not None:
        over = {rule: {"tool": count, "baseline": baseline.get(rule, 0)}
                for rule, count in sorted(tool.items()) if count > baseline.get(rule, 0)}
        row.values["rules_over"] = over
        if over:
            row.texts["tool"] += "; over the baseline: " + ", ".join(
                f"{rule} {counts['tool']} (baseline {counts['baseline']})" for rule, counts in over.items())
    rows.append(row.judge(lambda: not row.values["rules_over"]))
    return rows


def chain_count(block, config, sources):
    path = ROOT / "blocks" / block / "dft" / f"scan_{config}.toml"
    text = sources.text(path)
    try:
        chains = tomllib.loads(text)["scan"]["chains"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        sources.unparsed(path, f"no [scan] chains ({error})")
    if isinstance(chains, bool) or not isinstance(chains, int) or chains < 1:
        sources.unparsed(path, f"[scan] chains is {chains!r}")
    return chains


def markdown(block, config, build, rows, sources):
    lines = [f"Bars of {block} ({config}), written by tools/bars.py from {shown(build)}/{block}/{config}.", "",
             "| bar | measure | baseline | noise | limit | tool | status |", "|---|---|---|---|---|---|---|"]
    for row in rows:
        status = row.status if not row.reasons else f"not judged: {'; '.join(row.reasons)}"
        cells = [row.bar, row.measure, row.show("baseline"), row.show("noise"), row.show("limit"), row.show("tool"),
                 status]
        lines.append("| " + " | ".join(cell.replace("|", "\\|") for cell in cells) + " |")
    lines += ["", "Files read:", ""]
    for path, state in sorted(sources.states.items()):
        lines.append(f"- `{path}`" + ("" if state == "read" else f" ({state})"))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(prog="bars", description="Bar table of a judged block configuration.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder (default: build/ of the repository)")
    parser.add_argument("--markdown", required=True, help="table for the run record")
    parser.add_argument("--json", required=True, help="the same rows, machine-readable")
    parser.add_argument("--require-met", action="store_true", help="exit 1 also when a judged bar is open")
    args = parser.parse_args()

    build = Path(os.path.abspath(args.build))
    base = build / args.block / args.config
    sources = Sources()
    runs = {name: Run(sources, base / name, args.config, name)
            for name in ("start", "baseline", *SEEDS, "tool")}
    print(f"bars: {args.block} {args.config} from {shown(base)}", flush=True)

    try:
        chains = chain_count(args.block, args.config, sources)
        first = [chain_row(runs, chains)]
    except NotJudged as error:
        row = Row("chain count and lengths", "N chains, longest minus shortest at most 1 (verify)")
        row.reasons.append(str(error))
        first = [row.judge(lambda: False)]
    rows = first + shift_rows(runs) + functional_rows(runs) + area_rows(runs) + [wire_row(runs), patterns_row(runs)]
    rows += layout_rows(runs)

    for row in rows:
        detail = f": {'; '.join(row.reasons)}" if row.reasons else ""
        print(f"bars: {row.bar}: {row.status}{detail}", flush=True)

    # write both records, also when rows are not judged
    complete = all(row.status != "not judged" for row in rows)
    met = all(row.status == "met" for row in rows)
    record = {"generated_by": "tools/bars.py", "block": args.block, "config": args.config, "build": shown(build),
              "complete": complete, "met": met, "rows": [row.record() for row in rows],
              "inputs": dict(sorted(sources.states.items()))}
    Path(args.json).write_text(json.dumps(record, indent=2) + "\n")
    Path(args.markdown).write_text(markdown(args.block, args.config, build, rows, sources))
    counts = {status: sum(row.status == status for row in rows) for status in ("met", "open", "not judged")}
    print(f"bars: {len(rows)} rows, {counts['met']} met, {counts['open']} open, {counts['not judged']} not judged; "
          f"wrote {args.markdown} and {args.json}", flush=True)
    if not complete:
        print("bars: FAIL, the table is not complete", flush=True)
        return 1
    if args.require_met and not met:
        print("bars: FAIL, bars are open", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
