#!/usr/bin/env python3
# Changed hops of a netlist drop on its final map

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from ouidah_scan import drop, writers  # noqa: E402
from ouidah_scan.errors import InputError  # noqa: E402
from ouidah_scan.partition import chain_lengths  # noqa: E402

PROGRAM = "drop_hops"
HOLD_STEPS = ("holdfix", "holdfix_routed")
CAUSES = drop.CAUSES + ("hold_move",)


class Unattributed(Exception):
    pass


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def read_map(path, role):
    try:
        loaded = writers.read_map(str(path))
    except InputError as error:
        raise InputError(f"{role}: {error}") from None
    chains = drop.previous_chains(loaded)
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f"{role} {path} has chains {sorted(chains)}, not 0 to {len(chains) - 1}")
    cells = sum(len(names) for names in chains.values())
    say(f"read {role} {path}: step {loaded.header['step']}, {len(chains)} chains, {cells} cells")
    return {"path": str(path), "step": loaded.header["step"],
            "checksum": loaded.header["checksum"], "chains": chains}


def read_report(path, role):
    try:
        with open(path, encoding="utf-8") as stream:
            data = json.load(stream)
    except OSError as error:
        raise InputError(f"{role} {path}: {error.strerror}") from None
    except ValueError as error:
        raise InputError(f"{role} {path} is not JSON: {error}") from None
    if not isinstance(data, dict) or not isinstance(data.get("step"), str):
        raise InputError(f"{role} {path} is no ouidah-scan report (no step)")
    say(f"read {role} {path}: step {data['step']}, checksum {str(data.get('checksum'))[:12]}")
    return data


def need_keys(data, keys, path, why):
    missing = [key for key in keys if key not in data]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}: {why}")


def hop_list(items, path, causes=()):
    """Hop entries of a report, refused where one lacks a field or names an unknown cause."""
    if not isinstance(items, list):
        raise InputError(f"{path}: a hop list is not a list")
    for item in items:
        fields = ("chain", "from", "to") + (("cause",) if causes else ())
        if not isinstance(item, dict) or any(field not in item for field in fields):
            raise InputError(f"{path}: hop entry {item!r} lacks one of {', '.join(fields)}")
        if causes and item["cause"] not in causes:
            raise InputError(f"{path}: hop entry {item!r} has an unknown cause")
    return items


def check_reports(stitch, stitch_path, holds, previous, final):
    """Refuse reports that are not one drop run from the previous map to the final map."""
    need_keys(stitch, ("changed_hop_list", "matching", "previous_map", "lower_bound",
                       "lower_bound_terms", "checksum"),
              stitch_path, "it is not the report of stitch --previous-map")
    if stitch["step"] != "stitch":
        raise InputError(f"{stitch_path} is the report of {stitch['step']}, not of stitch")
    hop_list(stitch["changed_hop_list"], stitch_path, drop.CAUSES)
    taken = stitch["previous_map"].get("checksum")
    if taken is not None and taken != previous["checksum"]:
        raise InputError(f"{stitch_path} was stitched from a previous map with checksum "
                         f"{taken[:12]}, not {previous['checksum'][:12]} of {previous['path']}")
    last = ("stitch", stitch["checksum"], stitch_path)
    for data, path in holds:
        need_keys(data, ("moves", "previous_map", "input_checksum", "checksum"), path,
                  "holdfix must be given --previous-map in a drop")
        if data["previous_map"].get("checksum") != previous["checksum"]:
            raise InputError(f"{path} names a previous map with checksum "
                             f"{str(data['previous_map'].get('checksum'))[:12]}, not "
                             f"{previous['checksum'][:12]} of {previous['path']}")
        if data["input_checksum"] != last[1]:
            raise InputError(f"{path} repaired a map with checksum {data['input_checksum'][:12]}, "
                             f"not the {last[0]} output {last[1][:12]} of {last[2]}")
        for move in data["moves"]:
            if "created_hops" not in move:
                raise InputError(f"{path}: move {move.get('move')} lists no created_hops")
            hop_list(move["created_hops"], path)
        last = (data["step"], data["checksum"], path)
    if final["checksum"] != last[1]:
        raise InputError(f"final map {final['path']} has checksum {final['checksum'][:12]}, "
                         f"not the {last[0]} output {last[1][:12]} of {last[2]}")


def cells_of(chains):
    return [name for index in sorted(chains) for name in chains[index]]


def bound_terms(before, after, kept):
    """Lower bound and its terms, from the previous chains under new names and the final ones."""
    survivors = [sum(1 for name in before[index] if name in kept) for index in sorted(before)]
    targets = chain_lengths(len(cells_of(after)), len(after))
    runs = drop.removed_runs(before, kept)
    inserted = len(cells_of(after)) - len(kept)
    terms = {"insertions": inserted, "removal_runs": runs,
             "chains_over_target": drop.lower_bound(0, 0, survivors, targets)}
    return drop.lower_bound(runs, inserted, survivors, targets), terms


def attribute(entries, stitch, holds):
    """Give every changed hop the step that last made it; refuse one that none made."""
    made = {}
    for entry in stitch["changed_hop_list"]:
        made[drop.hop_key(entry)] = (entry["cause"], "stitch")
    for data, _ in holds:
        for move in data["moves"]:
            for entry in move["created_hops"]:
                made[drop.hop_key(entry)] = ("hold_move", data["step"])
    missing = []
    for entry in entries:
        found = made.get(drop.hop_key(entry))
        if found is None:
            missing.append(entry)
            continue
        entry["cause"], entry["step"] = found
    if missing:
        listed = "; ".join(f"chain {entry['chain']} {entry['from']} -> {entry['to']}"
                           for entry in missing[:10])
        more = f" and {len(missing) - 10} more" if len(missing) > 10 else ""
        raise Unattributed(f"{len(missing)} changed hops have no cause in the reports: "
                           f"{listed}{more}")


def count(args):
    previous = read_map(args.previous_map, "previous map")
    final = read_map(args.map, "final map")
    fresh = read_map(args.fresh_map, "fresh map") if args.fresh_map else None
    stitch = read_report(args.stitch_report, "stitch report")
    holds = [(read_report(path, "holdfix report"), path) for path in args.holdfix_report]
    steps = [data["step"] for data, _ in holds]
    for step in steps:
        if step not in HOLD_STEPS:
            raise InputError(f"a holdfix report is the report of {step}")
    if len(set(steps)) != len(steps):
        raise InputError(f"two holdfix reports of one step: {', '.join(steps)}")
    holds.sort(key=lambda item: HOLD_STEPS.index(item[0]["step"]))
    check_reports(stitch, args.stitch_report, holds, previous, final)
    say("reports follow from the previous map to the final map by their checksums")

    # match the cell sets
    if len(previous["chains"]) != len(final["chains"]):
        raise InputError(f"previous map has {len(previous['chains'])} chains and the final "
                         f"map {len(final['chains'])}")
    names = cells_of(final["chains"])
    matched = drop.match_registers(cells_of(previous["chains"]), names, "final map")
    renamed = sorted((old, new) for old, new in matched.items() if old != new)
    listed = stitch["matching"]
    mine = {"survivors": len(matched), "removed": len(cells_of(previous["chains"])) - len(matched),
            "inserted": len(names) - len(matched)}
    theirs = {key: listed.get(key) for key in mine}
    if mine != theirs or renamed != sorted((item["previous"], item["new"])
                                           for item in listed.get("renamed", [])):
        raise InputError(f"the maps give {mine['survivors']} survivors, {mine['removed']} removed, "
                         f"{mine['inserted']} inserted and {len(renamed)} renamed, the stitch "
                         f"report {theirs['survivors']}, {theirs['removed']}, "
                         f"{theirs['inserted']} and {len(listed.get('renamed', []))}")
    if fresh is not None and (sorted(cells_of(fresh["chains"])) != sorted(names)
                              or len(fresh["chains"]) != len(final["chains"])):
        raise InputError(f"fresh map {fresh['path']} does not hold the final map's "
                         f"{len(names)} cells in {len(final['chains'])} chains")
    known = set(names)
    for data, path in [(stitch, args.stitch_report)] + holds:
        lists = [stitch["changed_hop_list"]] if data is stitch else \
            [move["created_hops"] for move in data["moves"]]
        for entry in (item for items in lists for item in items):
            for end in (entry["from"], entry["to"]):
                if end not in ("head", "tail") and end not in known:
                    raise InputError(f"{path} names cell {end}, which the final map does not hold")
    say(f"{mine['survivors']} survivors ({len(renamed)} renamed), {mine['removed']} removed, "
        f"{mine['inserted']} inserted")

    # changed hops and their causes
    before = {index: [matched.get(name, name) for name in chain]
              for index, chain in previous["chains"].items()}
    entries = drop.changed_entries(final["chains"], before)
    attribute(entries, stitch, holds)
    bound, terms = bound_terms(before, final["chains"], set(matched.values()))
    if bound != stitch["lower_bound"] or terms != stitch["lower_bound_terms"]:
        raise InputError(f"the maps give a lower bound of {bound} {terms}, the stitch report "
                         f"{stitch['lower_bound']} {stitch['lower_bound_terms']}")
    by_cause = {cause: sum(1 for entry in entries if entry["cause"] == cause) for cause in CAUSES}
    say(f"{len(entries)} changed hops against a lower bound of {bound} "
        f"(I {terms['insertions']}, R {terms['removal_runs']}, E {terms['chains_over_target']}), "
        f"{len(entries) - bound} over it")
    for cause, number in by_cause.items():
        say(f"  {cause:<12} {number}")

    result = {
        "previous_map": {key: previous[key] for key in ("path", "step", "checksum")},
        "final_map": {key: final[key] for key in ("path", "step", "checksum")},
        "reports": [{"path": str(path), "step": data["step"], "checksum": data["checksum"]}
                    for data, path in [(stitch, args.stitch_report)] + holds],
        "matching": dict(mine, renamed=[{"previous": old, "new": new} for old, new in renamed]),
        "changed_hops": len(entries),
        "lower_bound": bound,
        "lower_bound_terms": terms,
        "over_bound": len(entries) - bound,
        "changed_hops_by_cause": by_cause,
        "changed_hop_list": entries,
        "stitch_changed_hops": stitch.get("changed_hops"),
        "fresh_stitch": None,
        "long_hops": None,
    }
    if fresh is not None:
        fresh_changed = len(drop.changed_entries(fresh["chains"], before))
        result["fresh_stitch"] = {"path": fresh["path"], "changed_hops": fresh_changed}
        say(f"a fresh stitch changes {fresh_changed} hops")
    if "long_hops" in stitch:
        long = stitch["long_hops"]
        result["long_hops"] = {key: long.get(key)
                               for key in ("threshold_um", "count", "longest_um")}
        say(f"the drop's stitch has {long.get('count')} hops over {long.get('threshold_um')} um, "
            f"longest {long.get('longest_um')} um, {stitch.get('long_hops_added')} made by "
            f"the drop")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(prog=PROGRAM, description="Count and explain the changed "
                                     "hops of a netlist drop on its final map.")
    parser.add_argument("--previous-map", required=True,
                        help="final map of the block before the drop")
    parser.add_argument("--map", required=True, help="final map of the drop's run")
    parser.add_argument("--stitch-report", required=True,
                        help="stitch.report.json of the drop's stitch --previous-map")
    parser.add_argument("--holdfix-report", action="append", default=[],
                        help="holdfix or holdfix_routed report.json of the drop's run; repeat")
    parser.add_argument("--fresh-map",
                        help="map of a stitch of the same start without a previous map")
    parser.add_argument("--out", required=True, help="JSON file to write")
    args = parser.parse_args(argv)
    try:
        result = count(args)
    except InputError as error:
        print(f"{PROGRAM}: error: {error}", flush=True)
        return 2
    except Unattributed as error:
        print(f"{PROGRAM}: error: {error}", flush=True)
        return 1
    try:
        Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    except OSError as error:
        print(f"{PROGRAM}: error: cannot write {args.out}: {error.strerror}", flush=True)
        return 2
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
