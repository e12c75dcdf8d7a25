#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : tile frames, re-broadcasts and expected gather beats
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

# The model is read from its own folder, which gets no byte code.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import gsf_model as model  # noqa: E402

POSITIONS = 12
LAYERS = model.LAYERS
MASK18 = model.MASK18
MASK16 = model.MASK16

# ============================================================================
# Track contents
# ============================================================================
# Each track draws one kind. Physical tracks stay in range; the others aim
# at saturation, zero and tied weights, small S and extreme gains.
KINDS = ("physical", "physical", "physical", "physical", "tie", "narrow", "zero", "random",
         "saturate", "peak", "weight", "exponent", "heavy")

# Likelihood table pairs (j, RSQRT index) whose product rounds up to 8192,
# so that L13 becomes 4096 and eL goes up by one.
ROUND_UP_PAIRS = [(j, i) for j in range(256) for i in range(512)
                  if 8191.5 * 4096 <= model.TABLES.exp[j] * model.TABLES.rsqrt[i] < 1 << 25]


def signed18(value):
    return model.signed(value, 18)


def clamp18(value):
    return max(-131072, min(131071, value))


def physical_layer(rng):
    a0 = rng.randint(16000, 32000)
    return model.LayerConfig(
        D=rng.randint(200, 3000), V=rng.randint(20, 4000),
        a0=a0, f0=rng.randint(15500, 16384), q0=rng.randint(0, 400),
        a1=32768 - a0, f1=rng.randint(9000, 16000), q1=rng.randint(0, 4000))


def random_layer(rng):
    return model.LayerConfig(*(rng.randint(0, MASK16) for _ in range(8)))


def saturate_layer(rng):
    def pick():
        return rng.choice((0, 1, MASK16, MASK16 - 1, 32768, rng.randint(0, MASK16)))
    return model.LayerConfig(*(pick() for _ in range(8)))


def tie_layer(rng):
    layer = physical_layer(rng)
    layer.f1 = layer.f0
    layer.q1 = layer.q0
    layer.a1 = rng.choice((layer.a0, rng.randint(0, MASK16)))
    return layer


def narrow_layer(rng):
    # Small hit variance and tight covariance give small S and large gains.
    layer = physical_layer(rng)
    layer.V = rng.choice((0, 1, 2, 3))
    layer.q0 = rng.randint(0, 3)
    layer.q1 = rng.randint(0, 3)
    return layer


def physical_hits(rng, k, phi, layers):
    # Hits follow the seed's curvature with noise of about one sigma of the
    # hit, and now and then an outlier.
    hits = []
    for layer in layers:
        phi = clamp18(phi + (layer.D * k >> 11))
        sigma = 2 * max(1, int(layer.V ** 0.5))
        scale = rng.choice((1, 1, 1, 2, 4, 20))
        hits.append(clamp18(phi + int(rng.gauss(0, sigma * scale))))
    return hits


def peak_layer(rng):
    # A hit right on the prediction with tiny S and full mixture weights
    # gives the largest child weights, up to the gather weight's saturation.
    layer = narrow_layer(rng)
    layer.D = rng.choice((0, rng.randint(1, 64)))
    layer.a0 = rng.choice((MASK16, MASK16 - 1, rng.randint(40000, MASK16)))
    layer.a1 = rng.choice((MASK16, rng.randint(0, MASK16)))
    return layer


def track_contents(rng, kind):
    layer_maker = {
        "physical": physical_layer, "random": random_layer, "saturate": saturate_layer,
        "zero": physical_layer, "tie": tie_layer, "narrow": narrow_layer, "peak": peak_layer,
        "weight": physical_layer, "exponent": physical_layer, "heavy": physical_layer,
    }[kind]
    layers = [layer_maker(rng) for _ in range(LAYERS)]

    if kind in ("random", "saturate"):
        seed = [signed18(rng.getrandbits(18)) for _ in range(3)]
        init_cpp = rng.getrandbits(18)
        hits = [signed18(rng.getrandbits(18)) for _ in range(LAYERS)]
        if kind == "saturate":
            seed = [rng.choice((-131072, 131071, value)) for value in seed]
            hits = [rng.choice((-131072, 131071, value)) for value in hits]
    else:
        k = rng.randint(-3000, 3000)
        phi = rng.randint(-60000, 60000)
        ckk = rng.randint(100, 20000) if kind != "narrow" else rng.randint(0, 8)
        seed = [k, phi, ckk]
        init_cpp = rng.randint(100, 8000) if kind != "narrow" else rng.randint(0, 4)
        hits = physical_hits(rng, k, phi, layers)

    if kind == "zero":
        # Far hits drive every likelihood to zero, which the collapse
        # answers with equal weights.
        hits = [rng.choice((-131072, 131071)) for _ in range(LAYERS)]
    if kind == "peak":
        seed[0] = 0
        seed[2] = rng.randint(0, 3)
        init_cpp = rng.randint(0, 3)
        hits = [seed[1]] * LAYERS

    contents = dict(seed=seed, init_cpp=init_cpp, hits=hits, config=model.Config(layers, init_cpp),
                    heavy=kind == "heavy")
    if kind == "weight":
        aim_weight(rng, contents)
    if kind == "exponent":
        aim_exponent(rng, contents)
    return contents


# ============================================================================
# Aimed first layers
# ============================================================================
# Tile 0's first parent has the weight 32768, so the mixture weight a alone
# scales its child's gather weight. These steer layer 0 of tile 0 onto the
# rare roundings of the gather weight and of L13.

def first_child(contents, child, debug):
    k, phi, ckk = contents["seed"]
    parent = model.seed_component(k, phi, ckk, contents["init_cpp"], 0)
    return model.tile_child(parent, contents["config"].layers[0], contents["hits"][0], child,
                            debug=debug)


def aim_weight(rng, contents):
    layer = contents["config"].layers[0]
    if rng.random() < 0.5:
        # A hit a few sigma off raises sh, where a gather weight can round
        # up to 4096 below the normalized range.
        phi = contents["hits"][0]
        for _ in range(60):
            contents["hits"][0] = clamp18(phi + rng.randint(-3000, 3000))
            debug = {}
            first_child(contents, 0, debug)
            if debug["sh"] >= 30:
                break
    debug = {}
    first_child(contents, 0, debug)
    l13 = debug["P"] // debug["wa"] if debug["wa"] else 0
    if l13 == 0:
        return
    shift = debug["sh"]
    targets = {
        "4096": lambda g16: g16 == 0x1000 and (32768 * a * l13) >> shift < 4096,
        "8192": lambda g16: g16 & 4095 == 0 and g16 >> 12 > 1,
        "largest": lambda g16: g16 == 0xFFFF,
    }
    names = list(targets)
    rng.shuffle(names)
    for name in names:
        for a in rng.sample(range(1, MASK16 + 1), MASK16):
            if targets[name](model.g16_encode(32768 * a * l13, shift)):
                layer.a0 = a
                return


def aim_exponent(rng, contents):
    layer = contents["config"].layers[0]
    debug = {}
    first_child(contents, 0, debug)
    cpp2 = debug["S"] - layer.V if debug["S"] > 1 else None
    if cpp2 is None:
        return
    j_goal, index_goal = rng.choice(ROUND_UP_PAIRS)
    for variance in range(MASK16 + 1):
        s = max(cpp2 + variance, 1)
        e = model.leading_one(s)
        if ((e & 1) << 8 | model.recip_index(s)) == index_goal:
            layer.V = variance
            break
    else:
        return
    phi = contents["hits"][0]
    for offset in range(0, 131072):
        for hit in (phi + offset, phi - offset):
            if not -131072 <= hit <= 131071:
                continue
            contents["hits"][0] = hit
            debug = {}
            first_child(contents, 0, debug)
            if (debug["y"] >> 2) & 255 == j_goal:
                return
    contents["hits"][0] = phi


def fit_layers(contents, n_tiles):
    k, phi, ckk = contents["seed"]
    components = [model.seed_component(k, phi, ckk, contents["init_cpp"], tile)
                  for tile in range(n_tiles)]
    layers = []
    for number in range(LAYERS):
        layer = contents["config"].layers[number]
        hit = contents["hits"][number]
        children = [model.tile_child(parent, layer, hit, child)
                    for parent in components for child in (0, 1)]
        ranked, _ = model.collapse(children)
        if contents["heavy"]:
            # Weights that no collapse gives, to reach the merge's own
            # saturation of the weight sum.
            heavy = random.Random(number + contents["seed"][1])
            ranked = [(model.replace(child, w=heavy.choice((child.w, MASK16, heavy.randint(0, MASK16)))), rank)
                      for child, rank in ranked]
        by_rank = [None] * len(ranked)
        for child, rank in ranked:
            by_rank[rank] = child
        merged = [model.merge(by_rank[2 * tile], by_rank[2 * tile + 1]) for tile in range(n_tiles)]
        layers.append(dict(children=children, ranked=ranked, merged=merged))
        components = merged
    return layers


# ============================================================================
# Frame schedule
# ============================================================================

def build_segment(rng, frames, n_tiles, tile_index, start_chance):
    frame_words = []
    groups = []
    children = []
    merged = []
    active = [None] * POSITIONS

    for frame in range(frames):
        position = frame % POSITIONS
        track = active[position]
        if track is None and rng.random() < start_chance:
            kind = rng.choice(KINDS)
            contents = track_contents(rng, kind)
            track = dict(contents=contents, layers=fit_layers(contents, n_tiles), next=0)
            active[position] = track

        if track is None:
            frame_words += model.frame_beats(position, 0, False, False, 0,
                                             model.LayerConfig(0, 0, 0, 0, 0, 0, 0, 0), 0, 0, 0, 0)
            continue

        layer = track["next"]
        contents = track["contents"]
        k, phi, ckk = contents["seed"]
        frame_words += model.frame_beats(position, layer, layer == 0, True, contents["hits"][layer],
                                         contents["config"].layers[layer], k, phi, ckk,
                                         contents["init_cpp"])

        result = track["layers"][layer]
        last = layer == LAYERS - 1
        for child in (2 * tile_index, 2 * tile_index + 1):
            children.append((int(last), position, result["children"][child].pack()))

        # Beat b carries the children of row b's two tiles, ranks 2b and
        # 2b + 1 on the west column's two lanes and N + 2b and N + 2b + 1 on
        # the east column's. The tile sees its own column's lanes, which it
        # takes as its lanes 0 and 1.
        column = tile_index // (n_tiles // 2)
        by_rank = {rank: child for child, rank in result["ranked"]}
        beats = []
        for beat in range(6):
            if 4 * beat >= 2 * n_tiles:
                beats.append((0, 0, 0, 0, 0))
                continue
            ranks = 0
            words = 0
            for lane in range(2):
                rank = 2 * beat + lane + column * n_tiles
                ranks |= rank << (5 * lane)
                words |= by_rank[rank].pack() << (106 * lane)
            beats.append((1, int(last), position, ranks, words))
        groups.append(beats)

        if last:
            merged.append((1, position, result["merged"][tile_index].pack()))
            active[position] = None
        else:
            track["next"] = layer + 1

    return frame_words, groups, children, merged


# ============================================================================
# Files
# ============================================================================

def write_hex(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the tile's test vectors.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=600)
    parser.add_argument("--tiles", type=int, default=12, choices=(6, 8, 10, 12))
    parser.add_argument("--tile-index", type=int, default=None)
    parser.add_argument("--start-chance", type=float, default=0.5)
    parser.add_argument("--reset-frame", type=int, default=0,
                        help="frame at which a reset cuts the first segment; 0 for none")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    tile_index = rng.randrange(args.tiles) if args.tile_index is None else args.tile_index
    if not 0 <= tile_index < args.tiles:
        parser.error("tile index out of range")

    segments = []
    if args.reset_frame:
        segments.append(build_segment(rng, args.reset_frame + 30, args.tiles, tile_index,
                                      args.start_chance))
    segments.append(build_segment(rng, args.frames, args.tiles, tile_index, args.start_chance))

    frame_words = []
    group_beats = []
    children = []
    merged = []
    counts = []
    for words, groups, kids, merges in segments:
        counts += [len(words) // 6, len(groups), len(kids), len(merges)]
        frame_words += words
        for beats in groups:
            for valid, last, position, ranks, child_words in beats:
                group_beats.append((valid << 449) | (last << 448) | (position << 444)
                                   | (ranks << 424) | child_words)
        for last, position, word in kids:
            children.append((last << 110) | (position << 106) | word)
        for last, position, word in merges:
            merged.append((last << 110) | (position << 106) | word)

    if not args.reset_frame:
        counts = [0, 0, 0, 0] + counts

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "frames.hex", frame_words, 16)
    write_hex(args.out / "bcast.hex", group_beats, 113)
    write_hex(args.out / "children.hex", children, 28)
    write_hex(args.out / "merged.hex", merged, 28)
    params = [tile_index, args.reset_frame] + counts
    write_hex(args.out / "params.hex", params, 8)
    print(f"tile {tile_index} of {args.tiles}: segments {counts}, "
          f"{len(children)} children, {len(merged)} merged")


if __name__ == "__main__":
    main()
