# ============================================================================
# test_model.py : checks of the bit-exact model
# ============================================================================

import random
from dataclasses import replace
from fractions import Fraction
from math import sqrt

import pytest

import gsf_float
import gsf_model as gsf
import physics

# ============================================================================
# Tolerances against the double-precision filter
# ============================================================================

# A mean may differ by MEAN_LSB plus MEAN_SIGMA of its own standard deviation,
# and a covariance term by COV_LSB plus COV_RELATIVE of the double value (for
# cov_kp, of sqrt(cov_kk cov_pp)).
MEAN_LSB = 3.0
MEAN_SIGMA = 0.25
COV_LSB = 1.0
COV_RELATIVE = 0.03

# One layer from the same parents: child states, normalized weights above
# 10^-3 and merges of the same re-broadcast children.
STEP_STATE_LSB = 1.0
STEP_GAIN_RELATIVE = 0.003
STEP_CKK_LSB = 3.0
STEP_COV_RELATIVE = 0.01
STEP_WEIGHT = 2.0 ** -13
STEP_WEIGHT_RELATIVE = 0.05
MERGE_COV_LSB = 2.0

RANDOM_TRACKS = 300
STEP_TRACKS = 60

LSB = dict(mean_k=2.0 ** -15, mean_phi=2.0 ** -16, cov_kk=2.0 ** -24,
           cov_kp=2.0 ** -27, cov_pp=2.0 ** -30)

# Narrowings that the directed cases must drive to a rail.
REACHABLE = {"k1", "ckk1", "ckp1", "phi2", "ckp2", "cpp2", "B", "G", "k3", "ckk3", "z", "chi",
             "E", "alpha", "ckk_m", "ckp_m", "cpp_m", "ikk", "ikp", "ipp",
             "cov_kk", "cov_kp", "cov_pp"}

# Narrowings that cannot saturate in a fit: phi3, k_m, phi_m and the result
# mean are convex combinations of values in range, cpp3 and ckp3 shrink their
# input, and normalized weights sum to at most 2^15 (1 + 2^-9).
BOUNDED = {"phi3", "cpp3", "ckp3", "k_m", "phi_m", "w", "w_m", "mean_k", "mean_phi"}


def compare(fixed, double):
    """Returns the tolerance failures of one track as strings."""
    failures = []
    sigma = dict(mean_k=sqrt(max(double["cov_kk"], 0.0)), mean_phi=sqrt(max(double["cov_pp"], 0.0)))
    for name in ("mean_k", "mean_phi"):
        error = abs(fixed[name] * LSB[name] - double[name])
        limit = MEAN_LSB * LSB[name] + MEAN_SIGMA * sigma[name]
        if error > limit:
            failures.append(f"{name} off by {error / LSB[name]:.2f} LSB, limit {limit / LSB[name]:.2f}")

    scale = dict(cov_kk=abs(double["cov_kk"]), cov_pp=abs(double["cov_pp"]),
                 cov_kp=sqrt(abs(double["cov_kk"] * double["cov_pp"])))
    for name in ("cov_kk", "cov_kp", "cov_pp"):
        error = abs(fixed[name] * LSB[name] - double[name])
        limit = COV_LSB * LSB[name] + COV_RELATIVE * scale[name]
        if error > limit:
            failures.append(f"{name} off by {error / LSB[name]:.2f} LSB, limit {limit / LSB[name]:.2f}")
    return failures


def fit_both(case_config, track, tables=gsf.TABLES, n_tiles=12):
    beats = gsf.fit_track(track.seed_word, track.hit_words, case_config, n_tiles, tables=tables)
    fixed = gsf.parse_result(*beats)
    double = gsf_float.fit_track(track.seed_word, track.hit_words, case_config, n_tiles)
    return fixed, double


def positive_definite(fitted):
    return (fitted["cov_kk"] > 0 and fitted["cov_pp"] > 0
            and fitted["cov_kk"] * fitted["cov_pp"] > fitted["cov_kp"] ** 2)


def traced(case):
    return gsf.fit_track(case.track.seed_word, case.track.hit_words, case.config, trace=True)


@pytest.fixture(scope="module")
def workload():
    return physics.generate(RANDOM_TRACKS, seed=1)


@pytest.fixture(scope="module")
def directed():
    return [(case, traced(case)) for case in physics.directed_cases()]


# ============================================================================
# Helpers and formats
# ============================================================================

def test_rne_ties_to_even():
    assert [gsf.rne(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3, 5)] == [-2, -1, 0, 0, 0, 1, 2, 2]
    assert gsf.rne(6, 2) == 2
    assert gsf.rne(10, 2) == 2
    assert gsf.rne(-10, 2) == -2
    assert gsf.rne(-11, 2) == -3
    assert gsf.rne(7, 0) == 7
    assert gsf.rne(-7, -2) == -28


def test_saturation_rails():
    assert gsf.sat(1 << 17, 18) == (1 << 17) - 1
    assert gsf.sat(-(1 << 17) - 1, 18) == -(1 << 17)
    assert gsf.sat(-5, 18) == -5
    assert gsf.satu(-1, 16) == 0
    assert gsf.satu(1 << 16, 16) == 65535
    assert gsf.satu(65535, 16) == 65535


def test_reciprocal_index():
    rng = random.Random(3)
    assert gsf.recip_index(1) == 0
    assert gsf.recip_index((1 << 18) - 1) == 255
    for _ in range(2000):
        x = rng.randrange(1, 1 << 40)
        e = gsf.leading_one(x)
        approximation = gsf.TABLES.recip[gsf.recip_index(x)] * 2.0 ** -(16 + e)
        assert abs(approximation * x - 1.0) < 0.5 / 256.5 + 1e-9


def test_tables_match_formulas(tables=gsf.TABLES):
    assert len(tables.recip) == 256 and len(tables.rsqrt) == 512 and len(tables.exp) == 256
    for i, value in enumerate(tables.recip):
        exact = Fraction(1 << 24) / (Fraction(2 * i + 513, 2))
        assert abs(value - exact) < Fraction(1, 2), i
        assert 0 <= value < 1 << 16
    for i, value in enumerate(tables.rsqrt):
        exact = 8192.0 / sqrt(2 ** (i >> 8) * (1.0 + ((i & 255) + 0.5) / 256.0))
        assert abs(value - exact) < 0.5, i
        assert 0 <= value < 1 << 13
    for j, value in enumerate(tables.exp):
        exact = 8192.0 * 2.0 ** (-(j + 0.5) / 256.0)
        assert abs(value - exact) < 0.5, j
        assert 0 <= value < 1 << 13


def test_pack_round_trip():
    rng = random.Random(4)
    for _ in range(500):
        fields = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(5)] + [rng.randrange(1 << 16)]
        component = gsf.Component(*fields)
        word = component.pack()
        assert 0 <= word < 1 << gsf.WORD_BITS
        assert gsf.Component.unpack(word) == component
    word = gsf.Component(-1, 0, 0, 0, 0, 0).pack()
    assert word == ((1 << 18) - 1) << 88
    assert gsf.Component(0, 0, 0, 0, 0, 0xABCD).pack() == 0xABCD


def test_stream_words_round_trip():
    word = gsf.seed_word(0xA5, -5, 70000, 1234)
    assert word & 3 == 0
    assert gsf.parse_seed_word(word) == dict(tag=0xA5, k=-5, phi=70000, ckk=1234)

    phis = [(-1) ** layer * 1000 * layer for layer in range(10)]
    beats = gsf.hit_packet(0x3C, phis)
    assert len(beats) == 3
    assert (beats[0] >> 31) & 1 == 1
    assert all((beat >> (32 * lane + 31)) & 1 == 0
               for beat in beats for lane in range(4) if (beat, lane) != (beats[0], 0))
    assert beats[2] >> 64 == 0
    assert gsf.parse_hit_packet(beats) == dict(tag=0x3C, first=1, phis=phis)

    component = gsf.Component(1, -2, 3, -4, 5, 6)
    fitted = dict(mean_k=-7, mean_phi=8, cov_kk=9, cov_kp=-10, cov_pp=11, dominant=5)
    beat0, beat1 = gsf.result_beats(0x42, fitted, True, component.pack())
    assert beat0 & ((1 << 18) - 1) == 0
    assert (beat0 >> 108) & 127 == 0
    assert beat1 >> 106 == 0
    parsed = gsf.parse_result(beat0, beat1)
    assert parsed["tag"] == 0x42 and parsed["underflow"] == 1 and parsed["component"] == component
    assert all(parsed[name] == fitted[name] for name in fitted)


def test_frame_fields():
    layer = gsf.LayerConfig(D=0x1234, V=0xFEDC, a0=1, f0=2, q0=3, a1=4, f1=5, q1=6)
    beats = gsf.frame_beats(11, 9, True, True, -3, layer, -1, 2, 3, 0x3FFFF)
    assert beats[0] >> 62 == 3
    assert (beats[0] >> 58) & 15 == 11 and (beats[0] >> 54) & 15 == 9
    assert gsf.signed(beats[0] >> 36, 18) == -3
    assert (beats[0] >> 20) & 0xFFFF == 0xFEDC and (beats[0] >> 4) & 0xFFFF == 0x1234
    assert beats[1] == (1 << 48) | (2 << 32) | (3 << 16) | 4
    assert beats[2] == (5 << 48) | (6 << 32)
    assert gsf.signed(beats[3] >> 46, 18) == -1 and beats[3] & 1023 == 0
    assert (beats[4] >> 28) & 0x3FFFF == 0x3FFFF and beats[4] >> 46 == 0
    assert beats[5] == 0
    quiet = gsf.frame_beats(11, 3, False, True, -3, layer, -1, 2, 3, 5)
    assert quiet[3] == 0 and quiet[4] == 0
    assert all(beat < 1 << 64 for beat in beats)


def test_gather_weight_encoding():
    assert gsf.g16_magnitude(0) == 0
    assert gsf.g16_magnitude(4095) == 4095
    assert gsf.g16_magnitude(1 << 12) == 4096
    assert gsf.g16_magnitude(0xFFFF) == (1 << 27) - (1 << 14)

    # an exact magnitude survives the encoding
    for shift in (20, 30):
        for magnitude in (1, 4095, 4096, 8191, 8192, 12344, (1 << 27) - (1 << 14)):
            g16 = gsf.g16_encode(magnitude << shift, shift)
            assert gsf.g16_magnitude(g16) == magnitude

    # the mantissa carry and the top of the range
    assert gsf.g16_encode((8191 << 3) + 7, 3) == 2 << 12
    assert gsf.g16_encode(1 << 60, 20) == 0xFFFF
    assert gsf.g16_encode(0, 20) == 0

    # magnitudes keep their order
    rng = random.Random(6)
    values = sorted(rng.randrange(1, 1 << 50) for _ in range(2000))
    encoded = [gsf.g16_magnitude(gsf.g16_encode(value, 23)) for value in values]
    assert encoded == sorted(encoded)


# ============================================================================
# Units
# ============================================================================

def test_rank_ties_go_to_lower_index():
    children = [gsf.Component(k, 0, 0, 0, 0, 0) for k in (5, -3, 5, 5, -3, 7, -100, 5)]
    assert gsf.ranks_by_curvature(children) == [3, 1, 4, 5, 2, 7, 0, 6]
    same = [gsf.Component(0, 0, 0, 0, 0, 0)] * 24
    assert gsf.ranks_by_curvature(same) == list(range(24))


def test_collapse_weights_sum_to_one():
    rng = random.Random(8)
    for _ in range(200):
        children = [gsf.Component(rng.randrange(-1000, 1000), 0, 0, 0, 0, rng.randrange(1 << 16))
                    for _ in range(24)]
        ranked, underflow = gsf.collapse(children)
        assert not underflow
        total = sum(child.w for child, _ in ranked)
        assert abs(total - 32768) <= 32768 * 0.5 / 256.5 + 24
        assert sorted(rank for _, rank in ranked) == list(range(24))


def test_collapse_underflow_shares():
    for tiles, share in ((12, 1365), (10, 1638), (8, 2048), (6, 2731)):
        children = [gsf.Component(0, 0, 0, 0, 0, 0)] * (2 * tiles)
        ranked, underflow = gsf.collapse(children)
        assert underflow
        assert [child.w for child, _ in ranked] == [share] * (2 * tiles)


def test_merge_special_weights():
    a = gsf.Component(100, 200, 300, 40, 500, 0)
    b = gsf.Component(-100, -200, 30, 4, 50, 0)
    assert gsf.merge(a, b) == a
    only_a = gsf.merge(replace(a, w=1000), b)
    assert (only_a.k, only_a.phi, only_a.ckk, only_a.cpp) == (100, 200, 300, 500)
    notes = {}
    heavy = gsf.merge(replace(a, w=40000), replace(b, w=40000), debug=notes)
    assert heavy.w == 65535 and "w_m" in notes["saturated"]


# ============================================================================
# Against the double-precision filter
# ============================================================================

def test_random_tracks_against_double(workload, tables=gsf.TABLES):
    config, tracks = workload
    failures = []
    for track in tracks:
        beats = gsf.fit_track(track.seed_word, track.hit_words, config, tables=tables)
        fixed = gsf.parse_result(*beats)
        double = gsf_float.fit_track(track.seed_word, track.hit_words, config)
        assert not fixed["underflow"], f"track {track.tag} underflowed"
        assert positive_definite(fixed), f"track {track.tag}: {fixed}"
        failures += [f"track {track.tag}: {text}" for text in compare(fixed, double)]
    assert not failures, "\n".join(failures[:20])


def to_double(component, weight):
    return gsf_float.State(component.k * gsf_float.K_LSB, component.phi * gsf_float.PHI_LSB,
                           component.ckk * gsf_float.CKK_LSB, component.ckp * gsf_float.CKP_LSB,
                           component.cpp * gsf_float.CPP_LSB, weight)


def covariance_failures(label, fixed, double, lsb, relative):
    failures = []
    for name, unit in (("ckk", gsf_float.CKK_LSB), ("ckp", gsf_float.CKP_LSB),
                       ("cpp", gsf_float.CPP_LSB)):
        exact = getattr(double, name) / unit
        error = abs(getattr(fixed, name) - exact)
        limit = (STEP_CKK_LSB if name == "ckk" else lsb) + relative * abs(exact)
        if error > limit:
            failures.append(f"{label} {name} {getattr(fixed, name)} against {exact:.2f}")
    return failures


def step_failures(config, track, tables):
    """Compares one layer at a time, each from the model's own parents."""
    _, _, trace = gsf.fit_track(track.seed_word, track.hit_words, config, trace=True, tables=tables)
    fields = gsf.parse_seed_word(track.seed_word)
    parents = [gsf.seed_component(fields["k"], fields["phi"], fields["ckk"], config.init_cpp, tile)
               for tile in range(12)]
    failures = []
    for number, layer in enumerate(trace["layers"]):
        hit = gsf.signed(track.hit_words[number], 18) * gsf_float.PHI_LSB
        mixture = config.layers[number]
        children = [gsf_float.child(to_double(parent, parent.w), mixture, hit, c)
                    for parent in parents for c in (0, 1)]
        total = sum(child.w for child in children)

        # children and their normalized weights
        for index, (fixed, double, weight) in enumerate(zip(layer.gather, children, layer.weights)):
            share = double.w / total
            if share < 1e-3:
                continue
            label = f"track {track.tag} layer {number} child {index}"

            # k also moves by the gain times the rounding of the predicted phi
            predicted = gsf_float.predict(to_double(parents[index // 2], 0), mixture, index % 2)
            gain = predicted.ckp / (predicted.cpp + mixture.V * gsf_float.CPP_LSB)
            limit = (STEP_STATE_LSB * gsf_float.K_LSB + STEP_GAIN_RELATIVE * abs(double.k - predicted.k)
                     + 0.5 * gsf_float.PHI_LSB * abs(gain))
            if abs(fixed.k * gsf_float.K_LSB - double.k) > limit:
                failures.append(f"{label} k {fixed.k} against {double.k / gsf_float.K_LSB:.2f}")
            if abs(fixed.phi - double.phi / gsf_float.PHI_LSB) > STEP_STATE_LSB:
                failures.append(f"{label} phi {fixed.phi} against {double.phi / gsf_float.PHI_LSB:.2f}")
            failures += covariance_failures(label, fixed, double, STEP_STATE_LSB, STEP_COV_RELATIVE)
            if abs(weight / 32768 - share) > STEP_WEIGHT + STEP_WEIGHT_RELATIVE * share:
                failures.append(f"{label} weight {weight / 32768:.5f} against {share:.5f}")

        # merges of the same re-broadcast children
        by_rank = [None] * 24
        for child, rank, weight in zip(layer.gather, layer.ranks, layer.weights):
            by_rank[rank] = replace(child, w=weight)
        for tile, fixed in enumerate(layer.merged):
            a, b = by_rank[2 * tile], by_rank[2 * tile + 1]
            double = gsf_float.merge(to_double(a, a.w), to_double(b, b.w))
            if double.w == 0:
                continue
            label = f"track {track.tag} layer {number} merge {tile}"
            if abs(fixed.k - double.k / gsf_float.K_LSB) > STEP_STATE_LSB:
                failures.append(f"{label} k {fixed.k} against {double.k / gsf_float.K_LSB:.2f}")
            if abs(fixed.phi - double.phi / gsf_float.PHI_LSB) > STEP_STATE_LSB:
                failures.append(f"{label} phi {fixed.phi} against {double.phi / gsf_float.PHI_LSB:.2f}")
            failures += covariance_failures(label, fixed, double, MERGE_COV_LSB, STEP_COV_RELATIVE)
        parents = layer.merged
    return failures


def test_one_layer_against_double(workload, tables=gsf.TABLES):
    config, tracks = workload
    failures = []
    for track in tracks[:STEP_TRACKS]:
        failures += step_failures(config, track, tables)
    assert not failures, "\n".join(failures[:20])


def test_corrupted_reciprocal_is_caught(workload):
    recip = [value * 102 // 100 if i >= 128 else value for i, value in enumerate(gsf.TABLES.recip)]
    with pytest.raises(AssertionError):
        test_random_tracks_against_double(workload, tables=replace(gsf.TABLES, recip=tuple(recip)))


def test_corrupted_square_root_is_caught(workload):
    rsqrt = [gsf.TABLES.rsqrt[i & 255] for i in range(512)]
    with pytest.raises(AssertionError):
        test_one_layer_against_double(workload, tables=replace(gsf.TABLES, rsqrt=tuple(rsqrt)))


def test_smaller_tile_counts(workload):
    config, tracks = workload
    for tiles in (6, 8, 10):
        for track in tracks[:10]:
            fixed, double = fit_both(config, track, n_tiles=tiles)
            assert fixed["dominant"] < tiles
            assert not compare(fixed, double), (tiles, track.tag)


# ============================================================================
# Design review R1: outliers at 5 and 8 sigma
# ============================================================================

def outlier_layer(case):
    return int(case.name.split("layer")[1].split("_")[0])


def test_review_case_survives_five_sigma():
    layer = gsf.LayerConfig(D=0, V=3, a0=26214, f0=16384, q0=0, a1=0, f1=16384, q1=0)
    for exponent in range(2, 17):
        for S in ((1 << exponent) + 1, (3 << exponent) // 2, (2 << exponent) - 1):
            parent = gsf.Component(0, 1000, 500, 0, S - layer.V, 16384)
            hit = 1000 + int(10.0 * sqrt(S)) + 1
            notes = {}
            child = gsf.tile_child(parent, layer, hit, 0, debug=notes)
            assert notes["chi"] >= 25 * 1024 * 0.997
            assert child.w > 0, S


def test_eight_sigma_never_survives():
    rng = random.Random(9)
    layer = gsf.LayerConfig(D=0, V=1, a0=65535, f0=16384, q0=0, a1=0, f1=16384, q1=0)
    for _ in range(500):
        S = rng.randrange(1, 1 << 17)
        parent = gsf.Component(0, 0, 0, 0, S - 1, 65535)
        hit = min(int(16.0 * sqrt(S)) + 2, (1 << 17) - 1)
        assert gsf.tile_child(parent, layer, hit, 0).w == 0, S


def test_five_sigma_from_dominant_child_survives(directed):
    for case, (beat0, beat1, trace) in directed:
        if not case.name.startswith("outlier_5sigma_dominant"):
            continue
        layer = trace["layers"][outlier_layer(case)]
        assert not layer.underflow, case.name
        strongest = max(range(len(layer.details)), key=lambda i: layer.details[i]["wa"])
        assert layer.gather[strongest].w > 0, case.name
        fixed = gsf.parse_result(beat0, beat1)
        double = gsf_float.fit_track(case.track.seed_word, case.track.hit_words, case.config)
        assert not compare(fixed, double), (case.name, compare(fixed, double))


def test_five_sigma_from_every_child_keeps_rule(directed):
    for case, (beat0, _, trace) in directed:
        if not case.name.startswith("outlier_5sigma_every"):
            continue
        layer = trace["layers"][outlier_layer(case)]
        chis = [child["chi"] for child in layer.details if child["wa"] > 0]
        assert min(chis) >= 25 * 1024 - 64, case.name
        survivors = sum(1 for child in layer.gather if child.w)
        if survivors == 0:
            assert layer.underflow and layer.weights == [1365] * 24, case.name
            assert gsf.parse_result(beat0, 0)["underflow"] == 1
        else:
            assert not layer.underflow


def test_eight_sigma_underflows(directed):
    seen = 0
    for case, (beat0, _, trace) in directed:
        if not case.name.startswith("outlier_8sigma"):
            continue
        seen += 1
        layer = trace["layers"][outlier_layer(case)]
        assert all(child.w == 0 for child in layer.gather), case.name
        assert layer.underflow
        assert layer.weights == [gsf.equal_share(24)] * 24
        assert gsf.parse_result(beat0, 0)["underflow"] == 1
    assert seen == 6


# ============================================================================
# Design review R2: full-scale azimuth with tight covariance
# ============================================================================

def test_full_scale_azimuth(directed):
    seen = 0
    for case, (beat0, beat1, _) in directed:
        if not case.name.startswith("full_scale"):
            continue
        seen += 1
        fixed = gsf.parse_result(beat0, beat1)
        double = gsf_float.fit_track(case.track.seed_word, case.track.hit_words, case.config)
        assert abs(abs(fixed["mean_phi"]) * LSB["mean_phi"] - float(case.name.split("_")[2].strip("-"))) < 0.01
        assert positive_definite(fixed), (case.name, fixed)
        assert fixed["cov_pp"] < 16, case.name
        assert not compare(fixed, double), (case.name, compare(fixed, double))
    assert seen == 12


# ============================================================================
# Ties and saturation
# ============================================================================

def test_tied_curvatures(directed):
    for case, (_, _, trace) in directed:
        if case.name == "ties_straight":
            for layer in trace["layers"]:
                assert all(child.k == 0 for child in layer.gather)
                assert layer.ranks == list(range(24))
        elif case.name.startswith("ties_same_factor"):
            for layer in trace["layers"]:
                for tile in range(12):
                    first, second = 2 * tile, 2 * tile + 1
                    if layer.gather[first].k == layer.gather[second].k:
                        assert layer.ranks[second] == layer.ranks[first] + 1


def test_every_reachable_narrowing_saturates(directed):
    saturated = set()
    for _, (_, _, trace) in directed:
        saturated |= trace["saturated"]
        for layer in trace["layers"]:
            saturated |= layer.saturated
    assert REACHABLE <= saturated, sorted(REACHABLE - saturated)
    assert not saturated & BOUNDED, sorted(saturated & BOUNDED)


def test_bounded_narrowings_hold_on_random_tracks(workload):
    config, tracks = workload
    for track in tracks[:40]:
        _, _, trace = gsf.fit_track(track.seed_word, track.hit_words, config, trace=True)
        saturated = set(trace["saturated"])
        for layer in trace["layers"]:
            saturated |= layer.saturated
        assert not saturated & BOUNDED


def test_outputs_stay_in_range(directed):
    for case, (beat0, beat1, trace) in directed:
        assert beat0 < 1 << 128 and beat1 < 1 << 106
        for layer in trace["layers"]:
            for component in layer.gather + layer.merged:
                assert gsf.Component.unpack(component.pack()) == component, case.name
