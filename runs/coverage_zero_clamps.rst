.. ===========================================================================
.. coverage_zero_clamps.rst : exponent clamps of an all-zero result
.. ===========================================================================

====================================================
Run record: exponent clamps of an all-zero result
====================================================

1. Cause and fix
================

The block's sign-off configuration excluded from coverage the collector's
line that clamps the exponent of an all-zero result. Its reason held that a
result is all zero only when both children are, and that the loader then
gives -32. A zero child 0 with a child 1 whose factor is zero and whose
vectors are not gives an all-zero result too. Every reflector is then the
identity, and child 1's vectors stay in the lower rows, which the parent
problem does not carry. The collector therefore receives the merge exponent
c + g as it is, and clamps it as the arithmetic specification, section 4.8,
gives.

Two corner cases now reach both clamps, and the exclusion is removed. The
model gives the figures below. Child 0 is zero in both, at -32 in the first
and at 31 in the second, and the alignment ignores its exponent.

==================  ===========================================  ====  =====  ===  =====  ======
Case                Child 1                                      z     c      g    c + g  Parent
==================  ===========================================  ====  =====  ===  =====  ======
zero_clamp_upper    exponent 31, every vector entry              0     31     3    34     31
                    (-32768, 32767)
zero_clamp_lower    exponent -32, vector parts from -20 to 20    10    -42    2    -40    -32
==================  ===========================================  ====  =====  ===  =====  ======

Both are sent by the bench's case run, which passes in both simulators with
57 merges bit for bit. The eleven bench runs in Verilator take
19.5 s together, the case run 3.2 s of it.

2. Run
======

The coverage check ran alone, as
``signoff run signoff/cardoon_qrd.toml --only coverage -j 4`` with a fresh
output folder, on the RTL and bench of this branch without the exclusion.

.. code-block:: text

   PASS  coverage     8 of 8 items passed, 90 s
   lines     99.707 % (at least 90), 2039 of 2045 covered
   branches  99.081 % (at least 90), 755 of 762 covered

The target of 90 % is met on both. The uncovered points are those listed in
the run record of coverage and mutants, section 4, none of them in the
clamp's line. The arms of the clamp were hit as follows in the case run. The
count with 23 corner cases comes from a copy of the collector that prints
each all-zero result, run on the earlier case files.

===================================  =================  =================
Arm of the all-zero branch           23 corner cases    25 corner cases
===================================  =================  =================
below -32, sent as -32               0 (excluded)       1
above 31, sent as 31                 0 (excluded)       1
within -32 to 31                     1 (both_zero)      1 (both_zero)
===================================  =================  =================

3. Checks seen to fail
======================

A copy of the corner cases with the expected parent exponents of the two new
cases set to 30 and -31 fails the case run in both simulators:

.. code-block:: text

   ERROR at 17876.027 ns: parent mismatch in merge 55 (index 55, case 55) beat 0: got 000000000037001f last 0, expected 000000000037001e last 0
   ERROR at 18181.606 ns: parent mismatch in merge 56 (index 56, case 56) beat 0: got 0000000000380020 last 0, expected 0000000000380021 last 0
   BENCH FAIL

The generator stops with "no all-zero result clamped to exponent 31" when
child 1 of the upper case is placed at exponent 28, and with "no all-zero
result clamped to exponent -32" when the vector parts are held within 15,
which gives z = 11.

4. Not checked
==============

The mutant check was not run again. The tile's configuration does not hold
the collector and was not run.
