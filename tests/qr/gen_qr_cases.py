"""Writes the QR unit test vectors: channel words and the model's R entries for each subband."""

import argparse
import collections
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import csi_model  # noqa: E402

FULL = 32767
LOW = -32768
RANDOM_CASES = 360
TIE_CASES = 27
TIE_WINDOW = 8


def clamp(value):
    return max(LOW, min(FULL, value))


def random_channel(rng, amplitude):
    return [[(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
             for _ in range(4)] for _ in range(4)]


def outer(rng, amplitude):
    """Rank-one channel a * b^T, with the products rounded into range."""
    a = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(4)]
    b = [(rng.randint(-256, 256), rng.randint(-256, 256)) for _ in range(4)]
    return [[(clamp((ar * br - ai * bi) >> 8), clamp((ar * bi + ai * br) >> 8)) for br, bi in b]
            for ar, ai in a]


def extreme_cases(rng):
    """Channels that reach the special cases and the saturation of the model."""
    cases = []
    zero = [[(0, 0)] * 4 for _ in range(4)]
    cases.append(zero)
    for column in range(4):
        channel = random_channel(rng, 1 << 14)
        for row in range(4):
            channel[row][column] = (0, 0)
        cases.append(channel)
    for _ in range(3):
        channel = random_channel(rng, 1 << 15)
        channel[0][0] = (0, 0)
        cases.append(channel)
    # x0 of the second reflection zero: column 1 parallel to column 0 below row 0
    channel = random_channel(rng, 1 << 12)
    for row in range(4):
        channel[row][1] = channel[row][0] if row else (0, 0)
    cases.append(channel)
    for sign in (FULL, LOW):
        cases.append([[(sign, sign)] * 4 for _ in range(4)])
        cases.append([[(sign, -sign - 1 if sign == LOW else -sign)] * 4 for _ in range(4)])
    for _ in range(6):
        cases.append([[(rng.choice((FULL, LOW)), rng.choice((FULL, LOW))) for _ in range(4)]
                      for _ in range(4)])
    for _ in range(4):
        column = [(rng.randint(LOW, FULL), rng.randint(LOW, FULL)) for _ in range(4)]
        cases.append([[column[row]] * 4 for row in range(4)])
    for amplitude in (1 << 15, 1 << 10, 64, 3):
        for _ in range(3):
            cases.append(outer(rng, amplitude))
    for value in (1, -1, 2, -2):
        channel = [[(0, 0)] * 4 for _ in range(4)]
        channel[rng.randint(0, 3)][rng.randint(0, 3)] = (value, -value)
        cases.append(channel)
    diagonal = [[(0, 0)] * 4 for _ in range(4)]
    for index in range(4):
        diagonal[index][index] = (FULL, LOW)
    cases.append(diagonal)
    identity_like = [[(FULL if row == column else 0, 0) for column in range(4)] for row in range(4)]
    cases.append(identity_like)
    return cases


def rounding_ties(channel):
    """Counts the values of the model that lie within TIE_WINDOW units of a rounding boundary
    of 15 bits, where a rounding constant off by a little changes the result: the update
    products w * u and the values that the reflection itself rounds (inner products, v0 and
    R[k][k]). Returns the two counts."""
    updates = 0
    others = 0
    inside = False
    original_rnd = csi_model.rnd
    original_cmul_round = csi_model.cmul_round
    original_rsqrt = csi_model.rsqrt

    def near(value):
        return ((value + (1 << 14) + TIE_WINDOW) & 0x7FFF) < 2 * TIE_WINDOW

    def rnd(value, shift):
        nonlocal others
        if shift == 15 and not inside and near(value):
            others += 1
        return original_rnd(value, shift)

    def cmul_round(ar, ai, br, bi, shift):
        nonlocal updates, inside
        for product in (ar * br - ai * bi, ar * bi + ai * br):
            if near(product):
                updates += 1
        inside = True
        result = original_cmul_round(ar, ai, br, bi, shift)
        inside = False
        return result

    def rsqrt(value):
        nonlocal inside
        inside = True
        result = original_rsqrt(value)
        inside = False
        return result

    csi_model.rnd = rnd
    csi_model.cmul_round = cmul_round
    csi_model.rsqrt = rsqrt
    try:
        csi_model.qr(channel)
    finally:
        csi_model.rnd = original_rnd
        csi_model.cmul_round = original_cmul_round
        csi_model.rsqrt = original_rsqrt
    return updates, others


def tie_cases(rng):
    """Random channels with a product on a rounding boundary, so that a constant of the
    carry-save sums that is off by a little changes R."""
    update_cases = []
    other_cases = []
    while len(update_cases) < TIE_CASES or len(other_cases) < TIE_CASES:
        channel = random_channel(rng, 1 << 15)
        updates, others = rounding_ties(channel)
        if updates and len(update_cases) < TIE_CASES:
            update_cases.append(channel)
        elif others and len(other_cases) < TIE_CASES:
            other_cases.append(channel)
    return update_cases + other_cases


def all_cases(seed):
    rng = random.Random(seed)
    cases = extreme_cases(rng)
    cases += tie_cases(rng)
    for index in range(RANDOM_CASES):
        amplitude = 1 << (index % 15 + 1)
        channel = random_channel(rng, amplitude)
        if index % 9 == 4:
            # a column small against the others
            small = 1 << rng.randint(0, 3)
            for row in range(4):
                channel[row][rng.randint(0, 3)] = (rng.randint(-small, small), rng.randint(-small, small))
        cases.append(channel)
    while len(cases) % csi_model.SUBBANDS:
        cases.append(random_channel(rng, 1 << rng.randint(1, 15)))
    return cases


def coverage(cases):
    """Counts the model's special cases and saturations that the vectors reach."""
    counts = collections.Counter()
    calls = []
    original_rsqrt = csi_model.rsqrt
    original_root = csi_model.sqrt_from_rsqrt
    original_sat = csi_model.sat

    def rsqrt(value):
        calls.append("inverse")
        return original_rsqrt(value)

    def sqrt_from_rsqrt(mantissa16, result, half_exponent):
        calls.append("root")
        return original_root(mantissa16, result, half_exponent)

    def sat(value, bits):
        result = original_sat(value, bits)
        if result != value:
            counts[f"values saturated to {bits} bits"] += 1
        return result

    csi_model.rsqrt = rsqrt
    csi_model.sqrt_from_rsqrt = sqrt_from_rsqrt
    csi_model.sat = sat
    try:
        for channel in cases:
            calls.clear()
            csi_model.qr(channel)
            # A reflection takes the root of the norm, then the root of |x0| unless x0 is zero,
            # then the inverse of the denominator.
            reflections = 0
            index = 2
            while index <= len(calls):
                reflections += 1
                if calls[index:index + 2] == ["inverse", "root"]:
                    index += 5
                else:
                    counts["reflections with x0 zero"] += 1
                    index += 3
            counts["reflections of a zero column"] += 3 - reflections
    finally:
        csi_model.rsqrt = original_rsqrt
        csi_model.sqrt_from_rsqrt = original_root
        csi_model.sat = original_sat
    return counts


def r_word(entry):
    real, imag = entry
    return ((imag & 0x1FFFF) << 17) | (real & 0x1FFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "qr"))
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()

    cases = all_cases(arguments.seed)
    for channel in cases:
        for row in channel:
            for real, imag in row:
                assert LOW <= real <= FULL and LOW <= imag <= FULL
    for name, count in sorted(coverage(cases).items()):
        print(f"{name}: {count}")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "channel.hex"), "w", encoding="ascii") as channel_file, \
            open(os.path.join(arguments.out, "r.hex"), "w", encoding="ascii") as r_file:
        for channel in cases:
            for word in csi_model.channel_words(channel):
                channel_file.write(f"{word:016x}\n")
            for entry in csi_model.qr(channel):
                r_file.write(f"{r_word(entry):09x}\n")
    with open(os.path.join(arguments.out, "count.hex"), "w", encoding="ascii") as count_file:
        count_file.write(f"{len(cases):04x}\n")


if __name__ == "__main__":
    main()
