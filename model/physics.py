# ============================================================================
# physics.py : detector configuration, electron tracks and directed cases
# ============================================================================

import random
from dataclasses import dataclass, field, replace
from math import ceil, sqrt

import gsf_model as gsf

# ============================================================================
# Detector and material
# ============================================================================

FIELD_T = 3.8
RADII_M = (0.05, 0.09, 0.14, 0.20, 0.30, 0.42, 0.56, 0.72, 0.90, 1.10)
RESOLUTION_M = (30e-6,) * 4 + (100e-6,) * 6

# Two-component approximation of the energy loss in one layer. The added
# variances are those of the loss factor at a curvature of 0.3 /m.
SMALL_LOSS = dict(weight=0.8, factor=1.02, spread=0.015)
LARGE_LOSS = dict(weight=0.2, factor=1.25, spread=0.10)
REFERENCE_K = 0.3

SEED_PHI_SIGMA = 2e-3
SEED_K_RELATIVE = 0.05
SEED_K_FLOOR = 2e-3

PT_RANGE_GEV = (2.0, 20.0)
PHI0_RANGE = 0.8


def to_int(value, lsb_exponent):
    return round(value * 2.0 ** lsb_exponent)


def layer_config(step_m, resolution_m, radius_m):
    variance = (resolution_m / radius_m) ** 2
    return gsf.LayerConfig(
        D=to_int(step_m, 12),
        V=to_int(variance, 30),
        a0=to_int(SMALL_LOSS["weight"], 15),
        f0=to_int(SMALL_LOSS["factor"], 14),
        q0=to_int((REFERENCE_K * SMALL_LOSS["spread"]) ** 2, 24),
        a1=to_int(LARGE_LOSS["weight"], 15),
        f1=to_int(LARGE_LOSS["factor"], 14),
        q1=to_int((REFERENCE_K * LARGE_LOSS["spread"]) ** 2, 24),
    )


def default_config():
    layers = []
    inner = 0.0
    for radius, resolution in zip(RADII_M, RESOLUTION_M):
        layers.append(layer_config(radius - inner, resolution, radius))
        inner = radius
    return gsf.Config(layers=layers, init_cpp=to_int(SEED_PHI_SIGMA ** 2, 30))


# ============================================================================
# Tracks
# ============================================================================

@dataclass
class Track:
    tag: int
    seed_word: int
    hit_words: list
    hit_beats: list
    truth: dict = field(default_factory=dict)


def make_track(tag, seed_k, seed_phi, seed_ckk, phis, truth=None):
    beats = gsf.hit_packet(tag, phis)
    return Track(tag, gsf.seed_word(tag, seed_k, seed_phi, seed_ckk),
                 gsf.packet_words(beats), beats, truth or {})


def electron_track(rng, tag, config, resolution=RESOLUTION_M, losses=(SMALL_LOSS, LARGE_LOSS)):
    pt = 1.0 / rng.uniform(1.0 / PT_RANGE_GEV[1], 1.0 / PT_RANGE_GEV[0])
    charge = rng.choice((-1, 1))
    k = charge * 0.3 * FIELD_T / (2.0 * pt)
    phi0 = rng.uniform(-PHI0_RANGE, PHI0_RANGE)

    # seed from the calorimeter cluster
    seed_k = k * (1.0 + SEED_K_RELATIVE * rng.gauss(0.0, 1.0))
    seed_phi = phi0 + SEED_PHI_SIGMA * rng.gauss(0.0, 1.0)
    seed_ckk = (SEED_K_RELATIVE * seed_k) ** 2 + SEED_K_FLOOR ** 2

    # energy loss before each layer, then the hit
    phi = phi0
    curvatures = []
    positions = []
    hits = []
    for layer, radius, sigma in zip(config.layers, RADII_M, resolution):
        loss = losses[0] if rng.random() < SMALL_LOSS["weight"] else losses[-1]
        k *= max(1.0, rng.gauss(loss["factor"], loss["spread"]))
        phi += layer.D * 2.0 ** -12 * k
        curvatures.append(k)
        positions.append(phi)
        hits.append(to_int(phi + rng.gauss(0.0, sigma / radius), 16))

    truth = dict(pt=pt, phi0=phi0, k=curvatures, phi=positions)
    return make_track(tag, to_int(seed_k, 15), to_int(seed_phi, 16), to_int(seed_ckk, 24),
                      hits, truth)


def generate(count, seed, config=None, **options):
    config = config or default_config()
    rng = random.Random(seed)
    tracks = [electron_track(rng, tag & 255, config, **options) for tag in range(count)]
    return config, tracks


# ============================================================================
# Directed cases
# ============================================================================

@dataclass
class Case:
    name: str
    config: gsf.Config
    track: Track


def with_hits(track, phis):
    fields = gsf.parse_seed_word(track.seed_word)
    return make_track(track.tag, fields["k"], fields["phi"], fields["ckk"], phis, track.truth)


def outlier_track(track, config, layer, n_sigma, above=True, every=True):
    """Moves the hit of one layer n_sigma away from the live children.

    With every set, the hit is at least n_sigma from every live child and
    exactly n_sigma from the nearest. Otherwise it is n_sigma from the child
    with the largest product of parent and mixture weight.
    """
    _, _, trace = gsf.fit_track(track.seed_word, track.hit_words, config, trace=True)
    live = [child for child in trace["layers"][layer].details if child["wa"] > 0]
    if not every:
        live = [max(live, key=lambda child: child["wa"])]

    # chi2 is r^2 / 4S with r in phi units and S in cpp units
    sign = 1 if above else -1
    hits = [child["phi2"] + sign * ceil(2.0 * n_sigma * sqrt(child["S"])) for child in live]
    phis = [gsf.signed(word, 18) for word in track.hit_words]
    phis[layer] = max(hits) if above else min(hits)
    return with_hits(track, phis)


def outlier_cases(n_sigma, every=True, seed=5, layers=(0, 4, 9)):
    config, tracks = generate(len(layers) * 2, seed)
    reference = "every" if every else "dominant"
    cases = []
    for number, layer in enumerate(layers):
        for side, above in enumerate((True, False)):
            track = outlier_track(tracks[2 * number + side], config, layer, n_sigma, above, every)
            name = f"outlier_{n_sigma}sigma_{reference}_layer{layer}_{'above' if above else 'below'}"
            cases.append(Case(name, config, track))
    return cases


def tie_cases():
    config = default_config()
    straight = make_track(1, 0, to_int(0.3, 16), to_int(1e-4, 24), [to_int(0.3, 16)] * 10)
    cases = [Case("ties_straight", config, straight)]

    same_factor = gsf.Config([replace(layer, f1=layer.f0, q1=layer.q0) for layer in config.layers],
                             config.init_cpp)
    _, tracks = generate(2, 11, same_factor, losses=(SMALL_LOSS,))
    cases += [Case(f"ties_same_factor_{n}", same_factor, track) for n, track in enumerate(tracks)]
    return cases


TIGHT_RESOLUTION_M = tuple(sigma / 2 for sigma in RESOLUTION_M)


def tight_config():
    config = default_config()
    layers = [replace(layer, V=max(2, layer.V // 4)) for layer in config.layers]
    return gsf.Config(layers, to_int(1e-3 ** 2, 30))


def full_scale_cases(seed=7, per_azimuth=4):
    config = tight_config()
    rng = random.Random(seed)
    cases = []
    for azimuth in (0.5, 1.5, -1.5):
        for n in range(per_azimuth):
            track = electron_track(rng, n, config, TIGHT_RESOLUTION_M)
            shift = to_int(azimuth - track.truth["phi"][-1], 16)
            fields = gsf.parse_seed_word(track.seed_word)
            phis = [gsf.signed(word, 18) + shift for word in track.hit_words]
            moved = make_track(n, fields["k"], fields["phi"] + shift, fields["ckk"], phis, track.truth)
            cases.append(Case(f"full_scale_{azimuth}_{n}", config, moved))
    return cases


def saturating_cases():
    top = (1 << 17) - 1
    wide = gsf.LayerConfig(D=65535, V=65535, a0=65535, f0=65535, q0=65535,
                           a1=65535, f1=65535, q1=65535)
    unit = gsf.LayerConfig(D=0, V=1, a0=65535, f0=16384, q0=0, a1=65535, f1=16384, q1=0)
    spread = gsf.LayerConfig(D=2048, V=65535, a0=16384, f0=16384, q0=65535,
                             a1=16384, f1=24576, q1=65535)
    cases = []

    # every state and covariance term of the children at its rail
    config = gsf.Config([wide] * 10, top)
    for sign, name in ((1, "pos"), (-1, "neg")):
        track = make_track(2, sign * top, sign * top, top, [-sign * top] * 10)
        cases.append(Case(f"saturate_children_{name}", config, track))

    # widely spread children saturate the merge and the result
    config = gsf.Config([spread] * 10, top)
    cases.append(Case("saturate_spread", config, make_track(3, 20000, 0, top, [0] * 10)))

    # unit variance and a weight product of 4 saturate the gather exponent
    config = gsf.Config([unit] * 10, 0)
    cases.append(Case("saturate_gather_exponent", config, make_track(4, 0, 0, 0, [0] * 10)))

    # a hit at the far rail from a tight prediction saturates z and chi
    cases.append(Case("saturate_residual", config, make_track(5, 0, -top, 0, [top] * 10)))

    # zero prior variance, where V/S rounds above one
    config = gsf.Config([replace(unit, V=1027)] * 10, 0)
    cases.append(Case("saturate_gain", config, make_track(6, 1000, 0, 4000, [50] * 10)))

    # a negative INIT_CPP drives S to its floor of 1
    config = gsf.Config([replace(unit, V=0, D=4096)] * 10, (1 << 18) - 5)
    cases.append(Case("saturate_negative_cpp", config, make_track(7, 1000, 0, 4000, [50] * 10)))
    return cases


def directed_cases():
    return (outlier_cases(5, every=False) + outlier_cases(5) + outlier_cases(8) + tie_cases()
            + full_scale_cases() + saturating_cases())
