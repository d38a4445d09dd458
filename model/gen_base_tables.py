#!/usr/bin/env python3
"""Writes the operation schedule of the subband base engine (rtl/csi_r_bcast_schedule.sv)."""

import argparse
import os

# OPERAND CODES
# x: 0..9 R entry, 10..13 the rounded adjugate entries 11, 12, 13 and 33, 31 the captured first product
# y: 0..9 R entry, 10 the constant (1 + j) round(2^16 / sqrt 2) of an eighth turn
ENTRY = {(0, 0): 0, (0, 1): 1, (0, 2): 2, (0, 3): 3, (1, 1): 4, (1, 2): 5, (1, 3): 6, (2, 2): 7, (2, 3): 8,
         (3, 3): 9}
FIRST_PRODUCT = 31
ROUNDED_ADJUGATE = {(1, 1): 10, (1, 2): 11, (1, 3): 12, (3, 3): 13}
TURN_CONSTANT = 10

# KINDS
NOP, ACC, CAPTURE, ADJ, DIAG_R, TURN = range(6)

# STAGES
CAPTURE_GAP = 7     # a captured product is read by the operation issued exactly 7 steps later
ADJ_WRITE = 9       # a rounded adjugate entry is in the result 9 steps after issue
LATCH_AFTER = 1     # the exponent latch follows the last first-pass entry by at least one step
ROUND_AFTER = 1     # and every second-pass entry follows the latch by at least one step
LOG_WRITE = 13      # rank 4 in the result 13 steps after its last term
TURN_WRITE = 9      # a turned entry is in the result 9 steps after issue
TURN_AFTER = 8      # a rounded adjugate entry is read from the result 8 steps after its own issue

# Entries turned by exp(j pi / 4) for the lanes, in field order: R's of columns 1 and 3, rounded to the lanes'
# R, then the rounded adjugate's of row 1 and 33 turned back by exp(-j pi / 4)
TURNED_R = [(0, 1), (0, 3), (1, 1), (1, 3), (2, 3)]
TURNED_ADJUGATE = [(1, 1), (1, 2), (1, 3), (3, 3)]

FIELDS = ["x", "y", "conj", "first", "kind", "index", "negate", "last", "pass", "latch", "release", "finish"]
WIDTHS = {"x": 5, "y": 4, "conj": 1, "first": 1, "kind": 3, "index": 4, "negate": 1, "last": 1, "pass": 1,
          "latch": 1, "release": 1, "finish": 1}


def entry_plan():
    """Adjugate entries of the upper-triangular R as products of a captured first factor and an R entry.

    Each item is (entry, terms); a term is (sign, first, y) where first is a pair (a, b) for the product
    R_a R_b or a minor ((a, b), (c, d)) for R_a R_b - R_c R_d. Entry 03 has two terms that accumulate.
    """
    minor_0112 = (((0, 1), (1, 2)), ((0, 2), (1, 1)))
    minor_0113 = (((0, 1), (1, 3)), ((0, 3), (1, 1)))
    minor_1223 = (((1, 2), (2, 3)), ((1, 3), (2, 2)))
    return [
        ((0, 0), [(1, ((1, 1), (2, 2)), (3, 3))]),
        ((1, 1), [(1, ((0, 0), (2, 2)), (3, 3))]),
        ((2, 2), [(1, ((0, 0), (1, 1)), (3, 3))]),
        ((3, 3), [(1, ((0, 0), (1, 1)), (2, 2))]),
        ((0, 1), [(-1, ((0, 1), (2, 2)), (3, 3))]),
        ((1, 2), [(-1, ((0, 0), (1, 2)), (3, 3))]),
        ((2, 3), [(-1, ((0, 0), (1, 1)), (2, 3))]),
        ((0, 2), [(1, minor_0112, (3, 3))]),
        ((1, 3), [(1, minor_1223, (0, 0))]),
        ((0, 3), [(1, minor_0113, (2, 2)), (-1, minor_0112, (2, 3))]),
    ]


def first_ops(first):
    """Operations that leave the first factor in the capture register."""
    if isinstance(first[0][0], tuple):
        (a, b), (c, d) = first
        return [{"x": ENTRY[a], "y": ENTRY[b], "first": 1, "kind": ACC},
                {"x": ENTRY[c], "y": ENTRY[d], "negate": 1, "kind": CAPTURE}]
    a, b = first
    return [{"x": ENTRY[a], "y": ENTRY[b], "first": 1, "kind": CAPTURE}]


def entry_chain(entry, terms, pass_index):
    """Relative slots of one adjugate entry: its first factors, then the accumulating second products.

    Second products follow their capture by exactly CAPTURE_GAP. An accumulation may only have empty slots
    between its operations, so the second term of entry 03 waits one slot and that slot stays empty.
    """
    ops = {}
    reserved = set()
    offset = 0
    seconds = []
    for position, (sign, first, y) in enumerate(terms):
        firsts = first_ops(first)
        for index, op in enumerate(firsts):
            ops[offset + index] = op
        capture = offset + len(firsts) - 1
        seconds.append((capture + CAPTURE_GAP, sign, y, position == 0, position == len(terms) - 1))
        offset += len(firsts)
    for slot, sign, y, is_first, is_last in seconds:
        kind = ADJ if is_last else ACC
        op = {"x": FIRST_PRODUCT, "y": ENTRY[y], "first": int(is_first), "kind": kind, "negate": int(sign < 0)}
        if kind == ADJ:
            op.update({"index": ENTRY[entry], "pass": pass_index, "last": 1})
        ops[slot] = op
    second_slots = [slot for slot, _, _, _, _ in seconds]
    for slot in range(second_slots[0] + 1, second_slots[-1]):
        if slot not in ops:
            reserved.add(slot)
    return ops, reserved


def place(slots, reserved, ops, reserve, earliest):
    start = earliest
    while True:
        wanted = [start + offset for offset in ops] + [start + offset for offset in reserve]
        if all(slot not in slots and slot not in reserved for slot in wanted):
            break
        start += 1
    for offset, op in ops.items():
        slots[start + offset] = op
    for offset in reserve:
        reserved.add(start + offset)
    return start


def schedule():
    slots = {}
    reserved = set()
    adj_slots = {0: [], 1: []}

    # first pass: every exact entry ORed into the spread; the second pass rounds them with its exponent
    latch = 0
    for pass_index in (0, 1):
        for entry, terms in entry_plan():
            ops, reserve = entry_chain(entry, terms, pass_index)
            adj_offset = max(slot for slot, op in ops.items() if op["kind"] == ADJ)
            earliest = max(0, latch + ROUND_AFTER - adj_offset) if pass_index == 1 else 0
            start = place(slots, reserved, ops, reserve, earliest)
            adj_slots[pass_index].append(start + adj_offset)
        if pass_index == 0:
            latch = max(adj_slots[0]) + LATCH_AFTER

    # rank 4 terms: |R_kk|^2
    last_rank = 0
    for k in range(4):
        op = {"x": ENTRY[(k, k)], "y": ENTRY[(k, k)], "conj": 1, "first": 1, "kind": DIAG_R, "index": k,
              "last": int(k == 3)}
        last_rank = place(slots, reserved, {0: op}, [], last_rank)

    # turned entries: R x (1 + j) K rounded by 16 bits and R's exponent, the rounded adjugate x (1 - j) K by 16
    turn_slots = []
    for index, entry in enumerate(TURNED_R):
        op = {"x": ENTRY[entry], "y": TURN_CONSTANT, "first": 1, "kind": TURN, "index": index}
        turn_slots.append(place(slots, reserved, {0: op}, [], 0))
    written = {entry: slot for (entry, _), slot in zip(entry_plan(), adj_slots[1])}
    for index, entry in enumerate(TURNED_ADJUGATE):
        op = {"x": ROUNDED_ADJUGATE[entry], "y": TURN_CONSTANT, "conj": 1, "first": 1, "kind": TURN,
              "index": len(TURNED_R) + index}
        turn_slots.append(place(slots, reserved, {0: op}, [], written[entry] + TURN_AFTER))

    side = {latch: {"latch": 1}}
    last_r = max(slots)
    release = last_r + 1
    side.setdefault(release, {})["release"] = 1
    finish = max([slot + ADJ_WRITE for slot in adj_slots[1]] + [slot + TURN_WRITE for slot in turn_slots]
                 + [last_rank + LOG_WRITE, latch + CAPTURE_GAP + 1])
    side.setdefault(finish, {})["finish"] = 1

    words = []
    for step in range(finish + 1):
        op = dict(slots.get(step, {}))
        for key, value in side.get(step, {}).items():
            op[key] = value
        words.append(op)
    return words, release, finish


def pack(op):
    word = 0
    position = 0
    for name in reversed(FIELDS):
        value = op.get(name, 0)
        assert 0 <= value < (1 << WIDTHS[name]), (name, value)
        word |= value << position
        position += WIDTHS[name]
    return word, position


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"))
    arguments = parser.parse_args()
    words, release, finish = schedule()
    width = pack({})[1]
    lines = [
        "// Generated by model/gen_base_tables.py: operation schedule of the subband base; do not edit.",
        "module csi_r_bcast_schedule (",
        "  input  logic [6:0]  step,",
        "  output logic [%d:0] word" % (width - 1),
        ");",
        "",
        "  always_comb begin",
        "    case (step)",
    ]
    for step, op in enumerate(words):
        value, _ = pack(op)
        if value:
            lines.append("      7'd%d: word = %d'h%x;" % (step, width, value))
    lines += [
        "      default: word = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    assert finish < 128
    with open(os.path.join(arguments.out, "csi_r_bcast_schedule.sv"), "w") as handle:
        handle.write("\n".join(lines))
    print("schedule: %d steps, R released at step %d" % (finish + 1, release))


if __name__ == "__main__":
    main()
