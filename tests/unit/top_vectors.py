#!/usr/bin/env python3
# =============================================================================
# top_vectors.py : stimulus and expected streams for the top unit test
# =============================================================================
"""Writes child streams and the expected parent stream for top_tb.

The stub tile answers every merge with child 0's aligned problem, so the
expected parent problem is child 0 after alignment and renormalization.
With --model the expected problems come from the reference model's merge,
for a run with the real tiles.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import qrd_arith as qa      # noqa: E402
import qrd_model as qm      # noqa: E402

ENTRIES = qm.ENTRIES


# -----------------------------------------------------------------------------
# Problems
# -----------------------------------------------------------------------------
def random_problem(rng, index, exponent, kind):
    if kind == "zero":
        entries = [(0, 0)] * ENTRIES
    elif kind == "full":
        entries = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
                   for _ in range(ENTRIES)]
    else:
        bits = rng.randint(1, 16)
        top = (1 << (bits - 1)) - 1
        entries = [(rng.randint(-top - 1, top), rng.randint(-top - 1, top))
                   for _ in range(ENTRIES)]
    return qm.Problem(entries=entries, exponent=exponent, index=index)


def stub_merge(child0, child1):
    """Parent problem and flags for the stub tile's answer."""
    stats = (qa.intake_stats(child0.entries, child0.exponent),
             qa.intake_stats(child1.entries, child1.exponent))
    alignment = qa.align(*stats)
    aligned0 = [qa.shift_entry(e, alignment.shifts[0])[0] for e in child0.entries]
    aligned1 = [qa.shift_entry(e, alignment.shifts[1])[0] for e in child1.entries]
    stub_sat = (aligned1[0][0] & 3) == 3
    renorm = qa.renormalize(aligned0, alignment.exponent)
    final = [qa.shift_entry(e, renorm.shift)[0] for e in aligned0]
    parent = qm.Problem(entries=final, exponent=renorm.exponent, index=child0.index)
    return parent, alignment.headroom, stub_sat or renorm.saturated, renorm.overflow


# -----------------------------------------------------------------------------
# Streams with framing faults
# -----------------------------------------------------------------------------
def early_stream(problem, beats):
    words = qm.problem_to_stream(problem)[:beats]
    words[-1] |= qm.LAST_BIT
    return words


def late_stream(problem, extra):
    words = qm.problem_to_stream(problem)
    words[-1] &= ~qm.LAST_BIT
    words += [0x1234 + k for k in range(extra)]
    words[-1] |= qm.LAST_BIT
    return words


def model_merge(child0, child1):
    """Parent problem and flags from the reference model's merge."""
    result = qm.merge(child0, child1)
    return result.problem, result.headroom, result.saturated, result.overflow


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    answer = model_merge if "--model" in sys.argv[3:] else stub_merge
    rng = random.Random(seed)
    os.makedirs(out, exist_ok=True)

    streams = ([], [])
    queues = ([], [])
    frames = [0, 0]

    def send(child, problem):
        streams[child].extend(qm.problem_to_stream(problem))
        queues[child].append(problem)

    # matched merges over a range of exponents and contents
    cases = [
        (5, 5, "random", "random"),
        (-3, 7, "random", "random"),
        (31, 31, "full", "full"),
        (-32, -32, "random", "random"),
        (0, 0, "zero", "random"),
        (4, -9, "random", "zero"),
        (0, 0, "zero", "zero"),
        (31, -32, "random", "random"),
        (-32, 31, "small", "random"),
        (12, 12, "full", "random"),
    ]
    index = 100
    for exponent0, exponent1, kind0, kind1 in cases:
        send(0, random_problem(rng, index, exponent0, kind0))
        send(1, random_problem(rng, index, exponent1, kind1))
        index += 1

    # child 0 one problem ahead, then indices 32768 apart
    send(0, random_problem(rng, index, 1, "random"))
    index += 1
    send(0, random_problem(rng, index, 2, "random"))
    send(1, random_problem(rng, index, 3, "random"))
    index += 1
    send(0, random_problem(rng, index, 0, "random"))
    index = (index + 32768) & 0xFFFF
    send(1, random_problem(rng, index, 0, "random"))
    send(0, random_problem(rng, index, -1, "random"))
    index += 1

    # framing faults on child 1, then a matched pair
    streams[1].extend(early_stream(random_problem(rng, index, 0, "random"), 50))
    frames[1] += 1
    streams[1].extend(early_stream(random_problem(rng, index, 0, "random"), 1))
    frames[1] += 1
    streams[1].extend(late_stream(random_problem(rng, index, 0, "random"), 5))
    frames[1] += 1
    streams[0].extend(early_stream(random_problem(rng, index, 0, "random"), 133 - 1))
    frames[0] += 1
    send(0, random_problem(rng, index, 6, "random"))
    send(1, random_problem(rng, index, -6, "random"))
    index += 1

    for _ in range(6):
        send(0, random_problem(rng, index, rng.randint(-32, 31), "random"))
        send(1, random_problem(rng, index, rng.randint(-32, 31), "random"))
        index += 1

    # pairing as the sequencer does it
    parent = []
    merges = drops = sats = 0
    last_merge = 0
    heads = [list(queues[0]), list(queues[1])]
    while heads[0] and heads[1]:
        a, b = heads[0][0], heads[1][0]
        difference = (a.index - b.index) & 0xFFFF
        if difference == 0:
            heads[0].pop(0)
            heads[1].pop(0)
            problem, headroom, saturated, _ = answer(a, b)
            parent.extend(qm.problem_to_stream(problem))
            merges += 1
            sats += int(saturated)
            last_merge = (headroom << 24) | ((problem.exponent & 0x3F) << 16) | problem.index
        elif difference & 0x8000:
            heads[0].pop(0)
            drops += 1
        else:
            heads[1].pop(0)
            drops += 1

    def write(name, words):
        with open(os.path.join(out, name), "w") as handle:
            for word in words:
                handle.write("%017x\n" % word)

    write("child0.hex", streams[0])
    write("child1.hex", streams[1])
    write("parent.hex", parent)
    with open(os.path.join(out, "counts.hex"), "w") as handle:
        for value in (len(streams[0]), len(streams[1]), len(parent), merges, drops,
                      (frames[1] << 16) | frames[0], sats, last_merge):
            handle.write("%08x\n" % value)
    print("merges %d drops %d framing %d/%d saturated %d" %
          (merges, drops, frames[0], frames[1], sats))


if __name__ == "__main__":
    main()
