# =============================================================================
# qrd_arith.py : bit-exact arithmetic primitives of the merge
# =============================================================================

from collections import namedtuple
from math import isqrt

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
ORDER = 16
VECTORS = 8
COLUMNS = ORDER + VECTORS
PART_W = 16
ACC_W = 40
EXP_MIN = -32
EXP_MAX = 31
HEADROOM_MAX = 3

RS_TABLE_BITS = 8
RS_MANT_W = 16
S_W = 18
P_W = 20
Q_W = 18
GQ_W = 18
TAU_W = 18
H_W = 17
SIGMA_W = 5

Head = namedtuple("Head", "tau tau_exp sigma gq h q zero")
Stats = namedtuple("Stats", "exponent z zero energy")
Alignment = namedtuple("Alignment", "shifts headroom exponent")
Renorm = namedtuple("Renorm", "shift exponent overflow saturated")


# -----------------------------------------------------------------------------
# Rounding and saturation
# -----------------------------------------------------------------------------
def rnd(x, n):
    if n <= 0:
        return x << -n
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((-x + half) >> n)


def sat(x, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, x))


def sat16(x):
    return sat(x, PART_W)


def wraps(x, width):
    """True if x does not fit a signed field of the given width."""
    return not -(1 << (width - 1)) <= x < (1 << (width - 1))


# -----------------------------------------------------------------------------
# Complex helpers, entries are (re, im) pairs of ints
# -----------------------------------------------------------------------------
def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cenergy(a):
    return a[0] * a[0] + a[1] * a[1]


def redundant_sign_bits(v):
    """Leading sign bits of a 16-bit part minus one, 0 to 15."""
    magnitude = v if v >= 0 else ~v
    return PART_W - 1 - magnitude.bit_length()


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------
def rs_table():
    """Seed of segment [a, b) is 2 / (sqrt(a) + sqrt(b)) in Q0.16, rounded.

    Index bit 7 selects f in [1, 2) or [2, 4), and bits 6:0 are the seven
    fraction bits after the leading one. This seed has equal relative error
    at both ends of its segment, which the Newton step then squares.
    """
    scale = 1 << 64
    table = []
    for index in range(1 << RS_TABLE_BITS):
        step = 128 if index < 128 else 64
        low = 128 + (index & 127)
        root_step = isqrt(step * scale * scale)
        root_sum = isqrt(low * scale * scale) + isqrt((low + 1) * scale * scale)
        numerator = (1 << 17) * root_step
        table.append((2 * numerator + root_sum) // (2 * root_sum))
    return table


RS_TABLE = rs_table()


def rs_normalize(x):
    """x = f * 4^j with f = m / 2^16 in [1, 4); m is 18 bits, truncated."""
    assert 0 < x < (1 << ACC_W)
    j = (x.bit_length() - 1) // 2
    shift = 2 * j - 16
    m = x >> shift if shift >= 0 else x << -shift
    return m, j


def rs_index(m):
    if m >> 17:
        return 128 | ((m >> 10) & 127)
    return (m >> 9) & 127


def rsqrt(x):
    """1/sqrt(x) = y * 2^-(16 + j), y in [2^15, 2^16 - 1]. Returns (y, j, m)."""
    m, j = rs_normalize(x)                          # m 18b, j 5b

    # seed
    y0 = RS_TABLE[rs_index(m)]                      # 16b Q0.16

    # Newton step y1 = y0 + y0 * (1 - f * y0^2) / 2
    square = y0 * y0                                # 32b Q0.32
    square17 = rnd(square, 15)                      # 18b unsigned Q0.17
    product = m * square17                          # 36b Q2.33, about 1.0
    error = (1 << 33) - product                     # signed, |error| < 2^25
    error17 = rnd(error, 10)                        # 17b signed Q0.23
    correction = y0 * error17                       # 33b signed Q0.39
    y1 = y0 + rnd(correction, 24)                   # 17b, then clamped

    y = max(1 << 15, min((1 << RS_MANT_W) - 1, y1))
    return y, j, m


# -----------------------------------------------------------------------------
# Reflector generator
# -----------------------------------------------------------------------------
def identity_head():
    return Head(tau=0, tau_exp=0, sigma=0, gq=(0, 0), h=0, q=(-(1 << 16), 0), zero=1)


def generate(x0, body):
    """Head of reflector k from x0 = U[k][k] and body x_1..x_{k+1}.

    Returns (head, diagonal, saturated). The diagonal is the new U[k][k];
    the body entries become zero in the column.
    """

    # energies, exact
    head_energy = cenergy(x0)                               # A, 31b
    energy = head_energy + sum(cenergy(x) for x in body)    # N, 36b

    # zero column
    if energy == 0:
        return identity_head(), 0, False

    # norm = sqrt(N) at scale 2^(j - 15)
    y_norm, j, m_norm = rsqrt(energy)                       # 16b, 5b, 18b
    norm = min(rnd(m_norm * y_norm, 17), 0xFFFF)            # 16b, [2^15, 2^16)

    # head magnitude a0 = |x0| and conjugate phase q, both from A
    if head_energy == 0:
        a0 = 0
        q = (1 << 16, 0)
    else:
        y_head, j_head, m_head = rsqrt(head_energy)
        a0 = min(rnd(m_head * y_head, 17 + j - j_head), 0xFFFF)     # 16b
        q = (rnd(x0[0] * y_head, j_head),                           # 18b Q2.16
             rnd(-x0[1] * y_head, j_head))

    # h = a0 + norm
    h = a0 + norm                                           # 17b unsigned

    # tau = 1/D, D = N + a0 * norm
    d_scaled = (m_norm << 14) + a0 * norm                   # 33b, D / 4^j * 2^30
    y_d, j_d, _ = rsqrt(d_scaled)                           # j_d is 15 or 16
    tau_square = y_d * y_d                                  # 32b
    upper = tau_square >> 31                                # 1b
    tau = min(rnd(tau_square, 13 + upper), (1 << TAU_W) - 1)    # 18b unsigned
    tau_exp = 2 * j_d - 29 - upper                          # 2b, 0..3

    # gq = tau * conj(v0) = q / norm
    gq = (sat(rnd(q[0] * y_norm, 15), GQ_W),                # 18b Q2.16 at 2^(j+1)
          sat(rnd(q[1] * y_norm, 15), GQ_W))

    # diagonal, real and non-negative
    diagonal_wide = rnd(norm, 15 - j)
    diagonal = sat16(diagonal_wide)

    head = Head(tau=tau, tau_exp=tau_exp, sigma=j + 1, gq=gq, h=h, q=q, zero=0)
    return head, diagonal, diagonal != diagonal_wide


# -----------------------------------------------------------------------------
# Column update
# -----------------------------------------------------------------------------
def inner(body, column_body):
    """p = sum conj(x_i) c_i, exact; each part fits 40 bits."""
    re = 0
    im = 0
    for x, c in zip(body, column_body):
        product = cmul_conj(x, c)
        re += product[0]
        im += product[1]
    assert not wraps(re, ACC_W) and not wraps(im, ACC_W)
    return re, im


def scale_factor(head, p, c0):
    """s = tau p + gq c0 as 18-bit parts at 2^-sigma."""
    shift_p = head.sigma - 3
    p_short = (sat(rnd(p[0], shift_p), P_W),                # 20b
               sat(rnd(p[1], shift_p), P_W))

    # one multiply-add, gq product aligned by tau_exp
    gq_c0 = cmul(head.gq, c0)                               # 35b
    align = 3 + head.tau_exp
    sum_re = head.tau * p_short[0] + (gq_c0[0] << align)    # 40b
    sum_im = head.tau * p_short[1] + (gq_c0[1] << align)
    assert not wraps(sum_re, ACC_W) and not wraps(sum_im, ACC_W)

    shift_s = 19 + head.tau_exp
    return (sat(rnd(sum_re, shift_s), S_W),                 # 18b
            sat(rnd(sum_im, shift_s), S_W))


def update_head_entry(head, s, c0):
    """c0' = h s - q c0, one rounding at 2^-16."""
    q_c0 = cmul(head.q, c0)                                 # 35b
    sum_re = head.h * s[0] - q_c0[0]                        # 37b
    sum_im = head.h * s[1] - q_c0[1]
    re = rnd(sum_re, 16)
    im = rnd(sum_im, 16)
    result = (sat16(re), sat16(im))
    return result, result != (re, im)


def update_body_entry(head, s, x, c):
    """c' = c - x s, one rounding at 2^-sigma.

    Taken as rnd(c 2^16 - (x 2^(16 - sigma)) s, 16), which is the same value:
    the body is below 2^sigma in magnitude, so x 2^(16 - sigma) fits 17 bits.
    """
    assert head.sigma <= 16
    scale = 16 - head.sigma
    x_wide = (x[0] << scale, x[1] << scale)                 # 17b
    x_s = cmul(x_wide, s)                                   # 36b
    sum_re = (c[0] << 16) - x_s[0]                          # 37b
    sum_im = (c[1] << 16) - x_s[1]
    re = rnd(sum_re, 16)
    im = rnd(sum_im, 16)
    result = (sat16(re), sat16(im))
    return result, result != (re, im)


def update(head, body, c0, column_body):
    """Apply one reflector to a later column. Returns (c0', body', saturated)."""
    p = inner(body, column_body)
    s = scale_factor(head, p, c0)
    new_c0, saturated = update_head_entry(head, s, c0)
    new_body = []
    for x, c in zip(body, column_body):
        entry, clipped = update_body_entry(head, s, x, c)
        new_body.append(entry)
        saturated = saturated or clipped
    return new_c0, new_body, saturated


# -----------------------------------------------------------------------------
# Head and body packing
# -----------------------------------------------------------------------------
HEAD_FIELDS = (
    # name        low  width    signed
    ("tau",         0, TAU_W,   False),
    ("tau_exp",    18, 2,       False),
    ("sigma",      20, SIGMA_W, False),
    ("zero",       25, 1,       False),
    ("gq_re",      32, GQ_W,    True),
    ("gq_im",      50, GQ_W,    True),
    ("h",          68, H_W,     False),
    ("q_re",       85, Q_W,     True),
    ("q_im",      103, Q_W,     True),
)


def _head_values(head):
    return {
        "tau": head.tau, "tau_exp": head.tau_exp, "sigma": head.sigma,
        "zero": head.zero, "gq_re": head.gq[0], "gq_im": head.gq[1],
        "h": head.h, "q_re": head.q[0], "q_im": head.q[1],
    }


def pack_head(head):
    values = _head_values(head)
    word = 0
    for name, low, width, signed in HEAD_FIELDS:
        value = values[name]
        if signed:
            assert not wraps(value, width), name
        else:
            assert 0 <= value < (1 << width), name
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_head(word):
    values = {}
    for name, low, width, signed in HEAD_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return Head(tau=values["tau"], tau_exp=values["tau_exp"],
                sigma=values["sigma"], gq=(values["gq_re"], values["gq_im"]),
                h=values["h"], q=(values["q_re"], values["q_im"]),
                zero=values["zero"])


def pack_entry(entry):
    return ((entry[1] & 0xFFFF) << 16) | (entry[0] & 0xFFFF)


def unpack_entry(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - ((re >> 15) << 16), im - ((im >> 15) << 16))


def pack_body(body, lanes):
    """Body x_1..x_{k+1}, LANES entries a beat, entry l in bits 32l+31:32l."""
    beats = []
    for start in range(0, len(body), lanes):
        word = 0
        for lane, entry in enumerate(body[start:start + lanes]):
            word |= pack_entry(entry) << (32 * lane)
        beats.append(word)
    return beats


def unpack_body(beats, count, lanes):
    body = []
    for word in beats:
        for lane in range(lanes):
            if len(body) < count:
                body.append(unpack_entry(word >> (32 * lane)))
    return body


# -----------------------------------------------------------------------------
# Intake statistics
# -----------------------------------------------------------------------------
def column_slices():
    """Entry ranges of the 24 columns in stream order."""
    slices = []
    start = 0
    for j in range(ORDER):
        slices.append((start, start + j + 1))
        start += j + 1
    for _ in range(VECTORS):
        slices.append((start, start + ORDER))
        start += ORDER
    return slices


def intake_stats(entries, exponent):
    parts = [part for entry in entries for part in entry]
    zero = all(part == 0 for part in parts)
    z = min(redundant_sign_bits(part) for part in parts)     # 4b
    energy = max(sum(cenergy(entries[i]) for i in range(low, high))
                 for low, high in column_slices())          # 36b
    return Stats(exponent=exponent, z=z, zero=int(zero), energy=energy)


# -----------------------------------------------------------------------------
# Alignment with headroom
# -----------------------------------------------------------------------------
def align(stats0, stats1):
    """Net left shifts of both children, headroom g and merge exponent."""
    children = (stats0, stats1)
    live = [s for s in children if not s.zero]
    if not live:
        return Alignment(shifts=(0, 0), headroom=0, exponent=EXP_MIN)

    # common exponent
    common = max(s.exponent - s.z for s in live)            # -47..31

    # energy bound after the shift, rounded up where it shrinks
    shifts = []
    bound = 0
    for s in children:
        if s.zero:
            shifts.append(0)
            continue
        shift = s.exponent - common                         # at most z
        shifts.append(shift)
        if shift >= 0:
            bound += s.energy << (2 * shift)
        else:
            drop = -2 * shift
            bound += (s.energy + (1 << drop) - 1) >> drop   # 36b total

    # headroom
    headroom = HEADROOM_MAX
    for g in range(HEADROOM_MAX + 1):
        if bound < 1 << (30 + 2 * g):
            headroom = g
            break

    return Alignment(shifts=(shifts[0] - headroom, shifts[1] - headroom),
                     headroom=headroom, exponent=common + headroom)


def shift_entry(entry, shift):
    """Left shift by shift (right with rnd where negative), saturated."""
    re = rnd(entry[0], -shift)
    im = rnd(entry[1], -shift)
    return (sat16(re), sat16(im)), (re, im) != (sat16(re), sat16(im))


# -----------------------------------------------------------------------------
# Collector renormalization
# -----------------------------------------------------------------------------
def renormalize(entries, exponent):
    """Left shift to the smallest redundant sign bit count within -32..31.

    exponent is the merge exponent, -47 to 34. Returns Renorm; apply
    shift_entry with Renorm.shift to every entry.
    """
    parts = [part for entry in entries for part in entry]
    if all(part == 0 for part in parts):
        clamped = max(EXP_MIN, min(EXP_MAX, exponent))
        return Renorm(shift=0, exponent=clamped, overflow=False, saturated=False)

    shift = min(redundant_sign_bits(part) for part in parts)
    result = exponent - shift
    overflow = False
    if result < EXP_MIN:
        shift = exponent - EXP_MIN
        overflow = shift < 0
        result = EXP_MIN
    elif result > EXP_MAX:
        shift = exponent - EXP_MAX
        overflow = True
        result = EXP_MAX

    saturated = any(shift_entry(entry, shift)[1] for entry in entries)
    return Renorm(shift=shift, exponent=result, overflow=overflow,
                  saturated=saturated)
