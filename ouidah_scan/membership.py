"""Scan membership and exclusions."""

import re
from dataclasses import replace

from .errors import StepError
from .model import Exclusion

REASONS = ("no_scan_equivalent", "dont_touch", "dont_touch_net", "unclocked_in_shift",
           "async_not_held", "synchronizer_split", "config")

SYNC_PREFIX = "synchronizer:"
MAX_STAGES = 4


def pattern_regex(pattern):
    """Glob on instance names: * and ? are wildcards, brackets are literal."""
    parts = []
    for char in pattern:
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        else:
            parts.append(re.escape(char))
    return re.compile("".join(parts) + r"\Z")


def is_first_stage(cell):
    return bool(cell.segment and cell.segment.startswith(SYNC_PREFIX)
                and cell.segment_position == 0)


def fact_reason(cell, rules):
    """The first reason that leaves a cell out, with its detail, or None."""
    # Configured exclusions come first, scan cell or not, since a block holds such cells back
    # from scan_replace too and their stated count must see every one.
    for pattern, regex, reason in rules:
        if regex.match(cell.name):
            return "config", f"{reason} (pattern {pattern})"
    if not cell.scan or cell.pins is None:
        return "no_scan_equivalent", "master has no test_cell with scan pins"
    if cell.dont_touch:
        return "dont_touch", "instance is dont-touch"
    if cell.dont_touch_net:
        return "dont_touch_net", "scan-in, scan enable or scan output net is dont-touch"
    if cell.tree is None or cell.edge is None:
        return "unclocked_in_shift", "no test clock reaches the clock pin in shift mode"
    if not cell.async_held:
        return "async_not_held", "asynchronous set or reset is not held inactive in shift mode"
    return None


def find_synchronizers(design, candidates, taken):
    """Synchronizer segments and split first stages among the candidates."""
    followers = {}
    for cell in candidates.values():
        if cell.d_driver:
            followers.setdefault(cell.d_driver, []).append(cell)
    segments, splits = {}, {}
    claimed = set(taken)
    for name in sorted(candidates):
        cell = candidates[name]
        if name in claimed:
            continue

        # A reset synchronizer's first stage loads a constant and is released by an
        # asynchronous clear from outside its domain, so only its structure shows it:
        # a constant D that feeds the D of a register on its own tree.
        if cell.d_constant:
            if not any(item.tree == cell.tree for item in followers.get(name, [])):
                continue
            driver = None
        elif not cell.d_driver:
            continue
        else:
            driver = design.cell(cell.d_driver)
            if driver is None or driver.tree is None or driver.tree == cell.tree:
                continue

        # follow the stages of the same tree
        stages = [cell]
        split = None
        while len(stages) < MAX_STAGES:
            same_tree = [item for item in sorted(followers.get(stages[-1].name, []),
                                                 key=lambda item: item.name)
                         if item.tree == cell.tree and item.name not in claimed
                         and item not in stages]
            same_edge = [item for item in same_tree if item.edge == cell.edge]
            if same_edge:
                stages.append(same_edge[0])
                continue
            if same_tree:
                split = same_tree[0]
            break
        if split is not None and len(stages) == 1:
            source = (f"D from {driver.name} of tree {driver.tree}" if driver is not None
                      else "D constant, a reset synchronizer")
            splits[name] = (f"stage {split.name} is on edge {split.edge} of tree "
                            f"{split.tree}, first stage on edge {cell.edge}; {source}")
            continue
        segments[SYNC_PREFIX + name] = [item.name for item in stages]
        claimed.update(item.name for item in stages)
    return segments, splits


def classify(design, config):
    """Members in name order and exclusions, each with its reason."""
    rules = [(entry.pattern, pattern_regex(entry.pattern), entry.reason)
             for entry in config.membership.exclude]
    scan_count = sum(1 for cell in design.cells if cell.scan and cell.pins is not None)
    exclusions = []
    candidates = {}
    for cell in sorted(design.cells, key=lambda item: item.name):
        found = fact_reason(cell, rules)
        if found is None:
            candidates[cell.name] = replace(cell, segment=None, segment_position=None)
        else:
            exclusions.append(Exclusion(cell.name, cell.master, found[0], found[1]))

    # gather fixed segments from the snapshot, then from the configuration
    segments = {}
    for cell in design.cells:
        if cell.name in candidates and cell.segment is not None:
            segments.setdefault(cell.segment, []).append(
                (cell.segment_position if cell.segment_position is not None else 0, cell.name))
    segments = {name: [item for _, item in sorted(entries)]
                for name, entries in segments.items()}
    placed = {name for entries in segments.values() for name in entries}
    for number, entry in enumerate(config.membership.segments):
        regex = pattern_regex(entry.pattern)
        names = [name for name in sorted(candidates) if regex.match(name) and name not in placed]
        if names:
            segments[f"config_{number}"] = names
            placed.update(names)

    # find synchronizers among the rest
    synchronizers, splits = find_synchronizers(design, candidates, placed)
    for name, detail in splits.items():
        cell = candidates.pop(name)
        exclusions.append(Exclusion(name, cell.master, "synchronizer_split", detail))
    segments.update(synchronizers)

    # mark segment members
    for segment, names in segments.items():
        names = [name for name in names if name in candidates]
        kinds = {(candidates[name].tree, candidates[name].edge) for name in names}
        if len(kinds) > 1:
            raise StepError(f"segment {segment} spans more than one tree and edge: "
                            f"{', '.join(sorted(f'{tree} {edge}' for tree, edge in kinds))}")
        for position, name in enumerate(names):
            candidates[name].segment = segment
            candidates[name].segment_position = position

    # check each configured exclusion against its stated count
    exclusions.sort(key=lambda item: item.instance)
    found = [0] * len(rules)
    for item in exclusions:
        if item.reason == "config":
            found[next(index for index, rule in enumerate(rules) if rule[1].match(item.instance))] += 1
    for entry, count in zip(config.membership.exclude, found):
        if count != entry.count:
            raise StepError(f"configured exclusion {entry.pattern} ({entry.reason}) matches {count} "
                            f"sequential cells, the configuration states {entry.count}")

    # stop when one other reason leaves out too much
    limit = config.membership.max_excluded_share
    for reason in REASONS:
        if reason in ("no_scan_equivalent", "config"):
            continue
        count = sum(1 for item in exclusions if item.reason == reason)
        if count and scan_count and count > limit * scan_count:
            raise StepError(f"reason {reason} leaves out {count} of {scan_count} scan cells "
                            f"({count / scan_count:.1%}), over the limit of {limit:.1%}")
    members = [candidates[name] for name in sorted(candidates)]
    return members, exclusions


def segment_table(members):
    """Segment name to its member names in shift order."""
    table = {}
    for cell in members:
        if cell.segment is not None:
            table.setdefault(cell.segment, []).append((cell.segment_position, cell.name))
    return {name: [item for _, item in sorted(entries)] for name, entries in table.items()}
