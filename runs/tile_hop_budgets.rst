.. ===========================================================================
.. tile_hop_budgets.rst : tile runs with the 365 ps hop budgets
.. ===========================================================================

==================================================
Run record: the tile with 365 ps hop budgets
==================================================

1. Change
=========

The tile's hop inputs and outputs had -max 450 ps. Each tile's port check
subtracts the uncertainty as well, so each side kept 709 - 25 - 450 = 234 ps
inside its tile, and 124 ps of every hop belonged to no one (design review,
DR-23). The budgets are now -max 365 ps on both sides, which leaves 319 ps
inside each tile (specification, section 9). The -min budgets stay at -40 ps
on inputs and 0 ps on outputs. At the same time the hop outputs lost their
port buffers, since each is driven by its register at the edge, and the
route check reads each corner's slack from a session of its own. The RTL is
that of 12fdc74 throughout.

2. Runs
=======

The runs are listed below. Slack is after routing and the ECO stage, at
each corner read alone for R41 and R44 and with both corners loaded for the
others.

=====  ==================================  =========  =========  ========  ========  ==========  =========
Run    Change against R36                  Router     SS setup   FF hold   SLVT      Cells       Result
=====  ==================================  =========  =========  ========  ========  ==========  =========
R38    365 ps budgets, no output buffers   13,823     -62.4      -0.9      --        --          no route
R39    R38 and one free site beside each   0          -78.9      +4.0      44.6%     114,902     over the
       storage flop                                                                              SLVT cap
R40    R38 and two free sites              647 at     --         --        --        --          stopped
                                           round 5
R41    R39 and the SLVT share held after   0          -72.8      +6.6      34.5%     114,917     routed
       setup repair on global routes
R44    R41 and the port budgets read       0          -84.4      +4.9      34.5%     112,271     not kept
       again once wires exist
=====  ==================================  =========  =========  ========  ========  ==========  =========

R36, the last tile with 450 ps budgets, had -144.1 ps at SS and -5.3 ps of
hold at FF with both corners loaded (+0.3 ps in sign-off).

3. Router violations of R38
===========================

R38 ended with 13,823 violations after five rounds::

    [WARNING DRT-9910] 13823 violations are left after 5 rounds; this call does not close the route.
    Violations left: 2932 Lef58EolKeepOut on M4, 2928 Lef58EolKeepOut on M2, 1484 Lef58SpacingEndOfLine on M2, ...
      87 at ( 54.66 76.39 ) - ( 56.34 77.66 ): more nets than tracks

The markers lie in two bands between 40 and 80 um across the tile: 60 to
120 um up (7,131 markers), where the column store's entries and their
AO32 and OA332 selects sit, and 210 to 270 um up (6,262), where the
reflector buffers sit. The cells there stand at a low density (2,383 filler
cells in a 10 by 20 um window), so the demand is wiring, as in the study of
runs/tile_route_utilization.rst. The same netlist had routed with the 450 ps
budgets (R36). With the hop paths no longer the worst, timing-driven
placement pulled the storage selects closer together.

Each of the 13,471 flops of the store and the two buffers was given one free
site on each side at global placement (R39). The router closed in 6 minutes
without a violation, with 0.440 placed utilization against 0.434 in R36. Two
sites (R40) were converging as well (647 violations after round 5) and were
stopped, since one site had routed.

4. SLVT share
=============

R39 ended at 44.6% SLVT against the cap of 35%. Setup repair on global
routes swaps cells to SLVT freely, and with the hop paths out of the way it
swapped about 11,600 of them on internal paths. The route stage now returns
the SLVT cells with the most setup slack to their LVT twins after that
repair, as placement and the clock tree stage already did::

    vt: 51315 of 113374 cells SLVT (45.3%), cap 35%
    vt: 11635 SLVT cells returned to LVT

R41 ends at 34.5%.

5. Paths of R41
===============

The worst path of each unit after the ECO stage at SS is listed below.

==================  ========  =====  ===================================================
Unit                Slack ps  Depth  Path
==================  ========  =====  ===================================================
tile links          -72.8     11     unload_in_valid to unload_out_data[12]
generator           -67.8     25     u_rsqrt.error_3 to u_rsqrt.root
lane 1              -58.8     27     tile_id[2] to x_real_1
scaler              -50.5     28     tile_id[1] to phase_real_1
lane 0              -47.7     29     u_forward_buffer.pointer[1] to x_imag_1
accumulator         -45.7     23     energy_entry_1 to beat_energy
scheduler           -39.6     11     upper_read_column[1] to upper[1][20]
store               -29.0     16     lane real_real_3 to lower_entry
==================  ========  =====  ===================================================

The worst path carries five hold buffers (142 ps at SS) in front of its
register. Read at FF alone with the constraints read after the parasitics,
that endpoint holds with 26.2 ps to spare, so about two of the five are
surplus. The flow's stages had read the constraints before any wire
existed, so the port budgets' reference register was picked on a tree
without wires. Run R44 read them again once the parasitics existed, in the
clock tree, route and ECO stages. It ended with 2,646 fewer cells (112,271)
but at -84.4 ps at SS, with the generator worst (-84.4 ps) and the unload
hop at -75.8 ps: its register is still clocked about 64 ps before the
reference in the late and early arrivals that setup compares, and fewer
hold buffers did not make up for it. R44 was not kept. The Liberty views
and the one-corner slack now read the parasitics before the constraints,
which changes no layout.

The hop input registers sit at the edges, early on the tree, and the
derates on a clock path with no common part with the input's reference make
the gap larger at SS. A hop input that reaches one register at its pin, with
its hold delay on that path alone, is the fix that the specification asks
for; it changes the link's structure and was not tried here.

The paths from ``tile_id`` are as deep as those from registers, since the
strap feeds the lanes' and the scaler's selects through the column
indices.

6. Not checked
==============

R38 and R40 were not taken beyond detailed routing. The hold at FF of R38
and R39 comes from the two-corner session, not from one corner alone.
