# =============================================================================
# test_model.py : tests of the bit-exact merge model
# =============================================================================

import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import qrd_arith as qa
import qrd_model as qm
import qrd_schedule as qs

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Measured worst RS error is 1.07 LSB of the 16-bit mantissa.
RS_BOUND_LSB = 1.1

# Merge error in LSBs of the aligned problem, 2^(c+g). Measured worst 25.5
# for one entry and 3.1 rms for one merge.
MERGE_MAX_LSB = 40.0
MERGE_RMS_LSB = 4.0


# -----------------------------------------------------------------------------
# Rounding, saturation and packing
# -----------------------------------------------------------------------------
def test_rounding_ties_away_from_zero():
    assert qa.rnd(3, 1) == 2
    assert qa.rnd(-3, 1) == -2
    assert qa.rnd(1, 1) == 1
    assert qa.rnd(-1, 1) == -1
    assert qa.rnd(5, 2) == 1
    assert qa.rnd(-6, 2) == -2
    assert qa.rnd(-32768, 16) == -1
    assert qa.rnd(32767, 17) == 0
    assert qa.rnd(5, -3) == 40
    assert qa.rnd(-7, 0) == -7


def test_saturation():
    assert qa.sat16(40000) == 32767
    assert qa.sat16(-40000) == -32768
    assert qa.sat(131072, 18) == 131071
    assert qa.sat(-5, 18) == -5


def test_redundant_sign_bits():
    assert qa.redundant_sign_bits(0) == 15
    assert qa.redundant_sign_bits(-1) == 15
    assert qa.redundant_sign_bits(1) == 14
    assert qa.redundant_sign_bits(-2) == 14
    assert qa.redundant_sign_bits(16383) == 1
    assert qa.redundant_sign_bits(16384) == 0
    assert qa.redundant_sign_bits(-16384) == 1
    assert qa.redundant_sign_bits(-32768) == 0


def test_head_packing_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        head = qa.Head(tau=rng.randrange(1 << 18), tau_exp=rng.randrange(4),
                       sigma=rng.randrange(1, 19),
                       gq=(rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 17), 1 << 17)),
                       h=rng.randrange(1 << 17),
                       q=(rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 17), 1 << 17)),
                       zero=rng.randrange(2))
        word = qa.pack_head(head)
        assert word < 1 << 128
        assert qa.unpack_head(word) == head
    assert qa.unpack_head(qa.pack_head(qa.identity_head())) == qa.identity_head()


def test_body_update_at_fixed_point():
    rng = random.Random(5)
    for _ in range(2000):
        sigma = rng.randrange(0, 17)
        limit = 1 << sigma
        head = qa.identity_head()._replace(sigma=sigma)
        x = (rng.randrange(-limit + 1, limit), rng.randrange(-limit + 1, limit))
        s = (rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 17), 1 << 17))
        c = (rng.randrange(-(1 << 15), 1 << 15), rng.randrange(-(1 << 15), 1 << 15))
        x_s = qa.cmul(x, s)
        expected = tuple(qa.sat16(qa.rnd((c[i] << sigma) - x_s[i], sigma)) for i in range(2))
        assert qa.update_body_entry(head, s, x, c)[0] == expected


def test_head_fields_do_not_overlap():
    used = 0
    for name, low, width, _ in qa.HEAD_FIELDS:
        mask = ((1 << width) - 1) << low
        assert used & mask == 0, name
        used |= mask
    assert used < 1 << 128


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_body_packing(lanes):
    body = [(i * 1000 - 7000, -i * 77) for i in range(1, 17)]
    for count in range(1, 17):
        beats = qa.pack_body(body[:count], lanes)
        assert len(beats) == math.ceil(count / lanes)
        assert all(beat < 1 << (32 * lanes) for beat in beats)
        assert qa.unpack_body(beats, count, lanes) == body[:count]
    assert qa.pack_body([(1, -1)], 2) == [0xFFFF0001]


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------
def rs_error(x):
    y, j, _ = qa.rsqrt(x)
    return y - 2.0 ** (16 + j) / math.sqrt(x)


def test_rs_table_rule():
    table = qa.RS_TABLE
    assert len(table) == 256
    assert min(table) == 32800 and max(table) == 65408
    for low in (0, 128):
        half = table[low:low + 128]
        assert all(a > b for a, b in zip(half, half[1:]))
    assert table[0] == round(2 ** 17 / (1 + math.sqrt(129 / 128)))


def test_rs_every_mantissa():
    """Every 18-bit normalized mantissa, so every seed and Newton path."""
    worst = 0.0
    for m in range(1 << 16, 1 << 18):
        worst = max(worst, abs(rs_error(m << 14)))
    print(f"RS worst error {worst:.3f} LSB, {-math.log2(worst / 65536):.2f} bits")
    assert worst <= RS_BOUND_LSB


def test_rs_whole_input_range():
    """Small inputs exactly, then random inputs of every bit length up to 40."""
    worst = max(abs(rs_error(x)) for x in range(1, 1 << 14))
    rng = random.Random(5)
    for bits in range(15, 41):
        for _ in range(500):
            x = rng.randrange(1 << (bits - 1), 1 << bits)
            worst = max(worst, abs(rs_error(x)))
    worst = max(worst, abs(rs_error((1 << 40) - 1)))
    assert worst <= RS_BOUND_LSB


# -----------------------------------------------------------------------------
# Generator and update, special cases
# -----------------------------------------------------------------------------
def test_zero_column_is_identity():
    head, diagonal, saturated = qa.generate((0, 0), [(0, 0)] * 5)
    assert head.zero == 1 and diagonal == 0 and not saturated
    assert head == qa.identity_head()
    body = [(0, 0)] * 5
    column = [(123, -456), (-32768, 32767), (0, 1), (7, 7), (-1, 0)]
    c0, new, saturated = qa.update(head, body, (999, -5), column)
    assert c0 == (999, -5) and new == column and not saturated


def test_zero_head_entry_has_phase_one():
    body = [(3000, -4000), (0, 0), (1200, 500)]
    head, diagonal, _ = qa.generate((0, 0), body)
    assert head.q == (1 << 16, 0) and head.zero == 0
    norm = math.sqrt(sum(re * re + im * im for re, im in body))
    assert abs(diagonal - norm) <= 1


def test_generator_annihilates_its_own_column():
    """The update formulas map column k onto (norm, 0, ..., 0)."""
    rng = random.Random(9)
    for _ in range(300):
        k = rng.randrange(16)
        scale = 1 << rng.randrange(4, 14)
        x0 = (rng.randint(-scale, scale), rng.randint(-scale, scale))
        body = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(k + 1)]
        head, diagonal, _ = qa.generate(x0, body)
        c0, new, _ = qa.update(head, body, x0, body)
        assert abs(c0[0] - diagonal) <= 2 and abs(c0[1]) <= 2
        assert all(abs(re) <= 2 and abs(im) <= 2 for re, im in new)


def test_head_fields_fit():
    rng = random.Random(4)
    for _ in range(500):
        scale = 1 << rng.randrange(0, 16)
        k = rng.randrange(16)
        x0 = (rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1))
        body = [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(k + 1)]
        head, _, _ = qa.generate(x0, body)
        qa.pack_head(head)
        assert 0 <= head.tau_exp <= 3


# -----------------------------------------------------------------------------
# Intake, alignment and renormalization
# -----------------------------------------------------------------------------
def test_intake_stats():
    entries = [(0, 0)] * qm.ENTRIES
    stats = qa.intake_stats(entries, 31)
    assert stats.zero == 1 and stats.energy == 0
    entries = list(entries)
    entries[0] = (1, 0)
    entries[136] = (-3, 4)
    entries[137] = (0, -1)
    stats = qa.intake_stats(entries, -4)
    assert stats.zero == 0 and stats.z == 12 and stats.energy == 26


def stats(exponent, z, energy, zero=0):
    return qa.Stats(exponent=exponent, z=z, zero=zero, energy=energy)


def test_alignment_rules():
    # equal exponents, normalized, small energy: no headroom
    a = qa.align(stats(-5, 0, 1 << 28), stats(-5, 0, 1 << 28))
    assert a == qa.Alignment(shifts=(0, 0), headroom=0, exponent=-5)

    # energy bound of 2^30 needs one bit
    a = qa.align(stats(-5, 0, 1 << 29), stats(-5, 0, 1 << 29))
    assert a.headroom == 1 and a.shifts == (-1, -1) and a.exponent == -4

    # child that is not normalized is shifted left
    a = qa.align(stats(14, 14, 2), stats(0, 0, 1 << 20))
    assert a.shifts == (14, 0) and a.exponent == 0

    # zero child's exponent is ignored
    a = qa.align(stats(31, 15, 0, zero=1), stats(-9, 1, 1 << 26))
    assert a.shifts == (0, 1) and a.exponent == -10

    # two zero children
    a = qa.align(stats(5, 15, 0, 1), stats(-7, 15, 0, 1))
    assert a == qa.Alignment(shifts=(0, 0), headroom=0, exponent=qa.EXP_MIN)

    # headroom saturates at 3
    a = qa.align(stats(0, 0, 1 << 35), stats(0, 0, 1 << 35))
    assert a.headroom == 3


def test_alignment_shifted_out():
    a = qa.align(stats(-20, 0, 1 << 34), stats(0, 0, 1 << 34))
    assert a.shifts[0] <= -17
    for part in (-32768, 32767, 1, -1):
        assert qa.shift_entry((part, part), a.shifts[0])[0] == (0, 0)


def test_renormalization():
    entries = [(0, 0)] * qm.ENTRIES
    assert qa.renormalize(entries, 40) == qa.Renorm(0, 31, False, False)

    entries = [(1000, -3)] + [(0, 0)] * (qm.ENTRIES - 1)
    r = qa.renormalize(entries, 0)
    assert r == qa.Renorm(shift=5, exponent=-5, overflow=False, saturated=False)

    r = qa.renormalize(entries, -30)
    assert r == qa.Renorm(shift=2, exponent=-32, overflow=False, saturated=False)

    r = qa.renormalize(entries, -40)
    assert r.shift == -8 and r.exponent == -32 and r.overflow

    entries = [(30000, 0)] + [(0, 0)] * (qm.ENTRIES - 1)
    r = qa.renormalize(entries, 33)
    assert r.shift == 2 and r.exponent == 31 and r.overflow and r.saturated


# -----------------------------------------------------------------------------
# Merge against a floating-point QR
# -----------------------------------------------------------------------------
def random_child(rng, gains):
    h = (rng.standard_normal((16, 16)) + 1j * rng.standard_normal((16, 16))) / math.sqrt(2)
    h = h * gains[None, :]
    x = (rng.standard_normal((16, 8)) + 1j * rng.standard_normal((16, 8))) / math.sqrt(2)
    y = h @ x + 0.05 * (rng.standard_normal((16, 8)) + 1j * rng.standard_normal((16, 8)))
    q, r = np.linalg.qr(h)
    phase = np.diag(r) / np.abs(np.diag(r))
    r = r / phase[:, None]
    z = (q / phase[None, :]).conj().T @ y
    values = make_cases.entry_list(r.tolist(), z.tolist())
    entries, exponent = make_cases.quantize(values)
    exponent += int(rng.integers(-3, 4))
    return qm.Problem(entries, exponent, 0)


def dense(problem):
    columns = qm.entries_to_columns(problem.entries)
    matrix = np.array([[complex(*columns[j][i]) for j in range(qa.COLUMNS)]
                       for i in range(qa.ORDER)])
    return matrix * 2.0 ** problem.exponent


def float_merge(child0, child1):
    stacked = np.vstack([dense(child0), dense(child1)])
    q, _ = np.linalg.qr(stacked[:, :qa.ORDER], mode="complete")
    top = (q.conj().T @ stacked)[:qa.ORDER]
    diagonal = np.diag(top[:, :qa.ORDER])
    phase = np.where(np.abs(diagonal) > 0, diagonal / np.maximum(np.abs(diagonal), 1e-300), 1)
    return top / phase[:, None]


def gains_for(rng, kind):
    if kind == "random":
        return np.ones(16)
    if kind == "near_far":
        spread = rng.uniform(6, 10)
        return 10 ** (-np.where(rng.random(16) < 0.5, spread, 0.0) / 20)
    return np.where(np.arange(16) == 15, 10 ** (rng.uniform(6, 10) / 20), 1.0)


def test_merge_against_float_qr():
    rng = np.random.default_rng(2024)
    worst = 0.0
    worst_rms = 0.0
    count = 0
    for kind in ("random", "near_far", "strong_last"):
        for _ in range(60):
            gains = gains_for(rng, kind)
            child0 = random_child(rng, gains)
            child1 = random_child(rng, gains)
            stats = (qa.intake_stats(child0.entries, child0.exponent),
                     qa.intake_stats(child1.entries, child1.exponent))
            lsb = 2.0 ** qa.align(*stats).exponent
            result = qm.merge(child0, child1)
            assert not result.overflow
            error = np.abs(dense(result.problem) - float_merge(child0, child1)) / lsb
            worst = max(worst, error.max())
            worst_rms = max(worst_rms, math.sqrt((error ** 2).mean()))
            count += 1

            # diagonal real and non-negative
            columns = qm.entries_to_columns(result.problem.entries)
            assert all(columns[j][j][1] == 0 and columns[j][j][0] >= 0 for j in range(16))
    print(f"{count} merges: worst {worst:.2f} LSB, worst rms {worst_rms:.2f} LSB")
    assert worst <= MERGE_MAX_LSB
    assert worst_rms <= MERGE_RMS_LSB


def test_merge_of_equal_children_keeps_index():
    rng = np.random.default_rng(7)
    child = random_child(rng, np.ones(16))
    child = child._replace(index=0xBEEF)
    result = qm.merge(child, child)
    assert result.problem.index == 0xBEEF


# -----------------------------------------------------------------------------
# Streams and committed cases
# -----------------------------------------------------------------------------
def test_stream_round_trip():
    rng = random.Random(11)
    for exponent in (-32, -1, 0, 31):
        entries = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                   for _ in range(qm.ENTRIES)]
        problem = qm.Problem(entries, exponent, rng.randrange(1 << 16))
        words = qm.problem_to_stream(problem)
        assert len(words) == 133
        assert [word >> 64 for word in words] == [0] * 132 + [1]
        assert qm.stream_to_problem(words) == problem

    # reserved header bits are ignored on input
    noisy = [words[0] | (0x3FF << 6) | (0xFFFF_FFFF << 32)] + words[1:]
    assert qm.stream_to_problem(noisy) == qm.stream_to_problem(words)

    with pytest.raises(ValueError):
        qm.stream_to_problem(words[:-1])
    with pytest.raises(ValueError):
        qm.stream_to_problem([words[0] | qm.LAST_BIT] + words[1:])


def read_lines(name):
    with open(os.path.join(CASES_DIR, name)) as handle:
        return handle.read()


def test_cases_are_reproduced():
    files = make_cases.render(make_cases.build_cases())
    for name, text in files.items():
        assert read_lines(name) == text, name


def test_cases_format_and_contents():
    count = int(read_lines("count.mem"), 16)
    assert 24 <= count <= 48
    lines = read_lines("cases.mem").split()
    flags = read_lines("flags.mem").split()
    assert len(lines) == 399 * count and len(flags) == count
    assert all(len(line) == 17 for line in lines)
    words = [int(line, 16) for line in lines]
    for case in range(count):
        base = 399 * case
        child0 = words[base:base + 133]
        child1 = words[base + 133:base + 266]
        parent = words[base + 266:base + 399]
        for stream in (child0, child1, parent):
            assert (stream[0] >> 16) & 0xFFFF == make_cases.INDEX_BASE + case
        expected, result = qm.merge_streams(child0, child1)
        assert expected == parent
        assert int(flags[case], 16) == qm.flags_byte(result)


def test_cases_cover_the_flags():
    flags = [int(value, 16) for value in read_lines("flags.mem").split()]
    assert {flag & 3 for flag in flags} == {0, 1, 2, 3}
    assert any(flag & 4 and not flag & 8 for flag in flags)
    assert any(flag & 8 for flag in flags)


# -----------------------------------------------------------------------------
# Schedule
# -----------------------------------------------------------------------------
def test_schedule_budget():
    assert qs.plan_budget(2) == 444
    assert qs.plan_budget(3) == 423
    assert qs.chain_period(2) <= qs.plan_budget(2)
    assert qs.chain_period(3) <= qs.plan_budget(3)


@pytest.mark.parametrize("lanes", [2, 3])
def test_schedule_sustained(lanes):
    summary = qs.summarize(lanes, merges=6)
    assert summary.period <= summary.required
    assert summary.late == 0
    assert summary.depth_any <= qs.BUFFER_DEPTH


# Listed miss: one lane needs 847 cycles against 832, so LANES = 1 is not a usable design point
@pytest.mark.xfail(strict=True, reason="LANES = 1 misses its merge rate (847 against 832 cycles)")
def test_schedule_one_lane():
    summary = qs.summarize(1, merges=6)
    assert summary.period <= summary.required
