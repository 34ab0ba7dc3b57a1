#!/usr/bin/env python3
# =============================================================================
# make_cases.py : writes the testbench's merge cases
# =============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qrd_arith as qa
import qrd_model as qm

ORDER = qa.ORDER
VECTORS = qa.VECTORS
FULL = 32767
INDEX_BASE = 0x1000
DEFAULT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# -----------------------------------------------------------------------------
# Matrices, as lists of rows of Python complex values
# -----------------------------------------------------------------------------
def gaussian_matrix(rng, rows, columns, gains=None):
    matrix = []
    for _ in range(rows):
        row = []
        for j in range(columns):
            value = complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) / math.sqrt(2.0)
            if gains is not None:
                value *= gains[j]
            row.append(value)
        matrix.append(row)
    return matrix


def qr_with_vectors(h, y):
    """R of h by modified Gram-Schmidt, real positive diagonal, and Q^H y."""
    rows = len(h)
    q = [[h[i][j] for i in range(rows)] for j in range(ORDER)]
    r = [[0j] * ORDER for _ in range(ORDER)]
    for j in range(ORDER):
        for i in range(j):
            dot = sum(q[i][n].conjugate() * q[j][n] for n in range(rows))
            r[i][j] = dot
            q[j] = [q[j][n] - dot * q[i][n] for n in range(rows)]
        norm = math.sqrt(sum(abs(v) ** 2 for v in q[j]))
        r[j][j] = complex(norm, 0.0)
        q[j] = [v / norm for v in q[j]]
    z = [[sum(q[i][n].conjugate() * y[n][m] for n in range(rows))
          for m in range(VECTORS)] for i in range(ORDER)]
    return r, z


def channel(rng, gains=None):
    h = gaussian_matrix(rng, ORDER, ORDER, gains)
    x = gaussian_matrix(rng, ORDER, VECTORS)
    noise = gaussian_matrix(rng, ORDER, VECTORS)
    y = [[sum(h[n][u] * x[u][m] for u in range(ORDER)) + 0.05 * noise[n][m]
          for m in range(VECTORS)] for n in range(ORDER)]
    return qr_with_vectors(h, y)


# -----------------------------------------------------------------------------
# Quantization to a child problem
# -----------------------------------------------------------------------------
def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def entry_list(r, z):
    values = []
    for j in range(ORDER):
        values += [r[i][j] for i in range(j + 1)]
    for m in range(VECTORS):
        values += [z[i][m] for i in range(ORDER)]
    return values


def quantize(values):
    peak = max(max(abs(v.real), abs(v.imag)) for v in values)
    exponent = math.ceil(math.log2(peak / FULL))
    scale = 2.0 ** -exponent
    entries = [(qa.sat16(round_half_away(v.real * scale)),
                qa.sat16(round_half_away(v.imag * scale))) for v in values]
    return entries, exponent


def problem(entries, exponent, number):
    return qm.Problem(entries=list(entries), exponent=exponent, index=INDEX_BASE + number)


def channel_pair(rng, number, gains=None, exponents=(None, None)):
    """Two children of one channel set; a given exponent replaces the block exponent."""
    children = []
    for exponent in exponents:
        r, z = channel(rng, gains)
        entries, e = quantize(entry_list(r, z))
        children.append(problem(entries, e if exponent is None else exponent, number))
    return children


# -----------------------------------------------------------------------------
# Structured children
# -----------------------------------------------------------------------------
def r_entry_index(row, column):
    return column * (column + 1) // 2 + row


def z_entry_index(row, vector):
    return qm.R_ENTRIES + vector * ORDER + row


def zero_entries():
    return [(0, 0)] * qm.ENTRIES


def full_scale_random(rng):
    return [(rng.randint(-32768, FULL), rng.randint(-32768, FULL)) for _ in range(qm.ENTRIES)]


def small_random(rng, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(qm.ENTRIES)]


def identity(rng, vector_limit=8192):
    entries = zero_entries()
    for j in range(ORDER):
        entries[r_entry_index(j, j)] = (FULL, 0)
    for m in range(VECTORS):
        for i in range(ORDER):
            entries[z_entry_index(i, m)] = (rng.randint(-vector_limit, vector_limit),
                                           rng.randint(-vector_limit, vector_limit))
    return entries


def random_sign_full(rng):
    return (rng.choice((-32768, FULL)), rng.choice((-32768, FULL)))


def orthogonal_column15(rng):
    """Column 15 full scale in every row, stacked orthogonal to columns 0..14.

    Both children share columns 0..14, which stay in rows 0..14, and child 1
    negates rows 0..14 of column 15, so each stacked inner product cancels.
    """
    upper = zero_entries()
    for j in range(ORDER - 1):
        for i in range(j):
            upper[r_entry_index(i, j)] = (rng.randint(-8192, 8192), rng.randint(-8192, 8192))
        upper[r_entry_index(j, j)] = (rng.randint(8192, FULL), 0)
    for m in range(VECTORS):
        for i in range(ORDER):
            upper[z_entry_index(i, m)] = (rng.randint(-4096, 4096), rng.randint(-4096, 4096))
    lower = list(upper)
    for i in range(ORDER - 1):
        re, im = random_sign_full(rng)
        upper[r_entry_index(i, ORDER - 1)] = (re, im)
        lower[r_entry_index(i, ORDER - 1)] = (-max(re, -FULL), -max(im, -FULL))
    upper[r_entry_index(ORDER - 1, ORDER - 1)] = (FULL, 0)
    lower[r_entry_index(ORDER - 1, ORDER - 1)] = (FULL, 0)
    return upper, lower


def column15_over_identity(rng):
    upper = identity(rng)
    lower = zero_entries()
    for i in range(ORDER - 1):
        lower[r_entry_index(i, ORDER - 1)] = random_sign_full(rng)
    lower[r_entry_index(ORDER - 1, ORDER - 1)] = (FULL, 0)
    return upper, lower


def with_zero_columns(entries, columns):
    entries = list(entries)
    for j in columns:
        for i in range(j + 1):
            entries[r_entry_index(i, j)] = (0, 0)
    return entries


def rounding_saturation():
    """Column 0 norm just below 2^15, so only the rounding of the diagonal saturates."""
    upper = zero_entries()
    lower = zero_entries()
    for j in range(1, ORDER):
        upper[r_entry_index(j, j)] = (4096, 0)
        lower[r_entry_index(j, j)] = (8, 0)
    upper[r_entry_index(0, 0)] = (FULL, 0)
    lower[r_entry_index(0, 0)] = (231, 0)
    return upper, lower


# -----------------------------------------------------------------------------
# Case list
# -----------------------------------------------------------------------------
def near_far_gains(rng):
    spread = rng.uniform(6.0, 10.0)
    return [10.0 ** (-(spread if rng.random() < 0.5 else 0.0) / 20.0) for _ in range(ORDER)]


def strong_last_user(rng):
    boost = rng.uniform(6.0, 10.0)
    return [1.0] * (ORDER - 1) + [10.0 ** (boost / 20.0)]


def build_cases():
    """List of (name, purpose, child 0, child 1)."""
    rng = random.Random(20240)
    cases = []

    def add(name, purpose, pair):
        cases.append((name, purpose, pair[0], pair[1]))

    def entries_pair(number, upper, e0, lower, e1):
        return problem(upper, e0, number), problem(lower, e1, number)

    for n in range(6):
        add(f"random_{n}", "QR of random channels", channel_pair(rng, len(cases)))
    for n in range(4):
        add(f"near_far_{n}", "users 6 to 10 dB apart",
            channel_pair(rng, len(cases), near_far_gains(rng)))

    upper, lower = orthogonal_column15(rng)
    add("dr01_orthogonal", "column 15 orthogonal to 0..14, g = 3",
        entries_pair(len(cases), upper, 0, lower, 0))
    upper, lower = column15_over_identity(rng)
    add("dr01_identity", "full-scale column 15 over an identity",
        entries_pair(len(cases), upper, 0, lower, 0))
    add("dr01_strong_user", "strong user in column 15",
        channel_pair(rng, len(cases), strong_last_user(rng)))

    child0, child1 = channel_pair(rng, len(cases))
    add("zero_columns", "zero columns 3 and 9, identity reflectors",
        (problem(with_zero_columns(child0.entries, (3, 9)), child0.exponent, len(cases)),
         problem(with_zero_columns(child1.entries, (3, 9)), child1.exponent, len(cases))))

    _, child1 = channel_pair(rng, len(cases))
    add("zero_upper", "zero upper child, head entries 0",
        (problem(zero_entries(), 3, len(cases)), child1))
    for gap in (16, 20):
        child0, child1 = channel_pair(rng, len(cases))
        add(f"upper_shifted_{gap}", f"upper child {gap} exponents below",
            (problem(child0.entries, child1.exponent - gap, len(cases)), child1))

    child0, _ = channel_pair(rng, len(cases))
    add("zero_lower_exp31", "all-zero child with exponent 31",
        (child0, problem(zero_entries(), 31, len(cases))))

    _, child1 = channel_pair(rng, len(cases), exponents=(None, 0))
    tiny = [(rng.randint(-1, 1), rng.randint(-1, 1)) for _ in range(qm.ENTRIES)]
    add("not_normalized", "child with exponent 14 and largest part 1",
        (problem(tiny, 14, len(cases)), child1))

    add("equal_exponents", "both children at exponent -9",
        channel_pair(rng, len(cases), exponents=(-9, -9)))
    add("exponent_min", "both children at exponent -32",
        channel_pair(rng, len(cases), exponents=(-32, -32)))
    add("exponent_max", "both children at exponent 31",
        channel_pair(rng, len(cases), exponents=(31, 31)))

    upper, lower = orthogonal_column15(rng)
    add("exponent_overflow", "result exponent above 31",
        entries_pair(len(cases), upper, 31, lower, 31))
    add("exponent_underflow", "small data at -32, result below -32",
        entries_pair(len(cases), small_random(rng, 3), -32, small_random(rng, 2), -32))

    add("full_scale", "random full-scale parts",
        entries_pair(len(cases), full_scale_random(rng), 0, full_scale_random(rng), 0))
    upper, lower = rounding_saturation()
    add("write_back_saturation", "diagonal rounds to 2^15 and saturates",
        entries_pair(len(cases), upper, 0, lower, 0))

    add("both_zero", "two all-zero children",
        entries_pair(len(cases), zero_entries(), 5, zero_entries(), -7))
    add("lower_dominant", "lower child 8 exponents above",
        channel_pair(rng, len(cases), exponents=(-14, -6)))
    child0, child1 = channel_pair(rng, len(cases))
    add("lower_shifted_out", "lower child 20 exponents below",
        (child0, problem(child1.entries, child0.exponent - 20, len(cases))))
    add("identity_pair", "identity over identity",
        entries_pair(len(cases), identity(rng), 0, identity(rng), 0))
    for n in range(2):
        add(f"random_wide_{n}", "random channels, exponents 5 apart",
            channel_pair(rng, len(cases), exponents=(-13, -8) if n == 0 else (-8, -13)))
    return cases


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
README = """\
.. ===========================================================================
.. README.rst : merge cases of the testbench
.. ===========================================================================

The files in this folder are written by ``model/make_cases.py`` and must not
be edited. Run ``python3 model/make_cases.py`` from the repository root to
write them again. The model's own test fails when they differ from what the
script writes.

``cases.mem`` holds one 65-bit word per line as 17 hex digits, with bit 64
the ``last`` flag and bits 63:0 the beat. Case c takes lines 399c to 399c+398:
the child 0 stream (header and 132 data beats), the child 1 stream, then the
expected parent stream. Each case carries its own problem index, 0x1000 plus
its number, in all three headers.

``flags.mem`` holds one byte per case as two hex digits: bit 3 exponent
overflow, bit 2 saturation, bits 1:0 headroom g. ``count.mem`` holds the
number of cases in hex. ``cases.rst`` lists the cases.

The folder ``extra`` holds arithmetic corner cases in the same format, which
only the bench's case run sends (saturation of an upper entry in each tile,
the collector's rounding of negative ties, the generator's clamps, the
collector's exponent clamps of an all-zero result). They are
written by ``model/make_extra_cases.py``, which checks on the model's own
steps that each case reaches its target. ``extra/cases.rst`` lists them.
"""


def render(cases):
    words = []
    flags = []
    rows = []
    for number, (name, purpose, child0, child1) in enumerate(cases):
        result = qm.merge(child0, child1)
        words += qm.problem_to_stream(child0)
        words += qm.problem_to_stream(child1)
        words += qm.problem_to_stream(result.problem)
        flags.append(qm.flags_byte(result))
        rows.append((str(number), name, purpose, str(result.headroom),
                     str(result.problem.exponent),
                     ", ".join(flag for flag, on in (("saturation", result.saturated),
                                                     ("exp_overflow", result.overflow)) if on)
                     or "none"))

    files = {}
    files["cases.mem"] = "".join(f"{word:017x}\n" for word in words)
    files["flags.mem"] = "".join(f"{flag:02x}\n" for flag in flags)
    files["count.mem"] = f"{len(cases):08x}\n"
    files["README.rst"] = README
    files["cases.rst"] = render_table(rows)
    return files


def render_table(rows):
    header = ("Case", "Name", "Purpose", "g", "Exponent", "Flags")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [
        ".. " + "=" * 75,
        ".. cases.rst : merge cases of the testbench",
        ".. " + "=" * 75,
        "",
        "Merge cases",
        "===========",
        "",
        "The cases below are written by ``model/make_cases.py``. Each row gives the",
        "headroom g, the parent exponent and the flags that the model expects.",
        "",
        rule, line(header), rule,
    ]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_DIR)
    args = parser.parse_args()

    files = render(build_cases())
    os.makedirs(args.out, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print(f"{len(files)} files written to {os.path.normpath(args.out)}")


if __name__ == "__main__":
    main()
