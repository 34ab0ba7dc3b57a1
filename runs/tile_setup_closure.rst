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

==========================================  ========  ==========
Endpoints, worst start                      Worst ps  Endpoints
==========================================  ========  ==========
``ret_out_data`` from ``refl_in_data``      -65.2     106
lanes' operands from the return pointer     -58.4     148
lanes' ``y`` from the scaler                -56.2     36
``norm_body`` from the return pointer       -53.1     44
lanes' operands from ``tile_id``            -49.0     13
reciprocal square root, ``error_3``         -45.4     13
``refl_out_data`` from ``refl_in_data``     -43.1     26
``unload_out_data`` from ``unload_in_valid``  -41.8   15
==========================================  ========  ==========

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

===========================================  ========  ========  ========
Figure                                       R46       R55       R56
===========================================  ========  ========  ========
setup at SS after the ECO stage              -62.7     -82.6     -48.3
negative slack at SS, ns                     -18.6     -31.9     -18.8
hold at FF                                   +4.5      +5.0      +6.1
``ret_out_data`` from ``refl_in_data``       -65.2     -54.6     -23.3
``refl_out_data`` from ``refl_in_data``      -43.1     -38.7     above -23
``unload_out_data`` from ``unload_in_valid`` -41.8     -81.0     -29.0
cells after the ECO stage                    111,859   111,310   114,390
utilization after the ECO stage              0.467     0.457     0.470
===========================================  ========  ========  ========

R55 ran on 64273c4 with its changes uncommitted, and its output register
move was taken back. R56's changes are those of the commit that adds this
record. R56 is kept. Its worst classes are the reciprocal square root
(``error_3`` to ``root``, -48.3 ps), the lanes' operands from both buffers'
read pointers (-47.3 ps) and the accumulator's energy (-41.7 ps).
