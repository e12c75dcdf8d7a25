#!/usr/bin/env python3
# ============================================================================
# mutant_survivors.py : proofs that tile mutant survivors change no output
# ============================================================================
# Sign-off's prover left these mutants of the tile undecided within its time
# limit. Mutants 1, 21, 26 and 30 are checked exhaustively against the RTL's
# own arithmetic. Mutants 90 and 98 load a register in stalled cycles too, and
# the stall path is searched to show that no stall reaches them. With
# --tiles 12 the same checks run under the numbers of the twelve-tile draws,
# with two survivors of the top's draw added.

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import gsf_model as gsf  # noqa: E402


# ============================================================================
# Rounding of gsf_tile_round
# ============================================================================
# The quotient steps up when x + 2^(s-1) - 1 + odd carries past bit s. The
# odd bit comes from a partial sum low_sum = x mod 2^(s+1); a mutant adds a
# constant to that partial sum only, or, as a control, to x itself.

def round_carry(low, odd, shift):
    return ((low % (1 << shift)) + (1 << (shift - 1)) - 1 + odd) >> shift


def changed_patterns(shift, deltas, on_sum=False):
    size = 1 << (shift + 1)
    hits = 0
    for low in range(size):
        odd = (low >> shift) & 1
        for delta in deltas:
            moved = (low + delta) % size
            odd_mutant = (moved >> shift) & 1
            low_mutant = moved if on_sum else low
            if round_carry(low, odd, shift) != round_carry(low_mutant, odd_mutant, shift):
                hits += 1
    return hits


def rtl_rne(x, shift):
    odd = (x >> shift) & 1
    return (x + (1 << (shift - 1)) - 1 + odd) >> shift


# ============================================================================
# Frame phase of a stall
# ============================================================================
# The result unit captures the merged components of a track in one cycle of
# the six-cycle frame, taken here as phase 0, and only while the loop is not
# held. Its sequence then runs without hold, and the result is counted in the
# buffer in the cycle its sequence ends, so the claimed places rise only at a
# capture. stall_q follows the claimed places one cycle later, and the loop
# and every tile are held one cycle after that. The egress may free a place in
# any cycle. The search follows every such history from reset and returns the
# phases in which a hold begins. The loop does not advance while held, so
# these are the only phases that a held cycle sees.

STALL_THRESHOLD = 62


def hold_phases(sequence_cycles, capture_phases):
    start = (0, 0, -1, False, False, False)
    seen = {start}
    frontier = [start]
    phases = set()
    while frontier:
        following = []
        for phase, used, step, valid, stall, hold in frontier:
            claimed = used + (step >= 0 or valid)
            next_phase = phase if hold else (phase + 1) % 6
            if stall and not hold:
                phases.add(next_phase)

            can_capture = not hold and phase in capture_phases and step < 0
            for capture in (False, True) if can_capture else (False,):
                if capture:
                    next_step = 0
                elif 0 <= step < sequence_cycles - 1:
                    next_step = step + 1
                else:
                    next_step = -1
                next_valid = step == sequence_cycles - 1
                for freed in (0, 1) if used > 0 else (0,):
                    state = (next_phase, used + valid - freed, next_step, next_valid,
                             claimed > STALL_THRESHOLD, stall)
                    if state not in seen:
                        seen.add(state)
                        following.append(state)
        frontier = following
    return phases


# ============================================================================
# Weight sum of the result unit
# ============================================================================
# The collapse scales every child weight by R = RECIP[idx(T)] with a shift of
# e + 1, for a sum T of aligned magnitudes with its leading one at bit e. Each
# rounding adds at most one half, and a merged weight is at most the sum of
# its two children, so no tile count brings the result's weight sum near 2.0.

def largest_weight_sum(children):
    recip = gsf.TABLES.recip
    scaled = max((257 + index) * recip[index] for index in range(256))
    largest = scaled // 512 + (children + 1) // 2
    underflow = gsf.equal_share(children) * children
    return max(largest, underflow)


# ============================================================================
# Survivors of each draw
# ============================================================================
# The tile's survivors are the same mutations at six and at twelve tiles. The
# twelve-tile draws are named by their change, since a mutant's number can
# move from one run to the next where a proof ends at its time limit.
LABELS = {
    6:  dict(merge_uk="mutant 1", mixture_t="mutant 21", chi="mutant 26", b_bit="mutant 30",
             held="mutants 90 and 98"),
    12: dict(merge_uk="tile mutant", mixture_t="tile mutant", chi="tile mutant",
             b_bit="tile mutant", held="tile mutants (merge_last and p_q loaded in held cycles)"),
}

# The collapse loads slot_q when sum_valid_q is set, three cycles before it
# reads beat 2. A probe of the stalls run at twelve tiles found every hold
# beginning with tile 0 in phase 3 and the collapse reading beat 2, so
# sum_valid_q is set in phase 0.
SLOT_LOAD_PHASE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, choices=sorted(LABELS), default=6,
                        help="tile count of the draws (default: %(default)s)")
    tiles = parser.parse_args().tiles
    label = LABELS[tiles]
    failed = 0
    checks = 5

    # Mutants 1 and 21
    for name, shift, deltas in ((f"{label['merge_uk']} (merge uk, 16 bits, -8)", 16, (-8,)),
                                (f"{label['mixture_t']} (mixture t, 14 bits, +-16)", 14, (16, -16))):
        hits = changed_patterns(shift, deltas)
        control = changed_patterns(shift, deltas, on_sum=True)
        print(f"{name}: {hits} patterns change the quotient; the same change on the sum changes {control}")
        if hits != 0 or control == 0:
            failed += 1

    # Mutant 26: y = rne(chi * 47274, 16), with bit 6 of the product stuck at 1
    changed_y = 0
    changed_index = 0
    for chi in range(65536):
        x = chi * 47274
        y = rtl_rne(x, 16)
        y_mutant = rtl_rne(x | 64, 16)
        if y != gsf.rne(x, 16):
            print(f"rounding differs from the model at chi {chi}")
            failed += 1
        changed_y += y != y_mutant
        changed_index += (y >> 2) & 0x3FFF != (y_mutant >> 2) & 0x3FFF
    print(f"{label['chi']} (exponent product bit 6 stuck at 1): y changes for {changed_y} values of chi, n or j for {changed_index}")
    if changed_index != 0 or changed_y == 0:
        failed += 1

    # Mutant 30: bit 18 of B before its clamp, over every V, RECIP entry and e
    recip = np.array(gsf.TABLES.recip, dtype=np.int64)
    hit_variance = np.arange(65536, dtype=np.int64)
    bit18 = 0
    for e in range(19):
        value = 2 * np.outer(hit_variance, recip)
        quotient = np.where(value < (1 << (e + 18)), value >> e, (1 << 18) - 1)
        bit18 += int(np.count_nonzero((quotient >> 18) & 1))
    print(f"{label['b_bit']} (B bit 18 stuck at 0): bit 18 set in {bit18} of {65536 * 256 * 19} cases")
    if bit18 != 0:
        failed += 1

    # Mutants 90 and 98: merge_last and p_q loaded in stalled cycles. The
    # first is read when the merge starts, in phase 5, and the second in
    # cycles 23 and 24 of a child, phases 5 and 0. Either changes an output
    # only where the loop is held in phase 5. The control captures in every
    # phase, as a stall taken from a port would.
    held = set()
    for sequence_cycles in range(1, 61):
        held |= hold_phases(sequence_cycles, {0})
    control = hold_phases(28, set(range(6)))
    print(f"{label['held']}: a hold begins in phases {sorted(held)}; "
          f"with captures in any phase, in {sorted(control)}")
    if held != {3} or control != set(range(6)):
        failed += 1

    if tiles == 12:
        checks += 2

        # Top mutant: bit 5 of the guard index shift - 1 stuck at 0, where
        # the shift is 16 plus the leading one of the result's weight sum
        weight_sum = largest_weight_sum(2 * tiles)
        guard_index = 16 + gsf.leading_one(weight_sum) - 1
        print(f"top mutant (result guard index bit 5 stuck at 0): weight sum at most {weight_sum}, "
              f"guard index at most {guard_index}")
        if guard_index >= 32:
            failed += 1

        # Top mutant: slot_q loaded in held cycles. A hold that covers a
        # cycle with sum_valid_q set would give the read of beat 5, one frame
        # behind, the new ranks.
        print(f"top mutant (slot_q loaded in held cycles): loaded in phase {SLOT_LOAD_PHASE}; "
              f"a hold begins in phases {sorted(held)}")
        if SLOT_LOAD_PHASE in held or SLOT_LOAD_PHASE not in control:
            failed += 1

    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
