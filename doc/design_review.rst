.. ===========================================================================
.. design_review.rst : review findings on the architecture plan
.. ===========================================================================

=========================================
Cardoon-QRD merge node: design review
=========================================

1. Scope
========

The architecture plan was reviewed against the requirements before design
work began, by reviewers who had no part in writing it and who had only the
requirements and the plan. They worked concrete cases through the plan and
recomputed its budgets, and each finding below comes with the case that fails.
The plan was then corrected, and the specification states the result. Later
changes to the architecture have rows of their own (DR-14 to DR-23), each
with the case that called for it.

Each row names the test or run that covers the finding, as it is named in the
repository. Bench runs are named after their plusargs. A status of "open" means
that a covering test or run does not exist yet. A status of "test in place"
or "run in place" means that every covering test or run exists. Neither says
that a test passes, except that "fails" is added where a covering test is
known to fail. Results are kept in the run records (runs/runs.rst).

2. Review of the plan
=====================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 24 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - DR-01
     - high
     - One guard bit at alignment is too few. Column 15 of two full-scale
       children, orthogonal to columns 0 to 14, gives r(15,15) = 16384 x
       sqrt(32) = 92,679, which saturates to 32767. A strong user in column 15,
       6 to 10 dB above the rest, saturates 0.5% to 29% of random merges.
     - Each intake keeps the largest column energy, and the loader adds a
       headroom g of 0 to 3 bits from the bound on the largest stacked column
       norm. Saturation sets a sticky status bit and is counted.
     - model/test_model.py against a floating-point QR. The cases
       dr01_orthogonal, dr01_identity, dr01_strong_user and near_far_0 to
       near_far_3 of tests/cases/cases.rst, run by test=cases.
     - test in place
   * - DR-02
     - high
     - P = 3 cannot hold three dependent complex multiply-adds at 709 ps under
       the SLVT cap. With P = 6 a merge takes 454 to 496 cycles at L = 2,
       against 448.
     - The head carries tau and tau conj(v0), so P = 4 with two-cycle
       multiply-adds. A merge is 16 generations and 15 updates, 444 cycles at
       L = 2 and 423 at L = 3.
     - model/qrd_schedule.py. An RTL assertion on P + G at every turnaround.
       test=workload (bench_merge_cycles), from the first tile RTL.
     - test in place, fails
   * - DR-03
     - high
     - Pairing by arrival order. With child 0 one problem ahead, ``rst_n``
       alone drops its buffered problem, and every later merge pairs problem
       n+1 with n. A framing error on one child does the same.
     - A 16-bit problem index in the header. The sequencer merges only equal
       indices and drops the older problem, and an intake resynchronizes after
       the next ``last``.
     - test=compute_reset (child 0 one problem ahead), test=framing,
       test=pairing.
     - test in place
   * - DR-04
     - high
     - A reset of one domain alone corrupts the crossings. A cleared toggle
       raises a false interrupt, hclk registers change under a running merge,
       and an AHB status read waits on a handshake for the whole compute
       reset.
     - Each reset is synchronized into the other domain and the crossings are
       held idle in either reset. Toggle histories are reloaded, the
       configuration is copied on the synchronized enable, and the AHB slave
       answers at once from held data with a compute-in-reset status bit and
       an ERROR on writes that need the compute domain.
     - test=compute_reset, test=ahb_reset, test=reset_sweep (each cycle of a
       crossing transfer), test=both_resets. No false interrupt in any of
       them.
     - test in place
   * - DR-05
     - high
     - The first AHB access after ``hresetn`` was lost. A two-flop
       synchronizer held the slave in reset during the address phase of the
       first transfer while HREADYOUT was 1.
     - ``hresetn`` is HRESETn, released synchronously to hclk, timed with the
       AHB budget and used directly as the synchronous reset.
     - test=ahb_reset (write and read in the first hclk cycle after
       ``hresetn`` rises, and status reads from that cycle after a reset
       held over a merge), test=registers.
     - test in place
   * - DR-06
     - medium
     - A synchronous reset does not reach registers behind a closed clock
       gate. From a random start, bank tags and valid bits behind gated clocks
       keep random values.
     - The clock-gate wrapper is held open while its domain's reset is
       asserted.
     - The four-state reset simulation from an unknown start, bank tags
       included. test=both_resets from a random start state.
     - test in place
   * - DR-07
     - medium
     - "Critical column first" left the column that takes the next forwarded
       body unprotected. Tile 7 carried 22 cycles of backlog at reflector 12,
       and the merge took at least 458 cycles.
     - Lanes take work in column order, factor columns ahead of the vector
       column, and the vector column works from a buffer of returned
       reflectors (made seven deep by DR-17).
     - model/qrd_schedule.py for tile 7. test=workload.
     - test in place
   * - DR-08
     - medium
     - At L = 1 tile 7 also needs 45 products s = tau w on its lanes, so a
       merge takes 857 cycles against 832.
     - A scaling multiplier in each tile, outside the lanes.
     - model/qrd_schedule.py at L = 1, 2 and 3. test=workload at the chosen
       L.
     - test in place
   * - DR-09
     - medium
     - A 22 um strip leaves a 5 um band over four turned SRAMs. A cut beside
       the child group needs 686 wires against about 600 tracks.
     - A taller strip and one write and one read bus per SRAM pair, checked
       by a global route of the top before RTL freeze. DR-14 has since moved
       the SRAMs out of the strip.
     - The top global route with no overflow, recorded in runs/.
     - run in place
   * - DR-10
     - medium
     - A 3.5 um left margin cannot carry 130 load wires and 134 child-port
       wires (223 vertical tracks).
     - 10 um end margins, with the child pins over the strip's height. Since
       DR-14 the child wires enter the strip directly, and the band beside
       tile 0 carries the load wires and tie cells.
     - The top global route, recorded in runs/. The flow's floorplan check
       script in CI.
     - run in place
   * - DR-11
     - medium
     - A zero head entry x0 in a non-zero column had no defined phase (the
       reciprocal square root of 0), for example where the upper child is
       zero or shifted out.
     - Phase 1 where x0 = 0, in the specification and the model.
     - The cases zero_upper, upper_shifted_16 and upper_shifted_20 of
       tests/cases/cases.rst, run by test=cases.
     - test in place
   * - DR-12
     - medium
     - The tile tested where it stands makes its gate-level runs simulate
       eight tile netlists, about 304,000 cells.
     - Kept. The project's own runs on the placed netlists (753,125 cells)
       found the random start of both_resets at 21 minutes and 11 GB and a
       Verilator build of the hierarchy stopped after 97 minutes. Sign-off's
       own gatesim, which flattens the design first, built the eight-tile
       final netlist in 1,037 s and 6.7 GB and ran each bench run in at
       most 216 s and 64 MB, the whole check in 2 hours 11 minutes. The
       set fits, so no tile bench is written.
     - make gate-sim-size and gate-sim-size-verilator, and the gatesim check
       of sign-off run S1, recorded in runs/gate_sim_size.rst.
     - measured, fits
   * - DR-13
     - medium
     - Setting L by cell count could drop the rate to one merge in 832
       cycles, or add a lane only to reach a size.
     - Not changed. The requirements accept L from 1 to 3, each with its own
       rate, and a lane changes the rate, so it is not padding.
     - The README states the chosen L, the cell count that chose it and the
       rate that follows.
     - run in place

3. Review of later changes
==========================

The findings of the review of later architecture changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 24 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - DR-14
     - high
     - The plan turned each SRAM by 90 degrees to lie 42.0 um wide in the
       strip. Turned, its M4 supply stripes run parallel to the M5 straps,
       which can then no longer cross them, and its M4 pins lie on an edge
       that M4 cannot leave in its preferred direction.
     - The SRAMs stay upright (R0, R180, MX or MY). The child SRAMs stand in
       the left end region and the result SRAMs in the right end region,
       beside the tile row, and the strip holds the top's logic. The outline
       is derived again after the first synthesis.
     - The flow's floorplan check script (macro orientation, keep-outs, pin
       sides). flow/top/check_top.py. The top global route, recorded in
       runs/.
     - run in place
   * - DR-15
     - high
     - An all-zero or unnormalized child erases the other child's data. A
       zero child 1 with exponent 31 sets the common exponent, and child 0 at
       exponent -32 is shifted out entirely.
     - Each intake finds the redundant sign bits z of its problem and a zero
       flag. Alignment uses the exponent less z, shifting left where needed,
       and an all-zero child's exponent is ignored.
     - The cases zero_lower_exp31, not_normalized, both_zero and
       lower_shifted_out of tests/cases/cases.rst, in model/test_model.py
       and run by test=cases.
     - test in place
   * - DR-16
     - medium
     - "Older" is undefined where the index wraps. An unsigned compare takes
       index 0 as older than 65535, and at a distance of 32768 neither index
       is older.
     - The signed 16-bit difference of the indices decides, as the interface
       specification, section 3.3, states. A difference of -32768 drops child
       0's problem.
     - test=pairing.
     - test in place
   * - DR-17
     - high
     - A buffer of three returned reflectors is too small for tile 7 at
       L = 2, and the return link cannot be stalled, so a reflector would be
       lost.
     - The buffer holds seven reflectors, the one whose body is still
       arriving included, which covers L = 2 and 3. The seventh slot came
       with the rule that holds column 15 critical from reflector 12, under
       which tile 7's vector column falls one reflector further behind. An
       RTL assertion holds that it does not overflow.
     - The RTL assertion. model/qrd_schedule.py (peak occupancy at each L).
       test=workload.
     - test in place
   * - DR-18
     - high
     - The port budgets (355 ps on the child ports, 320 ps on the parent
       port) counted from the ``clk`` pin leave no room for an insertion delay
       of up to 650 ps on the output paths.
     - Settled. The budgets count from the mean clock arrival at the port
       registers, as the interface specification, section 2.2, states, and the
       chip must deliver the clock to the neighbouring blocks' registers at
       the same time.
     - The sign-off timing checks (port budgets and skew at the port
       registers).
     - open
   * - DR-19
     - medium
     - The tile's ``rst_n`` pin fed every register with a reset value and held
       every clock gate open, so a pin with a 450 ps budget drove a tree over
       the whole tile (paths from it 162 to 178 ps short after routing in
       R16), and an input reached the gated clocks.
     - The tile registers its reset pin once, and the tile's logic takes its
       reset from that register. The compute reset reaches the tile
       registers at the fifth clk edge instead of the fourth, within the
       minimum reset length of the specification, section 7.2.
     - Run R20. make reset-x. test=compute_reset, test=both_resets and
       test=reset_sweep.
     - test in place
   * - DR-20
     - medium
     - In func the scan ports of the block had the child streams' 355 ps,
       which the ends of tile chains up to 900 um from their ports cannot
       meet (-293.7 ps in R19 at scan_out, -157.2 ps at scan_in in R21).
     - The ports of the clk chains get no external delay in func, where they
       are neither driven nor sampled; chain 35 keeps the AHB share. In
       shift every scan port keeps the 3 ns of the requirements.
     - Runs R24 and R25. The sign-off timing checks in both modes.
     - test in place

3. Review of the revised outline and hop budget
===============================================

The outline was revised after RTL freeze, because the upright SRAMs at the
ends of the tile row gave 2.87:1 against about 2.5:1. The revised floorplan
and the two outline goals of the specification's limits were checked by one
reader who had no part in them, with the requirements, the plan and the
measured runs (DR-21, DR-22). DR-23 came from reading the first full
sign-off pass against the hop budget.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 24 24 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - DR-21
     - high
     - A die-area bound of 250,000 um² built on the tile's cell area at RTL
       freeze (run R20, 15,734 um²) would hold the tiles near 71.5%. The tile
       of run R36 has 16,891 um², which at 68% is about 92.1 x 274.3 um, and
       the block then about 806.9 x 323.4 um (261,000 um²).
     - The bound is derived from R36's cells at 68%, at most 266,000 um², and
       the tile's size in the specification, section 12, is corrected to the
       design's (about 108,000 placed instances).
     - Block sign-off goal die_area_um2. The utilization figure of the tile's
       floorplan check (make tile-check).
     - run in place, fails
   * - DR-22
     - medium
     - The child SRAMs stand at tile 0's lower-left corner in the revised
       floorplan, where the earlier strip was set (15.0 um overflowed on M4,
       18.72 um was needed after the clock tree). Over a 42.0 um SRAM only M6
       runs horizontally, with the SRAM's straps every 5.4 um, and a 48 um
       strip leaves 4.9 um of clear rows above it.
     - The strip is set from a global route of the new outline with the
       clock tree and hold buffers on the current tile views; the area bound
       leaves about 6 um for it to grow.
     - Top global route with no overflow on the new outline (make
       top-groute; runs R42 and R45, strip of 48.0 um). The clock report
       (make clock-report; R45: 634.5 ps insertion, 103.2 ps skew).
     - run in place
   * - DR-23
     - high
     - A hop budget of 450 ps on both tile inputs and outputs leaves each side
       709 - 25 - 450 = 234 ps inside its tile, because each tile's port check
       subtracts the uncertainty again. The planned split (260 + 10 + 30 +
       260 + 25 = 585 ps) left 124 ps of every hop to no one. In S11 the hop
       inputs (``unload_in_valid`` into the unload word, ``ret_in_data[88]``
       into ``ret_out_data[88]``) missed setup by 80 to 137 ps, while every
       flat hop met setup with at least 114.7 ps (R37).
     - Hop inputs and outputs at -max 365 ps, so that each side keeps 319 ps
       inside its tile (319 + 10 + 30 + 319 + 25 = 703 ps of 709); -min -40
       ps on inputs and 0 ps on outputs are kept (specification, section 9).
     - Tile sign-off with the new budgets (port budgets and setup). Flat
       extracted hop timing at both corners and modes (make flat-timing).
     - run in place
