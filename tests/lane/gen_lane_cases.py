#!/usr/bin/env python3
"""Writes the lane test's subbands: the base that the R broadcast sends, offsets, the model's
16 chains of six scores each, and a valid bit on top."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from csi_model import BASE_BITS, base_word, chain_scores, qr, subband_base  # noqa: E402

DEFAULT_OUT = os.path.join(ROOT, "tests", "cases", "lane", "lane_cases.hex")

OFFSET_AT = BASE_BITS
SCORES_AT = BASE_BITS + 64
VALID_AT = SCORES_AT + 16 * 96


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def spread_channel():
    """12,000 in every entry and 12,250 on the diagonal: singular values 48,250 and three of 250."""
    return [[(12000 + (250 if row == col else 0), 0) for col in range(4)] for row in range(4)]


def layered_channel(generator, layers, noise):
    """One or two strong outer products u v^H over faint complex noise of the given deviation in LSB."""
    def unit_vector():
        vector = [complex(generator.gauss(0.0, 1.0), generator.gauss(0.0, 1.0)) for _ in range(4)]
        norm = sum(abs(value) ** 2 for value in vector) ** 0.5
        return [value / norm for value in vector]

    matrix = [[complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise)) for _ in range(4)]
              for _ in range(4)]
    for _ in range(layers):
        amplitude = generator.uniform(0.3, 1.6) * 32768.0
        left = unit_vector()
        right = unit_vector()
        for row in range(4):
            for col in range(4):
                matrix[row][col] += amplitude * left[row] * right[col].conjugate()
    return [[(clamp16(value.real), clamp16(value.imag)) for value in row] for row in matrix]


def random_channel(generator, amplitude):
    return [[(clamp16(generator.gauss(0.0, amplitude)), clamp16(generator.gauss(0.0, amplitude)))
             for _ in range(4)] for _ in range(4)]


def rank_one_channel(generator, amplitude):
    rows = [(generator.uniform(-1, 1), generator.uniform(-1, 1)) for _ in range(4)]
    cols = [(generator.uniform(-1, 1), generator.uniform(-1, 1)) for _ in range(4)]
    channel = []
    for ar, ai in rows:
        line = []
        for br, bi in cols:
            re = (ar * br - ai * bi) * amplitude
            im = (ar * bi + ai * br) * amplitude
            line.append((clamp16(re), clamp16(im)))
        channel.append(line)
    return channel


def rank_two_channel(generator, amplitude):
    first = rank_one_channel(generator, amplitude)
    second = rank_one_channel(generator, amplitude)
    return [[(clamp16(a[0] + b[0]), clamp16(a[1] + b[1])) for a, b in zip(row_a, row_b)]
            for row_a, row_b in zip(first, second)]


def full_scale_channel(generator):
    values = [-32768, 32767]
    return [[(generator.choice(values), generator.choice(values)) for _ in range(4)]
            for _ in range(4)]


def raw_entries(generator):
    """Any 17-bit R, beyond what the QR gives."""
    extremes = [-65536, 65535, -65535, 0, 1, -1]
    entries = []
    for _ in range(10):
        pair = []
        for _ in range(2):
            if generator.random() < 0.3:
                pair.append(generator.choice(extremes))
            else:
                pair.append(generator.randint(-65536, 65535))
        entries.append(tuple(pair))
    return entries


def tiny_entries(generator):
    """R of one or two LSBs, for the smallest exponents."""
    return [(generator.randint(-2, 2), generator.randint(-2, 2)) for _ in range(10)]


def random_offsets(generator):
    offsets = []
    for _ in range(4):
        kind = generator.random()
        if kind < 0.2:
            offsets.append(0)
        elif kind < 0.4:
            offsets.append(generator.randint(0xF000, 0xFFFF))
        elif kind < 0.45:
            offsets.append(0xFFFF)
        else:
            offsets.append(generator.randint(0, 0x3000))
    return offsets


def subbands(generator, count):
    full = (32767, 0)
    zero = (0, 0)
    identity = [full, zero, zero, zero, full, zero, zero, full, zero, full]
    one_column = [(65535, 0)] + [(0, 0)] * 9
    cases = [
        ([(0, 0)] * 10, [0, 0, 0, 0]),
        ([(0, 0)] * 10, [0xFFFF, 0x1234, 0x8000, 0x0001]),
        (qr(spread_channel()), [4727, 0, 0, 0]),
        (identity, [0, 0, 0, 0]),
        (identity, [0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]),
        (one_column, [0x100, 0x200, 0x300, 0x400]),
        ([(-65536, -65536)] * 10, [0, 0, 0, 0]),
        ([(65535, 65535)] * 10, [0, 0x8000, 0, 0]),
        ([(1, 0)] + [(0, 0)] * 9, [0, 0, 0, 0]),
    ]
    while len(cases) < count:
        kind = generator.random()
        if kind < 0.45:
            amplitude = generator.choice([3.0, 40.0, 700.0, 4000.0, 12000.0, 30000.0])
            entries = qr(random_channel(generator, amplitude))
        elif kind < 0.55:
            amplitude = generator.choice([1.0, 100.0, 8000.0, 30000.0])
            entries = qr(rank_one_channel(generator, amplitude))
        elif kind < 0.60:
            entries = qr(layered_channel(generator, generator.choice([1, 2]),
                                         generator.choice([30.0, 100.0, 330.0, 650.0])))
        elif kind < 0.62:
            entries = qr(rank_two_channel(generator, generator.choice([100.0, 15000.0])))
        elif kind < 0.72:
            entries = qr(full_scale_channel(generator))
        elif kind < 0.77:
            entries = tiny_entries(generator)
        else:
            entries = raw_entries(generator)
        cases.append((entries, random_offsets(generator)))
    return cases


def pack(entries, offsets):
    base = subband_base(entries)
    word = base_word(base)
    for rank, offset in enumerate(offsets):
        word |= offset << (OFFSET_AT + 16 * rank)
    for beam in range(8):
        for phase in range(2):
            scores = chain_scores(base, beam, phase, offsets)
            chain = 2 * beam + phase
            for index, score in enumerate(scores):
                word |= score << (SCORES_AT + 96 * chain + 16 * index)
    word |= 1 << VALID_AT
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip the lowest bit of one expected score of this subband")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    digits = (VALID_AT + 4) // 4
    lines = []
    for number, (entries, offsets) in enumerate(subbands(generator, arguments.count)):
        word = pack(entries, offsets)
        if number == arguments.corrupt:
            word ^= 1 << (SCORES_AT + 96 * 5 + 16 * 3)
        lines.append(f"{word:0{digits}x}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
