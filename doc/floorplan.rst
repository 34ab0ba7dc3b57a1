.. ===========================================================================
.. floorplan.rst : top floorplan, power grid and global route
.. ===========================================================================

=================================
Cardoon-QRD merge node: floorplan
=================================

1. Arrangement
==============

The top ``cardoon_qrd`` places its eight ``qrd_tile`` instances in one row,
ordered by ``tile_id`` from left to right, over a strip of top logic along
the bottom edge. The six ``fakeram_256x64`` SRAMs stand upright in the strip
below the row, in the order of the data flow. Each SRAM's M4 signal pins lie
along one long edge, which faces the logic that uses them. The SRAMs are
listed below from left to right, with the x of each lower-left corner. All
stand on the strip's lowest rows, at y = 1.104 um.

==============  ========  ===========  ==========  ==================================
Instance        Under     Orientation  At x (um)   Pins face
==============  ========  ===========  ==========  ==================================
u_c0_ram0       tile 0    MY           57.024      right, into the pocket of child 0
u_c0_ram1       tile 1    R0           133.488     left, into the pocket of child 0
u_c1_ram0       tile 1    MY           155.952     right, into the pocket of child 1
u_c1_ram1       tile 1    R0           232.416     left, into the pocket of child 1
u_res_ram0      tile 7    MY           854.064     right, into the result pocket
u_res_ram1      tile 7    R0           939.600     left, into the result pocket
==============  ========  ===========  ==========  ==================================

Free rows between SRAMs are called pockets. The child ports enter on the
left edge beside the port pocket, which lies between the left end band and
``u_c0_ram0`` and holds the intakes' port registers and the loader's output
registers below tile 0's load pins. Each pair of child SRAMs faces a pocket
between its two SRAMs, where its intake writes and the loader reads, and
the two pairs stand back to back. The result SRAMs stand at the right end
under tile 7, beside the parent port, and face each other across the
result pocket, where the collector writes and reads them.

An end band of 16 um at each end carries the load wires from the port
pocket up to tile 0's lowest left pins (2.99 um to 91.02 um above the tile's
lower edge) and the unload wires from tile 7's lowest right pins down into
the strip. It also holds the tie cells of tile 0's left inputs and of tile
7's right inputs, among the 380 tie-low and 12 tie-high cells of the final
DEF of run R45.
The band of 4.9 um between the SRAMs and the tile row carries the clock,
reset and test wires to the tiles' bottom pins.

The tile abstract obstructs M1 to M6 over the whole tile, and M7 runs
vertically, so every horizontal top wire runs in the strip. The SRAM
obstructs M1 to M4, and wires that cross an SRAM do so on M6.

The channels between tiles are covered by hard placement blockages and have
no rows, so they hold neither logic nor tap cells. Rows are cut 2.7 um to the
left and right of every macro and 1.08 um above and below it, which keeps a
halo round each SRAM and clears the pins on the tiles' outer edges. The two
M4 tracks below each SRAM are blocked for routing (section 6).

The floorplan script finds the tiles and SRAMs by their masters, reads the
tile size from the tile's LEF and places every macro on the grids of
section 2. It stops on an SRAM in any orientation other than R0, R180, MX
or MY, and on SRAMs that reach beyond tiles 0 and 1 or tile 7. A planned
abstract of the tile at 68% (92.1 um by 274.3 um) stands in for the tile
while the tile flow has not written its own, as in the continuous
integration run.

2. Sizes
========

The outline follows from the tile's size as derived in the specification,
section 10.2. For the tile of run R36 (113.400 by 338.040 um) it is
979.398 by 387.180 um with a strip of 48.0 um. The positions in the strip
are derived below in um. The SRAMs take 4 x 16.72 um of the width under
tiles 0 and 1, the back-to-back gap takes 5.616 um, and the rest is shared
by the three pockets in the ratio 2:3:3.

================================  ============================================  ==========
Item                              Derivation                                    Value
================================  ============================================  ==========
grid for tiles, SRAMs, pockets    site 0.054, M3 0.036 and M5 0.048 pitches     0.432
grid for SRAM and tile heights    M4 pitch                                      0.048
grid for the strip                M4 and M6 pitches together                    0.192
width under tiles 0 and 1         118.800 + 113.400                             232.200
back-to-back gap                  5.4, rounded up, no rows                      5.616
free width                        232.200 - 4 x 16.720 - 5.616                  159.704
port pocket                       2/8 of the free width, rounded down           39.744
pocket of each child pair         3/8 of the free width, rounded down           59.616
result pocket                     (113.400 - 2 x 16.720) / 2, rounded down      39.744
SRAM upper edge                   1.104 + 42.000                                43.104
band above the SRAMs              48.000 - 43.104, rows from 44.184             4.896
M4 blocked below each SRAM        two tracks, y from 1.008 to 1.080             0.072
================================  ============================================  ==========

The 134 child port pins take the left edge from 0.5 um to 42.6 um, below
the tile row, and the 67 parent port pins the same span of the right edge.
A smaller tile leaves smaller pockets (28.944 um and 43.632 um for the tile
at 68%), because the SRAMs stay under tiles 0 and 1 and tile 7.

3. Outline and utilization
==========================

Utilization of the top counts the standard cells (taps included) and the
SRAMs over the block's area less the tiles and channels. The figures of
the routed top on the tile of R36 (run R42) are listed below, from the block geometry
check of its final DEF.

=====================  ================================
Figure                 Value
=====================  ================================
outline                979.398 x 387.180 um
aspect (width:height)  2.53
block area             379,203 um²
top area               59,756 um²
cells, taps included   38,774 (4,581 um²)
SRAMs                  6 (4,213 um²)
utilization            14.7%
=====================  ================================

The aspect meets the requirement of 2.35 to 2.65. The area exceeds the
266,000 um² of the requirements because the tile routes only at about 43%,
and the tile at 68% would bring the block to about 261,000 um². The 62%
utilization of the top cannot be reached with upright SRAMs under or beside
a row of these tiles, as the specification, section 10.2, derives.

4. Ports
========

Ports are placed on the die edges by region, on M4 and M6 on the side edges
and on M5 and M7 on the bottom edge, as listed below.

===========================================  ============================================
Ports                                        Place
===========================================  ============================================
clk, rst_n                                   bottom edge at x = 1.164 and 1.644 um
child0_*, child1_*                           left edge, 0.5 um up to 42.6 um
parent_*                                     right edge, 0.5 um up to 42.6 um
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
M5     vertical     0.12    5.4      strip and end bands
M6     horizontal   0.288   5.4      strip and end bands
M7     vertical     0.544   10.8     whole block
M8     horizontal   1.6     21.6     whole block
M9     vertical     1.6     43.2     whole block, supply pins
M5     vertical     0.12    2.16     over each SRAM
M6     horizontal   0.288   5.4      over each SRAM, in VDD and VSS pairs
=====  ===========  ======  =======  =====================================

The block's M5 and M6 straps stop 0.5 um short of every tile, because a
strap that ended nearer broke the M6 spacing to the tile's obstruction. The
vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the default arrays break the ASAP7 via spacing rules above
M6. Every strap of VDD and VSS is connected.

6. Global route
===============

The top routes signals on M2 to M7 and holds back 15% of each layer. The
strip was set from the global route of the route stage, which runs after
the clock tree and the hold buffers, on the tile of R36 (run R42). With a strip of
48.0 um it ends without overflow, so the strip was not grown. The result is
listed below per layer.

=====  ==========  =======  =====  ========
Layer  Resource    Demand   Usage  Overflow
=====  ==========  =======  =====  ========
M2     2,214,110   61,083   2.8%   0
M3     2,576,741   89,651   3.5%   0
M4     1,998,494   196,187  9.8%   0
M5     1,985,790   40,436   2.0%   0
M6     1,343,858   138,946  10.3%  0
M7     6,963,847   22,959   0.3%   0
=====  ==========  =======  =====  ========

Tile 0's lower-left corner no longer carries the top's traffic. The child
ports and the load wires meet in the port pocket and the left end band, the
clock trunk leaves the corner over the child SRAMs on M6 and M7, and the
wires to the tiles' bottom pins use the band above the SRAMs. The tightest
gcells lie over the SRAMs, where their M6 straps leave one to four of the
eight M6 tracks of a gcell.

The arrangement of the child SRAMs was chosen from the runs below, all on
the tile of R36 with a strip of 48.0 um.

===============================================  ============================================
Child SRAMs                                      Global route
===============================================  ============================================
four facing left, 20.3 um in front of each       1 M6 edge over after placement, over
                                                 ``u_c1_ram0``
four facing left, 36.3 um in front of each       0 after the tree; 2 M6 edges over at SRAM
                                                 edges once setup repair was priced as in
                                                 the tile
two pairs, pockets of 36.3 and 54.4 um           0 after the tree, with that pricing
two pairs, pockets of 39.7 and 59.6 um (kept)    0 after the tree, with that pricing
===============================================  ============================================

With four SRAMs facing one way, an intake's logic spread over two pockets
and its wires crossed an SRAM on M6 at strap height. The pairs keep each
intake's write and the loader's read of one child in one pocket.

The kit's SRAM has no layout, so the checks draw its LEF pins as metal. Its
lowest signal pin (``rd_out[0]``) stands on the track of the lowest supply
stripe, 24 nm from the stripe's end. A top wire on either of the two M4
tracks just below the SRAM merges, in the M4.S.4 rule, with both the stripe
and the wire on that pin, and leaves the 24 nm gap as a notch. Those two
tracks are blocked under every SRAM. The blockage counts as wide metal,
so it ends 72 nm below the lowest pin. Without it the kit's deck found six
M4.S.4 markers beside the lowest pins of three SRAMs, and with it none
beyond the abstract's own around any of the six.

7. Clock tree
=============

The ``clk`` pin is at the lower-left corner. A trunk of buffers runs from it
over the child SRAMs and along the middle of the strip to the middle of the
row, with a repeater about every 125 um. There the tree splits into the
tile branch and one register branch for each group of units. The tile
branch is symmetric. It rises to the band above the SRAMs and drives two,
four and then eight groups along it, with a buffer for every 125 um of each
split and none for a split shorter than half of that. The trunk and all
branch wires are routed on M6 and M7.

Each register branch runs along the trunk's line to the middle of its sinks,
where the tree builder grows a local tree. Each clock gate gets a local tree
of its own. The groups are listed below.

===========  ======================================  =====
Branch       Units                                   Sinks
===========  ======================================  =====
child        intakes, loader, child SRAMs            2,765
strip        sequencer, counters, crossing,          241
             register file, reset
collector    collector, result SRAMs                 1,175
===========  ======================================  =====

A unit therefore never has its registers on two trees that agree only in
their mean arrivals, and the intakes' and the collector's port registers
sit on the tree of their unit. Each SRAM is joined to the leaf net of the
nearest register of its own group, and one more than 20 um away gets a
buffer beside its pin. Each clock gate is moved up its local tree by the
latency of its own tree.

The tile's registers lie the tile's own insertion behind its clock pin
(288 ps at SS and 200 ps at FF). Delay buffers are put in front of the
earlier of the register branches and the tile branch until the two means
lie within 12 ps, after the three register branches have been brought
within 15 ps of each other. The flow's own figures at the routed stage
include the 297 port registers, the registers that take a child or parent
port through logic alone, which the port budgets of the interface
specification count from the mean arrival. The flat figures of both routed
levels, from extraction, are listed below.

============================================  ===========  ===========  ==========
Figure                                        SS           FF           Target
============================================  ===========  ===========  ==========
top registers, mean (flow)                    566.6 ps     385.9 ps     --
port registers, mean (flow)                   552.4 ps     379.1 ps     --
tile clock pins (flow)                        295 to 309   219 to 231   --
insertion, pin to any register (flat)         630.4 ps     447.9 ps     650 ps
skew over all registers (flat)                104.7 ps     81.5 ps      120 ps
neighbouring tile clock pins (flat)           6.8 ps       5.7 ps       30 ps
============================================  ===========  ===========  ==========

The port budgets count from the register nearest the mean arrival, which
the constraints pick as they are read. The route and ECO stages read them
again once they have parasitics, since without wires that register is
another one.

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

==============================================  =================================
Rule                                            Limit
==============================================  =================================
tiles                                           8, in one row
channel between neighbouring tiles              above 0 and at most 10 um
top standard cells overlapping a channel        0
SRAM orientation                                R0, R180, MX or MY
SRAMs                                           in the strip, below the tile row
child SRAMs                                     under tiles 0 and 1
result SRAMs                                    under tile 7
free width in front of each SRAM's pins         10 um, no macro in it
cells on each SRAM's signal nets                median not behind the SRAM
child ports                                     left edge, below the row
parent ports                                    right edge, below the row
control, interrupt and test ports               bottom edge, middle third
clk and rst_n                                   within 5 um of the corner
signal ports and wires                          M7 and below
==============================================  =================================
