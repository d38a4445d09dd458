"""Scores of the fixed-point model against floating-point determinants of the quantized channel."""

import argparse
import math
import random
import sys

import numpy

import csi_model


LIMIT = 0.05
SCALES = (0.01, 0.05, 0.2, 0.5, 1.0)
NAMES = ("rank 1 c1", "rank 1 c3", "rank 2 i13=0", "rank 2 i13=1", "rank 3", "rank 4")
SUBSETS = ([0], [1], [0, 1], [0, 3], [0, 1, 2], [0, 1, 2, 3])

# R's entries carry an absolute error of an LSB or two, so a candidate loses precision as the smallest singular
# value of its columns falls. Rank 3 and rank 4 must lie within max(LIMIT, SINGULAR / sigma_min), with sigma_min
# that of the channel times the candidate's columns at unit norm, in LSB of Q1.15. Wider draws need up to 12
# here: --scales 0.003 0.01 0.03 0.1 0.3 --channels 1500 with seeds 3, 4 and 5.
SINGULAR = 15.0

# R is Q2.15, so a column of norm 2 of full scale or more saturates its diagonal
R_RANGE = 2.0 * 2 ** 15


def channel(scale, generator):
    def sample():
        return max(-32768, min(32767, int(generator.gauss(0, scale) * 2 ** 15)))
    return [[(sample(), sample()) for _ in range(4)] for _ in range(4)]


def precoder(beam, phase):
    turns = csi_model.chain_turns(beam, phase)
    columns = []
    for name in ("c1", "c3", "c2", "c4"):
        signs = csi_model.SIGNS[name]
        columns.append([signs[i] * numpy.exp(1j * numpy.pi * turns[i] / 4) for i in range(4)])
    return numpy.array(columns).T


def reference(h_matrix, beam, phase):
    """For each candidate: log2 of the Gram determinant of H W in units of 2**(-30 r), or None when it is
    not positive, and the smallest singular value of H times the candidate's columns at unit norm, in LSB."""
    a = h_matrix @ precoder(beam, phase)
    gram = a.conj().T @ a
    results = []
    for subset in SUBSETS:
        value = numpy.linalg.det(gram[numpy.ix_(subset, subset)]).real
        smallest = numpy.linalg.svd(a[:, subset] / 2, compute_uv=False)[-1]
        results.append((math.log2(value) if value > 0 else None, smallest))
    return results


def bound(index, smallest):
    if index < 4:
        return LIMIT
    return max(LIMIT, SINGULAR / smallest) if smallest > 0 else math.inf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=60, help="channels per scale")
    parser.add_argument("--scales", type=float, nargs="+", default=SCALES,
                        help="standard deviations of I and Q, fractions of full scale")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skew", type=float, default=0.0, help="added to every model score (a bad input)")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    checked = 0
    below_one = 0
    misses = []
    worst = [0.0] * 6
    needed = [0.0] * 6  # the least SINGULAR that would hold
    by_scale = {}
    saturated = {}
    singular = {4: [0.0, 0, 0.0, 0], 5: [0.0, 0, 0.0, 0]}  # worst above, count above, worst K below, count below
    threshold = SINGULAR / LIMIT
    for scale in arguments.scales:
        by_scale[scale] = [0.0] * 6
        saturated[scale] = [0, [0.0] * 6]
        for number in range(arguments.channels):
            samples = channel(scale, generator)
            h_matrix = numpy.array([[complex(*value) for value in row] for row in samples])
            in_range = numpy.sqrt((abs(h_matrix) ** 2).sum(axis=0)).max() < R_RANGE
            if not in_range:
                saturated[scale][0] += 1
            base = csi_model.subband_base(csi_model.qr(samples))
            for beam in range(8):
                for phase in range(2):
                    model = csi_model.chain_logs(base, beam, phase)
                    for index, (expected, smallest) in enumerate(reference(h_matrix, beam, phase)):
                        # lg gives 0 below 1
                        if expected is None or expected < 1:
                            below_one += 1
                            continue
                        error = abs(model[index] / 256 + arguments.skew - expected)
                        if not in_range:
                            saturated[scale][1][index] = max(saturated[scale][1][index], error)
                            continue
                        checked += 1
                        worst[index] = max(worst[index], error)
                        if error > LIMIT:
                            needed[index] = max(needed[index], error * smallest)
                        by_scale[scale][index] = max(by_scale[scale][index], error)
                        if index >= 4:
                            figures = singular[index]
                            if smallest >= threshold:
                                figures[0] = max(figures[0], error)
                                figures[1] += 1
                            else:
                                figures[2] = max(figures[2], error * smallest)
                                figures[3] += 1
                        if error > bound(index, smallest):
                            misses.append((scale, number, beam, phase, NAMES[index], error, smallest))

    print("worst error in log2 by scale (channels with every column norm below 2 of full scale)")
    print(f"{'scale':>6s} {'in range':>9s} " + " ".join(f"{name:>12s}" for name in NAMES))
    for scale in arguments.scales:
        count = arguments.channels - saturated[scale][0]
        print(f"{scale:6g} {count:9d} " + " ".join(f"{error:12.4f}" for error in by_scale[scale]))
    for name, error, least in zip(NAMES, worst, needed):
        print(f"{name:14s} worst error {error:.4f}, largest error x sigma_min of the errors above {LIMIT}: "
              f"{least:.3f}")
    for index in (4, 5):
        above, above_count, ratio, below_count = singular[index]
        print(f"{NAMES[index]:14s} sigma_min at least {threshold:.0f} LSB: {above_count} scores, worst {above:.4f} "
              f"(limit {LIMIT}); below: {below_count} scores, worst error x sigma_min {ratio:.3f} "
              f"(limit {SINGULAR})")
    for scale in arguments.scales:
        count, errors = saturated[scale]
        if count:
            print(f"scale {scale:g}: {count} channels with a column norm of 2 of full scale or more saturate R, "
                  f"not bounded; worst " + ", ".join(f"{error:.4f}" for error in errors))
    if below_one:
        print(f"{below_one} scores with a determinant below 1 (lg gives 0) not compared")

    if checked == 0:
        print("ACCURACY FAIL: nothing was compared")
        return 1
    if misses:
        for scale, number, beam, phase, name, error, smallest in misses[:10]:
            print(f"miss: scale {scale:g} channel {number} beam {beam} phase {phase} {name}: error {error:.4f}, "
                  f"sigma_min {smallest:.1f} LSB")
        print(f"ACCURACY FAIL: {len(misses)} of {checked} scores outside the bound")
        return 1
    print(f"ACCURACY PASS: {checked} scores within {LIMIT} (ranks 3 and 4: within max({LIMIT}, "
          f"{SINGULAR} / sigma_min))")
    return 0


if __name__ == "__main__":
    sys.exit(main())
