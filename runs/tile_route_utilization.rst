.. ===========================================================================
.. tile_route_utilization.rst : tile utilization against detailed routing
.. ===========================================================================

==================================================
qrd_tile: utilization that detailed routing closes
==================================================

1. Runs
=======

The tile's netlist of commit ea16e72 (78,840 synthesized cells, 18,348 scan
flops) was taken through placement, the clock tree, global and detailed
routing at four core sizes. Only the core's utilization and the placement
density changed between the runs. Each run used the flow's stage scripts with
the detailed router pinned at six threads.

=====  ===========  ========  ==========  ==========  ===============  ====================  ==============
Run    Utilization  Density   Placed      After tree  Global overflow  Router violations     Result
=====  ===========  ========  ==========  ==========  ===============  ====================  ==============
R9     0.68         0.72      0.729       0.753       23,869           not started           no route
R11    0.56         0.60      0.564       0.588       0                21,259 (iteration 5)  stopped by hand
R12    0.50         0.55      0.507       0.525       0                6,493 (end)           router gave up
R13    0.44         0.49      0.448       0.463       0                0                     routed, 780 s
=====  ===========  ========  ==========  ==========  ===============  ====================  ==============

The router's violation counts after each iteration are listed below.

=====  =========  ========  ========  ========  ========  ========  =======
Run    0          1         2         3         4         5         end
=====  =========  ========  ========  ========  ========  ========  =======
R11    279,114    146,622   64,242    36,032    27,182    21,259    --
R12    272,445    70,419    14,994    11,482    9,919     5,578     6,493
R13    27,472     12,537    8,453     6,238     1,481     17        0
=====  =========  ========  ========  ========  ========  ========  =======

R12 ended on its own after 50 minutes with::

    [WARNING DRT-9910] 6493 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (5137 to 5165 in 16 passes).

2. Cause
========

The global route of R12 had no overflow and used 45% of M2, 58% of M4 and
58% of M6, yet 80% of the router's violations lay in one band, from 195 to
230 um up a tile of 299 um and between 30 and 70 um across. The band holds
2,220 of the return buffer's 3,835 flops and 1,467 of the forward buffer's
2,563 flops in 8,400 cells, at a cell density of only 56%. Of the 300 nets
with the most violations there, 175 are outputs of those buffer flops, which
feed the buffers' read selects (48 to 1 for each of 64 body bits in the
return buffer, a slot select of 128 head bits for each reader). The demand
therefore comes from the buffers' wiring, not from cell density, and it is
local. The column store, with 6,144 flops in the lower third of the tile,
routes without trouble.

3. Trials that did not help
===========================

Each trial below changed one thing on R12's database or settings.

=====================================================  ===============================================
Trial                                                  Result
=====================================================  ===============================================
layer adjustments 0.4 on M2 and 0.3 on M3 to M6        global overflow 118,636
padding of two sites on every buffer cell              global overflow 6, longer wires, no route run
routability-driven global placement                    identical to R12, the placer's default already
detailed routing with wires off the tracks             identical counts to R12 in the first iterations
M1 opened to signals                                   one congested edge after the repair on global
                                                       routes, stage stopped
the router's clean-up on R12's result                  6,611 violations left
=====================================================  ===============================================

4. Decision
===========

The flow's utilization was set to 0.44 with a placement density of 0.49, the
highest of these runs that routed, and lowered to 0.40 later (section 5). The tile misses the 68% of the requirements
by 22 points, which is listed in the pending list as ``tile_utilization``
with its cause. Restructuring the buffers' storage so that their selects are
local is the fix that would let the utilization rise again.

R13's die is 106.81 um by 318.60 um (1:2.98). After routing, at SS and FF
with the router's extraction, it has the figures below (before the ECO
stage, which followed this run).

=========================  =========  =========
Figure                     SS         FF
=========================  =========  =========
setup WNS (ps)             -249.2     -59.7
setup TNS (ns)             -653.7     -5.2
hold WNS (ps)              3.9        -25.7
clock insertion mean (ps)  295.1      205.5
clock spread (ps)          31.8       28.4
=========================  =========  =========

The worst setup path starts at ``rst_n``, which reaches the tile's registers
through seven hold buffers and an OA331 gate after its 450 ps input budget.

5. Shorter turnarounds
======================

The RTL of 943030c shortens the tile's turnarounds with more scheduler and
scaler logic (95,952 placed cells, 18,553 flops). At 0.44 it no longer
routed. R15 left 17,165 violations when the router gave up, and R16, at 0.40
with a density of 0.45, closed after about 20 rounds, restarts included, in about 40 minutes.

=====  ======  =======  =======  ======  ======  ======  ======  =====  ======
Run    0       1        2        3       4       5       9       20     end
=====  ======  =======  =======  ======  ======  ======  ======  =====  ======
R15    67,319  81,402   41,340   24,643  18,734  14,994  --      --     17,165
R16    43,421  38,873   9,662    5,192   4,620   1,706   194     17     0
=====  ======  =======  =======  ======  ======  ======  ======  =====  ======

R15's violations lay in the lower third of the tile, between 40 and 70 um
across, where the column store's entries and their write selects sit
(AO32 cells); R16's last 200 sat in the same place, at 51% cell density
against 42% over the tile. The store's write and read selects, like the
buffers', are therefore the next target for the RTL. The flow's utilization
is now 0.40 with a placement density of 0.45.

6. Unchecked
============

The utilization between 0.44 and 0.50 was not tried. Timing at the tile's
target is far off at every size and was not judged in this study.
