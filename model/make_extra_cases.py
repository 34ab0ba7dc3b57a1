#!/usr/bin/env python3
# =============================================================================
# make_extra_cases.py : writes the bench's arithmetic corner cases
# =============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import make_cases as mc
import qrd_arith as qa
import qrd_model as qm

DEFAULT_DIR = os.path.join(HERE, "..", "tests", "cases", "extra")
INDEX_BASE = 0x2000
TRIALS = 400


# -----------------------------------------------------------------------------
# Probes on the model's own steps
# -----------------------------------------------------------------------------
class Probe:
    """Records what the model's upper-row updates and renormalization did."""

    def __init__(self):
        self.upper_clips = set()
        self.norm_clamps = 0
        self.head_clamps = 0
        self.renorm_entries = None
        self.renorm_exponent = None
        self.renorm = None
        self._update = qa.update_head_entry
        self._renormalize = qa.renormalize
        self._generate = qa.generate
        qa.update_head_entry = self.update_head_entry
        qa.renormalize = self.renormalize
        qa.generate = self.generate

    def generate(self, x0, body):
        head_energy = qa.cenergy(x0)
        energy = head_energy + sum(qa.cenergy(x) for x in body)
        if energy:
            root, scale, mantissa = qa.rsqrt(energy)
            self.norm_clamps += qa.rnd(mantissa * root, 17) > 0xFFFF
        if head_energy:
            head_root, head_scale, head_mantissa = qa.rsqrt(head_energy)
            self.head_clamps += qa.rnd(head_mantissa * head_root, 17 + scale - head_scale) > 0xFFFF
        return self._generate(x0, body)

    def update_head_entry(self, head, s, c0):
        """Each clipped part as (part, positive, rounded up)."""
        result, clipped = self._update(head, s, c0)
        q_c0 = qa.cmul(head.q, c0)
        for part in range(2):
            exact = head.h * s[part] - q_c0[part]
            wide = qa.rnd(exact, 16)
            if wide != result[part]:
                self.upper_clips.add((part, wide > 0, wide != exact >> 16))
        return result, clipped

    def renormalize(self, entries, exponent):
        self.renorm_entries = list(entries)
        self.renorm_exponent = exponent
        self.renorm = self._renormalize(entries, exponent)
        return self.renorm

    def merge(self, child0, child1):
        self.upper_clips = set()
        self.norm_clamps = 0
        self.head_clamps = 0
        return qm.merge(child0, child1)

    def negative_ties(self):
        """Negative exact ties of the collector's right shift, per part position."""
        ties = [0] * 4
        right = -self.renorm.shift
        if right <= 0:
            return ties
        half = 1 << (right - 1)
        for number, entry in enumerate(self.renorm_entries):
            for part in range(2):
                value = entry[part]
                if value < 0 and value & ((1 << right) - 1) == half:
                    ties[2 * (number % 2) + part] += 1
        return ties


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def column_pair(upper00, lower00, upper01, lower01):
    """Columns 0 and 1 only, with a large vector entry so that z = 0."""
    upper = mc.zero_entries()
    lower = mc.zero_entries()
    upper[mc.r_entry_index(0, 0)] = upper00
    lower[mc.r_entry_index(0, 0)] = lower00
    upper[mc.r_entry_index(0, 1)] = upper01
    lower[mc.r_entry_index(0, 1)] = lower01
    upper[mc.z_entry_index(15, 7)] = (-16384, 0)
    lower[mc.z_entry_index(15, 7)] = (-16384, 0)
    return upper, lower


def row0_entry(kind, value):
    part = kind[0]
    return (value, 0) if part == 0 else (0, value)


def saturating_column(probe, rng, a, b, kind):
    """Row 0 entries of a column parallel to column 0, with a norm near 2^15.

    Reflector 0 turns all of such a column into U[0][j], so rounding alone
    takes the chosen part of that entry past full scale.
    """
    head, _, _ = qa.generate((a, 0), [(b, 0)])
    for _ in range(3000):
        gain = rng.uniform(32766.5, 32769.0) / (a * a + b * b) ** 0.5
        p = round(a * gain) * rng.choice((1, -1))
        q = round(b * gain) * (1 if p > 0 else -1)
        if p * p + q * q >= 1 << 30:
            continue
        probe.upper_clips = set()
        qa.update(head, [(b, 0)], row0_entry(kind, p), [row0_entry(kind, q)])
        if probe.upper_clips == {kind}:
            return row0_entry(kind, p), row0_entry(kind, q)
    return None


def upper_saturation(probe, rng, factor_kinds, vector_kind):
    """Every later column saturates U[0][j], so each tile's scaler clips.

    Even and odd factor columns and the vector columns take the kinds given,
    as (part, positive, rounded up). The scaler rounds by choosing between
    two saturated candidates, so both choices are needed.
    """
    kinds = set(factor_kinds) | {vector_kind}
    for _ in range(TRIALS):
        a = rng.randint(1000, 30000)
        b = rng.randint(1000, 30000)
        found = {kind: saturating_column(probe, rng, a, b, kind) for kind in kinds}
        if None in found.values():
            continue
        upper, lower = column_pair((a, 0), (b, 0), (0, 0), (0, 0))
        upper[mc.z_entry_index(15, 7)] = (0, 0)
        lower[mc.z_entry_index(15, 7)] = (0, 0)
        for column in range(1, qa.ORDER):
            entries = found[factor_kinds[column % 2]]
            upper[mc.r_entry_index(0, column)] = entries[0]
            lower[mc.r_entry_index(0, column)] = entries[1]
        for vector in range(qa.VECTORS):
            entries = found[vector_kind]
            upper[mc.z_entry_index(0, vector)] = entries[0]
            lower[mc.z_entry_index(0, vector)] = entries[1]
        pair = (qm.Problem(upper, 0, 0), qm.Problem(lower, 0, 0))
        result = probe.merge(*pair)
        if probe.upper_clips >= kinds and result.saturated and result.headroom == 0:
            return pair
    raise SystemExit(f"no upper saturation found for {sorted(kinds)}")


def single_tile_saturation(probe, rng, column, kind):
    """Column 0 and one later column of a single tile, whose U[0][j] saturates.

    Every other column is zero, so only that tile's scaler flags the merge.
    """
    for _ in range(TRIALS):
        a = rng.randint(1000, 30000)
        b = rng.randint(1000, 30000)
        entries = saturating_column(probe, rng, a, b, kind)
        if entries is None:
            continue
        upper, lower = column_pair((a, 0), (b, 0), (0, 0), (0, 0))
        upper[mc.z_entry_index(15, 7)] = (0, 0)
        lower[mc.z_entry_index(15, 7)] = (0, 0)
        upper[column] = entries[0]
        lower[column] = entries[1]
        pair = (qm.Problem(upper, 0, 0), qm.Problem(lower, 0, 0))
        result = probe.merge(*pair)
        if probe.upper_clips == {kind} and result.saturated and result.headroom == 0:
            return pair
    raise SystemExit(f"no single-tile saturation found for entry {column}")


def collector_ties(probe, rng):
    """Small children at -32, so that the collector shifts right with negative ties."""
    for _ in range(TRIALS):
        pair = (qm.Problem(mc.small_random(rng, 1), -32, 0),
                qm.Problem(mc.small_random(rng, 1), -32, 0))
        probe.merge(*pair)
        if min(probe.negative_ties()) >= 2:
            return pair
    raise SystemExit("no case with negative ties in every part position")


def norm_clamp(probe):
    """Column 0 energy 2^18 - 1, whose norm mantissa rounds up to 2^16."""
    upper, lower = column_pair((511, 31), (6, 5), (0, 0), (0, 0))
    pair = (qm.Problem(upper, 0, 0), qm.Problem(lower, 0, 0))
    probe.merge(*pair)
    assert probe.norm_clamps > 0
    return pair


def head_clamp(probe):
    """Head energy 1,048,541 alone in column 0, whose mantissa also rounds up to 2^16."""
    for shift in (0, 1, 2):
        upper, lower = column_pair((565 << shift, 854 << shift), (0, 0), (0, 0), (0, 0))
        pair = (qm.Problem(upper, -shift, 0), qm.Problem(lower, -shift, 0))
        probe.merge(*pair)
        if probe.head_clamps > 0:
            return pair
    raise SystemExit("no case with a clamped head magnitude")


def vector_child(exponent, fill):
    """Zero factor, with vector entries fill(row, vector)."""
    entries = mc.zero_entries()
    for vector in range(qa.VECTORS):
        for row in range(qa.ORDER):
            entries[mc.z_entry_index(row, vector)] = fill(row, vector)
    return qm.Problem(entries, exponent, 0)


def zero_result(probe, pair):
    """Merge exponent c + g and parent exponent of an all-zero result, else None.

    With child 0 zero and a zero factor in child 1, every reflector is the
    identity and child 1's vectors stay in the lower rows, which the parent
    does not carry.
    """
    probe.merge(*pair)
    if any(part for entry in probe.renorm_entries for part in entry):
        return None
    return probe.renorm_exponent, probe.renorm.exponent


def upper_zero_clamp(probe):
    """Full-scale vectors at exponent 31: z = 0, c = 31, g = 3, clamped to 31."""
    child1 = vector_child(31, lambda row, vector: (-32768, 32767))
    pair = (qm.Problem(mc.zero_entries(), -32, 0), child1)
    if zero_result(probe, pair) != (34, 31):
        raise SystemExit("no all-zero result clamped to exponent 31")
    return pair


def lower_zero_clamp(probe, rng):
    """Vector parts within 20 at exponent -32: z = 10, c = -42, clamped to -32."""
    for _ in range(TRIALS):
        child1 = vector_child(-32, lambda row, vector: (rng.randint(-20, 20), rng.randint(-20, 20)))
        if qa.intake_stats(child1.entries, child1.exponent).z != 10:
            continue
        pair = (qm.Problem(mc.zero_entries(), 31, 0), child1)
        found = zero_result(probe, pair)
        if found and found[0] < -32 and found[1] == -32:
            return pair
    raise SystemExit("no all-zero result clamped to exponent -32")


def build_cases():
    rng = random.Random(20261)
    probe = Probe()
    cases = []
    for up, rounding in ((True, "up"), (False, "down")):
        cases.append((f"upper_saturation_real_{rounding}",
                      f"real parts of row 0 saturate, vectors imaginary, rounded {rounding}",
                      upper_saturation(probe, rng, ((0, True, up), (0, False, up)), (1, True, up))))
        cases.append((f"upper_saturation_imag_{rounding}",
                      f"imaginary parts of row 0 saturate, vectors real, rounded {rounding}",
                      upper_saturation(probe, rng, ((1, True, up), (1, False, up)), (0, True, up))))
    for tile in range(8):
        for part, name in ((0, "real"), (1, "imag")):
            column = mc.r_entry_index(0, 2 * tile + 1)
            cases.append((f"tile{tile}_saturation_{name}", f"U[0][{2 * tile + 1}] {name} part saturates, no other",
                          single_tile_saturation(probe, rng, column, (part, True, True))))
    cases.append(("collector_ties", "right shift with negative ties in every part",
                  collector_ties(probe, rng)))
    cases.append(("norm_clamp", "column 0 norm mantissa clamped to 2^16 - 1", norm_clamp(probe)))
    cases.append(("head_clamp", "column 0 head magnitude clamped to 2^16 - 1", head_clamp(probe)))
    cases.append(("zero_clamp_upper", "all-zero result, merge exponent 34 clamped to 31",
                  upper_zero_clamp(probe)))
    cases.append(("zero_clamp_lower", "all-zero result, merge exponent below -32 clamped to -32",
                  lower_zero_clamp(probe, rng)))
    return cases


# -----------------------------------------------------------------------------
# Files, in the format of the reference cases
# -----------------------------------------------------------------------------
def render(cases):
    words = []
    flags = []
    rows = []
    for number, (name, purpose, (child0, child1)) in enumerate(cases):
        child0 = child0._replace(index=INDEX_BASE + number)
        child1 = child1._replace(index=INDEX_BASE + number)
        result = qm.merge(child0, child1)
        words += qm.problem_to_stream(child0)
        words += qm.problem_to_stream(child1)
        words += qm.problem_to_stream(result.problem)
        flags.append(qm.flags_byte(result))
        rows.append((str(number), name, purpose, str(result.headroom), str(result.problem.exponent),
                     ", ".join(flag for flag, on in (("saturation", result.saturated),
                                                     ("exp_overflow", result.overflow)) if on)
                     or "none"))

    table = mc.render_table(rows).split("\n")
    table[1] = ".. cases.rst : arithmetic corner cases of the testbench"
    table[4:9] = ["Corner cases", "============", "",
                  "The cases below are written by ``model/make_extra_cases.py`` from the",
                  "reference model, in the format of the reference cases."]
    return {
        "cases.mem": "".join(f"{word:017x}\n" for word in words),
        "flags.mem": "".join(f"{flag:02x}\n" for flag in flags),
        "count.mem": f"{len(cases):08x}\n",
        "cases.rst": "\n".join(table),
    }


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
