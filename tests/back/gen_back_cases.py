#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import csi_model as model  # noqa: E402

SUBBANDS = model.SUBBANDS
BEAMS = 8


def random_channel(rng, amplitude):
    return [[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
             for _ in range(4)] for _ in range(4)]


def rank_one_channel(rng, amplitude):
    rows = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(4)]
    cols = [(rng.randint(-181, 181), rng.randint(-181, 181)) for _ in range(4)]
    channel = []
    for row in rows:
        line = []
        for col in cols:
            re = (row[0] * col[0] - row[1] * col[1]) >> 7
            im = (row[0] * col[1] + row[1] * col[0]) >> 7
            line.append((model.sat(re, 16), model.sat(im, 16)))
        channel.append(line)
    return channel


def zero_r():
    return [(0, 0)] * 10


def diagonal_r(value):
    entries = [(0, 0)] * 10
    for index in (0, 4, 7, 9):
        entries[index] = (value, 0)
    return entries


def random_r(rng):
    limit = (1 << 16) - 1
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(10)]


def build_report(rng, kind):
    """Returns (carrier, offsets, list of 18 R entry lists)."""
    carrier = rng.randint(0, 3)
    offsets = [rng.randint(0, 0x0800) for _ in range(4)]
    entries = []
    if kind == "random":
        entries = [model.qr(random_channel(rng, rng.choice([2000, 12000, 32767])))
                   for _ in range(SUBBANDS)]
    elif kind == "zero_flat":
        offsets = [0, 0, 0, 0]
        entries = [zero_r() for _ in range(SUBBANDS)]
    elif kind == "zero_rank2":
        offsets = [0x0100, 0x0300, 0x0200, 0x0300]
        entries = [zero_r() for _ in range(SUBBANDS)]
    elif kind == "diagonal":
        entries = [diagonal_r(rng.choice([1, 300, 9000, 32767])) for _ in range(SUBBANDS)]
    elif kind == "rank1":
        offsets = [0x8000, 0, 0, 0]
        entries = [model.qr(random_channel(rng, 20000)) for _ in range(SUBBANDS)]
    elif kind == "rank2":
        offsets = [0, 0x8000, 0, 0]
        entries = [model.qr(random_channel(rng, 20000)) for _ in range(SUBBANDS)]
    elif kind == "rank3":
        offsets = [0, 0, 0x8000, 0]
        entries = [model.qr(random_channel(rng, 20000)) for _ in range(SUBBANDS)]
    elif kind == "saturated":
        offsets = [0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]
        entries = [model.qr(random_channel(rng, 20000)) for _ in range(SUBBANDS)]
    elif kind == "outer":
        entries = [model.qr(rank_one_channel(rng, 30000)) for _ in range(SUBBANDS)]
    elif kind == "mixed":
        for _ in range(SUBBANDS):
            choice = rng.randint(0, 3)
            if choice == 0:
                entries.append(zero_r())
            elif choice == 1:
                entries.append(random_r(rng))
            else:
                entries.append(model.qr(random_channel(rng, 32767)))
    else:
        raise ValueError(kind)
    return carrier, offsets, entries


# Each entry: kind, group that must win (None for any). Ties come from the zero, diagonal and
# saturated kinds. A wideband sum stays below 18 x 65535, so its 32-bit saturation is never
# reached and no case tries to.
PLAN = [
    ("random", None),
    ("zero_flat", 0),
    ("rank2", 1),
    ("diagonal", None),
    ("rank1", 0),
    ("rank2", 2),
    ("zero_rank2", 1),
    ("rank3", 3),
    ("saturated", None),
    ("outer", None),
    ("mixed", None),
    ("random", 4),
]


def pack_entry(value):
    re, im = value
    return ((im & 0x1FFFF) << 17) | (re & 0x1FFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "cases", "back"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    config_lines = []
    r_lines = []
    base_lines = []
    score_lines = []
    expect_lines = []
    sum_lines = []
    sum_ties = 0
    i2_ties = 0

    for kind, target in PLAN:
        for _ in range(200):
            carrier, offsets, entries = build_report(rng, kind)
            tables = [model.subband_groups(r, offsets) for r in entries]
            rank, beam, i13, wideband, pmi, sums = model.choose(tables)
            group = {1: 0, 2: 1 + i13, 3: 3, 4: 4}[rank]
            if target is None or group == target:
                break
        else:
            raise RuntimeError("no report of kind %s reaches group %s" % (kind, target))

        config_lines.append("%017x" % ((carrier << 64) | (offsets[3] << 48) | (offsets[2] << 32)
                                       | (offsets[1] << 16) | offsets[0]))
        for r_entries in entries:
            word = 0
            for index, value in enumerate(r_entries):
                word |= pack_entry(value) << (34 * index)
            r_lines.append("%085x" % word)
            base = model.subband_base(r_entries)
            base_lines.append("%0238x" % model.base_word(base))
            for chain_beam in range(BEAMS):
                for phase in range(2):
                    scores = model.chain_scores(base, chain_beam, phase, offsets)
                    data = 0
                    for index, score in enumerate(scores):
                        data |= score << (16 * index)
                    score_lines.append("%024x" % data)
        for word in model.report_words(carrier, rank, beam, i13, wideband, pmi):
            expect_lines.append("%010x" % word)
        for macro in range(2):
            for word_index in range(10):
                word = 0
                for half in range(2):
                    n = 2 * word_index + half
                    word |= sums[4 * macro + n // 5][n % 5] << (32 * half)
                sum_lines.append("%016x" % word)

        flat = [sums[b][g] for g in range(model.GROUPS) for b in range(BEAMS)]
        if flat.count(max(flat)) > 1:
            sum_ties += 1
        for table in tables:
            values = table[beam][group]
            if values.count(max(values)) > 1:
                i2_ties += 1
        print("report %2d %-10s carrier %d rank %d beam %d i13 %d sum %7d ties %d"
              % (len(config_lines) - 1, kind, carrier, rank, beam, i13, wideband, flat.count(max(flat))))

    def write(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("// Generated by tests/back/gen_back_cases.py --seed %d\n" % args.seed)
            handle.write("\n".join(lines) + "\n")

    os.makedirs(args.out, exist_ok=True)
    write("count.hex", ["%08x" % len(config_lines)])
    write("config.hex", config_lines)
    write("r_entries.hex", r_lines)
    write("base.hex", base_lines)
    write("scores.hex", score_lines)
    write("expect.hex", expect_lines)
    write("sums.hex", sum_lines)
    print("%d reports, %d with tied wideband sums, %d subbands with tied i2"
          % (len(config_lines), sum_ties, i2_ties))


if __name__ == "__main__":
    main()
