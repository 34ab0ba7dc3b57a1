.. ===========================================================================
.. signoff_third.rst : sign-off runs S5 to S8
.. ===========================================================================

===============================
Cardoon-QRD: sign-off S5 to S8
===============================

1. Runs
=======

The four runs are listed below. S5 was cut off with its machine. S6 is the
first run of ``signoff/qrd_tile.toml`` that ended. S7 and S8 ran every check
of both configurations on the layouts that the flow of 62afecf builds from
the RTL of 7fc0d96, which brings the tile 7 turnaround within its budget.

====  ===========  ======  ===============================  ====  =========  ==========
Run   Commit       Level   Layout                           Jobs  Patience   Wall time
====  ===========  ======  ===============================  ====  =========  ==========
S5    cb667a6      block   R25 (tile R20)                   10    2          cut off
S6    78bc0ec      tile    R20, rebuilt at 78bc0ec          10    4          63 min
S7    62afecf      tile    R33                              10    4          cut off
S8    62afecf      block   R34 (tile R33)                   10    2          91 min
====  ===========  ======  ===============================  ====  =========  ==========

2. S5 and S6
============

S5 judged every check of the block but DRC before its machine was shut down
in the DRC windows. It found the shift hold of S4 gone (the pending row for
it was reported empty) after cb667a6 held both resets released in shift,
and failed on the setup of the child ports (-26.9 ps at SS) and the tile
clock pins' minimum period (-135.2 ps, the R20 tile's own miss). Bench,
coverage, gate-level runs, mutants, power and IR were open on the
turnaround assertion. DRC, levels and record were not judged, and lock was
not applicable in its work tree.

S6 ran every check of the tile on R20. Its timing audit ended this time,
with four times the tools' time, and sdc, constrained, exceptions and clocks
passed, as did the gate-level runs (20 of 20), mutants (26 of 30, 16 of 20
in control), power (36.5 mW at TT), IR (0.50%), DRC and the router's own
check. The checks failed only on pending rows under which nothing failed
any more, and those rows were removed. Its open items were the bench and
coverage (the turnaround assertion), the scan enables' slew and setup.

.. code-block:: text

   S6 OPEN bench        4 of 13 items passed: turnaround_within_budget, tile 7 column 1, 37 cycles over 31
   S6 OPEN electrical   slew/func/SS: 135 pins over; worst u_scaler.tau_2[8]$_DFF_P_/SE 0.4502 ns (at most 0.32)
   S6 OPEN slack        setup/func/SS: -0.17333 ns, refl_in_data[115] to ret_out_data[115]$_DFF_P_/D
   S6 FAIL gatesim      nothing fails under the pending row qrd_tile:gatesim:*: remove the row
   S6 PASS routing      6 of 6 items passed, 3798 s
   S6 SIGNOFF FAIL qrd_tile: 15 passed; failed: mutants, gatesim, clocks, sdc, constrained, exceptions

3. S7
=====

S7 passed every check it judged on R33 (lock, size, design, structure,
bench with 13 of 13 items, crossings, placement, coverage with 6 of 6 items,
equivalence with 5 of 5 and LVS with 7 of 7) and was then killed by the
machine's out-of-memory killer, 18 minutes in: the sign-off command's own
process held 9.9 GB while a CI run alongside compiled the testbench. The
tile's DRC, timing, electrical, gate-level, mutant, power, IR, routing and
record checks were therefore not judged on R33; S6 judged them on R20. No
other run shared the machine with S8.

.. code-block:: text

   S7 PASS  bench        13 of 13 items passed, 114 s
   S7 PASS  coverage     6 of 6 items passed, 253 s
   S7 PASS  equiv        5 of 5 items passed, 287 s
   S7 PASS  lvs          7 of 7 items passed, 607 s
   Out of memory: Killed process (python3) anon-rss:9894100kB

4. S8
=====

S8 is the first run of ``signoff/cardoon_qrd.toml`` that judged every check,
DRC included, which took 5,440 s on 735 of the die's 3,672 windows. With the
turnaround fix every bench run passes, and coverage (99.70% of lines, 99.06%
of branches), the 20 gate-level runs, power (57.9 mW) and IR (1.22%, 8.5 mV)
passed; those four failed only on pending rows under which nothing failed,
removed since. Its figures are recorded in ``runs/signoff.csv``.

The open items are below. The DRC markers are all of one rule at the right
end of the strip, beside the result SRAMs, and were not analysed in this
pass. The levels check failed because S7 did not judge the R33 tile's GDS.

.. code-block:: text

   S8 OPEN drc      rule/M4.S.2: 212 of 'Min. horizontal spacing between M4 : 40nm' at (995.18, 14.12) and 209 more
   S8 OPEN slack    setup/func/SS: -0.019026 ns, child0_data[51] to u_intake0.beat_data[51]$_DFF_P_/D; 109 of 14650 endpoints
   S8 OPEN slack    min_period/func/SS: -0.11157 ns, u_tile0/clk; 8 of 8 endpoints miss
   S8 OPEN mutants  all: 80 % (at least 85), 24 of 30 caught; control: 65 % (at least 70), 13 of 20 caught
   S8 FAIL levels   qrd_tile: no run of its own has judged this GDS
   S8 SIGNOFF FAIL cardoon_qrd: 21 passed; failed: coverage, gatesim, power, ir, levels; open: mutants, drc, slack

The surviving mutants are 3 (store clock gate held in reset), 8 and 28
(intake row and even/odd terms), 19 (FRAME_COUNT limit bit 10, caught by the
make run ``frame_limit``), 23 (clear synchronizer output), 29, 100, 101 and
105 (scheduler hazard and busy terms), and 91, 96, 98 and 108 (store
diagonal and lower-row write terms), as analysed in
``runs/coverage_mutants.rst`` for the earlier draw.

5. Not checked
==============

The tile on R33 has no DRC, timing, electrical, gate-level, mutant, power,
IR, routing or record verdict of the sign-off command (S7 was cut off); the
scan-enable slew that S3 and S6 found is expected to be gone with the tree
of 62afecf but is not confirmed. The block's DRC ran on a fifth of its
windows, as the deck chooses. The block's DRC markers were not traced to
their cells.
