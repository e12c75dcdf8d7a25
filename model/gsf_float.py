# ============================================================================
# gsf_float.py : double-precision Gaussian-sum filter for comparison
# ============================================================================

from dataclasses import dataclass
from math import exp, sqrt

import gsf_model as fixed

# ============================================================================
# Scales of the integer formats
# ============================================================================

K_LSB = 2.0 ** -15
PHI_LSB = 2.0 ** -16
CKK_LSB = 2.0 ** -24
CKP_LSB = 2.0 ** -27
CPP_LSB = 2.0 ** -30
D_LSB = 2.0 ** -12
A_LSB = 2.0 ** -15
F_LSB = 2.0 ** -14


@dataclass
class State:
    k: float
    phi: float
    ckk: float
    ckp: float
    cpp: float
    w: float


def predict(parent, layer, number):
    a, f, q = layer.mixture(number)
    f *= F_LSB
    D = layer.D * D_LSB
    k1 = f * parent.k
    ckk1 = f * f * parent.ckk + q * CKK_LSB
    ckp1 = f * parent.ckp
    ckp2 = ckp1 + D * ckk1
    return State(k1, parent.phi + D * k1, ckk1, ckp2, parent.cpp + D * (ckp1 + ckp2),
                 parent.w * a * A_LSB)


def update(predicted, layer, hit):
    V = layer.V * CPP_LSB
    r = hit - predicted.phi
    S = predicted.cpp + V
    return State(predicted.k + predicted.ckp / S * r,
                 predicted.phi + predicted.cpp / S * r,
                 predicted.ckk - predicted.ckp ** 2 / S,
                 predicted.ckp * V / S,
                 predicted.cpp * V / S,
                 predicted.w * exp(-0.5 * r * r / S) / sqrt(S))


def child(parent, layer, hit, number):
    return update(predict(parent, layer, number), layer, hit)


def merge(a, b):
    ws = a.w + b.w
    if ws == 0.0:
        return State(a.k, a.phi, a.ckk, a.ckp, a.cpp, 0.0)
    alpha = a.w / ws
    beta = b.w / ws
    dk = a.k - b.k
    dp = a.phi - b.phi
    spread = alpha * beta
    return State(beta * b.k + alpha * a.k,
                 beta * b.phi + alpha * a.phi,
                 beta * b.ckk + alpha * a.ckk + spread * dk * dk,
                 beta * b.ckp + alpha * a.ckp + spread * dk * dp,
                 beta * b.cpp + alpha * a.cpp + spread * dp * dp,
                 ws)


def mixture_moments(components):
    W = sum(c.w for c in components)
    if W == 0.0:
        first = components[0]
        return dict(mean_k=first.k, mean_phi=first.phi, cov_kk=first.ckk,
                    cov_kp=first.ckp, cov_pp=first.cpp, dominant=0)
    mean_k = sum(c.w * c.k for c in components) / W
    mean_phi = sum(c.w * c.phi for c in components) / W
    cov_kk = sum(c.w * (c.ckk + (c.k - mean_k) ** 2) for c in components) / W
    cov_kp = sum(c.w * (c.ckp + (c.k - mean_k) * (c.phi - mean_phi)) for c in components) / W
    cov_pp = sum(c.w * (c.cpp + (c.phi - mean_phi) ** 2) for c in components) / W
    weights = [c.w for c in components]
    return dict(mean_k=mean_k, mean_phi=mean_phi, cov_kk=cov_kk, cov_kp=cov_kp,
                cov_pp=cov_pp, dominant=weights.index(max(weights)))


def fit_track(seed, hit_words, config, n_tiles=12):
    fields = fixed.parse_seed_word(seed)
    components = [State(fields["k"] * K_LSB, fields["phi"] * PHI_LSB, fields["ckk"] * CKK_LSB,
                        0.0, fixed.signed(config.init_cpp, 18) * CPP_LSB,
                        1.0 if tile == 0 else 0.0)
                  for tile in range(n_tiles)]

    for number, layer in enumerate(config.layers):
        hit = fixed.signed(hit_words[number], 18) * PHI_LSB
        children = [child(parent, layer, hit, c) for parent in components for c in (0, 1)]

        # normalization, rank and pairwise merge
        total = sum(c.w for c in children)
        for c in children:
            c.w = c.w / total if total > 0.0 else 1.0 / len(children)
        order = sorted(range(len(children)), key=lambda i: (children[i].k, i))
        components = [merge(children[order[2 * tile]], children[order[2 * tile + 1]])
                      for tile in range(n_tiles)]

    return mixture_moments(components)
