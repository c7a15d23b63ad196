#!/usr/bin/env python3
# Scan pattern generation and check

import argparse
import csv
import hashlib
import json
import random
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

MAP_COLUMNS = ["chain", "position", "instance", "parity", "tree", "edge",
               "head_edge", "chain_length"]
CARE_FRACTION = 0.6
DESCRIPTION_KEYS = {"generated_by", "name", "channels", "chains", "ring", "injectors",
                    "phase_shifter", "init_cycles", "compactor"}
RING_KEYS = {"length", "polynomial", "taps"}


class PatternError(Exception):
    pass


def fail(message):
    raise PatternError(message)


@dataclass
class Decompressor:
    name: str
    channels: int
    chains: int
    length: int
    taps: list
    injectors: list
    phase_shifter: list
    init_cycles: int
    compactor: list
    polynomial: str = ""

    @classmethod
    def from_dict(cls, data, source="decompressor"):
        unknown = set(data) - DESCRIPTION_KEYS
        unknown |= {f"ring.{key}" for key in set(data.get("ring", {})) - RING_KEYS}
        if unknown:
            fail(f"{source}: unknown keys {sorted(unknown)}")
        try:
            ring = data["ring"]
            result = cls(name=str(data["name"]), channels=int(data["channels"]),
                         chains=int(data["chains"]), length=int(ring["length"]),
                         taps=[tuple(map(int, tap)) for tap in ring["taps"]],
                         injectors=[tuple(map(int, inj)) for inj in data["injectors"]],
                         phase_shifter=[list(map(int, row)) for row in data["phase_shifter"]],
                         init_cycles=int(data["init_cycles"]),
                         compactor=[list(map(int, row)) for row in data["compactor"]],
                         polynomial=str(ring.get("polynomial", "")))
        except (KeyError, TypeError, ValueError) as error:
            fail(f"{source}: missing or malformed field ({error})")
        result.check(source)
        return result

    @classmethod
    def load(cls, path):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, json.JSONDecodeError) as error:
            fail(f"{path}: cannot read decompressor description ({error})")
        return cls.from_dict(data, str(path))

    def check(self, source):
        length, channels, chains = self.length, self.channels, self.chains
        if length < 2 or channels < 1 or chains < 1 or self.init_cycles < 0:
            fail(f"{source}: sizes out of range")
        for tap in self.taps:
            if len(tap) != 2 or not all(0 <= s < length for s in tap):
                fail(f"{source}: tap {list(tap)} outside the ring")
        if len(set(self.taps)) != len(self.taps):
            fail(f"{source}: repeated tap")
        for inj in self.injectors:
            if len(inj) != 2 or not 0 <= inj[0] < channels or not 0 <= inj[1] < length:
                fail(f"{source}: injector {list(inj)} out of range")
        if {inj[0] for inj in self.injectors} != set(range(channels)):
            fail(f"{source}: every channel needs an injector")
        if len(self.phase_shifter) != chains:
            fail(f"{source}: phase shifter has {len(self.phase_shifter)} rows for {chains} chains")
        for row in self.phase_shifter:
            if not row or len(set(row)) != len(row) or not all(0 <= s < length for s in row):
                fail(f"{source}: phase shifter row {row} is empty, repeated or outside the ring")
        if len(self.compactor) != channels:
            fail(f"{source}: compactor has {len(self.compactor)} outputs for {channels} channels")
        listed = sorted(k for row in self.compactor for k in row)
        if listed != list(range(chains)):
            fail(f"{source}: compactor must list every chain exactly once")

    @property
    def tap_sources(self):
        sources = [[] for _ in range(self.length)]
        for source, stage in self.taps:
            sources[stage].append(source)
        return sources

    @property
    def injected(self):
        inputs = [[] for _ in range(self.length)]
        for channel, stage in self.injectors:
            inputs[stage].append(channel)
        return inputs

    def step(self, state, channel_values):
        """Next ring state; works on bits or on GF(2) masks held in ints."""
        length = self.length
        sources, inputs = self.tap_sources, self.injected
        new = [state[stage - 1] for stage in range(length)]
        for stage in range(length):
            for source in sources[stage]:
                new[stage] ^= state[source]
            for channel in inputs[stage]:
                new[stage] ^= channel_values[channel]
        return new

    def heads(self, state):
        result = []
        for row in self.phase_shifter:
            value = 0
            for stage in row:
                value ^= state[stage]
            result.append(value)
        return result

    def head_masks(self, cycles):
        """Head masks of every chain in every cycle, after that cycle's ring update.

        Variable t * channels + c is channel c's bit in cycle t, sampled by the ring on
        the rising test clock edge that starts cycle t.
        """
        state = [0] * self.length
        masks = []
        for cycle in range(cycles):
            variables = [1 << (cycle * self.channels + c) for c in range(self.channels)]
            state = self.step(state, variables)
            masks.append(self.heads(state))
        return masks


@dataclass
class MapRow:
    chain: int
    position: int
    instance: str
    parity: int
    tree: str
    edge: str
    head_edge: str
    chain_length: int


@dataclass
class ScanMap:
    rows: list
    step: str
    checksum: str
    digest: str

    @property
    def longest(self):
        return max(row.chain_length for row in self.rows)


def read_map(path, chains=None):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: cannot read map ({error})")
    digest = hashlib.sha256(text.encode()).hexdigest()
    lines = text.splitlines()
    comments = [line for line in lines if line.startswith("#")]
    if len(comments) < 3 or comments[0].strip() != "# ouidah-scan map":
        fail(f"{path}: not an ouidah-scan map")
    fields = {}
    for line in comments[1:3]:
        parts = line[1:].split()
        if len(parts) != 2 or parts[0] not in ("step", "checksum"):
            fail(f"{path}: malformed comment line '{line}'")
        fields[parts[0]] = parts[1]
    if set(fields) != {"step", "checksum"}:
        fail(f"{path}: step and checksum lines are required")

    body = [line for line in lines if line and not line.startswith("#")]
    reader = csv.reader(body)
    header = next(reader, None)
    if header != MAP_COLUMNS:
        fail(f"{path}: header must be {','.join(MAP_COLUMNS)}")
    rows = []
    for number, record in enumerate(reader, start=2):
        if len(record) != len(MAP_COLUMNS):
            fail(f"{path}: row {number} has {len(record)} fields")
        try:
            row = MapRow(int(record[0]), int(record[1]), record[2], int(record[3]),
                         record[4], record[5], record[6], int(record[7]))
        except ValueError:
            fail(f"{path}: row {number} has a malformed number")
        if row.parity not in (0, 1) or row.edge not in ("rise", "fall") \
                or row.head_edge not in ("rise", "fall") or not row.instance:
            fail(f"{path}: row {number} has a bad parity, edge or instance")
        rows.append(row)
    if not rows:
        fail(f"{path}: map has no cells")

    # check chain structure
    seen = set()
    by_chain = {}
    for row in rows:
        if row.instance in seen:
            fail(f"{path}: instance {row.instance} appears twice")
        seen.add(row.instance)
        by_chain.setdefault(row.chain, []).append(row)
    if [(r.chain, r.position) for r in rows] != sorted((r.chain, r.position) for r in rows):
        fail(f"{path}: rows are not in chain and position order")
    if chains is not None and sorted(by_chain) != list(range(chains)):
        fail(f"{path}: map has chains {sorted(by_chain)[:5]}..., expected 0 to {chains - 1}")
    for chain, members in by_chain.items():
        length = len(members)
        if [r.position for r in members] != list(range(length)):
            fail(f"{path}: chain {chain} positions are not 0 to {length - 1}")
        if any(r.chain_length != length for r in members):
            fail(f"{path}: chain {chain} chain_length differs from its {length} rows")
        head = members[0].edge
        if any(r.head_edge != head for r in members):
            fail(f"{path}: chain {chain} head_edge differs from the edge of position 0")
    return ScanMap(rows, fields["step"], fields["checksum"], digest)


def shift_cycles(decompressor, scan_map):
    return scan_map.longest + decompressor.init_cycles + 1


def value_cycle(position, head_edge, cycles):
    """Cycle whose head value the cell at this position holds after the shift."""
    return cycles - (2 if head_edge == "rise" else 1) - position


def cell_masks(decompressor, scan_map, cycles):
    heads = decompressor.head_masks(cycles)
    masks = []
    for row in scan_map.rows:
        cycle = value_cycle(row.position, row.head_edge, cycles)
        if cycle < 0:
            fail(f"chain {row.chain} position {row.position} is beyond {cycles} shift cycles")
        masks.append(heads[cycle][row.chain])
    return masks


class System:
    """Incremental Gaussian elimination over GF(2), rows keyed by their leading bit."""

    def __init__(self):
        self.rows = {}

    def add(self, mask, value):
        """Add mask . x = value; returns False when the row contradicts the stored ones."""
        rows = self.rows
        while mask:
            lead = mask.bit_length() - 1
            stored = rows.get(lead)
            if stored is None:
                rows[lead] = (mask, value)
                return True
            mask ^= stored[0]
            value ^= stored[1]
        return value == 0

    def solve(self, fill=0):
        """A solution; free variables keep their bits from fill."""
        x = fill
        for lead in sorted(self.rows):
            mask, value = self.rows[lead]
            if ((mask & x).bit_count() & 1) != value:
                x ^= 1 << lead
        return x

    @property
    def rank(self):
        return len(self.rows)


def parity(value):
    return value.bit_count() & 1


def encode(masks, parities, care, fill=0):
    """Channel variables loading a cube given as (row, value) pairs, or None."""
    system = System()
    for row, value in care:
        if not system.add(masks[row], value ^ parities[row]):
            return None
    return system.solve(fill)


def draw_cubes(masks, parities, variables, count, rng, max_draws=None, progress=None):
    """Draw random cubes and keep the first count that encode."""
    cells = len(masks)
    top = max(1, int(CARE_FRACTION * variables))
    kept, drawn = [], 0
    bands = {}
    max_draws = max_draws or 50 * count + 1000
    while len(kept) < count:
        if drawn >= max_draws:
            fail(f"only {len(kept)} of {drawn} cubes encoded; the decompressor or map is unusable")
        drawn += 1
        size = min(rng.randint(1, top), cells)
        rows = rng.sample(range(cells), size)
        care = [(row, rng.getrandbits(1)) for row in rows]
        solution = encode(masks, parities, care, rng.getrandbits(variables))
        band = min(9, 10 * (size - 1) // top)
        total, good = bands.get(band, (0, 0))
        bands[band] = (total + 1, good + (solution is not None))
        if solution is not None:
            kept.append((care, solution))
            if progress and len(kept) % progress == 0:
                print(f"  {len(kept)} cubes encoded, {drawn} drawn", flush=True)
    return kept, drawn, bands


def expected_load(masks, parities, solution):
    return "".join(str(parity(mask & solution) ^ bit) for mask, bit in zip(masks, parities))


def channel_words(solution, channels, cycles):
    words = []
    for cycle in range(cycles):
        bits = (solution >> (cycle * channels)) & ((1 << channels) - 1)
        words.append(format(bits, f"0{channels}b"))
    return words


# Data directory

def generate(decompressor_path, map_path, out_dir, cubes, seed, quiet=False):
    decompressor = Decompressor.load(decompressor_path)
    scan_map = read_map(map_path, decompressor.chains)
    cycles = shift_cycles(decompressor, scan_map)
    variables = cycles * decompressor.channels
    print(f"patterns: {decompressor.name}, {len(scan_map.rows)} mapped cells, "
          f"{decompressor.chains} chains, longest {scan_map.longest}, "
          f"{cycles} shift cycles, {variables} variables", flush=True)

    # compute masks
    masks = cell_masks(decompressor, scan_map, cycles)
    parities = [row.parity for row in scan_map.rows]
    zero = [i for i, mask in enumerate(masks) if mask == 0]
    if zero:
        row = scan_map.rows[zero[0]]
        fail(f"{len(zero)} cells get no channel variable, first {row.instance}")

    # draw and solve
    rng = random.Random(seed)
    kept, drawn, bands = draw_cubes(masks, parities, variables, cubes, rng,
                                    progress=None if quiet else 500)
    top = max(1, int(CARE_FRACTION * variables))
    print(f"patterns: encoded {len(kept)} of {drawn} cubes drawn, rate {len(kept) / drawn:.4f}")
    if not quiet:
        for band in sorted(bands):
            low = band * top // 10 + 1
            high = (band + 1) * top // 10
            total, good = bands[band]
            print(f"  care bits {low:4d} to {high:4d}: {good:5d} of {total:5d} encode "
                  f"({good / total:.3f})")

    # write data
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(map_path, out / "map.csv")
    shutil.copyfile(decompressor_path, out / "decompressor.json")
    with open(out / "channels.txt", "w") as handle:
        handle.write(f"// {decompressor.name}: {len(kept)} cubes, {cycles} cycles of "
                     f"{decompressor.channels} channel bits, channel 0 rightmost\n")
        for _, solution in kept:
            handle.write(" ".join(channel_words(solution, decompressor.channels, cycles)) + "\n")
    with open(out / "care.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cube", "chain", "position", "instance", "value"])
        for index, (care, _) in enumerate(kept):
            for row, value in sorted(care):
                cell = scan_map.rows[row]
                writer.writerow([index, cell.chain, cell.position, cell.instance, value])
    with open(out / "expected.txt", "w") as handle:
        for care, solution in kept:
            load = expected_load(masks, parities, solution)
            if any(load[row] != str(value) for row, value in care):
                fail("internal error: a solution misses its own care bits")
            handle.write(load + "\n")
    summary = {
        "decompressor": decompressor.name,
        "map_step": scan_map.step,
        "map_checksum": scan_map.checksum,
        "map_sha256": scan_map.digest,
        "cells": len(scan_map.rows),
        "channels": decompressor.channels,
        "chains": decompressor.chains,
        "shift_cycles": cycles,
        "variables": variables,
        "cubes": len(kept),
        "drawn": drawn,
        "encode_rate": round(len(kept) / drawn, 4),
        "care_bits": sum(len(care) for care, _ in kept),
        "seed": seed,
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"patterns: wrote {out}")
    return summary


def load_data(data_dir):
    data = Path(data_dir)
    try:
        summary = json.loads((data / "summary.json").read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{data}: no readable summary.json ({error})")
    decompressor = Decompressor.load(data / "decompressor.json")
    scan_map = read_map(data / "map.csv", decompressor.chains)
    if scan_map.digest != summary["map_sha256"]:
        fail(f"{data}: map.csv differs from the one the patterns were solved against")
    expected = (data / "expected.txt").read_text().split()
    if len(expected) != summary["cubes"] or any(len(line) != len(scan_map.rows) for line in expected):
        fail(f"{data}: expected.txt does not match summary.json")
    care = {}
    with open(data / "care.csv", newline="") as handle:
        for record in csv.DictReader(handle):
            care.setdefault(int(record["cube"]), []).append(record)
    return summary, decompressor, scan_map, expected, care


def read_channels(path, channels, cycles):
    lines = [line.split() for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    result = []
    for words in lines:
        if len(words) != cycles or any(len(word) != channels for word in words):
            fail(f"{path}: a line does not hold {cycles} words of {channels} bits")
        result.append([[int(word[channels - 1 - c]) for c in range(channels)] for word in words])
    return result


# Check

def check(data_dir, captured_path, map_path=None, fill_limit=20):
    summary, _, scan_map, expected, care = load_data(data_dir)
    if map_path is not None:
        current = read_map(map_path)
        if current.checksum != scan_map.checksum or current.digest != scan_map.digest:
            fail(f"{map_path}: map differs from the one the patterns were solved against")
    try:
        captured = [line for line in Path(captured_path).read_text().split()]
    except OSError as error:
        fail(f"{captured_path}: cannot read captured values ({error})")
    if len(captured) != len(expected):
        fail(f"{captured_path}: {len(captured)} captured loads for {len(expected)} cubes")
    index = {row.instance: i for i, row in enumerate(scan_map.rows)}

    print(f"check: {len(expected)} cubes, {len(scan_map.rows)} mapped cells", flush=True)
    checked = misses = 0
    fill_cells = {}
    for cube, (want, got) in enumerate(zip(expected, captured)):
        if len(got) != len(want):
            fail(f"{captured_path}: cube {cube} has {len(got)} values for {len(want)} cells")
        for record in care.get(cube, []):
            row = index[record["instance"]]
            checked += 1
            if got[row] != record["value"]:
                misses += 1
                print(f"miss: cube {cube} chain {record['chain']} position {record['position']} "
                      f"instance {record['instance']} expected {record['value']} "
                      f"captured {got[row]}")
        if got != want:
            for row, (a, b) in enumerate(zip(want, got)):
                if a != b:
                    fill_cells[row] = fill_cells.get(row, 0) + 1
        if (cube + 1) % 500 == 0:
            print(f"  {cube + 1} cubes compared", flush=True)

    for row in sorted(fill_cells)[:fill_limit]:
        cell = scan_map.rows[row]
        print(f"load mismatch: chain {cell.chain} position {cell.position} "
              f"instance {cell.instance} in {fill_cells[row]} cubes")
    if len(fill_cells) > fill_limit:
        print(f"load mismatch: {len(fill_cells) - fill_limit} more cells")
    print(f"check: {checked} care bits in {len(expected)} cubes, {misses} misses; "
          f"{len(expected) * len(scan_map.rows)} loaded values, "
          f"{len(fill_cells)} cells with a load mismatch")
    if checked == 0:
        print("check: FAIL, nothing was checked")
        return 1
    if misses or fill_cells:
        print("check: FAIL")
        return 1
    print("check: PASS")
    return 0


# Ideal-chain simulation

def simulate(data_dir, out_path, chain_map_path=None, limit=None):
    """Load every cube through the RTL semantics with ideal clocks.

    The chains are built from chain_map_path (the data's own map by default), so a
    map that disagrees with the chains shows up as misses in check. Lockup and tail
    latches are left out: a lockup latch passes its launch cell's value on before the
    next cell takes it, and a tail latch only moves the tail to the rising edge, so the
    loaded values depend on neither, and nothing here unloads.
    """
    summary, decompressor, scan_map, expected, _ = load_data(data_dir)
    physical = read_map(chain_map_path, decompressor.chains) if chain_map_path else scan_map
    cycles = summary["shift_cycles"]
    loads = read_channels(Path(data_dir) / "channels.txt", decompressor.channels, cycles)
    if limit is not None:
        loads = loads[:limit]

    # build chains as runs of one edge
    chains = {}
    for row in physical.rows:
        chains.setdefault(row.chain, []).append(row)
    layout = []
    for chain in sorted(chains):
        runs = []
        for row in chains[chain]:
            if runs and runs[-1][0] == row.edge:
                runs[-1][1].append(row)
            else:
                runs.append((row.edge, [row]))
        layout.append((chain, runs))

    print(f"simulate: {len(loads)} cubes, {cycles} cycles, chains from "
          f"{chain_map_path or 'the data map'}", flush=True)
    with open(out_path, "w") as handle:
        for number, load in enumerate(loads):
            values = _simulate_load(decompressor, layout, load)
            line = []
            for row in scan_map.rows:
                value = values.get(row.instance)
                line.append("x" if value is None else str(value))
            handle.write("".join(line) + "\n")
            if (number + 1) % 500 == 0:
                print(f"  {number + 1} cubes simulated", flush=True)
    print(f"simulate: wrote {out_path}")
    return 0


def _simulate_load(decompressor, layout, load):
    ring = [0] * decompressor.length
    head_net = decompressor.heads(ring)
    latch = list(head_net)
    state = {chain: [[0] * len(cells) for _, cells in runs] for chain, runs in layout}

    for channel_bits in load:
        # rising edge: rise cells take their predecessor, the ring steps, head latches close
        for chain, runs in layout:
            values = state[chain]
            for r, (edge, _) in enumerate(runs):
                if edge == "rise":
                    before = latch[chain] if r == 0 else values[r - 1][-1]
                    values[r] = [before] + values[r][:-1]
        ring = decompressor.step(ring, channel_bits)
        head_net = decompressor.heads(ring)

        # falling edge: fall cells take their predecessor, head latches open
        for chain, runs in layout:
            values = state[chain]
            for r, (edge, _) in enumerate(runs):
                if edge == "fall":
                    before = head_net[chain] if r == 0 else values[r - 1][-1]
                    values[r] = [before] + values[r][:-1]
        latch = list(head_net)

    result = {}
    for chain, runs in layout:
        for (_, cells), values in zip(runs, state[chain]):
            for cell, value in zip(cells, values):
                result[cell.instance] = value ^ cell.parity
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(prog="patterns.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("generate", help="draw cubes, solve them, write channel data")
    command.add_argument("--decompressor", required=True)
    command.add_argument("--map", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--cubes", type=int, default=2000)
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("check", help="compare captured loads with the care bits")
    command.add_argument("--data", required=True)
    command.add_argument("--captured", required=True)
    command.add_argument("--map", help="refuse if this map is not the one solved against")

    command = commands.add_parser("simulate", help="load the cubes into ideal chains")
    command.add_argument("--data", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--chains", help="map the ideal chains are built from")
    command.add_argument("--cubes", type=int)

    args = parser.parse_args(argv)
    try:
        if args.command == "generate":
            if args.cubes < 1:
                fail("--cubes must be at least 1")
            generate(args.decompressor, args.map, args.out, args.cubes, args.seed)
            return 0
        if args.command == "check":
            return check(args.data, args.captured, args.map)
        return simulate(args.data, args.out, args.chains, args.cubes)
    except PatternError as error:
        print(f"patterns: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
