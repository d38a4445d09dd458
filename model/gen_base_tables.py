#!/usr/bin/env python3
"""Writes the operation schedule of the subband base engine (rtl/csi_r_bcast_schedule.sv)."""

import argparse
import os

# OPERAND CODES
# 0..9 R entry, 16..25 adjugate entry, 31 the first product of a triple
ENTRY = {(0, 0): 0, (0, 1): 1, (0, 2): 2, (0, 3): 3, (1, 1): 4, (1, 2): 5, (1, 3): 6, (2, 2): 7, (2, 3): 8,
         (3, 3): 9}
ADJ = 16
FIRST_PRODUCT = 31
OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

# KINDS
NOP, ACC, DIAG, OUT, TRIPLE_FIRST, TRIPLE_SECOND, DIAG_R = range(7)

# STAGES
TRIPLE_GAP = 8      # first product written 8 cycles after its issue
ADJ_READY = 10      # adjugate entry readable 10 cycles after its last triple
NORM_WRITE = 11     # normalized entry in the result 11 cycles after issue
LOG_WRITE = 13      # rank 4 in the result 13 cycles after its last term
LATCH_WRITE = 8     # exponent fields written 8 cycles after the latch

FIELDS = ["x", "y", "raw", "conj", "first", "kind", "index", "negate", "last", "phase", "push", "push_index",
          "push_phase", "latch", "latch_phase", "release", "finish"]
WIDTHS = {"x": 5, "y": 5, "raw": 1, "conj": 1, "first": 1, "kind": 3, "index": 4, "negate": 1, "last": 1,
          "phase": 1, "push": 1, "push_index": 2, "push_phase": 1, "latch": 1, "latch_phase": 1, "release": 1,
          "finish": 1}


def triples():
    """Triples grouped by adjugate entry: (entry, sign, a, b, c)."""
    plan = [
        ((0, 0), [(1, (1, 1), (2, 2), (3, 3))]),
        ((1, 1), [(1, (0, 0), (2, 2), (3, 3))]),
        ((2, 2), [(1, (0, 0), (1, 1), (3, 3))]),
        ((3, 3), [(1, (0, 0), (1, 1), (2, 2))]),
        ((0, 1), [(-1, (0, 1), (2, 2), (3, 3))]),
        ((1, 2), [(-1, (0, 0), (1, 2), (3, 3))]),
        ((2, 3), [(-1, (0, 0), (1, 1), (2, 3))]),
        ((0, 2), [(1, (0, 1), (1, 2), (3, 3)), (-1, (0, 2), (1, 1), (3, 3))]),
        ((1, 3), [(1, (0, 0), (1, 2), (2, 3)), (-1, (0, 0), (1, 3), (2, 2))]),
        ((0, 3), [(1, (0, 1), (1, 3), (2, 2)), (1, (0, 2), (1, 1), (2, 3)),
                  (-1, (0, 1), (1, 2), (2, 3)), (-1, (0, 3), (1, 1), (2, 2))]),
    ]
    result = []
    for entry, terms in plan:
        for position, (sign, a, b, c) in enumerate(terms):
            result.append((ENTRY[entry], sign, ENTRY[a], ENTRY[b], ENTRY[c], position == 0,
                           position == len(terms) - 1))
    return result


def field_of(i, k):
    return i if i == k else 4 + OFF_DIAGONAL.index((i, k))


def gram_ops(diagonal):
    """M_ik = sum over j <= i of rn_jk conj(rn_ji)."""
    ops = []
    pairs = [(k, k) for k in range(4)] if diagonal else OFF_DIAGONAL
    for i, k in pairs:
        for j in range(i + 1):
            final = j == i
            ops.append({"x": ENTRY[(j, k)], "y": ENTRY[(j, i)], "conj": 1, "first": int(j == 0),
                        "kind": (DIAG if diagonal else OUT) if final else ACC,
                        "index": k if diagonal else field_of(i, k), "phase": 0})
    return ops


def adjugate_ops(diagonal):
    """P_ik = sum over j >= k of adj_ij conj(adj_kj)."""
    ops = []
    pairs = [(k, k) for k in range(4)] if diagonal else OFF_DIAGONAL
    for i, k in pairs:
        for j in range(k, 4):
            final = j == 3
            ops.append({"x": ADJ + ENTRY[(i, j)], "y": ADJ + ENTRY[(k, j)], "conj": 1, "first": int(j == k),
                        "kind": (DIAG if diagonal else OUT) if final else ACC,
                        "index": k if diagonal else field_of(i, k), "phase": 1})
    return ops


def schedule():
    slots = {}

    def free(slot):
        return slot not in slots

    # triples: first product, then the second exactly TRIPLE_GAP later, in order
    slot = 0
    last_second = 0
    for entry, sign, a, b, c, first, last in triples():
        while not (free(slot) and free(slot + TRIPLE_GAP)):
            slot += 1
        slots[slot] = {"x": a, "y": b, "kind": TRIPLE_FIRST}
        slots[slot + TRIPLE_GAP] = {"x": FIRST_PRODUCT, "y": c, "kind": TRIPLE_SECOND, "index": entry,
                                   "negate": int(sign < 0), "first": int(first), "last": int(last)}
        last_second = slot + TRIPLE_GAP
        slot += 1

    # accumulating operations, in order, each in the first free slot after the previous one
    order = []
    order += [("gram_diag", op) for op in gram_ops(True)]
    order += [("rank", {"x": ENTRY[(k, k)], "y": ENTRY[(k, k)], "raw": 1, "conj": 1, "first": 1, "index": k,
                        "kind": DIAG_R, "last": int(k == 3)}) for k in range(4)]
    order += [("gram_off", op) for op in gram_ops(False)]
    order += [("adj_diag", op) for op in adjugate_ops(True)]
    order += [("adj_off", op) for op in adjugate_ops(False)]

    side = {}
    slot = 0
    last_r = 0
    latch = {}
    last_diag = {}
    pushes = {0: [], 1: []}
    outputs = []
    last_rank = 0
    for group, op in order:
        phase = 1 if group.startswith("adj") else 0
        earliest = slot
        if group.startswith("adj"):
            earliest = max(earliest, last_second + ADJ_READY)
        if group == "adj_diag" and 0 not in latch:
            raise RuntimeError("gram latch missing")
        if group.endswith("off") and phase not in latch:
            # latch one slot after the last diagonal store, outputs after it
            latch[phase] = last_diag[phase] + 1
            side.setdefault(latch[phase], {})["latch"] = 1
            side[latch[phase]]["latch_phase"] = phase
            earliest = max(earliest, latch[phase] + 1)
        while not free(earliest):
            earliest += 1
        slot = earliest
        slots[slot] = op
        if op["kind"] == DIAG:
            last_diag[phase] = slot
        if op["kind"] == OUT:
            outputs.append(slot)
        if op["kind"] == DIAG_R and op.get("last"):
            last_rank = slot
        if op["x"] < ADJ:
            last_r = slot
        slot += 1

    # four pushes of the diagonals through the normalizer, on slots without an output
    for phase in (0, 1):
        if phase not in latch:
            raise RuntimeError("latch missing")
        candidate = latch[phase] + 1
        while len(pushes[phase]) < 4:
            if slots.get(candidate, {}).get("kind") != OUT and candidate not in pushes[0]:
                pushes[phase].append(candidate)
            candidate += 1
        for index, push_slot in enumerate(pushes[phase]):
            side.setdefault(push_slot, {}).update({"push": 1, "push_index": index, "push_phase": phase})
            outputs.append(push_slot)

    # gram diagonals leave before the adjugate diagonals replace them
    first_adj_diag = min(s for s, op in slots.items() if op.get("kind") == DIAG and op.get("phase") == 1)
    assert pushes[0][-1] <= first_adj_diag, (pushes[0], first_adj_diag)

    release = last_r + 1
    side.setdefault(release, {})["release"] = 1
    finish = max([s + NORM_WRITE for s in outputs] + [last_rank + LOG_WRITE] +
                 [latch[p] + LATCH_WRITE for p in latch])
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
