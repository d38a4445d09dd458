"""Writes the QR unit test vectors: channel words and the model's R entries for each subband."""

import argparse
import cmath
import collections
import math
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
    original_denominator = csi_model.rsqrt_denominator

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

    def rsqrt_denominator(v0, rest, half):
        nonlocal inside
        inside = True
        result = original_denominator(v0, rest, half)
        inside = False
        return result

    csi_model.rnd = rnd
    csi_model.cmul_round = cmul_round
    csi_model.rsqrt = rsqrt
    csi_model.rsqrt_denominator = rsqrt_denominator
    try:
        csi_model.qr(channel)
    finally:
        csi_model.rnd = original_rnd
        csi_model.cmul_round = original_cmul_round
        csi_model.rsqrt = original_rsqrt
        csi_model.rsqrt_denominator = original_denominator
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
    original_denominator = csi_model.rsqrt_denominator
    original_root = csi_model.sqrt_from_rsqrt
    original_sat = csi_model.sat

    def rsqrt(value):
        calls.append("inverse")
        return original_rsqrt(value)

    def rsqrt_denominator(v0, rest, half):
        calls.append("denominator")
        return original_denominator(v0, rest, half)

    def sqrt_from_rsqrt(mantissa16, result, half_exponent):
        calls.append("root")
        return original_root(mantissa16, result, half_exponent)

    def sat(value, bits):
        result = original_sat(value, bits)
        if result != value:
            counts[f"values saturated to {bits} bits"] += 1
        return result

    csi_model.rsqrt = rsqrt
    csi_model.rsqrt_denominator = rsqrt_denominator
    csi_model.sqrt_from_rsqrt = sqrt_from_rsqrt
    csi_model.sat = sat
    try:
        for channel in cases:
            calls.clear()
            csi_model.qr(channel)
            # A reflection takes the inverse and root of the norm, then the inverse of |x0|^2 unless x0 is
            # zero, then the inverse of the denominator.
            reflections = calls.count("denominator")
            counts["reflections with x0 zero"] += "".join(call[0] for call in calls).count("rd")
            counts["reflections of a zero column"] += 3 - reflections
    finally:
        csi_model.rsqrt = original_rsqrt
        csi_model.rsqrt_denominator = original_denominator
        csi_model.sqrt_from_rsqrt = original_root
        csi_model.sat = original_sat
    return counts


# EXACT R
# Channels with orthogonal columns have a known R: |R_kk| is the norm of column k and every entry above the
# diagonal is 0. The expected R comes from Householder reflections in floating point with the same choice of
# phase as the QR (R_kk = -p norm, p the phase of x0), and the closed form checks it.

QUARTER_TURNS = (1, -1j, -1, 1j)  # (-j)^n
EXACT_AMPLITUDES = (33, 328, 3277, 16384)

# Errors of the fixed-point QR: a rounding to the LSB is within half an LSB, the phase and u within half of
# their 2^-15, and an inverse square root (seed and one Newton step) within 3.7e-4 of 1/sqrt, the largest
# relative error over its 16-bit mantissas. The denominator's squares drop the low four bits of v0 << (h - 1),
# which lies at 2^18 or more, so 2d is up to 34 sqrt(2) 2^-18 + 2^-28 low and its inverse up to half that high.
HALF = 0.5
RSQRT_ERROR = 3.7e-4
DENOMINATOR_ERROR = RSQRT_ERROR + 0.5 * (34 * math.sqrt(2) * 2 ** -18 + 2 ** -28)
SIGMAS = 4


def log2_table_error():
    """lg takes the seven bits below the leading one and the table value at the middle of each interval."""
    worst = 0.0
    for index in range(128):
        entry = round(256 * math.log2(1 + (index + 0.5) / 128))
        for edge in (0, 1):
            worst = max(worst, abs(256 * math.log2(1 + (index + edge) / 128) - entry))
    return worst


def orthogonal(amplitudes, ports=(0, 1, 2, 3), turns=(0, 0, 0, 0)):
    """H[a][p] = amplitude_p (-j)^(a port_p) j^turn_p: orthogonal columns of norm 2 amplitude_p."""
    channel = []
    for antenna in range(4):
        row = []
        for port in range(4):
            value = amplitudes[port] * QUARTER_TURNS[antenna * ports[port] % 4] * 1j ** turns[port]
            row.append((int(round(value.real)), int(round(value.imag))))
        channel.append(row)
    return channel


def exact_cases(rng):
    """One report of channels with orthogonal columns. The first is 0.01 of full scale on every port. Where
    the norms differ, they fall from column 0 to column 3: a weak column reflected before a strong one would
    turn its LSB of rounding into an error of the strong column's R entries that is its norm ratio larger."""
    cases = [orthogonal((328,) * 4)]
    for amplitude in (33, 3277, 16384):
        cases.append(orthogonal((amplitude,) * 4))
    for amplitudes in ((16384, 3277, 328, 33), (16384, 16384, 328, 328), (3277, 328, 328, 33),
                       (16384, 328, 33, 33)):
        cases.append(orthogonal(amplitudes))
    while len(cases) < csi_model.SUBBANDS:
        if len(cases) % 2:
            amplitudes = (rng.choice(EXACT_AMPLITUDES),) * 4
        else:
            amplitudes = tuple(sorted((rng.choice(EXACT_AMPLITUDES) for _ in range(4)), reverse=True))
        ports = tuple(rng.sample(range(4), 4))
        cases.append(orthogonal(amplitudes, ports, tuple(rng.randrange(4) for _ in range(4))))
    return cases


def householder(channel, error=lambda key: 0.0):
    """R of three Householder reflections in floating point, each rounding of the QR replaced by error(key)."""
    def part(key):
        return error(key + (1,)) + 1j * error(key + (1j,))

    work = [[complex(*channel[row][col]) for col in range(4)] for row in range(4)]
    r = [[0j] * 4 for _ in range(4)]
    for k in range(3):
        x = [work[row][k] for row in range(k, 4)]
        n2 = sum(abs(value) ** 2 for value in x)
        a2 = abs(x[0]) ** 2
        if n2 == 0:
            for j in range(k + 1, 4):
                r[k][j] = work[k][j]
            continue
        norm = math.sqrt(n2) * (1 + error(("norm inverse", k))) + error(("norm", k))
        if a2 == 0:
            phase = 1
        else:
            phase = x[0] / math.sqrt(a2) * (1 + error(("phase inverse", k))) + part(("phase", k)) / 2 ** 15
        r[k][k] = -phase * norm + part(("diagonal", k))
        v = [x[0] + phase * norm + part(("v0", k))] + x[1:]
        denominator = sum(abs(value) ** 2 for value in v) / 2
        inverse = (1 + error(("denominator inverse", k))) / math.sqrt(denominator)
        u = [value * inverse + part(("u", k, index)) / 2 ** 15 for index, value in enumerate(v)]
        for j in range(k + 1, 4):
            y = [work[row][j] for row in range(k, 4)]
            weight = sum(a.conjugate() * b for a, b in zip(v, y)) * inverse + part(("w", k, j))
            for index, row in enumerate(range(k, 4)):
                work[row][j] = y[index] - weight * u[index] + part(("product", k, j, index))
            r[k][j] = work[k][j]
    r[3][3] = work[3][3]
    return r


def roundings():
    """Every rounding of the QR with its bound."""
    for k in range(3):
        for name in ("norm inverse", "phase inverse"):
            yield (name, k), RSQRT_ERROR
        yield ("denominator inverse", k), DENOMINATOR_ERROR
        yield ("norm", k), HALF
        for part in (1, 1j):
            for name in ("phase", "diagonal", "v0"):
                yield (name, k, part), HALF
            for index in range(4 - k):
                yield ("u", k, index, part), HALF
            for j in range(k + 1, 4):
                yield ("w", k, j, part), HALF
                for index in range(4 - k):
                    yield ("product", k, j, index, part), HALF


def chain_columns(beam, phase):
    turns = csi_model.chain_turns(beam, phase)
    return [[csi_model.SIGNS[name][i] * cmath.exp(1j * math.pi * turns[i] / 4) for i in range(4)]
            for name in ("c1", "c3", "c2", "c4")]


CANDIDATES = ([0], [1], [0, 1], [0, 3], [0, 1, 2], [0, 1, 2, 3])


def determinant(matrix):
    size = len(matrix)
    rows = [list(row) for row in matrix]
    result = 1
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if rows[pivot][column] == 0:
            return 0
        if pivot != column:
            rows[column], rows[pivot] = rows[pivot], rows[column]
            result = -result
        result *= rows[column][column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for index in range(column, size):
                rows[row][index] -= factor * rows[column][index]
    return result


def chain_scores(matrix, beam, phase):
    """256 log2 of the Gram determinant of matrix times each candidate's columns, before offsets."""
    columns = chain_columns(beam, phase)
    products = [[sum(matrix[row][i] * column[i] for i in range(4)) for row in range(4)] for column in columns]
    scores = []
    for subset in CANDIDATES:
        gram = [[sum(products[a][row].conjugate() * products[b][row] for row in range(4)) for b in subset]
                for a in subset]
        scores.append(256 * math.log2(determinant(gram).real))
    return scores


def exact_r(channel):
    """Expected R and, for each component of each entry, a tolerance of SIGMAS standard deviations of the
    first-order error of the QR's roundings, each taken as uniform within its bound."""
    expected = householder(channel)
    for k in range(4):
        norm = math.sqrt(sum(abs(complex(*channel[row][k])) ** 2 for row in range(4)))
        assert abs(abs(expected[k][k]) - norm) < 1e-6 * norm
        assert all(abs(expected[k][j]) < 1e-6 * norm for j in range(k + 1, 4))
    variance = [[0j] * 4 for _ in range(4)]
    for key, limit in roundings():
        step = limit * 1e-4
        moved = householder(channel, lambda name: step if name == key else 0.0)
        for row in range(4):
            for col in range(row, 4):
                change = (moved[row][col] - expected[row][col]) / step * limit
                variance[row][col] += (change.real ** 2 + 1j * change.imag ** 2) / 3
    order = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
    return [(expected[row][col], SIGMAS * math.sqrt(variance[row][col].real),
             SIGMAS * math.sqrt(variance[row][col].imag)) for row, col in order]


def exact_scores(channel):
    """Expected scores of the chains' candidates for a channel with equal column norms, where the lanes'
    own roundings are far below an LSB: the channel's Gram determinants, with a tolerance of the log2
    table's error for each lg in the score plus SIGMAS standard deviations of the QR's first-order error."""
    h_matrix = [[complex(*value) for value in row] for row in channel]
    expected = householder(channel)
    variance = [[0.0] * 6 for _ in range(16)]
    base = [chain_scores(expected, chain // 2, chain % 2) for chain in range(16)]
    for key, limit in roundings():
        step = limit * 1e-4
        moved = householder(channel, lambda name: step if name == key else 0.0)
        for chain in range(16):
            changed = chain_scores(moved, chain // 2, chain % 2)
            for index in range(6):
                variance[chain][index] += ((changed[index] - base[chain][index]) / step * limit) ** 2 / 3
    lg_terms = (1, 1, 1, 1, 1, 4)
    table_error = log2_table_error()
    results = []
    for chain in range(16):
        scores = chain_scores(h_matrix, chain // 2, chain % 2)
        for index in range(6):
            tolerance = lg_terms[index] * table_error + SIGMAS * math.sqrt(variance[chain][index])
            results.append((chain, index, scores[index], tolerance))
    return results


def equal_norms(channel):
    norms = [sum(abs(complex(*channel[row][col])) ** 2 for row in range(4)) for col in range(4)]
    return max(norms) == min(norms)


def r_word(entry):
    real, imag = entry
    return ((imag & 0x1FFFF) << 17) | (real & 0x1FFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "qr"))
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()

    cases = all_cases(arguments.seed)
    first_exact = len(cases)
    exact = exact_cases(random.Random(arguments.seed))
    cases += exact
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

    # case, entry, expected real and imaginary parts, their tolerances (LSB of R)
    with open(os.path.join(arguments.out, "exact_r.txt"), "w", encoding="ascii") as exact_file:
        for offset, channel in enumerate(exact):
            for entry, (value, real_tolerance, imag_tolerance) in enumerate(exact_r(channel)):
                # + 0.0 writes -0.0 as 0.0
                real = round(value.real, 4) + 0.0
                imag = round(value.imag, 4) + 0.0
                exact_file.write(f"{first_exact + offset} {entry} {real:.4f} {imag:.4f} "
                                 f"{real_tolerance:.4f} {imag_tolerance:.4f}\n")

    # case, chain (2 beam + phase), candidate, expected score before offsets, tolerance (LSB of 8.8)
    with open(os.path.join(arguments.out, "exact_scores.txt"), "w", encoding="ascii") as scores_file:
        for offset, channel in enumerate(exact):
            if equal_norms(channel):
                for chain, index, score, tolerance in exact_scores(channel):
                    scores_file.write(f"{first_exact + offset} {chain} {index} {score:.2f} {tolerance:.2f}\n")


if __name__ == "__main__":
    main()
