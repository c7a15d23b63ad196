#!/usr/bin/env python3
# Decompressor design

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import patterns  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Candidates that all load every cube at the bar's care-bit share are told apart at this one.
HARD_FRACTION = 0.75

# Chain counts of the crypto engine, from its scan flop count at about 100 cells a chain
CE_FULL_CHAINS = 27
CE_REDUCED_CHAINS = 22

# Each block configuration: channels, chains, ring stages, feedback taps, the
# nominal chain length used to rate candidates, and the output file.
CONFIGS = {
    ("link_ctrl", "full"): dict(name="link_ctrl_full", channels=4, chains=64, length=64, taps=7,
                                chain_length=100, seed=64, out="blocks/link_ctrl/dft/full.json"),
    ("link_ctrl", "reduced"): dict(name="link_ctrl_reduced", channels=2, chains=8, length=16, taps=5,
                                   chain_length=75, seed=16, out="blocks/link_ctrl/dft/reduced.json"),
    ("crypto_engine", "full"): dict(name="crypto_engine_full", channels=3, chains=CE_FULL_CHAINS, length=48,
                                    taps=7, chain_length=100, seed=48,
                                    out="blocks/crypto_engine/dft/full.json"),
    ("crypto_engine", "reduced"): dict(name="crypto_engine_reduced", channels=2, chains=CE_REDUCED_CHAINS,
                                       length=24, taps=5, chain_length=100, seed=24,
                                       out="blocks/crypto_engine/dft/reduced.json"),
}


# GF(2) polynomials as ints, bit i holding the coefficient of x^i

def poly_mulmod(a, b, modulus):
    degree = modulus.bit_length() - 1
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= modulus
    return result


def poly_powmod(base, exponent, modulus):
    result = 1
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, modulus)
        base = poly_mulmod(base, base, modulus)
        exponent >>= 1
    return result


def poly_text(poly):
    terms = []
    for i in range(poly.bit_length() - 1, -1, -1):
        if (poly >> i) & 1:
            terms.append("1" if i == 0 else "x" if i == 1 else f"x^{i}")
    return " + ".join(terms)


def is_probable_prime(n):
    if n < 2:
        return False
    for p in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        if n % p == 0:
            return n == p
    d, s = n - 1, 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for a in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def prime_factors(n):
    factors = set()
    p = 2
    while p * p <= n and p < 1 << 20:
        while n % p == 0:
            factors.add(p)
            n //= p
        p += 1
    if n > 1:
        if not is_probable_prime(n):
            raise ValueError(f"cannot factor {n}")
        factors.add(n)
    return sorted(factors)


def is_primitive(poly):
    degree = poly.bit_length() - 1
    if degree < 1 or not poly & 1:
        return False
    order = (1 << degree) - 1
    if poly_powmod(2, order, poly) != 1:
        return False
    return all(poly_powmod(2, order // q, poly) != 1 for q in prime_factors(order))


def random_primitive(degree, middle_terms, rng, attempts=200000):
    for _ in range(attempts):
        terms = rng.sample(range(1, degree), middle_terms)
        poly = (1 << degree) | 1
        for term in terms:
            poly |= 1 << term
        if is_primitive(poly):
            return poly
    raise RuntimeError(f"no primitive polynomial of degree {degree} found")


# Ring generator

def ring_apply(length, taps, vector):
    """State after one autonomous step, state held as an int of stage bits."""
    out = 0
    for stage in range(length):
        bit = (vector >> ((stage - 1) % length)) & 1
        out |= bit << stage
    for source, stage in taps:
        out ^= ((vector >> source) & 1) << stage
    return out


def characteristic_polynomial(length, taps):
    """Minimal polynomial of stage 0's unit vector; the characteristic one when its degree is the length."""
    basis = {}
    vector = 1
    for k in range(length + 1):
        reduced, combination = vector, 1 << k
        while reduced:
            lead = reduced.bit_length() - 1
            if lead not in basis:
                break
            reduced ^= basis[lead][0]
            combination ^= basis[lead][1]
        if reduced == 0:
            return combination
        basis[reduced.bit_length() - 1] = (reduced, combination)
        vector = ring_apply(length, taps, vector)
    raise AssertionError("Krylov sequence did not close")


def ring_form(poly):
    """Turn the internal-XOR LFSR of poly into a ring generator with the same polynomial.

    Every feedback connection starts on the last stage. Each is moved back one stage
    at a time, source and destination together, until its source faces its
    destination when the ring is folded in two rows (source + destination near
    length - 1), so that feedback wires are short and no stage drives more than one
    of them. A move is kept only when the characteristic polynomial is unchanged.
    Returns None when the connections cannot all reach distinct folded positions.
    """
    length = poly.bit_length() - 1
    taps = [(length - 1, j) for j in range(1, length) if (poly >> j) & 1]
    if characteristic_polynomial(length, taps) != poly:
        raise AssertionError("internal-XOR form does not have the polynomial")

    # choose distinct folded destinations
    targets, previous = [], -1
    for _, j in taps:
        target = max(j // 2, previous + 1)
        targets.append(target)
        previous = target

    for index in sorted(range(len(taps)), key=lambda i: -taps[i][1]):
        while taps[index][1] != targets[index]:
            source, stage = taps[index]
            trial = list(taps)
            trial[index] = ((source - 1) % length, (stage - 1) % length)
            if characteristic_polynomial(length, trial) != poly:
                return None
            taps = trial
    sources = [t[0] for t in taps]
    stages = [t[1] for t in taps]
    if len(set(sources)) != len(taps) or set(sources) & set(stages):
        return None
    return sorted(taps, key=lambda t: t[1])


def spread_injectors(length, channels, taps):
    """Injection stages evenly spaced, off every feedback destination."""
    busy = {stage for _, stage in taps}
    spacing = length / channels
    for offset in range(int(spacing)):
        stages = [(offset + round(c * spacing)) % length for c in range(channels)]
        if not busy & set(stages):
            return [[c, s] for c, s in enumerate(stages)]
    return [[c, round(c * spacing) % length] for c in range(channels)]


# Phase shifter

def draw_phase_shifter(length, chains, rng, inputs=3):
    """Draw XOR inputs per chain with balanced stage fan-out and no repeated stage pair."""
    limit = -(-chains * inputs // length)
    for _ in range(1000):
        usage = [0] * length
        pairs = set()
        rows = []
        for _ in range(chains):
            for _ in range(200):
                free = [s for s in range(length) if usage[s] < limit]
                if len(free) < inputs:
                    break
                row = sorted(rng.sample(free, inputs))
                row_pairs = {(a, b) for i, a in enumerate(row) for b in row[i + 1:]}
                if not row_pairs & pairs:
                    break
            else:
                row = None
            if row is None or len(free) < inputs:
                break
            rows.append(row)
            pairs |= row_pairs
            for stage in row:
                usage[stage] += 1
        if len(rows) == chains:
            return rows
    raise RuntimeError("no balanced phase shifter found")


def functional_step(length, taps, functional):
    """Row vector times the ring matrix: the functional one cycle later."""
    out = 0
    for stage in range(length):
        out |= ((functional >> ((stage + 1) % length)) & 1) << stage
    for source, stage in taps:
        out ^= ((functional >> stage) & 1) << source
    return out


def minimum_separation(length, taps, rows, limit):
    """Smallest cycle offset at which two chains of the free-running ring repeat each other."""
    functionals = []
    for row in rows:
        value = 0
        for stage in row:
            value |= 1 << stage
        functionals.append(value)
    seen = {}
    for chain, value in enumerate(functionals):
        for offset in range(limit):
            seen.setdefault(value, []).append((chain, offset))
            value = functional_step(length, taps, value)
    best = limit
    for chain, value in enumerate(functionals):
        for other, offset in seen.get(value, []):
            if other != chain:
                best = min(best, offset)
    return best


def ideal_map(chains, chain_length):
    rows = []
    for chain in range(chains):
        for position in range(chain_length):
            rows.append(patterns.MapRow(chain, position, f"c{chain}_{position}", 0, "t",
                                        "rise", "rise", chain_length))
    return patterns.ScanMap(rows, "design", "-", "-")


def encode_rate(description, chain_length, cubes, seed, fraction=None):
    """Share of random cubes that encode: at a fixed care-bit share of the variables, or
    with the pattern check's own uniform care-bit count when fraction is None."""
    decompressor = patterns.Decompressor.from_dict(description)
    scan_map = ideal_map(decompressor.chains, chain_length)
    cycles = patterns.shift_cycles(decompressor, scan_map)
    variables = cycles * decompressor.channels
    masks = patterns.cell_masks(decompressor, scan_map, cycles)
    parities = [0] * len(masks)
    rng = random.Random(seed)
    if fraction is None:
        _, drawn, _ = patterns.draw_cubes(masks, parities, variables, cubes, rng)
        return cubes / drawn
    size = int(fraction * variables)
    good = 0
    for _ in range(cubes):
        rows = rng.sample(range(len(masks)), size)
        care = [(row, rng.getrandbits(1)) for row in rows]
        good += patterns.encode(masks, parities, care) is not None
    return good / cubes


def design(config, candidates, rate_cubes, log=print):
    rng = random.Random(config["seed"])
    length, channels, chains = config["length"], config["channels"], config["chains"]

    # pick the polynomial and fold it into a ring
    for _ in range(1000):
        poly = random_primitive(length, config["taps"], rng)
        taps = ring_form(poly)
        if taps is not None:
            break
    else:
        raise RuntimeError("no polynomial folds into a clean ring")
    if characteristic_polynomial(length, taps) != poly or not is_primitive(poly):
        raise AssertionError("ring form changed the polynomial")
    log(f"polynomial {poly_text(poly)} (primitive)")
    log(f"ring taps [source, stage]: {[list(t) for t in taps]}")
    injectors = spread_injectors(length, channels, taps)
    log(f"injectors [channel, stage]: {injectors}")
    init_cycles = length // channels
    compactor = [[k for k in range(chains) if k % channels == o] for o in range(channels)]
    cycles = config["chain_length"] + init_cycles + 1

    # rate phase shifter candidates that separate the chains by more than a shift
    limit = 8 * cycles
    best = None
    kept = drawn = 0
    while kept < candidates:
        drawn += 1
        if drawn > 50 * candidates:
            raise RuntimeError("too few phase shifters separate the chains by a whole shift")
        rows = draw_phase_shifter(length, chains, rng)
        separation = minimum_separation(length, taps, rows, limit)
        if separation <= cycles:
            log(f"draw {drawn}: separation {separation} cycles, dropped")
            continue
        kept += 1
        description = {
            "name": config["name"], "channels": channels, "chains": chains,
            "ring": {"length": length, "polynomial": poly_text(poly), "taps": [list(t) for t in taps]},
            "injectors": injectors, "phase_shifter": rows, "init_cycles": init_cycles,
            "compactor": compactor,
        }
        rate = encode_rate(description, config["chain_length"], rate_cubes,
                           seed=1000, fraction=patterns.CARE_FRACTION)
        harder = encode_rate(description, config["chain_length"], rate_cubes,
                             seed=2000, fraction=HARD_FRACTION)
        log(f"draw {drawn}: separation {separation}{'+' if separation == limit else ''} "
            f"cycles, encode rate {rate:.3f} at {patterns.CARE_FRACTION} and {harder:.3f} "
            f"at {HARD_FRACTION} x variables")
        score = (rate, harder, separation)
        if best is None or score > best[0]:
            best = (score, drawn, description, separation)
    score, candidate, description, separation = best
    log(f"chose draw {candidate}")
    overall = encode_rate(description, config["chain_length"], rate_cubes, seed=7)
    log(f"encode rate with 1 to {patterns.CARE_FRACTION} x variables care bits: {overall:.3f}")
    return description, separation, overall


def write_json(description, path, command):
    lines = ["{", f'  "generated_by": {json.dumps(command)},']
    ring = description["ring"]
    lines.append(f'  "name": {json.dumps(description["name"])},')
    lines.append(f'  "channels": {description["channels"]},')
    lines.append(f'  "chains": {description["chains"]},')
    lines.append(f'  "ring": {{"length": {ring["length"]}, "polynomial": {json.dumps(ring["polynomial"])},')
    lines.append(f'           "taps": {json.dumps(ring["taps"])}}},')
    lines.append(f'  "injectors": {json.dumps(description["injectors"])},')
    rows = [json.dumps(row) for row in description["phase_shifter"]]
    lines.append('  "phase_shifter": [')
    for start in range(0, len(rows), 8):
        tail = "," if start + 8 < len(rows) else ""
        lines.append("    " + ", ".join(rows[start:start + 8]) + tail)
    lines.append("  ],")
    lines.append(f'  "init_cycles": {description["init_cycles"]},')
    lines.append('  "compactor": [')
    for index, row in enumerate(description["compactor"]):
        tail = "," if index + 1 < len(description["compactor"]) else ""
        lines.append(f"    {json.dumps(row)}{tail}")
    lines.append("  ]")
    lines.append("}")
    text = "\n".join(lines) + "\n"
    if json.loads(text)["phase_shifter"] != description["phase_shifter"]:
        raise AssertionError("JSON writer lost data")
    Path(path).write_text(text)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="design_decompressor.py")
    parser.add_argument("config", nargs="+", choices=["full", "reduced"])
    parser.add_argument("--block", default="link_ctrl", choices=sorted({block for block, _ in CONFIGS}))
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--rate-cubes", type=int, default=400)
    parser.add_argument("--out-dir", help="write here instead of the block's dft folder")
    args = parser.parse_args(argv)

    for name in args.config:
        config = CONFIGS[args.block, name]
        print(f"== {name}: {config['channels']} channels, {config['chains']} chains, "
              f"{config['length']}-stage ring, seed {config['seed']}", flush=True)
        description, separation, rate = design(config, args.candidates, args.rate_cubes,
                                               log=lambda text: print("  " + text, flush=True))
        out = Path(args.out_dir) / Path(config["out"]).name if args.out_dir else ROOT / config["out"]
        out.parent.mkdir(parents=True, exist_ok=True)
        block = "" if args.block == "link_ctrl" else f" --block {args.block}"
        command = (f"tools/design_decompressor.py {name}{block} --candidates {args.candidates} "
                   f"--rate-cubes {args.rate_cubes}; do not edit")
        write_json(description, out, command)
        print(f"  wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
