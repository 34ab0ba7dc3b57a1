.. ===========================================================================
.. tile_setup_closure.rst : tile setup at SS by class
.. ===========================================================================

==================================================
Run record: tile setup at SS by class
==================================================

1. Starting point
=================

R46 (the layout of the release run) misses setup at SS by 62.7 ps after
routing and the ECO stage, with 18.6 ns of negative slack. Grouped by the
worst start of each failing endpoint, the classes of S14 on that layout
were:

==============================================  ========  ==========
Endpoints, worst start                          Worst ps  Endpoints
==============================================  ========  ==========
``ret_out_data`` from ``refl_in_data``          -65.2     106
lanes' operands from the return pointer         -58.4     148
lanes' ``y`` from the scaler                    -56.2     36
``norm_body`` from the return pointer           -53.1     44
lanes' operands from ``tile_id``                -49.0     13
reciprocal square root, ``error_3``             -45.4     13
``refl_out_data`` from ``refl_in_data``         -43.1     26
``unload_out_data`` from ``unload_in_valid``    -41.8     15
==============================================  ========  ==========

Each run below is the tile flow at four threads from synthesis to GDS. The
figures are read after the ECO stage, at SS, with each corner in a session
of its own.

2. Hop inputs (R55, R56)
========================

2.1 Cause
---------

A hop input has 319 ps inside the tile, but the routed tile gave it less.
The edge registers come out of the tree about 60 ps ahead of the mean
arrival that the port budgets count from (reference at 334 ps, capture at
275 ps in R55). The -40 ps minimum then puts two to four hold buffers on
each input path, 60 to 140 ps at SS. Synthesis and placement see neither,
since they work before the tree: both built the selects behind the inputs
five to seven cells deep, with the input first. In tile 7's turnaround
(``refl_in`` to ``ret_out``) the two pins of a bit stood 92 um apart on the
left edge, because the reflector and return links had a band each.

2.2 Changes
-----------

- R55: the return link's pins are interleaved with the reflector link's, bit
  by bit, so that ``refl_in[i]`` stands beside ``ret_out[i]``. The reflector
  and unload output registers were also moved to the input's edge.
- R56: as R55, but the output registers stay at their own edge, and the hop
  inputs take a maximum of 465 ps until the tree is built (synthesis,
  placement and the tree's own step), 100 ps more than the budget.

Moving the output registers to the input edge (R55) made the unload path
worse. ``unload_in_valid`` still reaches the unload unit in the middle of the
tile and comes back as the select, now with four hold buffers, and the own
beats of the reflector link crossed the tile into the edge register
(-36 to -39 ps). A register at the far edge has a wire across the tile in
front of it, which holds the input at FF for nearly its delay at SS.

2.3 Results
-----------

The table below compares the three layouts. R46's classes are those of S14,
the sign-off run on the same layout; R55's and R56's come from the flow's
own timing of the routed tile.

==============================================  ========  ========  ========
Figure                                          R46       R55       R56
==============================================  ========  ========  ========
setup at SS after the ECO stage                 -62.7     -82.6     -48.3
negative slack at SS, ns                        -18.6     -31.9     -18.8
hold at FF                                      +4.5      +5.0      +6.1
``ret_out_data`` from ``refl_in_data``          -65.2     -54.6     -23.3
``refl_out_data`` from ``refl_in_data``         -43.1     -38.7     above -23
``unload_out_data`` from ``unload_in_valid``    -41.8     -81.0     -29.0
cells after the ECO stage                       111,859   111,310   114,390
utilization after the ECO stage                 0.467     0.457     0.470
==============================================  ========  ========  ========

R55 ran on 64273c4 with its changes uncommitted, and its output register
move was taken back. R56's changes are commit f2ede2e. R56 is kept. Its worst classes are the reciprocal square root
(``error_3`` to ``root``, -48.3 ps), the lanes' operands from both buffers'
read pointers (-47.3 ps) and the accumulator's energy (-41.7 ps).

3. Lanes' operands and the tile's position (R57)
================================================

3.1 Cause
---------

The lane grant (the scheduler's arbitration over columns A, B and V, from
each column's state, the buffers' front entries and the decode of
``tile_id``) picked the winning column first, and only then its beat, slot,
bank, masks and kind. Those drove the buffers' body reads (56 to 1 in the
return buffer), the store's read over bank, column and beat, and the operand
selects into the lanes' first registers, 28 to 31 cells deep. ``tile_id``
entered the same paths through its decodes, counted from the port budget.

3.2 Change
----------

Each column's operands are formed from registers alone, and the grant selects
among the three columns last (specification, section 5.3). The forward
buffer has a read port for each reader and the store one for each column.
``tile_id`` is copied into registers on every edge, and every decode of the
position starts there; ``strap_never_changes`` flags a strap that moves after
reset. The tile stays cycle-exact at its ports: every port of all eight tiles
was traced in every bench run, old RTL against new, with no difference after
reset. Both simulators pass every bench run with ``FIGURE merge_cycles 439``.

3.3 Results
-----------

After placement the lanes' operand paths pass (+11.3 ps at worst, from
-67.6), and so do ``norm_body`` and every path from ``tile_id``. After
routing the tile misses setup at SS by 19.2 ps, with 0.16 ns of negative
slack, but the router left 8,807 violations and the ECO stage 6,493, in two
bands: the store (x 30 to 60 um, y 60 to 100 um) and the forward buffer
(y 160 to 180 um). Global routing had no overflow, so the demand is local to
the new read ports. Hold at FF fell to -6.2 ps after the ECO stage.

4. Arithmetic paths (R58)
=========================

4.1 Cause
---------

With ideal clocks after placement the reciprocal square root's Newton step
missed by 48 ps (a signed multiply, its rounding, a second add and a clamp in
one stage), the accumulator's energy by 38 ps (four squares and the sum in
one stage), and the scale path into the lanes by 34 ps (the final carry-save
level, rounding and saturation of s, then two selects).

4.2 Change
----------

No value changes the cycle in which a module registers it. The Newton step is
one product with one addend, built from two 8-bit digits of the seed, and the
clamp reads two bits. The generator's products of A's root and the norm and
cross products are split into digits whose sum takes a step that was free,
and the diagonal's shift and rounding take a step each. The scaler shifts
tau a stage early and registers tau p + gq c0 as one carry-save pair. Each
lane's energy is registered apart and joins the sum as a lane product does.
The Newton step was compared with the old one over 462,138 inputs, every
mantissa, with no difference. Both simulators pass every bench run with
``FIGURE merge_cycles 439``.

4.3 Results
-----------

R58 is the RTL of R57 and the arithmetic changes, with two free sites beside
each storage flop in place of one. After placement with ideal clocks the
tile missed by 37.4 ps, now on the lanes' writes into the store. The
detailed router stood at 17,238 violations after six iterations, worse than
R57, and the run was stopped.

5. Routability of the new RTL (R59 to R62)
==========================================

5.1 Cause
---------

Every global route of R57 and R58 ended without overflow, so placement saw
no congestion, while the detailed router failed on M2 and M4 in the store's
band. A global route that leaves part of each layer to the cells' pins and
the rails shows the difference. With 30% of M2, 15% of M3, 25% of M4 and 10%
of M5 and M6 held back, the placed tile of R46, which routes clean, overflows
by 9,075 in all; R58 overflows by 29,812, most of it over the store
(x 40 to 80 um, y 0 to 160 um). A single store read port at the granted
column (R60, the RTL of R58 otherwise) overflowed by 30,478, so the store's
column ports are not the cause.

5.2 Runs
--------

The table below gives the routability runs. Each places the RTL of R58 with
one free site beside each storage flop.

=====  ======================================  ==========  ==========  =========
Run    Placement                               Overflow    Router      Setup SS
                                               held back   violations  after ECO
=====  ======================================  ==========  ==========  =========
R59    routability-driven, shares held back    18,618      --          --
       in routing too
R60    as R59, one store read port             30,478      --          --
R61    as R59, routing at full capacity        18,618      0           -71.4 ps
R62    as R59, y formed after the select       23,308      --          --
=====  ======================================  ==========  ==========  =========

R59, R60 and R62 stopped at the route stage's overflow check, which the
held-back shares failed (the database keeps the shares that placement set, so
routing met them too until it cleared them). R61 routed clean, but the spread cost setup: the
hop selects moved away from their pins (``unload_in_valid`` to
``unload_out_data`` -79.2 ps, ``refl_in`` to ``refl_out`` -58.9 ps), and the
lanes' writes into the store missed by 39 to 42 ps at 715 endpoints, with
24.3 ns of negative slack in all.

Placement with half and three quarters of those shares, and routing at full
capacity, gave the runs below (the RTL of R58 again).

=====  ===========================  ==========  ==========  ==========
Run    Shares, and what else        Setup SS    Negative    Router
                                    after ECO   slack, ns   violations
=====  ===========================  ==========  ==========  ==========
R63    half                         -79.6 ps    -12.1       0
R64    three quarters               --          --          1,246
R65    half, hop inputs at 520 ps   --          --          12,613
       until the tree
=====  ===========================  ==========  ==========  ==========

R64 and R65 were stopped after the detailed router's last iteration. In R63
every class inside the tile is within 45 ps (the lanes' writes into the store
-43.3 ps at 467 endpoints, then their writes into the own reflector beat and
the accumulator), but the hop inputs miss by 44 to 82 ps again: each carries
up to four hold buffers (155 ps at SS on ``refl_in_tag``) and a select placed
up to 40 um from its register, behind a capture clock 65 ps ahead of the
budgets' reference. Synthesis draws move the results by tens of
picoseconds between runs that differ in one constraint (R65).

6. FF hold on the hop inputs (R66 to R68)
=========================================

R66 rebuilt R56 from its commit exactly, and the route check failed it: FF
hold read -3.6 ps with the fast corner alone (``refl_in_data[125]`` to
``refl_out_data[125]``), where the ECO stage, with both corners loaded, had
read +6.1 ps. With both corners in one session the port budgets' reference
register is chosen once for both, so that session's FF hold on the hop
inputs is 9.7 ps kinder than sign-off's. The ECO stage's hold margin covers
the difference.

====  ======================  ==========  ==========  ==========  ==========
Run   Routed hold margin      Setup SS    Hold FF,    Hold SS     Router
                                          alone                   violations
====  ======================  ==========  ==========  ==========  ==========
R66   5 ps (as R56)           -48.3 ps    -3.6 ps     +8.0 ps     0
R67   15 ps                   --          --          --          1 (short)
R68   10 ps                   -48.3 ps    +1.0 ps     +11.0 ps    0
====  ======================  ==========  ==========  ==========  ==========

R67's short on M4 stopped extraction. R68 is the tile of main (commit
eb559b0).

7. Outcome
==========

R56, with the hold margin of R68, stays the tile of main: it routes clean and
has the best setup of any routed tile (-48.3 ps). The RTL of R57 to R65 improves every class inside the
tile, but no placement of it has yet both routed and met R56's setup, and on
it the command's coverage check fails on an exclusion that no longer matches
(the generator's norm exponent test was rewritten) and its mutants reach 25
of 30 at the tile (survivors in the scheduler, generator, store, scaler and
buffer). It was kept, with the flow of R63, on the branch ``tile-select-rtl``
(commit 4257475), which did not reach this repository, so the sections above
are its only description. R63 is that commit's flow exactly; R57 to R62, R64 and
R65 ran on drafts of it, with the settings their sections give. Open on it:

- the hop inputs' hold buffers and select placement under the spread that
  routing needs;
- the coverage exclusion and a test for each surviving mutant;
- the lanes' writes into the store (-43.3 ps in R63).

8. The block on R68 (R69)
=========================

R69 is the top flow of eb559b0 on the routed tile of R68, whose pins now
interleave the reflector and return links. The table below gives its
figures from the flow and the project's block checks.

==================================  ===========================================
Figure                              R69
==================================  ===========================================
router violations, overflow         0, 0
setup at SS / FF                    +7.5 / +125.4 ps
hold at SS / FF                     +23.7 / +9.9 ps
flat hop timing, 3,332 hops         worst setup +115.9 ps at SS, worst hold
                                    +42.3 ps at FF, func and shift, 0 misses
clock tree at SS                    insertion 634.3 ps, skew 99.5 ps,
                                    neighbouring tiles 2.2 ps (CLOCK TREE PASS)
outline                             979.398 x 387.180 um, 2.53:1
geometry                            3,808 link pins, 0 off height, 0 cells in
                                    the 7 channels (check_top PASS)
equivalence against the RTL         EQUIVALENT, tiles as black boxes
SRAM DRC, reset from X              SRAM DRC PASS, RESET X PASS
scan shift                          the routed tile's 4 chains and the block's
                                    36, each bit both ways (SCAN SHIFT PASS)
==================================  ===========================================

The skew across the block rose from 78.3 ps (R54) to 99.5 ps, within its
120 ps. The sign-off command was not run on R68 or R69.
