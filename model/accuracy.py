"""Scores of the fixed-point model against floating-point determinants of the same R."""

import argparse
import math
import random
import sys

import numpy

import csi_model


LIMIT = 0.05
SCALES = (0.01, 0.05, 0.2, 0.5, 1.0)


def channel(scale, generator):
    def sample():
        return max(-32768, min(32767, int(generator.gauss(0, scale) * 2 ** 15)))
    return [[(sample(), sample()) for _ in range(4)] for _ in range(4)]


def reference(r_matrix, beam, phase):
    turns = csi_model.chain_turns(beam, phase)
    columns = []
    for name in ("c1", "c3", "c2", "c4"):
        signs = csi_model.SIGNS[name]
        columns.append([signs[i] * numpy.exp(1j * numpy.pi * turns[i] / 4) for i in range(4)])
    a = r_matrix @ numpy.array(columns).T
    gram = a.conj().T @ a
    logs = []
    for subset in ([0], [1], [0, 1], [0, 3], [0, 1, 2], [0, 1, 2, 3]):
        value = numpy.linalg.det(gram[numpy.ix_(subset, subset)]).real
        logs.append(math.log2(value) + 30 * len(subset) if value > 0 else None)
    return logs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=60, help="channels per scale")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skew", type=float, default=0.0, help="added to every model score (a bad input)")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    worst = [0.0] * 6
    checked = 0
    for scale in SCALES:
        for _ in range(arguments.channels):
            entries = csi_model.qr(channel(scale, generator))
            matrix = numpy.array([[complex(*value) / 2 ** 15 for value in row] for row in csi_model.r_full(entries)])
            base = csi_model.subband_base(entries)
            for beam in range(8):
                for phase in range(2):
                    model = csi_model.chain_logs(base, beam, phase)
                    for index, expected in enumerate(reference(matrix, beam, phase)):
                        if expected is None or expected < 1:
                            continue
                        error = abs(model[index] / 256 + arguments.skew - expected)
                        worst[index] = max(worst[index], error)
                        checked += 1
    names = ["rank 1 c1", "rank 1 c3", "rank 2 i13=0", "rank 2 i13=1", "rank 3", "rank 4"]
    for name, error in zip(names, worst):
        print(f"{name:14s} worst error {error:.4f}")
    if checked == 0:
        print("ACCURACY FAIL: nothing was compared")
        return 1
    if max(worst) > LIMIT:
        print(f"ACCURACY FAIL: {checked} scores, worst {max(worst):.4f} above {LIMIT}")
        return 1
    print(f"ACCURACY PASS: {checked} scores within {LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
