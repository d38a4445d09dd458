"""Bit-exact reference model of the Riverside-CSI macro."""

# ARITHMETIC PRIMITIVES

def rnd(value, shift):
    """Round half up, then shift right (shift 0 leaves the value)."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Saturate to a signed field of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    """Saturate to an unsigned field of the given width."""
    return max(0, min((1 << bits) - 1, value))


def bitlen(value):
    return value.bit_length()


# TABLES

def rsqrt_table():
    """Seed of 1/sqrt(m) for m in [0.25, 1), Q2.14, indexed by the top six bits of m."""
    table = {}
    for index in range(16, 64):
        table[index] = int(round(2 ** 14 / ((index + 0.5) / 64) ** 0.5))
    return table


def recip_table():
    """Seed of 1/m for m in [0.5, 1), Q1.15, indexed by the six bits below the leading one."""
    table = {}
    for index in range(64):
        table[index] = int(round(2 ** 15 / ((64 + index + 0.5) / 128)))
    return table


def log2_table():
    """log2(1 + f) in 8 fraction bits, indexed by the seven bits below the leading one."""
    import math
    return [int(round(256 * math.log2(1 + (index + 0.5) / 128))) for index in range(128)]


RSQRT_SEED = rsqrt_table()
RECIP_SEED = recip_table()
LOG2_FRACTION = log2_table()

SQRT_HALF = 23170  # round(2**15 / sqrt(2))


# RECIPROCAL SQUARE ROOT (QR)

def rsqrt(value):
    """1/sqrt of an unsigned 40-bit value; returns (mantissa, exponent).

    With value = u * 2**-30 the result is mantissa * 2**(exponent - 19), where
    the mantissa is Q2.14 near 1/sqrt(m), m in [0.25, 1), and exponent is e/2.
    """
    assert 0 < value < (1 << 40)
    lead = 40 - bitlen(value)
    even = lead & ~1
    normal = value << even
    mantissa16 = normal >> 24
    index = mantissa16 >> 10
    seed = RSQRT_SEED[index]
    square = rnd(seed * seed, 14)
    product = rnd(mantissa16 * square, 16)
    correction = 3 * (1 << 14) - product
    result = rnd(seed * correction, 15)
    return mantissa16, result, even >> 1


def sqrt_from_rsqrt(mantissa16, result, half_exponent):
    """sqrt(u * 2**-30) in Q.15 from the rsqrt of the same value."""
    return rnd(mantissa16 * result, 10 + half_exponent)


# QR DECOMPOSITION

COLUMN_BITS = 18   # working columns, 15 fraction bits
R_BITS = 17        # R entries, 15 fraction bits
PHASE_BITS = 18
V_BITS = 19
U_BITS = 18
W_BITS = 20
INNER_BITS = 24    # inner products scaled by the denominator's exponent


def wrap(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cmul_round(ar, ai, br, bi, shift):
    real = rnd(ar * br - ai * bi, shift)
    imag = rnd(ar * bi + ai * br, shift)
    return real, imag


def qr(channel):
    """Three complex Householder reflections of a 4x4 channel.

    channel[rx][port] = (re, im), Q1.15 integers. Returns the ten R entries
    R00, R01, R02, R03, R11, R12, R13, R22, R23, R33 as (re, im), 17 bits.
    """
    work = [[list(channel[row][col]) for col in range(4)] for row in range(4)]
    r_matrix = [[(0, 0)] * 4 for _ in range(4)]
    for k in range(3):
        column = [work[row][k] for row in range(k, 4)]
        norm2 = sum(re * re + im * im for re, im in column)
        x0r, x0i = column[0]
        abs2 = x0r * x0r + x0i * x0i
        if norm2 == 0:
            r_matrix[k][k] = (0, 0)
            for j in range(k + 1, 4):
                r_matrix[k][j] = (sat(work[k][j][0], R_BITS), sat(work[k][j][1], R_BITS))
            continue
        m16, y1, half = rsqrt(norm2)
        norm = sqrt_from_rsqrt(m16, y1, half)
        if abs2 == 0:
            phase_r, phase_i = 1 << 15, 0
            abs_x0 = 0
        else:
            m16a, y1a, halfa = rsqrt(abs2)
            abs_x0 = sqrt_from_rsqrt(m16a, y1a, halfa)
            phase_r = sat(rnd(x0r * y1a, 19 - halfa), PHASE_BITS)
            phase_i = sat(rnd(x0i * y1a, 19 - halfa), PHASE_BITS)
        r_matrix[k][k] = (sat(rnd(-(phase_r * norm), 15), R_BITS),
                          sat(rnd(-(phase_i * norm), 15), R_BITS))
        v = [(sat(x0r + rnd(phase_r * norm, 15), V_BITS),
              sat(x0i + rnd(phase_i * norm, 15), V_BITS))]
        v += column[1:]
        denominator = norm2 + norm * abs_x0
        m16d, y1d, halfd = rsqrt(denominator)
        shift = 19 - halfd
        u = [(sat(rnd(vr * y1d, shift), U_BITS), sat(rnd(vi * y1d, shift), U_BITS)) for vr, vi in v]
        for j in range(k + 1, 4):
            y = [work[row][j] for row in range(k, 4)]
            s_re = sum(vr * yr + vi * yi for (vr, vi), (yr, yi) in zip(v, y))
            s_im = sum(vr * yi - vi * yr for (vr, vi), (yr, yi) in zip(v, y))
            # s = v^H y is exact. Rounded at 2^(15 - h), with h the denominator's exponent, it keeps
            # the precision that the large 1/sqrt of a weak column needs and fits in 24 bits, since
            # |s| <= |v| |y| and |v|^2 = 2 denominator. Then w = s / sqrt(denominator) = rnd(s y1d, 19).
            s_re = wrap(rnd(s_re, shift - 4), INNER_BITS)
            s_im = wrap(rnd(s_im, shift - 4), INNER_BITS)
            w_re = sat(rnd(s_re * y1d, 19), W_BITS)
            w_im = sat(rnd(s_im * y1d, 19), W_BITS)
            for index, row in enumerate(range(k, 4)):
                ur, ui = u[index]
                pr, pi = cmul_round(w_re, w_im, ur, ui, 15)
                work[row][j] = [sat(y[index][0] - pr, COLUMN_BITS), sat(y[index][1] - pi, COLUMN_BITS)]
            r_matrix[k][j] = (sat(work[k][j][0], R_BITS), sat(work[k][j][1], R_BITS))
    r_matrix[3][3] = (sat(work[3][3][0], R_BITS), sat(work[3][3][1], R_BITS))
    order = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
    return [r_matrix[row][col] for row, col in order]


def r_full(entries):
    order = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for (row, col), value in zip(order, entries):
        matrix[row][col] = value
    return matrix


# SUBBAND GRAM BASE

PRODUCT_SHIFT = 16
GRAM_ROUND = 4


def rotate(value, turns):
    """Multiply by exp(j*pi*turns/4); odd turns go through the one constant."""
    re, im = value
    turns %= 8
    quarter = turns >> 1
    for _ in range(quarter):
        re, im = -im, re
    if turns & 1:
        re, im = rnd((re - im) * SQRT_HALF, 15), rnd((re + im) * SQRT_HALF, 15)
    return re, im


def conj(value):
    return value[0], -value[1]


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def cmul_rnd(a, b, shift):
    product = cmul(a, b)
    return rnd(product[0], shift), rnd(product[1], shift)


def csub(a, b):
    return a[0] - b[0], a[1] - b[1]


def cadd(a, b):
    return a[0] + b[0], a[1] + b[1]


def cneg(a):
    return -a[0], -a[1]


def shift_round(value, shift):
    """Right shift with rounding for shift > 0, exact left shift otherwise."""
    if shift > 0:
        return rnd(value, shift)
    return value << (-shift)


def gram_upper(columns_left, columns_right, size):
    """Entries on and above the diagonal of X^H Y for upper-triangular X and Y given by rows."""
    result = {}
    for i in range(size):
        for k in range(i, size):
            total = (0, 0)
            for j in range(size):
                total = cadd(total, cmul(conj(columns_left[j][i]), columns_right[j][k]))
            result[(i, k)] = total
    return result


def normalize(upper, bits):
    """Block shift that puts the largest diagonal entry just below 2**bits."""
    largest = max(upper[(i, i)][0] for i in range(4))
    exponent = bitlen(largest) - bits
    return {key: (shift_round(re, exponent), shift_round(im, exponent)) for key, (re, im) in upper.items()}, exponent


def adjugate_r(r):
    """Adjugate det(R) R^-1 of the upper-triangular R, with a rounding after each product."""
    def triple(a, b, c):
        return cmul_rnd(cmul_rnd(a, b, PRODUCT_SHIFT), c, PRODUCT_SHIFT)

    adj = [[(0, 0)] * 4 for _ in range(4)]
    adj[0][0] = triple(r[1][1], r[2][2], r[3][3])
    adj[1][1] = triple(r[0][0], r[2][2], r[3][3])
    adj[2][2] = triple(r[0][0], r[1][1], r[3][3])
    adj[3][3] = triple(r[0][0], r[1][1], r[2][2])
    adj[0][1] = cneg(triple(r[0][1], r[2][2], r[3][3]))
    adj[1][2] = cneg(triple(r[0][0], r[1][2], r[3][3]))
    adj[2][3] = cneg(triple(r[0][0], r[1][1], r[2][3]))
    adj[0][2] = csub(triple(r[0][1], r[1][2], r[3][3]), triple(r[0][2], r[1][1], r[3][3]))
    adj[1][3] = csub(triple(r[0][0], r[1][2], r[2][3]), triple(r[0][0], r[1][3], r[2][2]))
    adj[0][3] = csub(cadd(triple(r[0][1], r[1][3], r[2][2]), triple(r[0][2], r[1][1], r[2][3])),
                     cadd(triple(r[0][1], r[1][2], r[2][3]), triple(r[0][3], r[1][1], r[2][2])))
    return adj


def subband_base(r_entries):
    """What every lane needs of a subband: M = R^H R and adj(M), normalized, and the rank 4 score.

    gram:     upper entries of M, 17 bits, with M = gram * 2**gram_exponent in Q.30
    adjugate: upper entries of adj(M) = adj(R) adj(R)^H, 17 bits, value * 2**adjugate_exponent in Q.90
    rank4:    lg of det(W^H M W) = 256 |det R|^2 in Q.120, before the offset
    """
    r = r_full(r_entries)
    largest = max(max(abs(re), abs(im)) for re, im in r_entries)
    if largest == 0:
        zero = {(i, k): (0, 0) for i in range(4) for k in range(i, 4)}
        return {"gram": zero, "gram_exponent": 0, "adjugate": dict(zero), "adjugate_exponent": 0, "rank4": 0}
    scale = bitlen(largest) - 16
    rn = [[(shift_round(re, scale), shift_round(im, scale)) for re, im in row] for row in r]
    gram, gram_shift = normalize(gram_upper(rn, rn, 4), 15)
    adj = adjugate_r(rn)
    adjugate_exact = {}
    for i in range(4):
        for k in range(i, 4):
            total = (0, 0)
            for j in range(4):
                total = cadd(total, cmul(adj[i][j], conj(adj[k][j])))
            adjugate_exact[(i, k)] = total
    adjugate, adjugate_shift = normalize(adjugate_exact, 15)
    diagonal = [r[k][k][0] * r[k][k][0] + r[k][k][1] * r[k][k][1] for k in range(4)]
    if min(diagonal) == 0:
        rank4 = 0
    else:
        rank4 = 8 * 256 + sum(lg(value, 0) for value in diagonal)
    return {"gram": gram, "gram_exponent": gram_shift + 2 * scale,
            "adjugate": adjugate, "adjugate_exponent": adjugate_shift + 6 * scale + 2 * PRODUCT_SHIFT * 2,
            "rank4": rank4}


# SCORING LANES

def chain_turns(beam, phase):
    """Eighth-turn phases of the chain's base column [1, u, phi, phi u]."""
    return [0, beam, 2 * phase, 2 * phase + beam]


SIGNS = {"c1": (1, 1, 1, 1), "c3": (1, 1, -1, -1), "c2": (1, -1, 1, -1), "c4": (1, -1, -1, 1)}


def rotated(upper, turns):
    """Entries above the diagonal turned by the chain's phases: N_ik = exp(j pi (t_k - t_i) / 4) M_ik."""
    result = {}
    for i in range(4):
        for k in range(i + 1, 4):
            result[(i, k)] = rotate(upper[(i, k)], turns[k] - turns[i])
    return result


def quadratic(upper, turned, left, right):
    """c_left^H M c_right from the diagonal and the turned entries, exact."""
    sa = SIGNS[left]
    sb = SIGNS[right]
    re = sum(sa[i] * sb[i] * upper[(i, i)][0] for i in range(4))
    im = 0
    for i in range(4):
        for k in range(i + 1, 4):
            nr, ni = turned[(i, k)]
            forward = sa[i] * sb[k]
            backward = sa[k] * sb[i]
            re += (forward + backward) * nr
            im += (forward - backward) * ni
    return re, im


def lg(value, exponent):
    """log2 of value * 2**exponent, 8.8, never below zero."""
    if value <= 0:
        return 0
    top = bitlen(value) - 1
    if top >= 7:
        fraction = (value >> (top - 7)) & 127
    else:
        fraction = (value << (7 - top)) & 127
    return max(0, (top + exponent) * 256 + LOG2_FRACTION[fraction])


def chain_logs(base, beam, phase):
    """lg of the Gram determinants of the chain's six candidates, before offsets, in the order
    rank 1 {c1}, rank 1 {c3}, rank 2 {c1, c3}, rank 2 {c1, c4}, rank 3, rank 4."""
    em = base["gram_exponent"]
    turns = chain_turns(beam, phase)
    gram = base["gram"]
    turned = rotated(gram, turns)
    g11 = quadratic(gram, turned, "c1", "c1")[0]
    g33 = quadratic(gram, turned, "c3", "c3")[0]
    g44 = quadratic(gram, turned, "c4", "c4")[0]
    g13 = quadratic(gram, turned, "c1", "c3")
    g14 = quadratic(gram, turned, "c1", "c4")
    r11 = rnd(g11, GRAM_ROUND)
    r33 = rnd(g33, GRAM_ROUND)
    r44 = rnd(g44, GRAM_ROUND)
    r13 = (rnd(g13[0], GRAM_ROUND), rnd(g13[1], GRAM_ROUND))
    r14 = (rnd(g14[0], GRAM_ROUND), rnd(g14[1], GRAM_ROUND))
    det13 = r11 * r33 - (r13[0] * r13[0] + r13[1] * r13[1])
    det14 = r11 * r44 - (r14[0] * r14[0] + r14[1] * r14[1])
    adjugate = base["adjugate"]
    complement = quadratic(adjugate, rotated(adjugate, turns), "c4", "c4")[0]
    return [lg(g11, em), lg(g33, em),
            lg(det13, 2 * em + 2 * GRAM_ROUND), lg(det14, 2 * em + 2 * GRAM_ROUND),
            lg(complement, base["adjugate_exponent"] + 4), base["rank4"]]


def chain_scores(base, beam, phase, offsets):
    """Scores of the chain's six candidates with the per-rank offsets, 16 bits."""
    ranks = [1, 1, 2, 2, 3, 4]
    logs = chain_logs(base, beam, phase)
    return [usat(value + offsets[rank - 1], 16) for value, rank in zip(logs, ranks)]


# SUBBAND SCORES AND THE JOINT CHOICE

GROUPS = 5  # rank 1, rank 2 i13 = 0, rank 2 i13 = 1, rank 3, rank 4
GROUP_RANK = [1, 2, 2, 3, 4]
ALL_RANKS = 0xF


def subband_groups(r_entries, offsets):
    """Scores of one subband by beam and group: scores[beam][group] = list over i2."""
    base = subband_base(r_entries)
    table = []
    for beam in range(8):
        chain = [chain_scores(base, beam, phase, offsets) for phase in range(2)]
        groups = [
            [chain[0][0], chain[1][0], chain[0][1], chain[1][1]],
            [chain[0][2], chain[1][2]],
            [chain[0][3], chain[1][3]],
            [chain[0][4], chain[1][4]],
            [chain[0][5], chain[1][5]],
        ]
        table.append(groups)
    return table


def argmax(values):
    best = 0
    for index, value in enumerate(values):
        if value > values[best]:
            best = index
    return best


def allowed_groups(rank_allow):
    """Groups whose rank bit is set; a mask of zero allows every rank."""
    mask = rank_allow & ALL_RANKS
    if mask == 0:
        mask = ALL_RANKS
    return [group for group in range(GROUPS) if mask >> (GROUP_RANK[group] - 1) & 1]


def choose(subbands, rank_allow=ALL_RANKS):
    """Joint rank, wideband and subband PMI over a report's subband tables."""
    sums = [[0] * GROUPS for _ in range(8)]
    for table in subbands:
        for beam in range(8):
            for group in range(GROUPS):
                sums[beam][group] = usat(sums[beam][group] + max(table[beam][group]), 32)

    # Skipped ranks take no part, not even as the starting candidate
    best = None
    for group in allowed_groups(rank_allow):
        for beam in range(8):
            if best is None or sums[beam][group] > sums[best[1]][best[0]]:
                best = (group, beam)
    best_group, best_beam = best
    subband_pmi = [argmax(table[best_beam][best_group]) for table in subbands]
    rank = GROUP_RANK[best_group]
    i13 = 1 if best_group == 2 else 0
    return rank, best_beam, i13, sums[best_beam][best_group], subband_pmi, sums


# REPORT WORDS

def report_words(carrier, rank, beam, i13, wideband, subband_pmi):
    first = (carrier << 38) | ((rank - 1) << 35) | (beam << 32) | (i13 << 31) | (wideband & 0x7FFFFFFF)
    pmi = 0
    for index, value in enumerate(subband_pmi):
        pmi |= value << (2 * index)
    last = (carrier << 38) | (1 << 37) | pmi
    return [first, last]


def report(channels, carrier, offsets, rank_allow=ALL_RANKS):
    """channels: 18 subbands of 4x4 (re, im). Returns the two report words."""
    subbands = [subband_groups(qr(h), offsets) for h in channels]
    rank, beam, i13, wideband, pmi, _ = choose(subbands, rank_allow)
    return report_words(carrier, rank, beam, i13, wideband, pmi)


# ESTIMATE WORDS

SUBBANDS = 18
WORDS = 8


def pack_word(samples):
    """Two complex Q1.15 samples into a 64-bit word: I0, Q0, I1, Q1 from bit 0."""
    word = 0
    for index, (re, im) in enumerate(samples):
        word |= (re & 0xFFFF) << (32 * index)
        word |= (im & 0xFFFF) << (32 * index + 16)
    return word


def unpack_word(word):
    def s16(value):
        value &= 0xFFFF
        return value - 0x10000 if value & 0x8000 else value
    return [(s16(word >> (32 * index)), s16(word >> (32 * index + 16))) for index in range(2)]


def channel_words(channel):
    """Word 2p + h holds receive antennas 2h and 2h + 1 of port p."""
    words = []
    for port in range(4):
        for half in range(2):
            words.append(pack_word([channel[2 * half][port], channel[2 * half + 1][port]]))
    return words


def channel_from_words(words):
    channel = [[(0, 0)] * 4 for _ in range(4)]
    for port in range(4):
        for half in range(2):
            samples = unpack_word(words[2 * port + half])
            channel[2 * half][port] = samples[0]
            channel[2 * half + 1][port] = samples[1]
    return channel


def make_tag(carrier, first, subband):
    return (carrier << 6) | (first << 5) | subband
