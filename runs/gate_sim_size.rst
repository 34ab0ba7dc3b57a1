.. ===========================================================================
.. gate_sim_size.rst : size of the gate-level top-level bench
.. ===========================================================================

==============================================
Run record: size of the gate-level top bench
==============================================

1. Run
======

The tile is tested where it stands, so every gate-level run of the top-level
testbench simulates eight tile netlists. The runs below measured what that
costs. The netlists were the placed top (25,021 cells, taps left out) and
eight copies of the placed tile (91,013 cells each), 753,125 cells in all.
Cell models were written from the slow Liberty files with no delays, as the
sign-off bench takes them, and the clock gate and SRAM models came from
``tb/models``. Every run started from X on a machine shared with other
jobs, with one simulator thread. The commands were::

    make BUILD=build/checks THREADS=2 FLAT_STAGE=placed gate-sim-size
    make BUILD=build/checks THREADS=2 FLAT_STAGE=placed gate-sim-size-verilator

The first runs one bench run (``GATE_RUN``, by default ``+test=registers``)
in the simulator, which compiles and runs in one step. The second builds the
same files with Verilator and the bench's own flags, then runs them. The
whole bench set was run in the simulator with the same files, one run after
another.

2. Results
==========

The times and peak memory of each run in the simulator are listed below.
Each time includes the compile. Every run ended on ``BENCH PASS``, and the
workload run printed ``FIGURE merge_cycles 496``, as on the RTL.

================================  ========  ===========  ==========
Run                               Time (s)  Memory (GB)  Result
================================  ========  ===========  ==========
test=workload                     22.7      1.40         BENCH PASS
test=backpressure, seed=1         22.6      1.42         BENCH PASS
test=framing                      30.9      1.42         BENCH PASS
test=pairing                      25.8      1.41         BENCH PASS
test=compute_reset                31.9      1.41         BENCH PASS
test=ahb_reset                    39.2      1.41         BENCH PASS
test=both_resets, random start    1,260.0   11.12        BENCH PASS
test=reset_sweep                  46.2      1.41         BENCH PASS
test=registers                    16.3      1.41         BENCH PASS
test=cases                        41.6      1.41         BENCH PASS
whole set                         1,537     11.12        --
whole set without both_resets     277       1.42         --
================================  ========  ===========  ==========

The random start of ``both_resets`` uses the simulator's two-state start
option, which its own note calls a trial. That one run took 21 minutes and
11 GB, against about half a minute and 1.4 GB for each of the others.

Verilator did not finish its build. Its front end was stopped after 97
minutes at 10.4 GB, before it had written any C++ for the compiler. No
Verilator run of the gate-level block exists.

3. Sign-off bench set
=====================

The sign-off bench runs every one of the ten runs on two netlists, each from
three random starts and from all ones, which makes 80 runs and two builds in
Verilator. With the build alone past 97 minutes, that set does not fit the
budget of about 20 minutes and 16 GB on this machine. In the simulator the
same 80 runs would take about 41 minutes for the ordinary runs from the
figures above, and far longer with every run from a random start, so the set
does not fit there either.

The proposal is therefore the one that the design review keeps for this case.
A tile bench replaces the eight tile netlists at gate level with one. It
drives a single ``qrd_tile`` with the link transactions that the reference
model records at a tile's ports (load, reflector, unload and return beats,
cycle by cycle) and compares every beat that the tile sends. That bench
simulates one tile netlist, an eighth of the cells, and the top's own netlist
runs in the top-level bench with its tiles as RTL.

4. Sign-off's own gate-level runs
=================================

The first sign-off run of the routed tile (S1, ``runs/tile_signoff_first.rst``)
ran the gate-level bench set itself, with the synthesized and then the final
tile netlist in all eight tile positions and the top as RTL. It flattens
the design into one file and builds it with Verilator, which needed far less
than the build of section 2. The figures below come from that run's logs,
with four jobs in parallel on a shared machine.

==================================  ===============  ===============
Figure                              synthesized      final
==================================  ===============  ===============
flattened netlist                   --               15.6 MB
Verilator build, wall time          815 s            1,037 s
Verilator build, memory             6.1 GB           6.7 GB
runs that ended BENCH PASS          10 of 40         10 of 40
wall time of those ten runs         494 s            939 s
peak memory of a run                49 MB            64 MB
==================================  ===============  ===============

The whole gatesim check took 7,858 s (2 hours 11 minutes), including the
C++ compile. The 30 runs that did not pass each stopped in the first cycle
on the loader's assertion from a random start, which a367409 holds off, so
they took no time. The eight-tile gate-level set therefore fits this machine
as sign-off runs it, and the tile bench of section 3 is not needed.

5. Not run
==========

The runs of sections 1 and 2 used the placed netlists.
The gate-level runs of the top with its tiles as RTL, and a Verilator build
of that mix, were not measured. The tile bench proposed above is not written.
