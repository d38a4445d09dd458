"""Scores of the fixed-point model against floating-point determinants of the quantized channel and of its R."""

import argparse
import math
import random
import sys

import numpy

import csi_model


NAMES = ("rank 1 c1", "rank 1 c3", "rank 2 i13=0", "rank 2 i13=1", "rank 3", "rank 4")
SUBSETS = ([0], [1], [0, 1], [0, 3], [0, 1, 2], [0, 1, 2, 3])

# Against the channel's own determinants, the Gram matrix of H W. R's entries carry an error that grows with the
# channel's largest singular value sigma_1, and no scoring arithmetic can remove it, so a candidate must lie within
# max(LIMIT, (SINGULAR + sigma_1 / 2**R_ERROR_BITS) / sigma_min). sigma_min is that of the channel times the
# candidate's columns at unit norm, and both are in LSB of Q1.15.
LIMIT = 0.05
SINGULAR = 15.0
R_ERROR_BITS = 9

# Against exact determinants of the QR's own R, the Gram matrix of R W, which leaves only the errors of the subband
# base and the lanes. A candidate must lie within its rank's LANE_LIMITS + (LANE_SINGULAR + sigma_1 /
# 2**LANE_ERROR_BITS) / sigma_R, with sigma_R that of R times the candidate's columns at unit norm. The constants
# follow from the widths: a square whose parts are rounded to lie within 2**9 errs by up to 2**-8, a product of
# two sums adds 2**-9 for each rounded factor, and the log2 table adds up to 0.0073. Ranks 1 and 3 are sums of
# squares (0.013), rank 2 takes a product of two sums of squares (0.024), and rank 4 is a sum of four lookups.
# LANE_SINGULAR holds the rounding of entries turned by an odd eighth-turn, and the sigma_1 term the rounding of
# R to the lanes' 14 bits.
LANE_LIMITS = {1: 0.014, 2: 0.025, 3: 0.014, 4: 0.03}
LANE_SINGULAR = 1.5
LANE_ERROR_BITS = 10

# R is Q2.15, so a column of norm 2 of full scale or more saturates its diagonal
R_RANGE = 2.0 * 2 ** 15

# Gaussian draws
SCALES = (0.01, 0.05, 0.2, 0.5, 1.0)

# Layered draws: one or two strong rank 1 layers over faint noise, which spread the singular values widely
LAYERS = (1, 2)
NOISES = (0.001, 0.003, 0.01, 0.02)
AMPLITUDE = (0.3, 1.6)
LAYERED_SEED = 1000  # added to --seed

# Weak port draws: port 0 with I and Q at a standard deviation of a few LSB beside three Gaussian ports, so that
# the first reflection works on a column of a few LSB
WEAK_PORT_DEVIATIONS = (1, 3, 10, 30, 100)
WEAK_PORT_SCALE = 0.35
WEAK_PORT_CHANNELS = 40
WEAK_PORT_SEED = 2000  # added to --seed

# Singular values 48,250 and three of 250 LSB
FIXED = [[(12000 + (250 if antenna == port else 0), 0) for port in range(4)] for antenna in range(4)]

# A diagonal channel whose roundings line up, so that rank 2 errs by 0.0154 against R
DIAGONAL = [(-19418, -28316), (-26591, 23388), (-21605, 29550), (31005, 17565)]
FIXED_DIAGONAL = [[DIAGONAL[antenna] if antenna == port else (0, 0) for port in range(4)] for antenna in range(4)]

# Port 0 at 1 + j on antenna 0 beside ports of 42,426 and 8,000 LSB
FIXED_WEAK_PORT = [[(1, 1), (-30000, -30000), (0, 0), (0, 0)],
                   [(0, 0), (8000, 0), (0, 0), (0, 0)],
                   [(0, 0), (0, 0), (8000, 0), (0, 0)],
                   [(0, 0), (0, 0), (0, 0), (8000, 0)]]


# DRAWS

def quantize(value):
    return max(-32768, min(32767, int(value * 2 ** 15)))


def channel(scale, generator):
    return [[(quantize(generator.gauss(0, scale)), quantize(generator.gauss(0, scale))) for _ in range(4)]
            for _ in range(4)]


def unit_vector(generator):
    vector = numpy.array([complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(4)])
    return vector / numpy.linalg.norm(vector)


def layered(layers, noise, generator):
    """Sum of u v^H at an amplitude drawn from AMPLITUDE of full scale per layer, plus Gaussian noise."""
    h_matrix = numpy.zeros((4, 4), dtype=complex)
    for _ in range(layers):
        amplitude = generator.uniform(*AMPLITUDE)
        left = unit_vector(generator)
        right = unit_vector(generator)
        h_matrix += amplitude * numpy.outer(left, right.conj())
    samples = []
    for antenna in range(4):
        row = []
        for port in range(4):
            value = h_matrix[antenna, port]
            row.append((quantize(value.real + generator.gauss(0, noise)),
                        quantize(value.imag + generator.gauss(0, noise))))
        samples.append(row)
    return samples


def weak_port(deviation, generator):
    samples = channel(WEAK_PORT_SCALE, generator)
    for antenna in range(4):
        samples[antenna][0] = (max(-32768, min(32767, round(generator.gauss(0, deviation)))),
                               max(-32768, min(32767, round(generator.gauss(0, deviation)))))
    return samples


def families(arguments):
    """(name, channels) of every draw, in print order."""
    result = []
    generator = random.Random(arguments.seed)
    for scale in arguments.scales:
        result.append((f"gauss {scale:g}", [channel(scale, generator) for _ in range(arguments.channels)]))
    generator = random.Random(arguments.seed + LAYERED_SEED)
    for layers in LAYERS:
        for noise in arguments.noises:
            channels = [layered(layers, noise, generator) for _ in range(arguments.layered_channels)]
            result.append((f"layers {layers} noise {noise:g}", channels))
    generator = random.Random(arguments.seed + WEAK_PORT_SEED)
    for deviation in WEAK_PORT_DEVIATIONS:
        channels = [weak_port(deviation, generator) for _ in range(WEAK_PORT_CHANNELS)]
        result.append((f"weak port {deviation} LSB", channels))
    result.append(("fixed", [FIXED, FIXED_DIAGONAL, FIXED_WEAK_PORT]))
    return result


# REFERENCE

def precoder(beam, phase):
    turns = csi_model.chain_turns(beam, phase)
    columns = []
    for name in ("c1", "c3", "c2", "c4"):
        signs = csi_model.SIGNS[name]
        columns.append([signs[i] * numpy.exp(1j * numpy.pi * turns[i] / 4) for i in range(4)])
    return numpy.array(columns).T


CHAINS = [(beam, phase) for beam in range(8) for phase in range(2)]
PRECODERS = numpy.array([precoder(beam, phase) for beam, phase in CHAINS])
R_ORDER = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]


def reference(matrix):
    """For each chain and each of its candidates: log2 of the Gram determinant of the matrix times W in units of
    2**(-30 r), or None when it is not positive, and the smallest singular value of the matrix times the
    candidate's columns at unit norm, in LSB."""
    a = matrix @ PRECODERS
    gram = a.conj().transpose(0, 2, 1) @ a
    values = [numpy.linalg.det(gram[:, subset][:, :, subset]).real for subset in SUBSETS]
    smallest = [numpy.linalg.svd(a[:, :, subset] / 2, compute_uv=False)[:, -1] for subset in SUBSETS]
    return [[(math.log2(value[chain]) if value[chain] > 0 else None, least[chain])
             for value, least in zip(values, smallest)] for chain in range(len(CHAINS))]


def r_matrix(entries):
    matrix = numpy.zeros((4, 4), dtype=complex)
    for (row, col), value in zip(R_ORDER, entries):
        matrix[row, col] = complex(*value)
    return matrix


def channel_bound(smallest, largest):
    if smallest <= 0:
        return math.inf
    return max(LIMIT, (SINGULAR + largest / 2 ** R_ERROR_BITS) / smallest)


RANKS = (1, 1, 2, 2, 3, 4)


def lane_limit(index):
    return LANE_LIMITS[RANKS[index]]


def lane_bound(index, smallest, largest):
    if smallest <= 0:
        return math.inf
    return lane_limit(index) + (LANE_SINGULAR + largest / 2 ** LANE_ERROR_BITS) / smallest


# COMPARISON

class Worst:
    """The largest of a figure and the case that gave it."""

    def __init__(self):
        self.value = -math.inf
        self.case = None

    def add(self, value, case=None):
        if value > self.value:
            self.value = value
            self.case = case

    def merge(self, other):
        self.add(other.value, other.case)

    def text(self, width, digits):
        return f"{self.value:{width}.{digits}f}" if self.case is not None else f"{'-':>{width}s}"


class Figures:
    def __init__(self):
        self.channels = 0
        self.saturated = 0
        self.scores = 0
        self.misses = 0
        self.saturated_worst = [0.0] * 6
        # against the channel's determinants
        self.channel_compared = 0
        self.channel_misses = 0
        self.channel_worst = [0.0] * 6
        self.product = Worst()  # largest error x sigma_min of the errors above LIMIT, with sigma_1
        self.coefficient = Worst()  # least coefficient of sigma_1 that holds
        self.floor_misses = 0
        self.floor_product = Worst()
        self.floor_coefficient = Worst()
        # against the determinants of R
        self.lane_compared = 0
        self.lane_misses = 0
        self.lane_worst = [0.0] * 6
        self.lane_constant = {rank: Worst() for rank in LANE_LIMITS}  # least constant that holds with LANE_SINGULAR
        self.lane_singular = Worst()  # least LANE_SINGULAR that holds with the constants, ranks 1 to 3
        self.lane_coefficient = Worst()  # least coefficient of sigma_1 that holds with both, ranks 1 to 3
        self.below_one = 0

    def add(self, other):
        for name, value in vars(other).items():
            mine = getattr(self, name)
            if isinstance(value, Worst):
                mine.merge(value)
            elif isinstance(value, dict):
                for key, worst in value.items():
                    mine[key].merge(worst)
            elif isinstance(value, list):
                setattr(self, name, [max(a, b) for a, b in zip(mine, value)])
            else:
                setattr(self, name, mine + value)


def compare(name, channels, skew, misses):
    figures = Figures()
    for number, samples in enumerate(channels):
        figures.channels += 1
        h_matrix = numpy.array([[complex(*value) for value in row] for row in samples])
        in_range = numpy.sqrt((abs(h_matrix) ** 2).sum(axis=0)).max() < R_RANGE
        if not in_range:
            figures.saturated += 1
        largest = numpy.linalg.svd(h_matrix, compute_uv=False)[0]
        entries = csi_model.qr(samples)
        base = csi_model.subband_base(entries)
        references = zip(CHAINS, reference(h_matrix), reference(r_matrix(entries)))
        for (beam, phase), channel_candidates, r_candidates in references:
            model = csi_model.chain_logs(base, beam, phase)
            for index in range(6):
                score = model[index] / 256 + skew
                expected, smallest = channel_candidates[index]
                exact, smallest_r = r_candidates[index]
                case = (name, number, beam, phase, NAMES[index])
                missed = []
                outside = 0.0  # largest error over its bound
                compared = False

                # lg gives 0 below 1
                if expected is None or expected < 1:
                    figures.below_one += 1
                elif not in_range:
                    figures.saturated_worst[index] = max(figures.saturated_worst[index], abs(score - expected))
                else:
                    compared = True
                    error = abs(score - expected)
                    figures.channel_compared += 1
                    figures.channel_worst[index] = max(figures.channel_worst[index], error)
                    floor = abs(exact - expected) if exact is not None else math.inf
                    for value, product, coefficient in ((error, figures.product, figures.coefficient),
                                                        (floor, figures.floor_product, figures.floor_coefficient)):
                        if value > LIMIT:
                            product.add(value * smallest, (case, largest))
                            coefficient.add((value * smallest - SINGULAR) / largest, case)
                    if floor > channel_bound(smallest, largest):
                        figures.floor_misses += 1
                    if error > channel_bound(smallest, largest):
                        figures.channel_misses += 1
                        outside = max(outside, error / channel_bound(smallest, largest))
                        missed.append(f"error {error:.4f} against the channel, sigma_min {smallest:.1f} LSB, "
                                      f"sigma_1 {largest:.0f} LSB")

                if exact is None or exact < 1:
                    figures.below_one += 1
                else:
                    compared = True
                    error = abs(score - exact)
                    figures.lane_compared += 1
                    figures.lane_worst[index] = max(figures.lane_worst[index], error)
                    figures.lane_constant[RANKS[index]].add(error - LANE_SINGULAR / smallest_r, case)
                    if RANKS[index] < 4:
                        figures.lane_singular.add((error - lane_limit(index)) * smallest_r, case)
                        figures.lane_coefficient.add(((error - lane_limit(index)) * smallest_r - LANE_SINGULAR)
                                                     / largest, case)
                    if error > lane_bound(index, smallest_r, largest):
                        figures.lane_misses += 1
                        outside = max(outside, error / lane_bound(index, smallest_r, largest))
                        missed.append(f"error {error:.4f} against R, sigma_R {smallest_r:.1f} LSB")

                figures.scores += compared
                if missed:
                    figures.misses += 1
                    misses.append((outside, case, "; ".join(missed)))
    return figures


# REPORT

def table(title, rows, columns):
    print(title)
    print(f"{'draw':22s} " + " ".join(f"{heading:>{width}s}" for heading, width, _ in columns))
    for name, figures in rows:
        print(f"{name:22s} " + " ".join(cell(figures) for _, _, cell in columns))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=60, help="channels per Gaussian scale")
    parser.add_argument("--scales", type=float, nargs="+", default=SCALES,
                        help="standard deviations of I and Q, fractions of full scale")
    parser.add_argument("--layered-channels", type=int, default=500, help="channels per layered draw")
    parser.add_argument("--noises", type=float, nargs="+", default=NOISES,
                        help="standard deviations of I and Q of the layered draws' noise, fractions of full scale")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skew", type=float, default=0.0, help="added to every model score (a bad input)")
    arguments = parser.parse_args()

    misses = []
    rows = []
    total = Figures()
    for name, channels in families(arguments):
        figures = compare(name, channels, arguments.skew, misses)
        rows.append((name, figures))
        total.add(figures)
    rows.append(("all", total))

    def ranks(attribute):
        return [(name, 12, lambda figures, index=index: f"{getattr(figures, attribute)[index]:12.4f}")
                for index, name in enumerate(NAMES)]

    def coefficient(worst):
        return f"2^{math.log2(worst.value):.2f}" if worst.case is not None and worst.value > 0 else "-"

    channel_form = f"max({LIMIT}, ({SINGULAR:g} + sigma_1 / 2^{R_ERROR_BITS}) / sigma_min)"
    table(f"against the channel's determinants (Gram of H W), within {channel_form}, worst error in log2 "
          "(channels with every column norm below 2 of full scale)", rows,
          [("channels", 8, lambda figures: f"{figures.channels:8d}"),
           ("in range", 8, lambda figures: f"{figures.channels - figures.saturated:8d}"),
           ("scores", 7, lambda figures: f"{figures.channel_compared:7d}"),
           ("misses", 6, lambda figures: f"{figures.channel_misses:6d}")] + ranks("channel_worst"))
    table(f"errors above {LIMIT}: largest error x sigma_min in LSB, sigma_1 of that case, and the least coefficient "
          f"of sigma_1 that holds (2^-{R_ERROR_BITS} in the bound, - where none is needed), for the model and for exact "
          "arithmetic on R", rows,
          [("model", 9, lambda figures: figures.product.text(9, 2)),
           ("sigma_1", 7, lambda figures: f"{figures.product.case[1]:7.0f}" if figures.product.case else "      -"),
           ("needs", 8, lambda figures: f"{coefficient(figures.coefficient):>8s}"),
           ("exact on R", 10, lambda figures: figures.floor_product.text(10, 2)),
           ("sigma_1", 7, lambda figures: f"{figures.floor_product.case[1]:7.0f}" if figures.floor_product.case
            else "      -"),
           ("needs", 8, lambda figures: f"{coefficient(figures.floor_coefficient):>8s}"),
           ("misses", 6, lambda figures: f"{figures.floor_misses:6d}")])
    for name, figures in rows[:-1]:
        if figures.saturated:
            print(f"{name}: {figures.saturated} channels with a column norm of 2 of full scale or more saturate R, "
                  f"not bounded against the channel; worst " +
                  ", ".join(f"{error:.4f}" for error in figures.saturated_worst))

    constants = ", ".join(f"{LANE_LIMITS[rank]}" for rank in sorted(LANE_LIMITS))
    lane_form = f"c + ({LANE_SINGULAR:g} + sigma_1 / 2^{LANE_ERROR_BITS}) / sigma_R, c = {constants} for ranks 1 to 4"
    table(f"against the determinants of the QR's R (Gram of R W), within {lane_form}, worst error in log2 "
          "(every channel)", rows,
          [("scores", 7, lambda figures: f"{figures.lane_compared:7d}"),
           ("misses", 6, lambda figures: f"{figures.lane_misses:6d}")] + ranks("lane_worst"))
    needed = ", ".join(f"{total.lane_constant[rank].text(0, 4)} (limit {LANE_LIMITS[rank]})"
                       for rank in sorted(LANE_LIMITS))
    print(f"ranks 1 to 4 need constants of {needed} with {LANE_SINGULAR:g} / sigma_R; ranks 1 to 3 need "
          f"{total.lane_singular.text(0, 3)} / sigma_R with their constants (limit {LANE_SINGULAR:g}), and with both "
          f"a coefficient of sigma_1 of 2^{math.log2(max(total.lane_coefficient.value, 1e-12)):.2f} "
          f"(limit 2^-{LANE_ERROR_BITS})")
    if total.below_one:
        print(f"{total.below_one} comparisons with a determinant below 1 (lg gives 0) not made")

    empty = [f"{name} against the channel" for name, figures in rows[:-1] if figures.channel_compared == 0]
    empty += [f"{name} against R" for name, figures in rows[:-1] if figures.lane_compared == 0]
    if empty:
        print("ACCURACY FAIL: nothing was compared in " + ", ".join(empty))
        return 1
    print(f"against the channel: {total.channel_misses} of {total.channel_compared} scores outside {channel_form}")
    print(f"against R: {total.lane_misses} of {total.lane_compared} scores outside {lane_form}")
    if misses:
        # the miss furthest outside its bound in each draw
        worst = {}
        for miss in misses:
            name = miss[1][0]
            if name not in worst or miss[0] > worst[name][0]:
                worst[name] = miss
        for _, (name, number, beam, phase, candidate), text in worst.values():
            print(f"miss: {name} channel {number} beam {beam} phase {phase} {candidate}: {text}")
        print(f"ACCURACY FAIL: {total.misses} of {total.scores} scores outside the bound")
        return 1
    print(f"ACCURACY PASS: {total.scores} scores within both bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
