.. ===========================================================================
.. release_1_0.rst : the release run and the work before it
.. ===========================================================================

==================================================
Run record: release 1.0
==================================================

1. Before the release run
=========================

1.1 R51: slew repair on the routed top
--------------------------------------

On R49 and R50 five pins of test_mode's reset bypass read up to 391 ps of
slew against 320 ps. The net is held by case analysis in both modes, and
placement repair, which released it, reads it under the limit on its wire
estimate. The top's ECO stage now releases ``scan_en`` and ``test_mode``
while it repairs slew and load on the extracted wires, and holds them again
for the hold repair (commits e6cbb47 and 2986b44).

R51 is that ECO stage on R50's routed database. The router reported ten pins
at or over their limits with the two ports released; one repair of the
design and one routing round left none. Setup is +9.7 ps at SS and +132.8 ps
at FF, hold +26.5 and +9.1 ps, with no router violation, as on R50. The
command's electrical check alone on R51 (``--only electrical``) passed every
item in func and shift; only the two pending rows failed, having nothing
under them, and they were removed.

1.2 The block's bench and the mutants
-------------------------------------

At a release only the block's own bench counts for mutants, and in S13 it
caught 25 of 30. Mutant 17 (``ahb_hready`` stuck at 1 in the register
block's select) was reported as hung, not caught. Its run in the command's
mutant build was read here: the bench flags it at 387 ns ("ERROR response
held its first cycle twice") and then runs on until its 60 us watchdog,
past the 17 s of CPU that each mutant run gets. The bench now ends a run
500 ns after its first error (``+keep_going`` runs on). The command's
mutant build of S13 was compiled again with the new bench: the run of
mutant 17 ends in 1 s with BENCH FAIL (176 errors), and the unmutated run of
the same test passes.

The other survivors of S13 were read but not all settled:

- 3 (the clock gate held open in reset, in a store row) and 23 (the second
  stage of the clear command's synchronizer inverted) change nothing that
  any run can see: the store rows have no reset, and the inversion cancels in
  the toggle detector, whose history register follows the synchronized
  value at all times.
- 8 and 28 (the tile intake's write mask for entry offset 9 in tile 2, and
  bit 0 of the first entry in tile 5's lower even select) survive the case
  run in the mutant build too. Whether a case can reach them was not worked
  out; they stay survivors.

1.3 The sustained run
---------------------

``make bench-verilator-sustained`` runs the workload test with a hundred
back-to-back merges. The bench holds the mean interval from the third merge
on to ``+merge_budget`` cycles (448 by default). On f64887a it reads 439.91
cycles (``FIGURE merge_cycles 440``) and ends BENCH PASS; with
``+merge_budget=430`` the same run ends BENCH FAIL ("mean merge interval
439.91 cycles over the budget of 430"), so the check is seen to fail.

1.4 Where the tile's setup goes (R46)
-------------------------------------

The tile's routed database of R46 was timed at SS with its extracted wires,
once with the propagated clock and once with ideal clocks:

==============================  ==============  ==============
Register to register            propagated      ideal clocks
==============================  ==============  ==============
worst setup slack               -61.7 ps        -53.4 ps
endpoints that miss             --              563
==============================  ==============  ==============

Skew costs about 8 ps; the rest is logic. Of the 1,021 endpoints (ports
included) that miss at SS, the largest groups by worst start are the return
buffer's read pointer (172 endpoints, into the lanes' operand select, up to
31 cells deep), ``tile_id`` (148), the reflector hop input (125) and the
lanes' own products (96). Synthesis already estimates a miss of 160 ps
(scaler, lanes' operand select and accumulator, each about 150 ps over), so
it treats the clock as out of reach and builds every path to that aim.

1.5 R52: the tile synthesized at high effort (not kept)
--------------------------------------------------------

A synthesis at high effort lowers the estimated miss from 160 to 138 ps and
the cells from 80,927 to 78,229 (max effort gives the same netlist; the
speed goal, 843 ps, is worse). R52 took that netlist through the tile flow
of b6adeb3, with no other change:

==============================  ==============  ==============
Stage                           R46 (medium)    R52 (high)
==============================  ==============  ==============
placement, setup at SS          -67.6 ps        -34.9 ps
placement, TNS                  -2.94 ns        -2.77 ns
after the clock tree            -92.0 ps        -67.3 ps
after routing, SS / FF          -71.7 / +109.6  -71.1 / +92.6
after routing, TNS at SS        -22.4 ns        -34.2 ns
after the ECO stage, SS         -62.7 ps        -71.1 ps
after the ECO stage, TNS at SS  -18.6 ns        -32.6 ns
after the ECO stage, FF hold    +4.5 ps         +3.5 ps
router violations               0               0
equivalence to the RTL          EQUIVALENT      EQUIVALENT
==============================  ==============  ==============

The rows after the ECO stage read each corner in a session of its own, the
routing rows both corners in one. The gain at placement and after the tree is gone once the wires are routed, and
the total negative slack is worse, so the change was not kept. The
routed worst path is the same in both: the return buffer's read pointer into
``x_real_1`` of lane 1, where a select with 64 loads sits in the middle of
the path. Moving that select one cycle earlier in the RTL (a registered
one-hot read select beside the pointer) is the next step at its cause; it
was not started.

2. The release run
==================

2.1 The run
-----------

``make signoff`` ran on a clean checkout of 87add1e, into an empty build
folder, with the specification's locked limits beside it. It rebuilt both
levels to GDS: the tile as run R53 and the block as run R54. R53's DEF is
identical to R46's and R54's to R51's, since the flows repeat exactly at a
fixed thread count. Both sign-off steps then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since that commit asked for ``--release`` and ``--record`` together. The
project's own checks, the sustained run and the hand-off views ran on, and
the target ended with make's error for the two sign-off steps. Commit
acf7aa4 drops ``--record`` from the release and adds ``make
signoff-record``. The two sign-off runs were then made with ``--release``
alone, by hand, on the same checkout and build: S14 on the tile (six cores)
and S15 on the block (eight cores), one after the other. Their figures are
compared with ``runs/signoff.csv``, which still holds those of S12 and S13,
so the record check of each stands against older layouts.

2.2 The project's checks
------------------------

==================================  ============================================================
Check                               Result on R53 and R54
==================================  ============================================================
tile route check                    0 router violations; setup -62.7 ps at SS (listed), +108.4
                                    ps at FF; hold +9.0 / +4.5 ps
tile equivalence                    EQUIVALENT
top route check                     0 router violations; setup +9.7 ps at SS, +132.8 ps at FF;
                                    hold +26.5 / +9.1 ps
top equivalence                     EQUIVALENT (tiles as black boxes)
flat hop timing (flat-timing)       PASS at both corners, func and shift: 3,332 hops; worst
                                    setup +101.9 ps at SS, worst hold +40.1 ps at FF
clock tree (clock-report)           PASS: insertion 638.3 ps at SS (limit 650), skew 78.3 ps
                                    (limit 120), neighbouring tiles 2.7 ps (limit 30)
geometry (block-geometry)           PASS: 979.560 x 387.720 um, aspect 2.53; 7 channels with
                                    0 cells; 3,808 link pins, 0 off height or edge; 3,332
                                    straight hops; top utilization 14.7%; tile 46.7%; SLVT
                                    9.2% top, 34.4% tile, 33.6% block
SRAM DRC (sram-drc)                 PASS: no marker at any of the six SRAMs beyond the
                                    abstract's own 191
scan shift, routed tile             SCAN SHIFT PASS, 4 chains
scan shift, routed block            SCAN SHIFT PASS, 36 chains (32 through the tiles)
reset from an unknown state         RESET X PASS: rst_n, hresetn and both
sustained run, 100 merges           PASS: mean 439.91 cycles against 448
hand-off views                      every view written; Liberty at SS, TT and FF of both
                                    levels checked against the routed ports with 0 misses
                                    at the 5 ps tolerance; the manifest names 87add1e, clean
==================================  ============================================================

2.3 S14, the tile (R53)
-----------------------

``signoff run signoff/qrd_tile.toml --release -j 6`` ended::

    SIGNOFF FAIL qrd_tile (not signed off): 25 passed; failed: slack, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=============================  ===================================================
Figure                         S14 on R53
=============================  ===================================================
setup at SS / TT / FF          -65.2 / +41.0 / +99.5 ps; 739 of 37,905 endpoints
                               miss at SS, 14.81 ns in all; worst refl_in_data[19]
                               into ret_out_data[19]
hold at SS / TT / FF           +10.2 / +10.5 / +6.9 ps
shift mode                     setup +6.59 ns at SS, hold as in func
clock at the registers, SS     mean 305.6 ps, skew 52.6 ps
power, workload at TT          38.97 mW (clock 7.39 mW, leakage 0.59 mW)
static IR drop                 VDD 0.54%, VSS 0.58% (limit 1%)
cells, utilization             111,859 placed, 46.7%
wire length                    1,450,102 um (record: 1,501,700 um, from S12 on R41)
coverage, lines / branches     99.50% / 98.55%
mutants, all / control         26 of 30 (2 more proved equivalent) / 18 of 20
DRC, LVS, electrical, gatesim  pass (DRC on 82 of 408 windows, as the command draws
                               them)
=============================  ===================================================

The setup miss is the one listed since S12 (sections 1.4 and 1.5). The
record check fails because ``runs/signoff.csv`` holds S12's wire length on
R41, 3.4% above R46's; a release compares and cannot write it, and no
record run was made on R46 before the release.

2.4 S15, the block (R54)
------------------------

``signoff run signoff/cardoon_qrd.toml --release -j 8`` started at 18:38 on
the same build. Twenty minutes in, the machine's disk filled up with older
work folders of earlier runs: drc, power, ir, parasitics and clocks ended in
ERROR ("No space left on device"), and the command itself then stopped with
the same error before it wrote its report, so S15 has no verdict. The checks
that had ended passed:

    lock, size, structure, equiv, design, bench, coverage, rtl, gatesim,
    grid, placement, crossings

The disk was cleared, and the checks that had not ended were run again alone
on the same build, each run with a folder of its own and without the release
bars, which the command allows only on a whole run:

========================================  ==============================================
Run (``--only``)                          Result
========================================  ==============================================
S15b: drc, power, ir, parasitics,         parasitics, electrical, corners, power, clocks,
                                          constrained, sdc, exceptions, LVS, macros,
                                          IR (VDD 0.98%, VSS 1.09%) and routing pass;
                                          slack open only on the minimum period at the
                                          tile pins, -61.7 ps; drc, levels, goals and
                                          record had not ended at 19:58, after 124 of
                                          765 DRC windows
clocks, slack, electrical, corners, sdc,
constrained, exceptions, routing, lvs,
macros, levels, goals, record
S15c: mutants                             26 of 30 and 14 of 20, by the block's own bench
                                          alone (frame_limit among its runs)
S15d: coverage, bench                     lines 99.71%, branches 99.08%; every bench run
                                          passes; the runs took 47 s together
========================================  ==============================================

2.5 S16, the block's DRC on R54
-------------------------------

The command's DRC check was run alone on the release build of the block
(``--only drc``, 4 jobs, 12,758 s). It ended OPEN with 3 of its 4 items
passed. The one open item is the pending ``tool:`` row: 268 M4.S.2 markers,
and every one of them lies inside the outline of one of the six SRAMs, where
the command draws the abstract's pins as metal. No other rule failed in the
765 windows that it drew. The 531,753 markers in the 15 rules that stock
blocks also break were not judged by the command. ``make sram-drc``, the
stand-in for this row, passed on R54 in the release run.
