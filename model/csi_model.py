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
    return rsqrt_normal(normal >> 24, even >> 1)


def rsqrt_denominator(v0, rest, half):
    """rsqrt of d = |v|^2 / 2, with v0 the reflection's first entry, rest = |x|^2 - |x0|^2 and half the norm's
    exponent h. The sum is pre-scaled by 4^(h - 1), where v0 << (h - 1) lies near 2^18 to 2^20, and the squares
    take bits 20:4 of its one's complement magnitude, so 2d is kept to within 2^-12."""
    square = 0
    for part in v0:
        magnitude = ones(part << (half - 1)) >> 4
        square += magnitude * magnitude
    twice = (square << 8) + ((rest << (2 * (half - 1))) >> 8 << 8)
    top = twice >> 21  # d << 2(h - 1), bits 39:20
    assert (1 << 14) <= top < (1 << 20)
    if top >> 18:
        return rsqrt_normal(top >> 4, half - 1)
    if top >> 16:
        return rsqrt_normal(top >> 2, half)
    return rsqrt_normal(top, half + 1)


def rsqrt_normal(mantissa16, half_exponent):
    """Seed and one Newton step on the top 16 bits of the evenly normalized value."""
    index = mantissa16 >> 10
    seed = RSQRT_SEED[index]
    square = rnd(seed * seed, 14)
    product = rnd(mantissa16 * square, 16)
    correction = 3 * (1 << 14) - product
    result = rnd(seed * correction, 15)
    return mantissa16, result, half_exponent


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
        else:
            m16a, y1a, halfa = rsqrt(abs2)
            phase_r = sat(rnd(x0r * y1a, 19 - halfa), PHASE_BITS)
            phase_i = sat(rnd(x0i * y1a, 19 - halfa), PHASE_BITS)
        r_matrix[k][k] = (sat(rnd(-(phase_r * norm), 15), R_BITS),
                          sat(rnd(-(phase_i * norm), 15), R_BITS))
        v = [(sat(x0r + rnd(phase_r * norm, 15), V_BITS),
              sat(x0i + rnd(phase_i * norm, 15), V_BITS))]
        v += column[1:]
        # d = |v|^2 / 2 for the v that is used, so that u^H u = 2 and the reflection is unitary
        m16d, y1d, halfd = rsqrt_denominator(v[0], norm2 - abs2, half)
        shift = 19 - halfd
        u = [(sat(rnd(vr * y1d, shift), U_BITS), sat(rnd(vi * y1d, shift), U_BITS)) for vr, vi in v]
        for j in range(k + 1, 4):
            y = [work[row][j] for row in range(k, 4)]
            s_re = sum(vr * yr + vi * yi for (vr, vi), (yr, yi) in zip(v, y))
            s_im = sum(vr * yi - vi * yr for (vr, vi), (yr, yi) in zip(v, y))
            # s = v^H y is exact. Rounded at 2^(15 - h), with h the denominator's exponent, it keeps
            # the precision that the large 1/sqrt of a weak column needs and fits in 24 bits, since
            # |s| <= |v| |y| and |v|^2 is within 2^-12 of 2d. Then w = s / sqrt(d) = rnd(s y1d, 19).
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


# COMPLEX INTEGERS

def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def csub(a, b):
    return a[0] - b[0], a[1] - b[1]


def cadd(a, b):
    return a[0] + b[0], a[1] + b[1]


def cneg(a):
    return -a[0], -a[1]


def quarter(value, turns):
    """Multiply by j**turns: swaps and negations only."""
    re, im = value
    for _ in range(turns % 4):
        re, im = -im, re
    return re, im


def eighth_back(value):
    """Multiply by exp(-j pi / 4) with the one constant, rounded to the LSB of the input."""
    re, im = value
    return rnd((re + im) * ROTATE_CONSTANT, 17), rnd((im - re) * ROTATE_CONSTANT, 17)


ROTATE_CONSTANT = 92682  # round(2**17 / sqrt(2))


# SUBBAND BASE

ADJUGATE_BITS = 15       # adjugate components lie below 2**15 after its exponent
LANE_R_BITS = 13         # R for the lanes: components within 2**13 after its own exponent
TURNED_R = [(0, 1), (0, 3), (1, 1), (1, 3), (2, 3)]
TURNED_ADJUGATE = [(1, 1), (1, 2), (1, 3), (3, 3)]


def ones(value):
    """The value, or its complement when negative: its bit length is that of the two's complement field."""
    return value if value >= 0 else ~value


def adjugate(r):
    """Adjugate det(R) R^-1 of the upper-triangular R, exact, from its 2x2 minors."""
    def triple(a, b, c):
        return cmul(cmul(a, b), c)

    minor_0112 = csub(cmul(r[0][1], r[1][2]), cmul(r[0][2], r[1][1]))
    minor_0113 = csub(cmul(r[0][1], r[1][3]), cmul(r[0][3], r[1][1]))
    minor_1223 = csub(cmul(r[1][2], r[2][3]), cmul(r[1][3], r[2][2]))
    adj = [[(0, 0)] * 4 for _ in range(4)]
    adj[0][0] = triple(r[1][1], r[2][2], r[3][3])
    adj[1][1] = triple(r[0][0], r[2][2], r[3][3])
    adj[2][2] = triple(r[0][0], r[1][1], r[3][3])
    adj[3][3] = triple(r[0][0], r[1][1], r[2][2])
    adj[0][1] = cneg(triple(r[0][1], r[2][2], r[3][3]))
    adj[1][2] = cneg(triple(r[0][0], r[1][2], r[3][3]))
    adj[2][3] = cneg(triple(r[0][0], r[1][1], r[2][3]))
    adj[0][2] = cmul(minor_0112, r[3][3])
    adj[1][3] = cmul(minor_1223, r[0][0])
    adj[0][3] = csub(cmul(minor_0113, r[2][2]), cmul(minor_0112, r[2][3]))
    return adj


def subband_base(r_entries):
    """What every lane needs of a subband.

    r:                  R for the lanes, rounded by one exponent so that every component lies within 2**13;
                        R = r * 2**r_exponent
    adjugate:           adj(R), exact and then rounded by one exponent so that every component lies within
                        2**15; adj(R) = adjugate * 2**adjugate_exponent in Q.45
    rank4:              lg of 256 |det R|^2 in Q.120, before the offset
    turned_r:           exp(j pi / 4) R for the entries of columns 1 and 3 (01, 03, 11, 13, 23), rounded once,
                        as the lanes' R
    turned_adjugate:    exp(-j pi / 4) times the rounded adjugate entries 11, 12, 13 and 33, rounded
    """
    r = r_full(r_entries)
    exact = adjugate(r)
    upper = [(i, k) for i in range(4) for k in range(i, 4)]
    spread = 0
    for i, k in upper:
        spread |= ones(exact[i][k][0]) | ones(exact[i][k][1])
    exponent = max(0, bitlen(spread) - ADJUGATE_BITS)
    rounded = [[(0, 0)] * 4 for _ in range(4)]
    for i, k in upper:
        rounded[i][k] = (rnd(exact[i][k][0], exponent), rnd(exact[i][k][1], exponent))
    diagonal = [r[k][k][0] * r[k][k][0] + r[k][k][1] * r[k][k][1] for k in range(4)]
    if min(diagonal) == 0:
        rank4 = 0
    else:
        rank4 = 8 * 256 + sum(lg(value, 0) for value in diagonal)
    spread = 0
    for re, im in r_entries:
        spread |= ones(re) | ones(im)
    r_exponent = max(0, bitlen(spread) - LANE_R_BITS)
    lane_r = [[(rnd(re, r_exponent), rnd(im, r_exponent)) for re, im in row] for row in r]
    turned_r = [(rnd((r[i][k][0] - r[i][k][1]) * ROTATE_CONSTANT, 17 + r_exponent),
                 rnd((r[i][k][0] + r[i][k][1]) * ROTATE_CONSTANT, 17 + r_exponent)) for i, k in TURNED_R]
    turned_adjugate = [eighth_back(rounded[i][k]) for i, k in TURNED_ADJUGATE]
    return {"r": lane_r, "r_exponent": r_exponent, "adjugate": rounded, "adjugate_exponent": exponent,
            "rank4": rank4, "turned_r": turned_r, "turned_adjugate": turned_adjugate}


BASE_BITS = 950


def base_word(base):
    """The base as the lanes receive it, fields from bit 0: R's ten entries (15-bit parts, real part low), the
    ten adjugate entries (17-bit parts) from bit 300, the adjugate exponent at 640, rank 4 at 646, R's exponent
    at 662, the turned R entries (15-bit parts) from 664 and the turned adjugate entries (17-bit parts) from
    814."""
    order = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]

    def field(value, bits):
        re, im = value
        assert -(1 << (bits - 1)) <= re < (1 << (bits - 1)) and -(1 << (bits - 1)) <= im < (1 << (bits - 1))
        mask = (1 << bits) - 1
        return (re & mask) | ((im & mask) << bits)

    word = 0
    for index, (i, k) in enumerate(order):
        word |= field(base["r"][i][k], 15) << (30 * index)
        word |= field(base["adjugate"][i][k], 17) << (300 + 34 * index)
    assert 0 <= base["adjugate_exponent"] < 64 and 0 <= base["rank4"] < (1 << 16) and 0 <= base["r_exponent"] < 4
    word |= (base["adjugate_exponent"] << 640) | (base["rank4"] << 646) | (base["r_exponent"] << 662)
    for index, value in enumerate(base["turned_r"]):
        word |= field(value, 15) << (664 + 30 * index)
    for index, value in enumerate(base["turned_adjugate"]):
        word |= field(value, 17) << (814 + 34 * index)
    return word


# SCORING LANES

MAGNITUDE_BITS = 9       # components within 2**9 before they are squared
PRODUCT_BITS = 9         # mantissas within 2**9 before a product


def chain_turns(beam, phase):
    """Eighth-turn phases of the chain's base column [1, u, phi, phi u]."""
    return [0, beam, 2 * phase, 2 * phase + beam]


SIGNS = {"c1": (1, 1, 1, 1), "c3": (1, 1, -1, -1), "c2": (1, -1, 1, -1), "c4": (1, -1, -1, 1)}


def magnitude(value):
    """|value|^2 as (mantissa, exponent): both parts shifted, with rounding, to lie within 2**9."""
    shift = max(0, bitlen(ones(value[0]) | ones(value[1])) - MAGNITUDE_BITS)
    re = rnd(value[0], shift)
    im = rnd(value[1], shift)
    return re * re + im * im, 2 * shift


def fadd(a, b):
    """Sum of two non-negative floats, each truncated to the larger exponent."""
    exponent = max(a[1], b[1])
    return (a[0] >> (exponent - a[1])) + (b[0] >> (exponent - b[1])), exponent


def fmul(a, b):
    """Product of two non-negative floats, each mantissa first rounded to lie within 2**9."""
    def cut(value):
        shift = max(0, bitlen(value[0]) - PRODUCT_BITS)
        return rnd(value[0], shift), value[1] + shift

    mantissa_a, exponent_a = cut(a)
    mantissa_b, exponent_b = cut(b)
    return mantissa_a * mantissa_b, exponent_a + exponent_b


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
    rank 1 {c1}, rank 1 {c3}, rank 2 {c1, c3}, rank 2 {c1, c4}, rank 3, rank 4.

    A = R W is formed column by column from R's entries turned by the chain's phases, so it carries R's own
    precision whatever the spread of the singular values. The rank 2 determinants are sums of squared 2x2
    minors of A (Cauchy-Binet) and the rank 3 one is 16 |adj(R)^H c4|^2, so no determinant is a difference.
    """
    r = base["r"]
    adj = base["adjugate"]

    def beam_turn(entry):
        """u R_ik for an entry of columns 1 and 3: from the turned copy for an odd beam, then quarter turns."""
        value = base["turned_r"][TURNED_R.index(entry)] if beam & 1 else r[entry[0]][entry[1]]
        return quarter(value, beam >> 1)

    def phase_turn(value):
        return quarter(value, phase)

    # R's entries of columns 1 and 3 turned by u = exp(j pi beam / 4); phi = j**phase turns columns 2 and 3
    t01 = beam_turn((0, 1))
    t03 = beam_turn((0, 3))
    t11 = beam_turn((1, 1))
    t13 = beam_turn((1, 3))
    t23 = beam_turn((2, 3))
    q11 = magnitude(r[1][1])
    q22 = magnitude(r[2][2])
    q33 = magnitude(r[3][3])

    # rank 1: A c1 = P + phi S and A c3 = P - phi S in rows 0 and 1; rows 2 and 3 are phi S2 and phi u R33
    p0 = cadd(r[0][0], t01)
    s0 = cadd(r[0][2], t03)
    s1 = cadd(r[1][2], t13)
    s2 = cadd(r[2][2], t23)
    xc = fadd(q33, magnitude(s2))
    d1 = fadd(fadd(xc, magnitude(cadd(p0, phase_turn(s0)))), magnitude(cadd(t11, phase_turn(s1))))
    d3 = fadd(fadd(xc, magnitude(csub(p0, phase_turn(s0)))), magnitude(csub(t11, phase_turn(s1))))

    # rank 2 {c1, c3} = 4 Gram(P, S): P lies in rows 0 and 1, so one minor is a difference of products
    mc = csub(cmul(p0, s1), cmul(t11, s0))
    xa = fadd(q11, magnitude(p0))
    d13 = fadd(fmul(xa, xc), magnitude(mc))

    # rank 2 {c1, c4} = 4 Gram(X, Y) with X = A (c1 + c4) / 2 and Y = A (c1 - c4) / 2, whose row 3 is zero
    x0 = cadd(r[0][0], phase_turn(t03))
    x1 = phase_turn(t13)
    x2 = phase_turn(t23)
    y0 = cadd(t01, phase_turn(r[0][2]))
    y1 = cadd(t11, phase_turn(r[1][2]))
    y2 = phase_turn(r[2][2])
    m01 = csub(cmul(x0, y1), cmul(x1, y0))
    m02 = csub(cmul(x0, y2), cmul(x2, y0))
    m12 = csub(cmul(x1, y2), cmul(x2, y1))
    ysum = fadd(fadd(q22, magnitude(y0)), magnitude(y1))
    d14 = fadd(fadd(fadd(magnitude(m01), fmul(q33, ysum)), magnitude(m02)), magnitude(m12))

    # rank 3 = 16 |z|^2 with z = adj(R)^H c4, c4 = [1, -u, -phi, phi u]; its conjugate is formed,
    # conj(z)_i = sum over k of adj(R)_ki conj(c4_k)
    def back(entry):
        """conj(u) A_ik for an entry of row 1 and 33: from the turned copy for an odd beam, then quarter turns."""
        value = base["turned_adjugate"][TURNED_ADJUGATE.index(entry)] if beam & 1 else adj[entry[0]][entry[1]]
        return quarter(value, -(beam >> 1))

    def phase_back(value):
        return quarter(value, -phase)

    z0 = adj[0][0]
    z1 = csub(adj[0][1], back((1, 1)))
    z2 = csub(csub(adj[0][2], back((1, 2))), phase_back(adj[2][2]))
    z3 = cadd(csub(csub(adj[0][3], back((1, 3))), phase_back(adj[2][3])), phase_back(back((3, 3))))
    zz = fadd(fadd(fadd(magnitude(z0), magnitude(z1)), magnitude(z2)), magnitude(z3))

    scale = base["r_exponent"]
    return [lg(d1[0], d1[1] + 2 * scale), lg(d3[0], d3[1] + 2 * scale), lg(d13[0], d13[1] + 2 + 4 * scale),
            lg(d14[0], d14[1] + 2 + 4 * scale), lg(zz[0], zz[1] + 4 + 2 * base["adjugate_exponent"]), base["rank4"]]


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
