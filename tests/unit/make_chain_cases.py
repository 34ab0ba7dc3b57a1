#!/usr/bin/env python3
# =============================================================================
# make_chain_cases.py : load beats and unload words for the tile chain
# =============================================================================
"""Write chain_cases.mem for tile_chain_tb.sv from the reference model.

Each case is 132 load beats (128-bit hex), then 136 result words (64-bit
hex) in unload address order, then one line with the saturation flag.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import qrd_arith as qa      # noqa: E402
import qrd_model as qm      # noqa: E402


# -----------------------------------------------------------------------------
# Child problems
# -----------------------------------------------------------------------------
def random_entry(rng, bits):
    top = (1 << (bits - 1)) - 1
    return (rng.randint(-top - 1, top), rng.randint(-top - 1, top))


def random_problem(rng, bits, index):
    entries = [random_entry(rng, bits) for _ in range(qm.ENTRIES)]
    return qm.Problem(entries=entries, exponent=rng.randint(-6, 6), index=index)


def zero_problem(index):
    return qm.Problem(entries=[(0, 0)] * qm.ENTRIES, exponent=0, index=index)


def identity_problem(index, value):
    columns = [[(0, 0)] * qa.ORDER for _ in range(qa.COLUMNS)]
    for j in range(qa.ORDER):
        columns[j][j] = (value, 0)
    return qm.Problem(entries=qm.columns_to_entries(columns), exponent=0, index=index)


def strong_last_column(rng, index):
    problem = random_problem(rng, 10, index)
    columns = qm.entries_to_columns(problem.entries)
    columns[15] = [random_entry(rng, 16) for _ in range(qa.ORDER)]
    return problem._replace(entries=qm.columns_to_entries(columns))


def make_pair(rng, kind, index):
    if kind == "random":
        return random_problem(rng, 16, index), random_problem(rng, 16, index)
    if kind == "small":
        return random_problem(rng, 4, index), random_problem(rng, 3, index)
    if kind == "upper_zero":
        return zero_problem(index), random_problem(rng, 14, index)
    if kind == "lower_zero":
        return random_problem(rng, 14, index), zero_problem(index)
    if kind == "both_zero":
        return zero_problem(index), zero_problem(index)
    if kind == "identity":
        return identity_problem(index, 16384), random_problem(rng, 16, index)
    if kind == "strong":
        return strong_last_column(rng, index), strong_last_column(rng, index)
    raise ValueError(kind)


# -----------------------------------------------------------------------------
# Stacked problem as loaded into the tiles, and its reflected result
# -----------------------------------------------------------------------------
def aligned_children(child0, child1):
    stats = (qa.intake_stats(child0.entries, child0.exponent),
             qa.intake_stats(child1.entries, child1.exponent))
    alignment = qa.align(*stats)
    aligned = []
    for child, shift in zip((child0, child1), alignment.shifts):
        aligned.append([qa.shift_entry(entry, shift)[0] for entry in child.entries])
    return aligned


def load_beats(upper_entries, lower_entries):
    beats = []
    for beat in range(qm.DATA_BEATS):
        word = 0
        parts = (upper_entries[2 * beat], upper_entries[2 * beat + 1],
                 lower_entries[2 * beat], lower_entries[2 * beat + 1])
        for slot, entry in enumerate(parts):
            word |= qa.pack_entry(entry) << (32 * slot)
        beats.append(word)
    return beats


def result_words(upper):
    words = []
    for j in range(qa.ORDER):
        rows = upper[j][:j + 1] + [(0, 0)]
        for w in range((j + 2) // 2):
            words.append(qa.pack_entry(rows[2 * w]) | (qa.pack_entry(rows[2 * w + 1]) << 32))
    for m in range(qa.VECTORS):
        rows = upper[qa.ORDER + m]
        for w in range(8):
            words.append(qa.pack_entry(rows[2 * w]) | (qa.pack_entry(rows[2 * w + 1]) << 32))
    assert len(words) == 136
    return words


def project_pairs(path):
    """Child pairs of the bench's case file, in its order."""
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    pairs = []
    for start in range(0, len(words), 3 * (qm.DATA_BEATS + 1)):
        child0 = qm.stream_to_problem(words[start:start + qm.DATA_BEATS + 1])
        start1 = start + qm.DATA_BEATS + 1
        child1 = qm.stream_to_problem(words[start1:start1 + qm.DATA_BEATS + 1])
        pairs.append((child0, child1))
    return pairs


def make_case(child0, child1):
    upper_entries, lower_entries = aligned_children(child0, child1)
    upper = qm.entries_to_columns(upper_entries)
    lower = qm.entries_to_columns(lower_entries)
    saturated = qm.reflect(upper, lower)
    return load_beats(upper_entries, lower_entries), result_words(upper), saturated


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default="chain_cases.mem")
    parser.add_argument("--cases", help="take the child pairs of this bench case file")
    parser.add_argument("--first", type=int, default=0, help="first case taken from --cases")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = ["random", "upper_zero", "small", "identity", "lower_zero",
             "strong", "both_zero"]
    pairs = project_pairs(args.cases) if args.cases else []
    lines = []
    for n in range(args.count):
        if pairs:
            child0, child1 = pairs[(args.first + n) % len(pairs)]
        else:
            kind = kinds[n] if n < len(kinds) else "random"
            child0, child1 = make_pair(rng, kind, n)
        beats, words, saturated = make_case(child0, child1)
        lines += ["%032x" % beat for beat in beats]
        lines += ["%016x" % word for word in words]
        lines.append("%x" % int(saturated))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
