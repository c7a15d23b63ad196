#!/usr/bin/env python3
# Changed hops of a drop against their lower bound

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from ouidah_scan.drop import CAUSES as STITCH_CAUSES  # noqa: E402

PROGRAM = "drop_bound"
CAUSES = STITCH_CAUSES + ("hold_move",)
STEPS = ("stitch", "holdfix", "holdfix_routed")


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def faults(result):
    """Every way in which a drop_hops.py result breaks the bound or leaves a hop without its cause."""
    found = []
    entries = result["changed_hop_list"]
    changed = result["changed_hops"]
    bound = result["lower_bound"]
    terms = result["lower_bound_terms"]

    # count and causes
    if changed != len(entries):
        found.append(f"changed_hops is {changed} but the list holds {len(entries)} hops")
    for entry in entries:
        if entry.get("cause") not in CAUSES or entry.get("step") not in STEPS:
            found.append(f"chain {entry.get('chain')} hop {entry.get('from')} -> {entry.get('to')} has cause "
                         f"{entry.get('cause')!r} and step {entry.get('step')!r}")
    listed = {cause: sum(1 for entry in entries if entry.get("cause") == cause) for cause in CAUSES}
    if result["changed_hops_by_cause"] != listed:
        found.append(f"changed_hops_by_cause {result['changed_hops_by_cause']} is not the list's {listed}")

    # the bound from its terms
    inserted, runs, over = terms["insertions"], terms["removal_runs"], terms["chains_over_target"]
    expected = inserted + max(runs, over, min(inserted, 1))
    if bound != expected:
        found.append(f"lower bound {bound} is not I + max(R, E, min(I, 1)) = {expected}")
    if changed < bound:
        found.append(f"{changed} changed hops are fewer than the lower bound {bound}")
    if result["over_bound"] != changed - bound:
        found.append(f"over_bound is {result['over_bound']}, not {changed - bound}")
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(prog=PROGRAM, description="Check the changed hops of a netlist drop, as "
                                     "tools/drop_hops.py wrote them, against their lower bound and causes.")
    parser.add_argument("result", help="JSON written by tools/drop_hops.py")
    args = parser.parse_args(argv)

    try:
        with open(args.result, encoding="utf-8") as stream:
            result = json.load(stream)
        terms = result["lower_bound_terms"]
        say(f"{args.result}: {result['changed_hops']} changed hops against a lower bound of "
            f"{result['lower_bound']} (I {terms['insertions']}, R {terms['removal_runs']}, "
            f"E {terms['chains_over_target']}), {result['over_bound']} over it")
        found = faults(result)
    except (OSError, ValueError, KeyError, TypeError) as error:
        say(f"error: cannot read {args.result}: {error!r}")
        return 2

    causes = ", ".join(f"{cause} {number}" for cause, number in result["changed_hops_by_cause"].items())
    say(f"causes: {causes}")
    if result.get("fresh_stitch"):
        say(f"a fresh stitch of the same start changes {result['fresh_stitch']['changed_hops']} hops")
    for fault in found:
        say(f"FAIL {fault}")
    if found:
        say(f"failed: {len(found)} faults")
        return 1
    say("passed: every changed hop has its cause, and the count is not under the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
