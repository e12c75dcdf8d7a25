#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : gather traffic and model answers for the collapse bench
# ============================================================================

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import gsf_model as model  # noqa: E402

MASK18 = (1 << 18) - 1
K_MIN = -(1 << 17)
K_MAX = (1 << 17) - 1

# Gap between the first beats of two track-layers, and between merged beats
LAYER_SPACING = 6
RESULT_SPACING = 48


# ============================================================================
# Gather weights
# ============================================================================

def g16(exponent, mantissa):
    return (exponent << 12) | mantissa


def random_g16(rng, low=0, high=15):
    return g16(rng.randint(low, high), rng.randrange(4096))


def tie_g16(rng, top):
    # A magnitude whose dropped bits are exactly one half after alignment
    shift = rng.randint(1, max(1, top - 1))
    exponent = max(1, top - shift)
    shift = top - exponent
    if shift == 0:
        return g16(exponent, rng.randrange(4096))
    base = (4096 + rng.randrange(4096)) >> shift << shift
    return g16(exponent, (base | (1 << (shift - 1))) - 4096)


# ============================================================================
# Children of one track-layer
# ============================================================================

def random_state(rng):
    return [rng.randint(K_MIN, K_MAX) for _ in range(5)]


def children_case(rng, kind, count):
    if kind == "normalization_tie":
        return normalization_tie(rng, count)
    states = [random_state(rng) for _ in range(count)]
    weights = [random_g16(rng) for _ in range(count)]

    if kind == "zeros":
        weights = [0 if rng.random() < 0.5 else w for w in weights]
    elif kind == "underflow":
        weights = [0] * count
    elif kind == "single":
        weights = [0] * count
        weights[rng.randrange(count)] = random_g16(rng)
    elif kind == "small":
        weights = [g16(0, rng.randrange(4096)) if rng.random() < 0.8 else 0 for _ in range(count)]
    elif kind == "tiny":
        weights = [g16(0, rng.randrange(4)) for _ in range(count)]
    elif kind == "spread":
        top = rng.randint(1, 15)
        weights = [random_g16(rng, max(0, top - 16), top) for _ in range(count)]
    elif kind == "ties":
        top = rng.randint(2, 15)
        weights = [tie_g16(rng, top) for _ in range(count)]
        weights[0] = g16(top, rng.randrange(4096))
    elif kind == "largest":
        weights = [g16(15, 4095)] * count
    elif kind == "equal_k":
        value = rng.choice([K_MIN, K_MAX, 0, -1, rng.randint(K_MIN, K_MAX)])
        for state in states:
            state[0] = value
    elif kind == "few_k":
        values = [K_MIN, K_MAX, 0, -1, 1, rng.randint(K_MIN, K_MAX)]
        for state in states:
            state[0] = rng.choice(values)
    elif kind == "extreme":
        for state in states:
            state[:] = [rng.choice([K_MIN, K_MAX, 0, -1]) for _ in range(5)]

    return [model.Component(*state, weight) for state, weight in zip(states, weights)]


def normalization_tie(rng, count):
    # Small magnitudes whose normalized weight is exactly halfway
    while True:
        children = children_case(rng, "random", count)
        for child in children:
            child.w = 0
        for index in rng.sample(range(count), rng.randint(1, 4)):
            children[index].w = g16(0, rng.randrange(1, 200))
        total = sum(child.w for child in children)
        R = model.TABLES.recip[model.recip_index(total)]
        e = model.leading_one(total)
        if any((child.w * R) % (1 << (e + 1)) == 1 << e for child in children):
            return children


CHILD_KINDS = ["random", "random", "zeros", "underflow", "single", "small", "tiny", "spread",
               "ties", "largest", "equal_k", "few_k", "extreme", "normalization_tie"]


# ============================================================================
# Merged components of one result
# ============================================================================

def result_case(rng, kind, count):
    if kind == "mean_tie":
        return rounding_tie(rng, count, 0)
    if kind == "cov_tie":
        return rounding_tie(rng, count, rng.randint(1, 3))
    weights = [rng.randrange(1 << 16) for _ in range(count)]
    centre_k = rng.randint(K_MIN, K_MAX)
    centre_phi = rng.randint(K_MIN, K_MAX)

    def near(centre, width):
        return min(K_MAX, max(K_MIN, centre + rng.randint(-width, width)))

    components = []
    for index in range(count):
        if kind in ("tight", "edge"):
            width = rng.choice([0, 3, 40, 2000])
            k = near(centre_k, width)
            phi = near(K_MAX - 20 if kind == "edge" else centre_phi, width)
            cov = [rng.randint(0, 3000), rng.randint(-300, 300), rng.randint(0, 3000)]
        elif kind == "far":
            k = rng.choice([K_MIN, K_MAX, rng.randint(K_MIN, K_MAX)])
            phi = rng.choice([K_MIN, K_MAX, rng.randint(K_MIN, K_MAX)])
            cov = [rng.choice([K_MIN, K_MAX, rng.randint(K_MIN, K_MAX)]) for _ in range(3)]
        elif kind == "moderate":
            # Offsets around the saturation sizes of the inner terms
            k = near(centre_k, rng.choice([7000, 9000, 70000]))
            phi = near(centre_phi, rng.choice([1700, 2100, 70000]))
            cov = [rng.randint(K_MIN, K_MAX) for _ in range(3)]
        else:
            k = rng.randint(K_MIN, K_MAX)
            phi = rng.randint(K_MIN, K_MAX)
            cov = [rng.randint(K_MIN, K_MAX) for _ in range(3)]
        components.append(model.Component(k, phi, *cov, weights[index]))

    if kind == "zero_sum":
        for component in components:
            component.w = 0
    elif kind == "single":
        for component in components:
            component.w = 0
        components[rng.randrange(count)].w = rng.randrange(1, 1 << 16)
    elif kind == "tied":
        top = rng.randrange(1, 1 << 16)
        for component in components:
            component.w = rng.choice([top, rng.randrange(top)])
    elif kind == "light":
        for component in components:
            component.w = rng.randrange(8)
    elif kind == "heavy":
        for component in components:
            component.w = rng.choice([65535, 65534, 1 << 15])
    return components


def valuation(value):
    return (value & -value).bit_length() - 1


def rounding_tie(rng, count, field):
    # Two components, with the other component's term an odd multiple of the
    # power of two that puts R * sum exactly halfway between two results.
    # Field 0 is the mean curvature, 1 to 3 the covariance terms.
    while True:
        dominant_weight = rng.randint(2, 40)
        other_weight = rng.randint(1, dominant_weight)
        total = dominant_weight + other_weight
        R = model.TABLES.recip[model.recip_index(total)]
        e = model.leading_one(total)
        power = 15 + e - valuation(R * other_weight)
        if 0 <= power <= 15:
            break
    term = rng.choice([1, -1, 3, -3]) << power
    k = rng.randint(-1000, 1000)
    phi = rng.randint(-1000, 1000)
    components = [model.Component(k, phi, 0, 0, 0, 0) for _ in range(count)]
    components[0].w = dominant_weight
    components[1].w = other_weight
    if field == 0:
        components[1].k = k + term
    else:
        setattr(components[1], ("ckk", "ckp", "cpp")[field - 1], term)
    return components


RESULT_KINDS = ["random", "random", "tight", "edge", "far", "moderate", "zero_sum", "single",
                "tied", "light", "heavy", "mean_tie", "cov_tie"]


# ============================================================================
# Schedule
# ============================================================================

def word_bits(components):
    value = 0
    for index, component in enumerate(components):
        value |= component.pack() << (106 * index)
    return value


def stimulus_line(valid, merged, last, position, data, tiles):
    control = (valid << 6) | (merged << 5) | (last << 4) | position
    return (control << (106 * tiles)) | data


def build(rng, tiles, layers, results, seen):
    stimulus = []
    beats = []
    underflows = []
    answers = []

    result_due = rng.randint(0, 40)
    since_result = RESULT_SPACING
    layers_left = layers
    results_left = results

    while layers_left or results_left:
        # Idle cycles between track-layers, with a merged beat in one of them
        gap = LAYER_SPACING - 2 if rng.random() < 0.7 else rng.randint(LAYER_SPACING - 2, 30)
        if not layers_left:
            gap = RESULT_SPACING
        for _ in range(gap):
            since_result += 1
            if results_left and since_result >= RESULT_SPACING and len(stimulus) >= result_due:
                kind = rng.choice(RESULT_KINDS)
                components = result_case(rng, kind, tiles)
                position = rng.randrange(16)
                stimulus.append(stimulus_line(1, 1, 1, position, word_bits(components), tiles))
                debug = {}
                fitted = model.result(components, debug=debug)
                seen["result " + kind] += 1
                for name in debug.get("saturated", ()):
                    seen["saturated " + name] += 1
                dominant_word = components[fitted["dominant"]].pack()
                answers.append((position, fitted, dominant_word))
                results_left -= 1
                since_result = 0
                result_due = len(stimulus) + rng.randint(0, 30)
            else:
                stimulus.append(0)

        if not layers_left:
            continue

        # Child 0 and child 1 of every tile, in two cycles
        kind = rng.choice(CHILD_KINDS)
        children = children_case(rng, kind, 2 * tiles)
        seen["children " + kind] += 1
        position = rng.randrange(16)
        last = rng.randrange(2)
        for child in (0, 1):
            data = word_bits(children[child::2])
            stimulus.append(stimulus_line(1, 0, last, position, data, tiles))
            since_result += 1
        layers_left -= 1

        ranked, underflow = model.collapse(children)
        if underflow:
            underflows.append(position)
        # Beat b carries ranks 2b and 2b + 1 on lanes 0 and 1, and N + 2b and
        # N + 2b + 1 on lanes 2 and 3: the two tiles of row b.
        by_rank = {rank: child for child, rank in ranked}
        for beat in range(len(ranked) // 4):
            ranks = 0
            lanes = 0
            for lane in range(4):
                rank = 2 * beat + lane % 2 + (lane // 2) * (len(ranked) // 2)
                child = by_rank[rank]
                ranks |= rank << (5 * lane)
                lanes |= child.pack() << (106 * lane)
            beats.append((((last << 4 | position) << 20 | ranks) << 424) | lanes)

    stimulus.extend([0] * 80)
    return stimulus, beats, underflows, answers


def result_line(position, fitted, dominant_word):
    value = (position << 4) | fitted["dominant"]
    for name in ("mean_k", "mean_phi", "cov_kk", "cov_kp", "cov_pp"):
        value = (value << 18) | (fitted[name] & MASK18)
    return (value << 106) | dominant_word


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values) or f"{0:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write stimulus and expected outputs for the collapse bench.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--layers", type=int, default=500)
    parser.add_argument("--results", type=int, default=90)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    seen = Counter()
    stimulus, beats, underflows, answers = build(rng, args.tiles, args.layers, args.results, seen)

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "stimulus.hex", stimulus, 7 + 106 * args.tiles)
    write_hex(args.out / "beats.hex", beats, 449)
    write_hex(args.out / "underflows.hex", underflows, 4)
    write_hex(args.out / "results.hex", [result_line(*answer) for answer in answers], 204)
    write_hex(args.out / "counts.hex", [len(stimulus), len(beats), len(underflows), len(answers)], 32)
    print(f"{len(stimulus)} cycles, {len(beats)} beats, {len(underflows)} underflows, "
          f"{len(answers)} results in {args.out}")
    print(", ".join(f"{name} {count}" for name, count in sorted(seen.items())))


if __name__ == "__main__":
    main()
