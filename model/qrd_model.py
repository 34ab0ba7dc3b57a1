# =============================================================================
# qrd_model.py : bit-exact merge of two child problems
# =============================================================================

import argparse
import os
from collections import namedtuple

import qrd_arith as qa

# -----------------------------------------------------------------------------
# Problems and streams
# -----------------------------------------------------------------------------
ENTRIES = qa.ORDER * (qa.ORDER + 1) // 2 + qa.ORDER * qa.VECTORS
DATA_BEATS = ENTRIES // 2
R_ENTRIES = qa.ORDER * (qa.ORDER + 1) // 2
LAST_BIT = 1 << 64

Problem = namedtuple("Problem", "entries exponent index")
MergeResult = namedtuple("MergeResult", "problem headroom saturated overflow")


def problem_to_stream(problem):
    """Header and 132 data beats as 65-bit words, bit 64 = last."""
    assert len(problem.entries) == ENTRIES
    assert qa.EXP_MIN <= problem.exponent <= qa.EXP_MAX
    assert 0 <= problem.index < (1 << 16)
    header = (problem.index << 16) | (problem.exponent & 0x3F)
    words = [header]
    for beat in range(DATA_BEATS):
        low = qa.pack_entry(problem.entries[2 * beat])
        high = qa.pack_entry(problem.entries[2 * beat + 1])
        word = (high << 32) | low
        if beat == DATA_BEATS - 1:
            word |= LAST_BIT
        words.append(word)
    return words


def stream_to_problem(words):
    """Inverse of problem_to_stream; reserved header bits are ignored."""
    if len(words) != DATA_BEATS + 1:
        raise ValueError("a problem is 133 beats")
    lasts = [word >> 64 for word in words]
    if lasts != [0] * DATA_BEATS + [1]:
        raise ValueError("last must be set on the final data beat only")
    header = words[0]
    exponent = header & 0x3F
    exponent -= (exponent >> 5) << 6
    index = (header >> 16) & 0xFFFF
    entries = []
    for word in words[1:]:
        entries.append(qa.unpack_entry(word))
        entries.append(qa.unpack_entry(word >> 32))
    return Problem(entries=entries, exponent=exponent, index=index)


# -----------------------------------------------------------------------------
# Matrix form: columns of 16 rows, factor columns 0..15, vectors 16..23
# -----------------------------------------------------------------------------
def entries_to_columns(entries):
    columns = []
    position = 0
    for j in range(qa.ORDER):
        column = list(entries[position:position + j + 1])
        column += [(0, 0)] * (qa.ORDER - j - 1)
        columns.append(column)
        position += j + 1
    for _ in range(qa.VECTORS):
        columns.append(list(entries[position:position + qa.ORDER]))
        position += qa.ORDER
    return columns


def columns_to_entries(columns):
    entries = []
    for j in range(qa.ORDER):
        entries += columns[j][:j + 1]
    for m in range(qa.VECTORS):
        entries += columns[qa.ORDER + m]
    return entries


# -----------------------------------------------------------------------------
# Reflector chain
# -----------------------------------------------------------------------------
def reflect(upper, lower, trace=None):
    """Annihilate the lower factor in place. Returns the saturation flag.

    upper and lower are lists of columns, indexed [column][row]. trace, if
    given, receives (k, head, body) for every reflector.
    """
    saturated = False
    for k in range(qa.ORDER):

        # generate reflector k from column k
        x0 = upper[k][k]
        body = lower[k][:k + 1]
        head, diagonal, clipped = qa.generate(x0, body)
        saturated = saturated or clipped
        upper[k][k] = (diagonal, 0)
        lower[k][:k + 1] = [(0, 0)] * (k + 1)
        if trace is not None:
            trace.append((k, head, body))

        # later factor columns and every vector column
        for c in range(k + 1, qa.COLUMNS):
            c0, new_body, clipped = qa.update(head, body, upper[c][k], lower[c][:k + 1])
            saturated = saturated or clipped
            upper[c][k] = c0
            lower[c][:k + 1] = new_body
    return saturated


def merge(child0, child1, trace=None):
    """Merge two child problems. Child 0 is the upper factor."""

    # intake and alignment
    stats = (qa.intake_stats(child0.entries, child0.exponent),
             qa.intake_stats(child1.entries, child1.exponent))
    alignment = qa.align(*stats)
    saturated = False
    stacked = []
    for child, shift in zip((child0, child1), alignment.shifts):
        aligned = []
        for entry in child.entries:
            value, clipped = qa.shift_entry(entry, shift)
            aligned.append(value)
            saturated = saturated or clipped
        stacked.append(entries_to_columns(aligned))
    upper, lower = stacked

    # reflectors
    saturated = reflect(upper, lower, trace) or saturated

    # collector
    result = columns_to_entries(upper)
    renorm = qa.renormalize(result, alignment.exponent)
    final = []
    for entry in result:
        value, _ = qa.shift_entry(entry, renorm.shift)
        final.append(value)
    saturated = saturated or renorm.saturated

    problem = Problem(entries=final, exponent=renorm.exponent, index=child0.index)
    return MergeResult(problem=problem, headroom=alignment.headroom,
                       saturated=saturated, overflow=renorm.overflow)


def flags_byte(result):
    return (int(result.overflow) << 3) | (int(result.saturated) << 2) | result.headroom


def merge_streams(words0, words1):
    """Merge in stream form; both children must carry the same index."""
    child0 = stream_to_problem(words0)
    child1 = stream_to_problem(words1)
    if child0.index != child1.index:
        raise ValueError("child indices differ")
    result = merge(child0, child1)
    return problem_to_stream(result.problem), result


# -----------------------------------------------------------------------------
# Reflector dump of one committed case
# -----------------------------------------------------------------------------
def read_case(path, number):
    with open(path) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    base = 399 * number
    return (stream_to_problem(words[base:base + 133]),
            stream_to_problem(words[base + 133:base + 266]))


def main():
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                           "..", "tests", "cases", "cases.mem")
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=int)
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--cases", default=default)
    args = parser.parse_args()

    child0, child1 = read_case(args.cases, args.case)
    trace = []
    result = merge(child0, child1, trace)
    print(f"case {args.case}  index 0x{child0.index:04x}  headroom {result.headroom}"
          f"  exponent {result.problem.exponent}  flags 0x{flags_byte(result):02x}")
    for k, head, body in trace:
        print(f"reflector {k:2d}  head {qa.pack_head(head):032x}")
        for beat in qa.pack_body(body, args.lanes):
            print(f"              body {beat:0{8 * args.lanes}x}")


if __name__ == "__main__":
    main()
