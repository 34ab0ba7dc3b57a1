.. ===========================================================================
.. floorplan.rst : top floorplan, power grid and global route
.. ===========================================================================

=================================
Cardoon-QRD merge node: floorplan
=================================

1. Arrangement
==============

The top ``cardoon_qrd`` places its eight ``qrd_tile`` instances in one row,
ordered by ``tile_id`` from left to right, with the strip of top logic along
the bottom edge. The six ``fakeram_256x64`` SRAMs stand upright in two
columns, one at each end of the row, with their M4 signal pins turned towards
the row. The left column holds the child SRAMs and the right column the result
SRAMs, as listed below from the bottom.

==============  ========  ===========  =========  ==========
Instance        Column    Orientation  Pins face  Lower edge
==============  ========  ===========  =========  ==========
u_c0_ram0       left      MY           tile 0     87.504 um
u_c0_ram1       left      MY           tile 0     129.984 um
u_c1_ram0       left      MY           tile 0     172.464 um
u_c1_ram1       left      MY           tile 0     214.944 um
u_res_ram0      right     R0           tile 7     14.064 um
u_res_ram1      right     R0           tile 7     56.544 um
==============  ========  ===========  =========  ==========

The child column stands flush with the top of the tile row. Below it, a
pocket of 16.72 um by 73 um between the port band and the column lies beside
the child ports and tile 0's load pins, and holds intake and loader logic.
The result column stands on the parent port band at the bottom of the right
end, with the collector beside and above it.

A band of 16 um between each SRAM column and its end tile holds the SRAM
interface registers, the hold buffers at the SRAM inputs, and the loader or
the collector. The load wires reach tile 0's lowest left pins (2.98 um to
65.86 um above the tile's lower edge) from the pocket and this band, and the
unload wires leave tile 7's lowest right pins into the right band. Synthesis
leaves one tie-low and one tie-high cell for the whole top, so the end tiles'
unused link inputs and the ``tile_id`` pins share two long tie nets.

The tile abstract obstructs M1 to M6 over the whole tile, and M7 runs
vertically. Every horizontal top wire between an end region and the strip
therefore passes under the tiles, within the strip's height.

The channels between tiles are covered by hard placement blockages and have
no rows, so they hold neither logic nor tap cells. Rows are cut 2.7 um to the
left and right of every macro and 1.08 um above and below it, which keeps a
halo round each SRAM and clears the pins on the tiles' outer edges.

The floorplan script finds the tiles and SRAMs by their masters, reads the
tile size from the tile's LEF, and places every macro on the grids of section
2. A planned abstract of 56 um by 168 um stands in for the tile only while the
tile flow has not written its own.

2. Sizes
========

The width is set by the tile row and the two end regions. The height is set
by the tile row over the least strip, because the tile (241.92 um) stands
taller than the child column over its port band (183.50 um). The terms are
listed below in um.

===============================  ==========================================  ==========
Item                             Derivation                                  Value
===============================  ==========================================  ==========
grid for tiles and end regions   site 0.054, M3 0.036 and M5 0.048 pitches   0.432
grid for SRAM and tile heights   M4 pitch                                    0.048
core margin                      keeps the straps clear of the ports         1.08
tile                             tile abstract                               81.216 x 241.920
tile pitch                       81.216 + 5, rounded up to the grid          86.400
channel                          86.400 - 81.216                             5.184
tile 0 at                        1.08 + 16.72 + 16, rounded up               34.128
tile row                         7 x 86.400 + 81.216                         686.016
block width                      34.128 + 686.016 + 16 + 16.72 + 1.08        753.948
port band                        child and parent ports                      12.96
SRAM pitch                       42.0 + 0.48                                 42.48
SRAM column                      3 x 42.48 + 42.0                            169.44
lowest result SRAM               1.08 + 12.96, rounded up                    14.064
strip                            at least 15.0, rounded up                   15.024
tile row top                     15.024 + 241.920                            256.944
lowest child SRAM                256.944 - 169.44                            87.504
block height                     256.944 + 1.08, rounded up to a row         258.120
===============================  ==========================================  ==========

The 134 child port pins need about 7.5 um of the left edge and the 67 parent
port pins about 4 um of the right edge. The port band is 12.96 um rather than
the 10.8 um that the pins alone need, and the end band is 16 um rather than
the 10 um that the load and unload wires need. Both were widened after the
global routes of section 6. Each SRAM input also needs room for about five
hold buffers near its pin, which the wider band provides.

3. Outline and utilization
==========================

Utilization of the top counts the standard cells (taps included) and the
SRAMs over the block's area less the tiles and channels. The figures below
are from the placed run on the tile abstract with the child column at the top
(run 2 of section 6), on 22,850 cells from synthesis. The same netlist with
the child column at the bottom (run 1) gave 26.7%.

=====================  ====================
Figure                 Value
=====================  ====================
outline                753.948 x 258.120 um
aspect (width:height)  2.92
top area               28,648 um²
cells, taps included   29,735 (3,421 um²)
SRAMs                  6 (4,213 um²)
utilization            26.6%
=====================  ====================

The requirements ask for about 2.5:1 and 62%, and with upright SRAMs beside a
row of these tiles neither can be met. The row is 686 um long and 242 um tall,
so the outline's proportions are nearly fixed by it. A taller strip moves the
aspect towards 2.5 and the utilization away from 62%, as the trade below shows
for the cells and SRAMs of run 2.

==========================================  =========  ======  ===========
Outline                                     Strip      Aspect  Utilization
==========================================  =========  ======  ===========
chosen, least strip                         15.0 um    2.92    26.6%
strip of the architecture plan              28.0 um    2.78    19.9%
aspect of 2.5                               58.6 um    2.50    12.4%
no strip                                    0          3.10    44.3%
end bands of 12 um                          15.0 um    2.89    28.8%
no strip and end bands of 12 um             0          3.07    50.1%
==========================================  =========  ======  ===========

At 62% the top would occupy 12,313 um², which is less than the two end
regions alone (67.932 um by 258.120 um, or 17,535 um²). No strip height
reaches it. The nearest figures come from outlines with no strip, which leave
no room for the strip logic or the child ports. End bands of 12 um
would give up the routing margin of section 6 for 2 points of utilization.
The chosen outline is therefore the nearest that can be built. It is fixed
with the rest of the outline at RTL freeze.

4. Ports
========

Ports are placed on the die edges by region, on M4 and M6 on the side edges
and on M5 and M7 on the bottom edge, as listed below.

===========================================  ============================================
Ports                                        Place
===========================================  ============================================
clk, rst_n                                   bottom edge at x = 1.16 and 1.64 um
child0_*, child1_*                           left edge, 0.5 um up to 13.56 um
parent_*                                     right edge, 0.5 um up to 13.56 um
ahb_*, irq, hclk, hresetn                    bottom edge, within 50 um of the middle
scan_en, test_mode, scan_in, scan_out        bottom edge, within 50 um of the middle
VDD, VSS                                     M9 straps
===========================================  ============================================

5. Power grid
=============

The tiles' supply pins are their M6 straps. The top joins them with M7
straps and covers the whole block with M8 and M9 straps. Its strip cells use
M1 and M2 rails joined upward by M5 and M6 straps, which stop at the tiles.
Each SRAM gets its own M5 and M6 straps over it, joined to its M4 stripes
below and to M7 above. The straps are listed below in um.

=====  ===========  ======  =======  =====================================
Layer  Direction    Width   Pitch    Extent
=====  ===========  ======  =======  =====================================
M1     horizontal   0.018   0.54     rows
M2     horizontal   0.018   0.54     rows
M5     vertical     0.12    5.4      strip and end regions
M6     horizontal   0.288   5.4      strip and end regions
M7     vertical     0.544   10.8     whole block
M8     horizontal   1.6     21.6     whole block
M9     vertical     1.6     43.2     whole block, supply pins
M5     vertical     0.12    2.16     over each SRAM
M6     horizontal   0.288   5.4      over each SRAM
=====  ===========  ======  =======  =====================================

The block's M5 and M6 straps stop 0.5 um short of every tile, because a
strap that ended nearer broke the M6 spacing to the tile's obstruction. The
vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the default arrays break the ASAP7 via spacing rules above
M6. Every strap of VDD and VSS is connected. Static IR drop has not been
analysed yet (the tile has no power figure).

6. Global route
===============

The top routes signals on M2 to M7 with the platform's capacity adjustment of
0.25 on each layer. The tiles are routed as macros. The result of run 2 is
listed below per layer.

=====  =========  =======  =====  ========
Layer  Resource   Demand   Usage  Overflow
=====  =========  =======  =====  ========
M2     949,833    50,996   5.4%   0
M3     1,121,511  90,090   8.0%   0
M4     869,859    118,092  13.6%  0
M5     881,952    51,665   5.9%   0
M6     603,357    57,984   9.6%   0
M7     3,097,186  42,826   1.4%   0
=====  =========  =======  =====  ========

The strip and both end regions route without overflow. The tightest area
lies in the strip under tile 0, 11 um right of its lower-left corner, at 89%
of what the detailed router can fill. Every wire between the left end and the
rest of the top crosses under tile 0, and the child intakes are the densest
logic of the top.

The sizes were set from the runs below. The first five ran on the planned
tile abstract, all on the same netlist except the first. Runs 1 and 2 ran on
the tile abstract with the netlist of section 3.

============================================  ==============  ============
Floorplan                                     Overflow cells  Tightest area
============================================  ==============  ============
port band 10.8, end band 12, M2 at 0.5        8               93%
port band 12.96, end band 12                  0 to 2          90 to 94%
port band 12.96, end band 14                  2               93%
port band 10.8, end band 16                   2               93%
port band 12.96, end band 16                  0               83%
run 1, child column at the bottom             2               94%
run 2, child column at the top                0               89%
============================================  ==============  ============

In run 1 the child column stood on the port band, as it had on the planned
tile, with its free area above it. Much of the intake and loader logic was
then placed in the strip under tiles 0 and 1, and 325 nets crossed under
tile 0 just right of its left edge, 28 of them load wires that turned back
round the corner. Two gcell edges at that corner were one track over, on M4
and M6. With the free area at the bottom (run 2), the crossing nets fell to
282 and the load wires among them to 3.

On the planned tile, overflow of one track in a few cells came and went with
small changes of the netlist and the placement until both bands were widened.
Cells are placed with one site of padding on either side for the same reason.
On the tile abstract the margin at tile 0's lower-left corner is about one or
two tracks. Tie cells per load, a cell-free gap at the corner, a strip of
17 um or 20 um, and placement targets of 0.5 and 0.7 each gave between 0 and
7 tracks of overflow, mostly at that corner and depending on the placement,
so none of them was kept.

6.1 Outline on the regrown tile
-------------------------------

From run R7 the tile's core is sized for the 7% growth that repair brings,
so the placed tile lands at 68% and its abstract grows to 86.13 um by
256.5 um. On that abstract a 15.0 um strip overflowed by one track on M4 at
tile 0's lower-left corner (27 wires for 26 tracks), in the same gcell as
run R4. The least strip was raised to 17.28 um, which adds horizontal tracks
under tile 0 for the nets that cross from the left end to the strip, and the
global route of the placed top then ends with no overflow.

The clock tree, the hold buffers at the SRAM inputs and the scan chains add
wires across the same corner. After the tree, a global route with a quarter
of every layer held back overflowed by one track in two or three gcells just
left of tile 0 (x = 33.6 um, y = 13 to 18 um), with a strip of 17.28 um and
again with 18.72 um. The strip is kept at 18.72 um, and both global routes
now hold back a fifth of each layer and 15% of M2, with which they end
without overflow.
The outline that follows is listed below, from the top's check of the placed
run. The tables of sections 2 and 3 show the derivation at the earlier tile
size.

=======================  ============================  ==========
Item                     Value                         Target
=======================  ============================  ==========
outline                  792.126 x 276.480 um          --
aspect (width:height)    2.87                          about 2.5
strip                    18.72 um                      --
top utilization          25.3% (4,197 + 4,213 um2      62%
                         over 33,251 um2)
global route overflow    0 on every layer              0
=======================  ============================  ==========

7. Clock tree
=============

The ``clk`` pin is at the lower-left corner. A trunk of buffers runs from it
along the middle of the strip to the middle of the tile row, with a repeater
every 90 um. There the tree splits into the tile branch and three register
branches. The tile branch is symmetric: one buffer at the middle of the row
drives two, four and then eight buffers, each above the middle of its group
of tiles, the last beside each tile's clock pin, with repeaters on the
longer runs. The register branches run along the trunk's line to the middle
of the left end, the strip and the right end, where the tree builder grows a
local tree for each, and one for each clock gate. The trunk and all branch
wires are routed on M6 and M7.

The SRAM clock pins are kept off the tree builder, which would otherwise put
them on a macro tree of their own. Each SRAM is joined to the leaf net of
the register nearest its clock pin. Each clock gate is moved up its local
tree by the latency of its own tree, so that the registers behind it arrive
with the others.

The tile's registers lie the tile's own insertion behind its clock pin
(249.8 ps at SS and 172.4 ps at FF, from the tile's clock tree). Delay
buffers are put in front of the earlier of the register branches and the
tile branch until the two means lie within 12 ps, after the three register
branches have been brought within 15 ps of each other. The figures are
listed below for the routed run, from extraction.

============================================  ===========  ===========  ==========
Figure                                        SS           FF           Target
============================================  ===========  ===========  ==========
top registers, mean                           523.2 ps     354.1 ps     --
tile clock pins                               313 to 315   216 to 218   --
tile registers, mean                          562.9 ps     388.5 ps     --
insertion, pin to any register                595.7 ps     397.1 ps     650 ps
skew over all registers                       106.6 ps     66.9 ps      120 ps
neighbouring tile clock pins                  4.7 ps       4.4 ps       30 ps
============================================  ===========  ===========  ==========

Until the tile's timing views exist the tile's insertion is the figure
above, and neither the hops nor the top's paths into and out of the tiles
are timed.

8. Scan chains
==============

The top's flops are swapped for their scan twins after the floorplan and
stitched after global placement, each chain within one clock. Chains 32 to
34 are on ``clk`` and cut by x into three equal parts, from the left end to
the right end. Chain 35 holds every ``hclk`` flop. Each chain runs out from its ports
in the middle of the bottom edge along every other upright lane of 5 um and
back along the others, so that both its ends lie near its ports, because the
scan ports are also timed in functional mode. No chain ends on the first
stage of a synchronizer. The lengths are listed below.

=====  =====  ================================  ======
Chain  Clock  Flops                             Length
=====  =====  ================================  ======
32     clk    left end and the strip's start    1,704
33     clk    middle of the strip               1,705
34     clk    end of the strip and right end    1,705
35     hclk   register file and crossings       246
=====  =====  ================================  ======

9. Checks
=========

A placed DEF of the top is checked against the rules below. The check fails
on any breach.

==============================================  ==========================
Rule                                            Limit
==============================================  ==========================
tiles                                           8, in one row
channel between neighbouring tiles              above 0 and at most 10 um
top standard cells overlapping a channel        0
SRAM orientation                                R0, R180, MX or MY
child SRAMs                                     left of tile 0, pins right
result SRAMs                                    right of tile 7, pins left
child ports                                     left edge, below the row
parent ports                                    right edge, beside the
                                                result column
control, interrupt and test ports               bottom edge, middle third
clk and rst_n                                   within 5 um of the corner
signal ports and wires                          M7 and below
==============================================  ==========================
