.. ===========================================================================
.. arithmetic.rst : bit-exact arithmetic of the merge
.. ===========================================================================

4. Arithmetic
=============

The merge stacks the aligned child problems into a 32x24 matrix, with child 0
as the upper factor U (rows 0 to 15) and child 1 as the lower factor L (rows
16 to 31). Columns 0 to 15 hold the factors and columns 16 to 23 the vectors.
Sixteen Householder reflectors annihilate L. Reflector k acts on row k of U
and rows 0 to k of L, so the lower factor keeps its triangular shape. The
parent problem is rows 0 to 15 after the last reflector, renormalized.

Every operation below is defined on integers. The reference model
(``model/qrd_arith.py``) computes exactly these steps, and the RTL must match
it bit for bit. Products are kept at full width and sums are exact, so the
result does not depend on ``LANES`` or on the order of accumulation.

4.1 Formats and rounding
------------------------

An entry is complex with 16-bit two's complement parts and stands for
m x 2^e, where e is the problem's block exponent. The notation below is used
throughout.

==============  ================================================================
Notation        Meaning
==============  ================================================================
rnd(x, n)       x / 2^n rounded to nearest with ties away from zero (x x 2^-n for n <= 0)
sat(x, w)       x clamped to the w-bit two's complement range
sat16(x)        sat(x, 16), applied to each part of an entry
rsb(v)          leading sign bits of a 16-bit part minus one, 0 to 15
conj(x)         complex conjugate
\|x\|^2         re^2 + im^2, exact
==============  ================================================================

Rounding of a complex value rounds each part. A sum is formed exactly and
rounded once, where the text says so. No intermediate value wraps. The widths
given in this section are large enough for every input, and the model asserts
it for the 40-bit sums.

An entry is saturated when sat16 changes a part of it. Saturation is possible
at three places only: an entry written back by a reflector update, the new
diagonal written by the generator, and the collector's shift under exponent
overflow. Any of them sets the merge's saturation flag. The internal clamps of
sections 4.3 to 4.5 do not count.

4.2 Intake and alignment
------------------------

Each intake computes three statistics of its problem while writing its SRAM:

* z, the minimum of rsb over all 528 parts (0 to 15);
* the zero flag, set when every part is 0;
* E, the largest column energy, the maximum over the 24 columns of the exact
  sum of \|x\|^2 (at most 36 bits).

The loader then aligns both children to one exponent. A zero child is left
out of every step below, and its entries stay 0.

1. The common exponent is c = max(e_i - z_i) over the non-zero children
   (-47 to 31).
2. The net shift of child i is t_i = e_i - c. It is at most z_i, so a left
   shift by t_i never overflows.
3. The energy bound is B = sum of E_i x 4^t_i. Where t_i is negative the
   term is E_i shifted right by -2t_i and rounded up. B is below 2^36.
4. The headroom g is the smallest of 0, 1, 2 and 3 for which B < 2^(30+2g),
   and 3 if none is.
5. Every part of child i becomes sat16(rnd(m, g - t_i)). The shift is left
   where t_i > g. This step cannot saturate.
6. The merge exponent is c + g (-47 to 34).

Every stacked column energy is then below 2^30, so every column norm and every
result entry is below 2^15, and only rounding can saturate. When both
children are zero, both shifts and g are 0 and the merge exponent is -32.

4.3 Reciprocal square root
--------------------------

RS(X) approximates 1/sqrt(X) for an integer X with 0 < X < 2^40 and returns a
mantissa y and a scale j with 1/sqrt(X) = y x 2^-(16+j).

1. Normalization: j = floor((b - 1) / 2), where b is the bit length of X.
   The mantissa M is X shifted by 16 - 2j (left where positive, otherwise
   right and truncated), so M is 18 bits and f = M / 2^16 lies in [1, 4).
2. Index: where M >= 2^17, index = 128 + M[16:10], otherwise index = M[15:9].
   Index bit 7 thus selects the octave of f and bits 6:0 are the seven bits
   after its leading one.
3. Seed: y0 = T[index], 16 bits, from the seed table defined below.
4. Newton step, with the widths given in the second table below.
5. y = y1 clamped to [2^15, 2^16 - 1].

The seed table covers the segment [a, b) of f with the value
T = round(2^17 / (sqrt(a) + sqrt(b))), so the seed has the same relative
error at both ends of its segment. For index i, a = (128 + i mod 128) / 128
and b = a + 1/128 where i < 128, and a = (128 + i mod 128) / 64 and
b = a + 1/64 otherwise. The entries lie between 32800 and 65408. The model
builds the table with integer square roots 64 bits past the point.

The Newton step uses the values below.

==========  ======================================  =======  ===========
Value       Definition                              Width    Format
==========  ======================================  =======  ===========
square      y0 x y0                                 32       Q0.32
square17    rnd(square, 15)                         18       Q0.17
product     M x square17                            36       Q2.33
error       2^33 - product                          26 s     Q0.33
error17     rnd(error, 10)                          17 s     Q0.23
correction  y0 x error17                            33 s     Q0.39
y1          y0 + rnd(correction, 24)                17       Q0.16
==========  ======================================  =======  ===========

square17 depends on the index alone, and so does 2^33 - MH x square17, where
MH is M with the bits below the index cleared. A table may hold both, so that
error = (2^33 - MH x square17) - (M - MH) x square17 needs only a 10 x 18-bit
product.

Over every input, y is within 1.10 LSB of 2^(16+j) / sqrt(X), a relative
error below 2^-15.3. The largest errors come from the clamp at
2^16 - 1, where f is close to 1, and from the truncation of X to M.

4.4 Reflector generator
-----------------------

Reflector k is formed from x0 = U[k][k] and the body x_i = L[i-1][k] for i = 1
to k+1, after reflector k-1. Row k of U and entry L[k][k] are not changed by
earlier reflectors, so A and \|x_(k+1)\|^2 can be formed early.

The reflector is scaled by j, the scale of RS(N), so the norm lies in
[2^j, 2^(j+1)). The head entry of the column becomes the norm, and the body
entries of column k become 0. The generator computes the values below in
order.

==========  ========================================  =========  ===========================
Value       Definition                                Width      Stands for
==========  ========================================  =========  ===========================
A           \|x0\|^2                                  31         \|x0\|^2
N           A + sum of \|x_i\|^2                      36         column energy
yN, j, MN   RS(N)                                     16, 5, 18  1/sqrt(N) = yN 2^-(16+j)
norm        min(rnd(MN x yN, 17), 2^16 - 1)           16         sqrt(N) 2^(15-j)
yA, jA, MA  RS(A)                                     16, 5, 18  1/sqrt(A) = yA 2^-(16+jA)
a0          min(rnd(MA x yA, 17 + j - jA), 2^16 - 1)  16         \|x0\| 2^(15-j)
q           rnd(conj(x0) x yA, jA)                    18 s       conj(phase of x0) 2^16
h           a0 + norm                                 17         (\|x0\| + sqrt(N)) 2^(15-j)
Dm          MN x 2^14 + a0 x norm                     33         D 2^(30-2j)
yD, jD      RS(Dm), jD is 15 or 16                    16, 5      1/sqrt(Dm)
u           bit 31 of yD x yD                         1
tau         min(rnd(yD x yD, 13 + u), 2^18 - 1)       18         tau 2^(18 + 2j + tau_exp)
tau_exp     2 jD - 29 - u                             2          0 to 3
gq          sat(rnd(q x yN, 15), 18)                  18 s       tau conj(v0) 2^(17+j)
sigma       j + 1                                     5          fraction bits of s
diagonal    sat16(rnd(norm, 15 - j))                  16         new U[k][k], real
==========  ========================================  =========  ===========================

Here D = N + \|x0\| sqrt(N), tau = 1/D and v0 = x0 + phase x sqrt(N). Note
that tau conj(v0) = conj(phase) / sqrt(N), so gq needs no division. The
serial path runs through RS(N), the products MN x yN and a0 x norm, RS(Dm)
and the square of yD, which is two reciprocal square roots and three
multiplies. RS(A) and q
depend only on x0 and are off that path.

4.5 Column update
-----------------

Reflector k is applied to every later factor column and to every vector
column in the same way. For column c, c0 = U[k][c] and c_i = L[i-1][c] for
i = 1 to k+1.

1. Inner product: p = sum of conj(x_i) x c_i over i = 1 to k+1, exact in 40
   bits.
2. Short inner product: p' = sat(rnd(p, sigma - 3), 20).
3. Scale factor: s = sat(rnd(tau x p' + (gq x c0) x 2^(3 + tau_exp),
   19 + tau_exp), 18), with one 40-bit sum for each part. s stands for
   s x 2^-sigma and is bounded by sqrt(2) \|c\| / norm, so 18 bits hold it.
4. Body entries: c_i becomes sat16(rnd(c_i x 2^sigma - x_i x s, sigma)).
5. Head entry: c0 becomes sat16(rnd(h x s - q x c0, 16)).

Each of steps 3, 4 and 5 is one multiply-add with a single rounding. The
widest products are 20 x 18 bits (tau x p') and 18 x 18 bits. The lanes
multiply 16-bit entries by the 18-bit parts of s.

Step 4 is computed as sat16(rnd(c_i x 2^16 - (x_i x 2^(16 - sigma)) x s, 16)),
which gives the same value, so that every rounding of the update is at a
fixed 2^-16. The body is below 2^sigma in magnitude, so x_i x 2^(16 - sigma)
fits 17 bits. This needs sigma <= 16 (N < 2^32), which the headroom of the
alignment ensures, and the model asserts it.

4.6 Special cases
-----------------

The cases below follow from the rules above and are listed because the bench
covers each of them.

* Zero column (N = 0). The head is the identity reflector: tau, tau_exp,
  sigma, gq and h are 0, q is (-2^16, 0) and the zero flag is set. Every
  update then leaves its column unchanged, and U[k][k] stays 0.
* Zero head entry (A = 0, N > 0). The phase is taken as 1, so q is (2^16, 0)
  and a0 is 0. This occurs when the upper child is zero or shifted out by
  its exponent.
* Zero child. Its exponent takes no part in the alignment.
* Child that is not normalized. Its redundant sign bits z are removed by the
  left shift of the alignment.

4.7 Head and body
-----------------

The head of a reflector travels in the 128-bit data field of the reflector
link, with the fields below. Unused bits are 0.

=========  =======  =====  ======  ======================================
Field      Bits     Width  Signed  Meaning
=========  =======  =====  ======  ======================================
tau        17:0     18     no      mantissa of tau
tau_exp    19:18    2      no      scale of tau
sigma      24:20    5      no      fraction bits of s
zero       25       1      no      identity reflector
gq_re      49:32    18     yes     real part of gq
gq_im      67:50    18     yes     imaginary part of gq
h          84:68    17     no      h
q_re       102:85   18     yes     real part of q
q_im       120:103  18     yes     imaginary part of q
=========  =======  =====  ======  ======================================

The body of reflector k is x_1 to x_(k+1) in ceil((k+1)/LANES) beats. Beat b
holds x_(b LANES + 1 + l) in bits 32l+31 to 32l for l = 0 to LANES-1, as
{imaginary, real}. Lanes past x_(k+1) are 0, and so are the bits above the
last lane.

4.8 Renormalization and exponent range
--------------------------------------

The collector shifts the result left to use the full range. Let r be the
minimum of rsb over all 528 parts of the result and c + g its merge exponent.
The shift n and the parent exponent are chosen as follows.

==================================  ==================  ================  =============
Condition                           Shift n             Parent exponent   EXP_OVERFLOW
==================================  ==================  ================  =============
-32 <= c + g - r <= 31              r                   c + g - r         no
c + g - r < -32 and c + g >= -32    c + g + 32          -32               no
c + g < -32                         c + g + 32 (right)  -32               yes
c + g - r > 31                      c + g - 31          31                yes
result is all zero                  0                   c + g, clamped    no
==================================  ==================  ================  =============

Every part becomes sat16(rnd(m, -n)). A right shift loses the low bits, and
a left shift past r saturates, which also sets the saturation flag. The
parent exponent always lies in -32 to 31.

4.9 Flags
---------

Each merge gives three results that the block reports (interface
specification, sections 4.2 and 4.3). The test cases store them in one byte
per merge as shown below.

=====  =============  ====================================================
Bits   Name           Set when
=====  =============  ====================================================
1:0    headroom       g of section 4.2
2      saturation     an entry was saturated (section 4.1)
3      exp_overflow   the exponent left -32 to 31 (section 4.8)
=====  =============  ====================================================

4.10 Accuracy
-------------

The model is compared with a double-precision QR of the stacked children on
180 merges of random channels, near-far channels and a strong last user. The
error of an entry is measured in units of 2^(c+g), the LSB of the aligned
problem before renormalization, because the collector's left shift scales
the error with the data. The worst values measured and the bounds that the
model's own test enforces are given below.

==============================  ==========  ==========
Quantity                        Measured    Enforced
==============================  ==========  ==========
largest error of one entry      25.5 LSB    40 LSB
rms error of one merge          3.1 LSB     4 LSB
==============================  ==========  ==========

Most of the error comes from rounding the entries to 16 bits after every
reflector. An exact Householder QR that rounds each entry in the same places
has the same mean error. Without the Newton step of RS, the worst entry error
rises to 93 LSB and the rms error to 12.6 LSB.
