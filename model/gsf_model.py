# ============================================================================
# gsf_model.py : bit-exact model of the fitter
# ============================================================================

from dataclasses import dataclass, field, replace
from decimal import Decimal, getcontext
from math import isqrt

# ============================================================================
# Formats
# ============================================================================

STATE_BITS = 18
WEIGHT_BITS = 16
WORD_BITS = 106
LAYERS = 10
ONE_WEIGHT = 1 << 15
MASK18 = (1 << 18) - 1
MASK16 = (1 << 16) - 1


def rne(x, s):
    if s <= 0:
        return x << -s
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def satu(x, bits):
    return min(max(x, 0), (1 << bits) - 1)


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def leading_one(x):
    return x.bit_length() - 1


def recip_index(x):
    e = leading_one(x)
    aligned = x >> (e - 17) if e >= 17 else x << (17 - e)
    return (aligned >> 9) & 255


def round_ratio(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


# ============================================================================
# Tables
# ============================================================================

def recip_table():
    return [round_ratio(1 << 25, 513 + 2 * i) for i in range(256)]


def rsqrt_table():
    values = []
    for i in range(512):
        p = i >> 8
        j = i & 255
        # round(sqrt(x)) is (isqrt(4x) + 1) // 2, with 4x = 2^37 / (2^p (513 + 2j))
        root = isqrt((1 << 37) // ((1 << p) * (513 + 2 * j)))
        values.append((root + 1) // 2)
    return values


def exp_table():
    getcontext().prec = 40
    values = []
    for j in range(256):
        exact = Decimal(8192) * Decimal(2) ** (Decimal(-(2 * j + 1)) / Decimal(512))
        values.append(int(exact.to_integral_value(rounding="ROUND_HALF_EVEN")))
    return values


@dataclass(frozen=True)
class Tables:
    recip: tuple
    rsqrt: tuple
    exp: tuple


TABLES = Tables(tuple(recip_table()), tuple(rsqrt_table()), tuple(exp_table()))


# ============================================================================
# Components and configuration
# ============================================================================

@dataclass
class Component:
    k: int
    phi: int
    ckk: int
    ckp: int
    cpp: int
    w: int

    def pack(self):
        word = 0
        for value in (self.k, self.phi, self.ckk, self.ckp, self.cpp):
            word = (word << 18) | (value & MASK18)
        return (word << 16) | (self.w & MASK16)

    @classmethod
    def unpack(cls, word):
        fields = [signed(word >> shift, 18) for shift in (88, 70, 52, 34, 16)]
        return cls(*fields, word & MASK16)


@dataclass
class LayerConfig:
    D: int
    V: int
    a0: int
    f0: int
    q0: int
    a1: int
    f1: int
    q1: int

    def mixture(self, child):
        if child == 0:
            return self.a0, self.f0, self.q0
        return self.a1, self.f1, self.q1


@dataclass
class Config:
    layers: list
    init_cpp: int


# ============================================================================
# Debug notes
# ============================================================================

def _note(debug, name, value):
    if debug is not None:
        debug[name] = value
    return value


def _narrowed(debug, name, wide, narrow):
    if debug is not None:
        debug[name] = narrow
        if wide != narrow:
            debug.setdefault("saturated", set()).add(name)
    return narrow


def _sat(debug, name, wide, bits):
    return _narrowed(debug, name, wide, sat(wide, bits))


def _satu(debug, name, wide, bits):
    return _narrowed(debug, name, wide, satu(wide, bits))


def _limit(debug, name, wide, largest):
    return _narrowed(debug, name, wide, min(wide, largest))


# ============================================================================
# Gather weight
# ============================================================================

def g16_magnitude(g16):
    exponent = g16 >> 12
    mantissa = g16 & 4095
    if exponent == 0:
        return mantissa
    return (4096 + mantissa) << (exponent - 1)


def g16_encode(product, shift, debug=None):
    if product == 0:
        return 0
    b = leading_one(product)
    if b - shift >= 12:
        exponent = b - shift - 11
        mantissa = rne(product, b - 12)
        if mantissa == 8192:
            mantissa = 4096
            exponent += 1
        if exponent > 15:
            _narrowed(debug, "E", exponent, 15)
            return (15 << 12) | 4095
        _narrowed(debug, "E", exponent, exponent)
        return (exponent << 12) | (mantissa - 4096)
    mantissa = rne(product, shift)
    if mantissa == 4096:
        return 1 << 12
    return mantissa


# ============================================================================
# Tile
# ============================================================================

def seed_component(seed_k, seed_phi, seed_ckk, init_cpp, tile_index):
    weight = ONE_WEIGHT if tile_index == 0 else 0
    return Component(seed_k, seed_phi, seed_ckk, 0, signed(init_cpp, 18), weight)


def tile_child(parent, layer, hit, child, tables=TABLES, debug=None):
    a, f, q = layer.mixture(child)
    D = layer.D
    V = layer.V

    # mixture
    k1 = _sat(debug, "k1", rne(f * parent.k, 14), 18)
    t = _note(debug, "t", rne(f * parent.ckk, 14))
    ckk1 = _sat(debug, "ckk1", rne(f * t, 14) + q, 18)
    ckp1 = _sat(debug, "ckp1", rne(f * parent.ckp, 14), 18)
    cpp1 = parent.cpp
    wa = _note(debug, "wa", parent.w * a)

    # propagation
    phi2 = _sat(debug, "phi2", parent.phi + rne(D * k1, 11), 18)
    ckp2 = _sat(debug, "ckp2", ckp1 + rne(D * ckk1, 9), 18)
    cpp2 = _sat(debug, "cpp2", cpp1 + rne(D * (ckp1 + ckp2), 9), 18)

    # Kalman update
    r = _note(debug, "r", hit - phi2)
    S = _note(debug, "S", max(cpp2 + V, 1))
    e = _note(debug, "e", leading_one(S))
    idx = recip_index(S)
    R = _note(debug, "R", tables.recip[idx])
    B = _limit(debug, "B", rne(V * R, e - 1), 1 << 17)
    Kp = (1 << 17) - B
    G = _sat(debug, "G", rne(ckp2 * R, e + 2), 18)
    phi3 = _sat(debug, "phi3", phi2 + rne(Kp * r, 17), 18)
    k3 = _sat(debug, "k3", k1 + rne(G * r, 12), 18)
    cpp3 = _sat(debug, "cpp3", rne(cpp2 * B, 17), 18)
    ckp3 = _sat(debug, "ckp3", rne(ckp2 * B, 17), 18)
    ckk3 = _sat(debug, "ckk3", rne((ckk1 * S - ckp2 * ckp2) * R, 16 + e), 18)

    # likelihood
    z = _sat(debug, "z", rne(r * R, e - 2), 24)
    chi = _limit(debug, "chi", rne(r * z, 10), 65535)
    y = _note(debug, "y", rne(chi * 47274, 16))
    n = y >> 10
    j = (y >> 2) & 255
    L = _note(debug, "L", tables.exp[j] * tables.rsqrt[((e & 1) << 8) | idx])
    if L >= 1 << 25:
        L13 = rne(L, 13)
        eL = 1
    else:
        L13 = rne(L, 12)
        eL = 0
    if L13 == 8192:
        L13 = 4096
        eL += 1
    P = _note(debug, "P", wa * L13)
    shift = _note(debug, "sh", 17 + n + (e >> 1) - eL)
    g16 = _note(debug, "g16", g16_encode(P, shift, debug))

    return Component(k3, phi3, ckk3, ckp3, cpp3, g16)


def merge(a, b, tables=TABLES, debug=None):
    ws = a.w + b.w
    w_m = _satu(debug, "w_m", ws, 16)
    if ws == 0:
        return replace(a, w=0)

    R = tables.recip[recip_index(ws)]
    e = leading_one(ws)
    alpha = _limit(debug, "alpha", rne(a.w * R, e), 65536)
    beta = 65536 - alpha
    dk = a.k - b.k
    dp = a.phi - b.phi
    gamma = rne(alpha * beta, 16)
    uk = rne(gamma * dk, 16)
    up = rne(gamma * dp, 16)

    k_m = _sat(debug, "k_m", b.k + rne(alpha * dk, 16), 18)
    phi_m = _sat(debug, "phi_m", b.phi + rne(alpha * dp, 16), 18)
    ckk_m = _sat(debug, "ckk_m", b.ckk + rne(alpha * (a.ckk - b.ckk), 16) + rne(uk * dk, 6), 18)
    ckp_m = _sat(debug, "ckp_m", b.ckp + rne(alpha * (a.ckp - b.ckp), 16) + rne(uk * dp, 4), 18)
    cpp_m = _sat(debug, "cpp_m", b.cpp + rne(alpha * (a.cpp - b.cpp), 16) + rne(up * dp, 2), 18)
    return Component(k_m, phi_m, ckk_m, ckp_m, cpp_m, w_m)


# ============================================================================
# Collapse
# ============================================================================

def equal_share(count):
    return round_ratio(ONE_WEIGHT, count)


def ranks_by_curvature(children):
    ranks = []
    for i, child in enumerate(children):
        below = sum(1 for other in children if other.k < child.k)
        tied = sum(1 for other in children[:i] if other.k == child.k)
        ranks.append(below + tied)
    return ranks


def collapse(children, tables=TABLES, debug=None):
    magnitudes = [g16_magnitude(child.w) for child in children]
    largest_exponent = max(child.w >> 12 for child in children)
    shift = max(largest_exponent - 1, 0)
    aligned = [rne(magnitude, shift) for magnitude in magnitudes]
    total = _note(debug, "sum", sum(aligned))

    underflow = total == 0
    if underflow:
        weights = [equal_share(len(children))] * len(children)
    else:
        R = tables.recip[recip_index(total)]
        e = leading_one(total)
        weights = [_satu(debug, "w", rne(value * R, e + 1), 16) for value in aligned]

    ranks = ranks_by_curvature(children)
    normalized = [replace(child, w=weight) for child, weight in zip(children, weights)]
    return list(zip(normalized, ranks)), underflow


# ============================================================================
# Result
# ============================================================================

def result(components, tables=TABLES, debug=None):
    weights = [component.w for component in components]
    W = sum(weights)
    dominant = weights.index(max(weights))
    d = components[dominant]

    if W == 0:
        first = components[0]
        return dict(mean_k=first.k, mean_phi=first.phi, cov_kk=first.ckk,
                    cov_kp=first.ckp, cov_pp=first.cpp, dominant=0)

    R = tables.recip[recip_index(W)]
    e = leading_one(W)
    dks = [component.k - d.k for component in components]
    dps = [component.phi - d.phi for component in components]
    mk = rne(R * sum(w * dk for w, dk in zip(weights, dks)), 16 + e)
    mp = rne(R * sum(w * dp for w, dp in zip(weights, dps)), 16 + e)
    mean_k = _sat(debug, "mean_k", d.k + mk, 18)
    mean_phi = _sat(debug, "mean_phi", d.phi + mp, 18)

    sums = [0, 0, 0]
    for component, w, dk, dp in zip(components, weights, dks, dps):
        ek = dk - mk
        ep = dp - mp
        ikk = _sat(debug, "ikk", component.ckk + rne(ek * ek, 6), 20)
        ikp = _sat(debug, "ikp", component.ckp + rne(ek * ep, 4), 20)
        ipp = _sat(debug, "ipp", component.cpp + rne(ep * ep, 2), 20)
        sums[0] += w * ikk
        sums[1] += w * ikp
        sums[2] += w * ipp
    cov_kk = _sat(debug, "cov_kk", rne(R * sums[0], 16 + e), 18)
    cov_kp = _sat(debug, "cov_kp", rne(R * sums[1], 16 + e), 18)
    cov_pp = _sat(debug, "cov_pp", rne(R * sums[2], 16 + e), 18)
    return dict(mean_k=mean_k, mean_phi=mean_phi, cov_kk=cov_kk,
                cov_kp=cov_kp, cov_pp=cov_pp, dominant=dominant)


# ============================================================================
# Stream words
# ============================================================================

def seed_word(tag, k, phi, ckk):
    return ((tag & 255) << 56) | ((k & MASK18) << 38) | ((phi & MASK18) << 20) | ((ckk & MASK18) << 2)


def parse_seed_word(word):
    return dict(tag=(word >> 56) & 255, k=signed(word >> 38, 18),
                phi=signed(word >> 20, 18), ckk=signed(word >> 2, 18))


def hit_word(phi, tag=0, first=False):
    return (int(first) << 31) | ((tag & 255) << 18) | (phi & MASK18)


def hit_packet(tag, phis):
    words = [hit_word(phi) for phi in phis] + [0, 0]
    words[0] = hit_word(phis[0], tag, first=True)
    beats = []
    for beat in range(3):
        value = 0
        for lane in range(4):
            value |= words[4 * beat + lane] << (32 * lane)
        beats.append(value)
    return beats


def packet_words(beats):
    return [(beats[layer >> 2] >> (32 * (layer & 3))) & 0xFFFFFFFF for layer in range(LAYERS)]


def parse_hit_packet(beats):
    words = packet_words(beats)
    return dict(tag=(words[0] >> 18) & 255, first=(words[0] >> 31) & 1,
                phis=[signed(word, 18) for word in words])


def result_beats(tag, fitted, underflow, dominant_word):
    beat0 = (tag & 255) << 120
    beat0 |= (fitted["dominant"] & 15) << 116
    beat0 |= int(underflow) << 115
    for name, shift in (("mean_k", 90), ("mean_phi", 72), ("cov_kk", 54),
                        ("cov_kp", 36), ("cov_pp", 18)):
        beat0 |= (fitted[name] & MASK18) << shift
    return beat0, dominant_word


def parse_result(beat0, beat1):
    return dict(tag=(beat0 >> 120) & 255, dominant=(beat0 >> 116) & 15,
                underflow=(beat0 >> 115) & 1,
                mean_k=signed(beat0 >> 90, 18), mean_phi=signed(beat0 >> 72, 18),
                cov_kk=signed(beat0 >> 54, 18), cov_kp=signed(beat0 >> 36, 18),
                cov_pp=signed(beat0 >> 18, 18), component=Component.unpack(beat1))


# ============================================================================
# Frame bus
# ============================================================================

def frame_beats(position, layer, start, active, hit, layer_config, seed_k, seed_phi,
                seed_ckk, init_cpp):
    cfg = layer_config
    beat0 = (int(active) << 63) | (int(start) << 62) | ((position & 15) << 58)
    beat0 |= ((layer & 15) << 54) | ((hit & MASK18) << 36)
    beat0 |= ((cfg.V & MASK16) << 20) | ((cfg.D & MASK16) << 4)
    beat1 = (cfg.a0 << 48) | (cfg.f0 << 32) | (cfg.q0 << 16) | cfg.a1
    beat2 = (cfg.f1 << 48) | (cfg.q1 << 32)

    # Seed fields are driven only in a start frame and are zero otherwise.
    beat3 = 0
    beat4 = 0
    if start:
        beat3 = ((seed_k & MASK18) << 46) | ((seed_phi & MASK18) << 28) | ((seed_ckk & MASK18) << 10)
        beat4 = (init_cpp & MASK18) << 28
    return [beat0, beat1, beat2, beat3, beat4, 0]


# ============================================================================
# Track
# ============================================================================

@dataclass
class LayerTrace:
    layer: int
    gather: list
    weights: list
    ranks: list
    underflow: bool
    merged: list
    details: list = field(default_factory=list)
    saturated: set = field(default_factory=set)


def fit_track(seed_word, hit_words, config, n_tiles=12, trace=False, tables=TABLES):
    fields = parse_seed_word(seed_word)
    components = [seed_component(fields["k"], fields["phi"], fields["ckk"], config.init_cpp, tile)
                  for tile in range(n_tiles)]
    any_underflow = False
    layers = []

    for number, layer in enumerate(config.layers):
        hit = signed(hit_words[number], 18)
        notes = {} if trace else None
        details = []
        children = []
        for parent in components:
            for child in (0, 1):
                debug = {} if trace else None
                children.append(tile_child(parent, layer, hit, child, tables, debug))
                details.append(debug)

        ranked, underflow = collapse(children, tables, notes)
        any_underflow |= underflow
        by_rank = [None] * len(ranked)
        for child, rank in ranked:
            by_rank[rank] = child
        components = [merge(by_rank[2 * tile], by_rank[2 * tile + 1], tables, notes)
                      for tile in range(n_tiles)]

        if trace:
            saturated = set(notes.get("saturated", ()))
            for debug in details:
                saturated |= debug.get("saturated", set())
            layers.append(LayerTrace(number, children, [child.w for child, _ in ranked],
                                     [rank for _, rank in ranked], underflow,
                                     list(components), details, saturated))

    notes = {} if trace else None
    fitted = result(components, tables, notes)
    beats = result_beats(fields["tag"], fitted, any_underflow,
                         components[fitted["dominant"]].pack())
    if trace:
        return beats[0], beats[1], dict(layers=layers, result=fitted, underflow=any_underflow,
                                        saturated=set(notes.get("saturated", ())))
    return beats
