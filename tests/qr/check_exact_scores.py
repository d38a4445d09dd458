"""Scores of the R that the QR wrote for channels with orthogonal columns, against the channels' own
Gram determinants."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import csi_model  # noqa: E402

NAMES = ("rank 1 c1", "rank 1 c3", "rank 2 i13=0", "rank 2 i13=1", "rank 3", "rank 4")
ENTRIES = ("R00", "R01", "R02", "R03", "R11", "R12", "R13", "R22", "R23", "R33")


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def read_lines(path, fields, columns):
    rows = []
    with open(path, encoding="ascii") as lines:
        for number, line in enumerate(lines, 1):
            parts = line.split()
            if len(parts) != columns:
                raise ValueError(f"{path} line {number}: {columns} fields expected")
            rows.append(tuple(kind(part) for kind, part in zip(fields, parts)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="R words of the exact cases, written by the testbench")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "qr"))
    arguments = parser.parse_args()

    try:
        written = {}
        for case, entry, word in read_lines(arguments.dump, (int, int, lambda text: int(text, 16)), 3):
            written.setdefault(case, [None] * 10)[entry] = (signed(word & 0x1FFFF, 17), signed(word >> 17, 17))
        exact = read_lines(os.path.join(arguments.cases, "exact_r.txt"), (int, int, float, float, float, float), 6)
        expected = read_lines(os.path.join(arguments.cases, "exact_scores.txt"), (int, int, int, float, float), 5)
    except (OSError, ValueError) as problem:
        print(f"QR SCORES FAIL: {problem}")
        return 1
    if not exact or not expected:
        print("QR SCORES FAIL: no exact R or no expected scores")
        return 1

    # R of the first channel against the exact R
    first = min(case for case, *_ in exact)
    if first not in written or None in written[first]:
        print(f"QR SCORES FAIL: no R written for case {first}")
        return 1
    print(f"qr scores: R of case {first} (written, exact):")
    for case, entry, real, imag, _, _ in exact:
        if case == first:
            got = written[first][entry]
            print(f"  {ENTRIES[entry]} ({got[0]:6d}, {got[1]:6d})  ({real:9.2f}, {imag:9.2f})")

    misses = 0
    ratio = 0.0
    worst = {}
    logs = {}
    for case, chain, index, score, tolerance in expected:
        if case not in written or None in written[case]:
            print(f"QR SCORES FAIL: no R written for case {case}")
            return 1
        if case not in logs:
            base = csi_model.subband_base(written[case])
            logs[case] = [csi_model.chain_logs(base, number // 2, number % 2) for number in range(16)]
        got = logs[case][chain][index]
        error = abs(got - score)
        ratio = max(ratio, error / tolerance)
        if case == first and (index not in worst or error > worst[index][0]):
            worst[index] = (error, got, score, tolerance)
        if error > tolerance:
            misses += 1
            if misses <= 10:
                print(f"miss: case {case} beam {chain // 2} phase {chain % 2} {NAMES[index]}: score {got}, "
                      f"expected {score:.2f} within {tolerance:.2f}")

    if first in logs:
        print(f"qr scores: case {first}, furthest of 16 chains (score, expected, tolerance):")
        for index, (error, got, score, tolerance) in sorted(worst.items()):
            print(f"  {NAMES[index]:13s} {got:6d}  {score:9.2f}  {tolerance:5.2f}")
    if misses:
        print(f"QR SCORES FAIL: {misses} of {len(expected)} scores outside their tolerance")
        return 1
    print(f"QR SCORES PASS: {len(expected)} scores of {len(logs)} channels within their tolerance, "
          f"at most {ratio:.2f} of it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
