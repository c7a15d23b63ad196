"""Map, SCANDEF, change list and report writers."""

import csv
import hashlib
import io
import json
import re
from typing import NamedTuple

from .errors import InputError
from .hop_reasons import explain
from .model import split_pin

MAP_COLUMNS = ["chain", "position", "instance", "parity", "tree", "edge", "head_edge",
               "chain_length"]
DIGEST = re.compile(r"[0-9a-f]{64}\Z")


# Scan checksum


def canonical_lines(chains):
    """Canonical text of chains given as (index, head_net, elements, tail_pin).

    Each element is (instance, in_pin, out_pin).
    """
    lines = []
    for index, head_net, elements, tail_pin in sorted(chains, key=lambda item: item[0]):
        words = [str(index), head_net] + [f"{name}:{in_pin}:{out_pin}"
                                          for name, in_pin, out_pin in elements] + [tail_pin]
        lines.append(" ".join(words) + "\n")
    return "".join(lines)


def plan_chains(plan):
    # leave delay cells out, so that hold buffers of the back end keep the checksum
    return [(chain.index, chain.head_net,
             [(element.name, element.in_pin, element.out_pin) for element in chain.elements
              if element.kind != "delay"],
             chain.tail_pin) for chain in plan.chains]


def canonical_text(plan):
    return canonical_lines(plan_chains(plan))


def digest(text):
    return hashlib.sha256(text.encode("utf-8")).hexdigest()


def checksum(plan):
    return digest(canonical_text(plan))


# Map


def map_rows(plan):
    """One row for each scan cell, in chain and position order."""
    rows = []
    for chain in sorted(plan.chains, key=lambda item: item.index):
        cells = chain.cells()
        if not cells:
            continue
        facts = [plan.cells[element.name] for element in cells]
        head_edge = facts[0].edge
        parity = 0
        position = 0
        for element in chain.elements:
            if element.kind != "cell":
                continue
            cell = plan.cells[element.name]
            rows.append({"chain": chain.index, "position": position, "instance": element.name,
                         "parity": parity, "tree": cell.tree, "edge": cell.edge,
                         "head_edge": head_edge, "chain_length": len(cells)})
            if cell.pins is not None and cell.pins.qn and element.out_pin == cell.pins.qn:
                parity ^= 1
            position += 1
    return rows


def write_map(plan, path, step):
    value = checksum(plan)
    with open(path, "w", newline="", encoding="utf-8") as stream:
        stream.write("# ouidah-scan map\n")
        stream.write(f"# step {step}\n")
        stream.write(f"# checksum {value}\n")
        writer = csv.DictWriter(stream, fieldnames=MAP_COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in map_rows(plan):
            writer.writerow(row)
    return value


class MapFile(NamedTuple):
    rows: list
    header: dict


def read_map(path):
    """Rows and header fields of a map; a malformed file is refused."""
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"map {path}: {error.strerror}") from None

    def refuse(line, message):
        raise InputError(f"map {path} line {line}: {message}")

    lines = text.splitlines()
    expected = ["# ouidah-scan map", "# step ", "# checksum "]
    if len(lines) < 4:
        refuse(len(lines), "file ends before the header row")
    if lines[0].strip() != expected[0]:
        refuse(1, "first line is not '# ouidah-scan map'")
    if not lines[1].startswith(expected[1]) or not lines[1][len(expected[1]):].strip():
        refuse(2, "second line is not '# step STEP'")
    if not lines[2].startswith(expected[2]):
        refuse(3, "third line is not '# checksum DIGEST'")
    header = {"step": lines[1][len(expected[1]):].strip(),
              "checksum": lines[2][len(expected[2]):].strip()}
    if not DIGEST.match(header["checksum"]):
        refuse(3, f"checksum {header['checksum']!r} is not a SHA-256 digest")

    # skip further comments, then read the table
    body = [(number, line) for number, line in enumerate(lines[3:], start=4)
            if line.strip() and not line.startswith("#")]
    if not body:
        refuse(4, "no header row")
    reader = csv.reader(io.StringIO("\n".join(line for _, line in body)))
    table = list(reader)
    if table[0] != MAP_COLUMNS:
        refuse(body[0][0], f"header row is not {','.join(MAP_COLUMNS)}")
    rows = []
    seen = set()
    for (number, _), values in zip(body[1:], table[1:]):
        if len(values) != len(MAP_COLUMNS):
            refuse(number, f"{len(values)} fields, expected {len(MAP_COLUMNS)}")
        row = dict(zip(MAP_COLUMNS, values))
        for key in ("chain", "position", "parity", "chain_length"):
            if not re.fullmatch(r"\d+", row[key]):
                refuse(number, f"{key} {row[key]!r} is not a whole number")
            row[key] = int(row[key])
        if row["parity"] not in (0, 1):
            refuse(number, f"parity {row['parity']} is not 0 or 1")
        for key in ("edge", "head_edge"):
            if row[key] not in ("rise", "fall"):
                refuse(number, f"{key} {row[key]!r} is not rise or fall")
        if not row["instance"] or not row["tree"]:
            refuse(number, "empty instance or tree")
        if row["instance"] in seen:
            refuse(number, f"instance {row['instance']} is listed twice")
        seen.add(row["instance"])
        if rows:
            last = rows[-1]
            if row["chain"] == last["chain"]:
                if row["position"] != last["position"] + 1:
                    refuse(number, f"position {row['position']} does not follow "
                                   f"{last['position']} in chain {row['chain']}")
                if row["head_edge"] != last["head_edge"] or \
                        row["chain_length"] != last["chain_length"]:
                    refuse(number, f"chain {row['chain']} changes its head edge or length")
            elif row["chain"] < last["chain"]:
                refuse(number, f"chain {row['chain']} after chain {last['chain']}")
        if row["position"] == 0 and row["edge"] != row["head_edge"]:
            refuse(number, "head_edge differs from the edge of position 0")
        if (not rows or rows[-1]["chain"] != row["chain"]) and row["position"] != 0:
            refuse(number, f"chain {row['chain']} does not start at position 0")
        rows.append(row)

    # check each chain's length
    counts = {}
    for row in rows:
        counts[row["chain"]] = counts.get(row["chain"], 0) + 1
    for row in rows:
        if counts[row["chain"]] != row["chain_length"]:
            raise InputError(f"map {path}: chain {row['chain']} has {counts[row['chain']]} rows "
                             f"but chain_length {row['chain_length']}")
    return MapFile(rows, header)


# SCANDEF


def def_name(name):
    return name.replace(" ", "\\ ")


def def_pin(path):
    """DEF START/STOP operands of a pin path: instance and pin, or PIN and port."""
    instance, pin = split_pin(path)
    return f"PIN {def_name(pin)}" if instance is None else f"{def_name(instance)} {def_name(pin)}"


def runs_of(plan, chain):
    """Runs of one tree and edge as [key, elements, opening lockup or None].

    A tail latch stays in the last run, after its last cell."""
    runs = []
    latch = None
    for element in chain.elements:
        if element.kind == "lockup":
            latch = element
            continue
        key = None
        if element.kind == "cell":
            cell = plan.cells[element.name]
            key = (cell.tree, cell.edge)
        if latch is not None or not runs or \
                (key is not None and runs[-1][0] is not None and runs[-1][0] != key):
            runs.append([key, [], latch])
            latch = None
        elif runs[-1][0] is None:
            runs[-1][0] = key
        runs[-1][1].append(element)
    return runs


def def_groups(plan, items):
    """FLOATING and ORDERED statements for the items of one run, in order."""
    def bonded(left, right):
        if left.kind == "head" or right.kind in ("lockup", "tail"):
            return True
        if left.kind == "cell" and right.kind == "cell":
            segment = plan.cells[left.name].segment
            return segment is not None and segment == plan.cells[right.name].segment
        return False

    groups = []
    for position, item in enumerate(items):
        if position and bonded(items[position - 1], item):
            groups[-1].append(item)
        else:
            groups.append([item])
    statements = []
    for group in groups:
        kind = "ORDERED" if len(group) > 1 else "FLOATING"
        if kind == "FLOATING" and statements and statements[-1][0] == "FLOATING":
            statements[-1][1].extend(group)
        else:
            statements.append((kind, list(group)))
    return statements


def write_scandef(plan, path, step, design_name):
    value = checksum(plan)
    chains = []
    for chain in sorted(plan.chains, key=lambda item: item.index):
        runs = runs_of(plan, chain)
        for number, (key, elements, latch) in enumerate(runs):
            tree, edge = key if key else ("none", "none")
            following = runs[number + 1] if number + 1 < len(runs) else None
            lines = [f"- chain_{chain.index}_{number}", f"+ PARTITION {def_name(tree)}_{edge}"]
            previous_cells = [element for element in runs[number - 1][1]
                              if element.kind == "cell"] if number else []
            if number == 0:
                lines.append(f"+ START {def_pin(chain.head_pin or chain.head_net)}")
            elif latch is not None:
                lines.append(f"+ START {def_name(latch.name)} {def_name(latch.out_pin)}")
            else:
                last = previous_cells[-1]
                lines.append(f"+ START {def_name(last.name)} {def_name(last.out_pin)}")

            # free cells float; segments, the head latch and each lockup or tail latch with its
            # source are ordered
            items = [element for element in elements if element.kind in ("cell", "head", "tail")]
            if following is not None and following[2] is not None:
                items.append(following[2])
            for kind, members in def_groups(plan, items):
                entries = " ".join(f"{def_name(item.name)} ( IN {def_name(item.in_pin)} ) "
                                   f"( OUT {def_name(item.out_pin)} )" for item in members)
                lines.append(f"+ {kind} {entries}")
            if following is None:
                lines.append(f"+ STOP {def_pin(chain.tail_pin)} ;")
            else:
                first = next(element for element in following[1] if element.kind == "cell")
                lines.append(f"+ STOP {def_name(first.name)} {def_name(first.in_pin)} ;")
            chains.append(lines)
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("VERSION 5.8 ;\n")
        stream.write('DIVIDERCHAR "/" ;\n')
        stream.write('BUSBITCHARS "[]" ;\n')
        stream.write(f"DESIGN {def_name(design_name)} ;\n")
        stream.write(f"# ouidah-scan step {step} checksum {value}\n")
        stream.write(f"SCANCHAINS {len(chains)} ;\n")
        for lines in chains:
            stream.write("  " + lines[0] + "\n")
            for line in lines[1:]:
                stream.write("    " + line + "\n")
        stream.write("END SCANCHAINS\n")
        stream.write("END DESIGN\n")
    return value


class ScanDef(NamedTuple):
    design: str
    step: str
    checksum: str
    chains: list


DEF_TOKEN = re.compile(r"\\.|[^\s\\]+(?:\\.[^\s\\]*)*")


def read_scandef(path):
    """Chains of a SCANDEF, each with its elements in file order."""
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"SCANDEF {path}: {error.strerror}") from None
    header = re.search(r"^# ouidah-scan step (\S+) checksum ([0-9a-f]{64})\s*$", text, re.M)
    if header is None:
        raise InputError(f"SCANDEF {path}: no '# ouidah-scan step STEP checksum DIGEST' line")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if design is None:
        raise InputError(f"SCANDEF {path}: no DESIGN statement")
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END SCANCHAINS", text, re.M | re.S)
    if section is None:
        raise InputError(f"SCANDEF {path}: no SCANCHAINS section")
    declared = int(section.group(1))
    body = "\n".join(line for line in section.group(2).splitlines()
                     if not line.strip().startswith("#"))
    tokens = body.split()
    chains = []
    position = 0

    def refuse(message):
        raise InputError(f"SCANDEF {path}: {message}")

    while position < len(tokens):
        if tokens[position] != "-":
            refuse(f"expected '-' before a chain, found {tokens[position]!r}")
        chain = {"name": tokens[position + 1], "partition": None, "start": None, "stop": None,
                 "groups": [], "elements": []}
        position += 2
        while position < len(tokens) and tokens[position] != ";":
            if tokens[position] != "+":
                refuse(f"chain {chain['name']}: unexpected {tokens[position]!r}")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "PARTITION":
                chain["partition"] = tokens[position]
                position += 1
                if position < len(tokens) and tokens[position] == "MAXBITS":
                    position += 2
            elif keyword in ("START", "STOP"):
                first = tokens[position]
                second = tokens[position + 1] if position + 1 < len(tokens) else None
                if second in ("+", ";", None):
                    chain[keyword.lower()] = (first, None)
                    position += 1
                else:
                    chain[keyword.lower()] = (first, second)
                    position += 2
            elif keyword in ("FLOATING", "ORDERED"):
                members = []
                while position < len(tokens) and tokens[position] not in ("+", ";"):
                    if tokens[position] == "(":
                        # the short form ( INSTANCE IN_PIN OUT_PIN )
                        end = tokens.index(")", position)
                        words = tokens[position + 1:end]
                        if len(words) != 3:
                            refuse(f"chain {chain['name']}: cannot read ( {' '.join(words)} )")
                        members.append(tuple(words))
                        position = end + 1
                        continue
                    # the DEF form INSTANCE ( IN PIN ) ( OUT PIN ) ( BITS N )
                    entry = {"IN": None, "OUT": None}
                    instance = tokens[position]
                    position += 1
                    while position + 3 < len(tokens) + 1 and tokens[position] == "(":
                        end = tokens.index(")", position)
                        words = tokens[position + 1:end]
                        if len(words) != 2 or words[0] not in ("IN", "OUT", "BITS"):
                            refuse(f"chain {chain['name']}: cannot read ( {' '.join(words)} )")
                        entry[words[0]] = words[1]
                        position = end + 1
                    members.append((instance, entry["IN"], entry["OUT"]))
                chain["groups"].append((keyword, members))
                chain["elements"] += members
            elif keyword == "COMMONSCANPINS":
                while position < len(tokens) and tokens[position] == "(":
                    position = tokens.index(")", position) + 1
            else:
                refuse(f"chain {chain['name']}: unknown keyword {keyword}")
        if position >= len(tokens):
            refuse(f"chain {chain['name']} has no closing ';'")
        position += 1
        if chain["start"] is None or chain["stop"] is None:
            refuse(f"chain {chain['name']} has no START or STOP")
        chains.append(chain)
    if len(chains) != declared:
        refuse(f"SCANCHAINS declares {declared} chains but lists {len(chains)}")
    return ScanDef(design.group(1), header.group(1), header.group(2), chains)


# Change list


SAFE = re.compile(r"[A-Za-z0-9_.:/\-]+\Z")


def tcl_word(text):
    """Quote a name for Tcl; brackets and other specials are brace-quoted."""
    if SAFE.match(text):
        return text
    if "{" not in text and "}" not in text and not text.endswith("\\") and "\n" not in text:
        return "{" + text + "}"
    return "".join("\\" + char if not char.isalnum() and char not in "_./:-" else char
                   for char in text)


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


def edit_line(edit):
    kind = edit.kind
    if kind == "make_instance":
        return f"make_instance {tcl_word(edit.name)} {tcl_word(edit.master)}"
    if kind == "make_net":
        # make_net appends a counter to a name the database has seen, so nets are made by odb
        return f"odb::dbNet_create [ord::get_db_block] {tcl_word(edit.net or edit.name)}"
    if kind == "connect":
        return f"connect_pin {tcl_word(edit.net)} {tcl_word(edit.pin)}"
    if kind == "disconnect":
        return f"disconnect_pin {tcl_word(edit.net)} {tcl_word(edit.pin)}"
    if kind == "delete_instance":
        return f"delete_instance {tcl_word(edit.name)}"
    if kind == "delete_net":
        return f"delete_net {tcl_word(edit.net or edit.name)}"
    if kind in ("unset_dont_touch", "set_dont_touch"):
        return f"{kind} {tcl_word(edit.name)}"
    if kind == "place":
        return (f"place_inst -name {tcl_word(edit.name)} "
                f"-location {{{number(edit.x)} {number(edit.y)}}} -orientation {edit.orient or 'R0'}")
    raise ValueError(f"unknown edit kind {kind}")


def write_changes(edits, path, step, input_sha256, checksum):
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("# ouidah-scan change list\n")
        stream.write(f"# step {step}\n")
        stream.write(f"# input sha256 {input_sha256}\n")
        stream.write(f"# checksum {checksum}\n")
        for edit in edits:
            stream.write(edit_line(edit) + "\n")


# Report


def chain_summary(plan, chain):
    cells = chain.cells()
    trees = []
    for element in cells:
        cell = plan.cells[element.name]
        label = f"{cell.tree} {cell.edge}"
        if not trees or trees[-1] != label:
            trees.append(label)
    return {
        "index": chain.index,
        "length": len(cells),
        "head_edge": plan.cells[cells[0].name].edge if cells else None,
        "trees": trees,
        "lockups": sum(1 for element in chain.elements if element.kind == "lockup"),
        "head_latch": any(element.kind == "head" for element in chain.elements),
        "tail_latch": any(element.kind == "tail" for element in chain.elements),
        "estimated_wire_um": round(chain.estimated_wire_um, 3),
    }


def long_hops(plan, threshold_um):
    """Hops between consecutive cells of a chain longer than the threshold.

    Lengths are Manhattan distances between cell centres of the start placement. Latches
    and delay cells on a hop are left out, because they are placed beside its launch cell.
    """
    hops = []
    for chain in sorted(plan.chains, key=lambda item: item.index):
        cells = [plan.cells[element.name] for element in chain.cells()]
        for launch, capture in zip(cells, cells[1:]):
            length = abs(launch.x - capture.x) + abs(launch.y - capture.y)
            if length > threshold_um:
                hops.append({"chain": chain.index, "from": launch.name, "to": capture.name,
                             "length_um": round(length, 3)})
    return {"threshold_um": threshold_um, "count": len(hops),
            "wire_um": round(sum(hop["length_um"] for hop in hops), 3),
            "longest_um": max((hop["length_um"] for hop in hops), default=0.0),
            "hops": hops}


def report_data(plan, step, extra=None, long_hop_um=None):
    data = {
        "step": step,
        "checksum": checksum(plan),
        "chains": [chain_summary(plan, chain)
                   for chain in sorted(plan.chains, key=lambda item: item.index)],
        "exclusions": [{"instance": item.instance, "master": item.master,
                        "reason": item.reason, "detail": item.detail}
                       for item in plan.exclusions],
        "short_hops": [dict(item) for item in plan.short_hops],
        "new_cells": [{"instance": item.name, "master": item.master,
                       "x_um": round(item.x, 4), "y_um": round(item.y, 4)}
                      for item in plan.new_cells],
    }
    if long_hop_um is not None:
        long = long_hops(plan, long_hop_um)
        long["by_reason"] = explain(plan, long["hops"], long_hop_um)
        data["long_hops"] = long
    data.update(plan.report or {})
    data.update(extra or {})
    return data


def table(headings, rows):
    widths = [max([len(str(heading))] + [len(str(row[k])) for row in rows])
              for k, heading in enumerate(headings)]
    lines = ["  ".join(str(heading).ljust(width) for heading, width in zip(headings, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    return "\n".join(line.rstrip() for line in lines)


def write_report(plan, directory, step, extra=None, long_hop_um=None):
    """STEP.report.json and STEP.report.txt in a directory; returns the data."""
    data = report_data(plan, step, extra, long_hop_um)
    base = f"{directory}/{step}.report"
    with open(base + ".json", "w", encoding="utf-8") as stream:
        json.dump(data, stream, indent=1)
        stream.write("\n")

    chains = data["chains"]
    lengths = [chain["length"] for chain in chains]
    total_wire = sum(chain["estimated_wire_um"] for chain in chains)
    parts = [f"ouidah-scan {step} report", "",
             f"checksum {data['checksum']}",
             f"chains {len(chains)}, lengths {min(lengths, default=0)} to "
             f"{max(lengths, default=0)}, "
             f"{sum(chain['lockups'] for chain in chains)} lockup latches, "
             f"{sum(1 for chain in chains if chain['head_latch'])} head latches, "
             f"{sum(1 for chain in chains if chain['tail_latch'])} tail latches",
             f"estimated scan wire {total_wire:.1f} um"]
    if "long_hops" in data:
        long = data["long_hops"]
        parts.append(f"{long['count']} hops over {long['threshold_um']:g} um, "
                     f"{long['wire_um']:.1f} um, longest {long['longest_um']:.1f} um")
        parts.append("long hops by reason: " + ", ".join(
            f"{reason} {count}" for reason, count in long["by_reason"].items()))
    if "measured_wire_um" in data:
        parts.append(f"measured scan wire {data['measured_wire_um']} um")
    if "changed_hops" in data:
        parts.append(f"changed hops {data['changed_hops']}, lower bound {data.get('lower_bound')}")
    if "lower_bound_terms" in data:
        terms = data["lower_bound_terms"]
        parts.append(f"lower bound from {terms['insertions']} insertions, "
                     f"{terms['removal_runs']} removed runs and {terms['chains_over_target']} "
                     f"chains over their target")
    if "matching" in data:
        matching = data["matching"]
        parts.append(f"survivors {matching['survivors']} ({len(matching['renamed'])} renamed), "
                     f"removed {matching['removed']}, inserted {matching['inserted']}")
    if "changed_hops_by_cause" in data:
        parts.append("changed hops by cause: " + ", ".join(
            f"{cause} {number}" for cause, number in data["changed_hops_by_cause"].items()))
    if "stretched_hops" in data:
        parts.append(f"stretched hops reordered {data['stretched_hops']['reordered']}, "
                     f"left {data['stretched_hops']['left']}")
    if "long_hops_added" in data:
        parts.append(f"long hops made by the drop {data['long_hops_added']}")
    if "parasitics" in data:
        parts.append(f"parasitics {data['parasitics']}")
    parts += ["", "Chains", table(
        ["chain", "length", "head", "lockups", "head_latch", "tail_latch", "wire_um", "trees"],
        [[chain["index"], chain["length"], chain["head_edge"], chain["lockups"],
          "yes" if chain["head_latch"] else "no", "yes" if chain["tail_latch"] else "no",
          f"{chain['estimated_wire_um']:.1f}", ", ".join(chain["trees"])] for chain in chains])]
    reasons = {}
    for item in data["exclusions"]:
        reasons[item["reason"]] = reasons.get(item["reason"], 0) + 1
    parts += ["", f"Exclusions ({len(data['exclusions'])})",
              table(["reason", "count"], sorted(reasons.items()))]
    if data["exclusions"]:
        parts += ["", table(["instance", "master", "reason", "detail"],
                            [[item["instance"], item["master"], item["reason"], item["detail"]]
                             for item in data["exclusions"]])]
    parts += ["", f"Short hops ({len(data['short_hops'])})"]
    if data["short_hops"]:
        parts.append(table(["chain", "from", "to", "slack_ns", "reason"],
                           [[item.get("chain"), item.get("from"), item.get("to"),
                             item.get("slack_ns"), item.get("reason")]
                            for item in data["short_hops"]]))
    if "long_hops" in data:
        long = data["long_hops"]
        parts += ["", f"Long hops ({long['count']} over {long['threshold_um']:g} um)"]
        if long["hops"]:
            parts.append(table(["chain", "from", "to", "length_um", "reason", "detail"],
                               [[hop["chain"], hop["from"], hop["to"], f"{hop['length_um']:.1f}",
                                 hop["reason"], hop["detail"]] for hop in long["hops"]]))
    if "changed_hop_list" in data:
        listed = data["changed_hop_list"]
        parts += ["", f"Changed hops ({len(listed)})"]
        if listed:
            parts.append(table(["chain", "from", "to", "cause"],
                               [[item["chain"], item["from"], item["to"], item["cause"]]
                                for item in listed]))
    if "matching" in data:
        renamed = data["matching"]["renamed"]
        parts += ["", f"Renamed survivors ({len(renamed)})"]
        if renamed:
            parts.append(table(["previous", "new"], [[item["previous"], item["new"]]
                                                     for item in renamed]))
    parts += ["", f"New cells ({len(data['new_cells'])})"]
    if data["new_cells"]:
        parts.append(table(["instance", "master", "x_um", "y_um"],
                           [[item["instance"], item["master"], item["x_um"], item["y_um"]]
                            for item in data["new_cells"]]))
    with open(base + ".txt", "w", encoding="utf-8") as stream:
        stream.write("\n".join(parts) + "\n")
    return data
