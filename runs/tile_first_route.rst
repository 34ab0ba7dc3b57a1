.. ===========================================================================
.. tile_first_route.rst : first clock tree and route of qrd_tile
.. ===========================================================================

=======================================
qrd_tile: first clock tree and route
=======================================

1. Run
======

The hardened tile ``qrd_tile`` was taken from synthesis through the clock
tree to global routing with the stage scripts ``flow/tile/cts.tcl`` and
``flow/tile/route.tcl``::

    make BUILD=build/tile_backend THREADS=2 tile-route

The RTL was the working tree of the time, which was being changed for the
long paths, so the run synthesized a new netlist of 92,101 cells after
placement. The route stopped at global routing, as the flow requires, because
the route overflowed. No detailed route, final database, Liberty view or GDS
came out of the flow. The stage times are listed below. The placement and tree
times are high because the machine was shared and the run had two threads. An
earlier run at six threads took 44 s for placement and 69 s for the tree.

============  ========  ===========================================
Stage         Time      Result
============  ========  ===========================================
synthesis     36 s      new netlist
floorplan     4 s       83.43 um by 248.40 um die
power grid    1 s
placement     131 s     92,101 cells, utilization 0.729
clock tree    269 s     96,263 cells, utilization 0.753
route         28 s      stopped at an overflow of 25,081
============  ========  ===========================================

2. Clock tree
=============

The tree is built from the clk pin at the centre of the bottom edge with a
skew bound of 30 ps, SLVT buffers of x12 to x24 drive and the clock wires on
M4 and M5. The SDC is read again once the tree exists, so that every port
budget counts from the mean arrival at the registers. The insertion from the
clk pin to the 18,123 register clock pins, midway between early and late
arrival, opens the stage report ``reports/cts_clock.rpt``::

    corner      pins    min_ps   mean_ps    max_ps spread_ps
    slow       18123     238.9     249.8     261.4      22.5
    fast       18123     161.8     172.4     181.6      19.8

By the tree builder's own count the tree has 977 buffers and 63,873 um of
wire, with 52 ps of slew at the worst register. The mean stays just inside the
250 ps aimed for at SS. LVT buffers gave about 30 ps more, as the trials on the
earlier netlist of 85,161 cells below show.

=======================================  =========  ===========  =======
Buffers                                  Mean (ps)  Spread (ps)  Buffers
=======================================  =========  ===========  =======
LVT x4 to x16, root x24                  275.7      24.5         1,434
LVT x4 to x16, clusters of 30            290.3      29.4         1,004
SLVT x4 to x16, root x24                 245.7      21.4         1,011
SLVT x4 to x16, clusters of 16           241.3      19.9         1,330
SLVT x12 to x24 (adopted)                243.3      22.4         787
=======================================  =========  ===========  =======

The clock gates are clocked about 100 ps ahead of their registers, because
each gate drives its own subtree. Their enable checks therefore lose that much
against the ideal clock of placement, and several of the worst endpoints after
the tree are gate enables (``u_forward_buffer.g_slot[0].g_beat[0].u_body_gate.u_icg/ENA``).
Letting the tree builder copy the gates moved their clock from about 145 ps
to 193 ps and halved the clock buffers. It was not adopted, because the copies
change the netlist that the equivalence proof must follow.

3. Timing
=========

Timing at the two corners, with both loaded in one session, is listed below.
Placement and the tree use the platform's wire estimates, and global routing
uses the global routes. Hold is met at every stage that repaired it.

============  ============  ============  ===========  ===========  ===========
Stage         SS WNS (ps)   SS TNS (ps)   FF WNS (ps)  SS hold      FF hold
============  ============  ============  ===========  ===========  ===========
placement     -135.2        -258,733      --           --           --
clock tree    -154.4        -408,546      -11.1        3.1          0.4
global route  -323.0        -680,012      -79.8        3.7          -14.5
============  ============  ============  ===========  ===========  ===========

Setup falls by 170 ps from the tree to global routing, because the congested
routes detour. The worst path at global routing ends at the hop register of
an unload output (``unload_out_data[17]``). The FF hold miss at global routing comes before the
repair that follows it, which the run did not reach.

4. Global route
===============

4.1 Result
----------

The global router's overflow for each layer is listed below. Signals use M2
to M6 and the supply pins are the M6 straps.

=====  =========  =========  =========  ==========
Layer  Resource   Demand     Usage      Overflow
=====  =========  =========  =========  ==========
M2     555,370    341,724    61.5%      8,608
M3     966,449    507,872    52.6%      45
M4     722,152    531,869    73.7%      8,553
M5     684,852    354,932    51.8%      38
M6     474,440    350,940    74.0%      7,837
Total  3,403,263  2,087,337  61.3%      25,081
=====  =========  =========  =========  ==========

The router ended its rounds early on this route. With 150 rounds forced the
total overflow was still 23,869. By the router's own estimate, 56% of the die
asks for more than detailed routing can fill, and up to 180% near
(49.0, 10.3) um.

4.2 Cause
---------

Nearly all the overflow lies on the horizontal layers M2, M4 and M6, which are
at 62 to 74% usage while the vertical layers M3 and M5 stay near 52%. The
tile is three times as tall as it is wide, its links and data path run from
left to right, and M6 also carries the supply straps. At a utilization of
0.75 after the tree there is no room left for that imbalance. The worst
gcells lie low in the tile, among the column store's cells. The earlier
netlist of 85,161 cells, at 0.747, overflowed by only 243 but did not route
either (section 4.4). The new one adds about 7,000 cells, and 2,300 hold
buffers at the tree, and is far from routable.

4.3 Trials
----------

The settings below were tried by global routing alone. All trials but the
last used the earlier netlist, on which the plain route ended with an
overflow of 243.

=======================================================  ============
Setting                                                  Overflow
=======================================================  ============
earlier netlist, no layer adjustment                     243
adjustments 0.5, 0.3, 0.2 on M2, M3, M4 to M6            13,835 edges
adjustment 0.1 on M2 to M6                               23,531
150 rounds                                               243
M1 open to signals                                       231
timing-driven, with the SDC                              232
routability-driven placement                             1,778
utilization 0.62, placement density 0.72                 599
new netlist, 150 rounds                                  23,869
new netlist, utilization 0.62, placement density 0.64    12,695
=======================================================  ============

Layer adjustments were taken out of the flow, since every one raised the
overflow. A larger core with the same placement density only spread the
clusters and did worse, and a larger core with a lower density halved the
overflow of the new netlist but left it far from zero. The outline, the grid
and the placement are set before the tree, so the fix for the overflow does
not lie in the clock tree or routing stages.

4.4 Detailed route trial
------------------------

To judge whether the router could close a small overflow, the earlier netlist
was forced past its overflow of 232 in a scratch build at four threads. The
violations after each pass are listed below.

====  ===========  ============
Pass  Violations   Wall time
====  ===========  ============
0     301,249      1 min 20 s
1     159,999      4 min 34 s
2     77,555       7 min 2 s
3     48,719       8 min 58 s
4     36,292       11 min 4 s
5     25,535       18 min 0 s
end   31,463       18 min 52 s
====  ===========  ============

The router then stopped by itself, judging that the layout would not close,
and the stage printed::

    route: 31463 violations after detailed routing

Most of the violations were end-of-line spacing and shorts on M2 and M4, the
same horizontal layers. The trial also showed that each threshold flavour
needs fillers of its own implant, because filler placement stopped on the
first RVT gap. The flow now places fillers of all three flavours.

5. Unchecked and open
=====================

The items below failed or were not checked in this run.

- No routed database exists, so ``final.odb``, ``final.def``, the routed
  abstract, the three Liberty views, ``final.gds`` and the picture of the
  routed tile were not made, and sign-off was not run.
- The final and view stages were run only on a globally routed database in a
  scratch build, with extraction allowed to pass its opens. The FF view was
  written there with 484 setup and 484 hold arcs. The slow and typical views
  were not written.
- The GDS merge and the picture were run on the placed and clock-tree DEF
  only. The merged GDS had every cell filled and the die of 81.216 um by
  241.92 um.
- Timing after detailed routing with extracted parasitics, router DRC count,
  wire length after detailed routing, and hold repair on global routes were
  not reached.
- The netlist after the tree was not proved equal to the RTL.
