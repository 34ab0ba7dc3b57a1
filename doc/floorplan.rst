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

==============  ========  ===========  ===================================
Instance        Column    Orientation  Pins face
==============  ========  ===========  ===================================
u_c0_ram0       left      MY           tile 0
u_c0_ram1       left      MY           tile 0
u_c1_ram0       left      MY           tile 0
u_c1_ram1       left      MY           tile 0
u_res_ram0      right     R0           tile 7
u_res_ram1      right     R0           tile 7
==============  ========  ===========  ===================================

A band of 16 um between each SRAM column and its end tile holds the SRAM
interface registers, the hold buffers at the SRAM inputs, the loader or the
collector, and the tie cells of the end tile's unused link inputs. The load
wires reach tile 0's lowest left pins from this band, and the unload wires
leave tile 7's lowest right pins into it.
The channels between tiles are covered by hard placement blockages and have
no rows, so they hold neither logic nor tap cells. Rows are cut 2.7 um to the
left and right of every macro and 1.08 um above and below it, which keeps a
halo round each SRAM and clears the pins on the tiles' outer edges.

The floorplan script finds the tiles and SRAMs by their masters, reads the
tile size from the tile's LEF, and places every macro on the grids of section
2. Until the tile flow writes its abstract, a planned abstract of 56 um by
168 um with the link pins of the interface specification, section 7, stands
in its place.

2. Sizes
========

The width is set by the tile row and the two end regions. The height is set
by the child SRAM column over the child port band, because four SRAMs of
42.0 um stand taller than a tile. The terms are listed below in um.

===============================  ==========================================  ==========
Item                             Derivation                                  Value
===============================  ==========================================  ==========
grid for tiles and end regions   site 0.054, M3 0.036 and M5 0.048 pitches   0.432
grid for SRAM and tile heights   M4 pitch                                    0.048
core margin                      keeps the straps clear of the ports         1.08
tile pitch                       56 + 5, rounded up to the grid              61.344
channel                          61.344 - 56                                 5.344
tile 0 at                        1.08 + 16.72 + 16, rounded up               34.128
tile row                         7 x 61.344 + 56                             485.408
block width                      34.128 + 485.408 + 16 + 16.72 + 1.08        553.338
port band                        child and parent ports                      12.96
SRAM pitch                       42.0 + 0.48                                 42.48
child column top                 1.08 + 12.96 + 3 x 42.48 + 42.0             183.504
strip                            183.504 - 168, at least 15.0                15.504
block height                     183.504 + 1.08, rounded up to a row         184.68
===============================  ==========================================  ==========

The 134 child port pins need about 7.5 um of the left edge and the 67 parent
port pins about 4 um of the right edge. The port band is 12.96 um rather than
the 10.8 um that the pins alone need, and the end band is 16 um rather than
the 10 um that the load and unload wires need. Both were widened after the
global route of section 6. Each SRAM input also needs room for about five
hold buffers near its pin, which the wider band provides.

3. Outline and utilization
==========================

Utilization of the top counts the standard cells (taps included) and the
SRAMs over the block's area less the tiles and channels. The figures below
are from the first synthesis of the top RTL (22,990 cells), with 3,353 um² of
cells placed, taps included, and 4,213 um² of SRAMs.

=====================  ==================
Figure                 Value
=====================  ==================
outline                553.338 x 184.680 um
aspect (width:height)  3.00
top area               20,642 um²
utilization            36.7%
=====================  ==================

The requirements ask for about 2.5:1 and 62%, and with upright SRAMs both
cannot be met. The tile row is 168 um tall and 485 um long, so the outline's
proportions are nearly fixed by it. A taller strip moves the aspect towards
2.5 and the utilization away from 62%, as the trade below shows for the same
cells.

==========================================  ========  ======  ===========
Outline                                     Strip     Aspect  Utilization
==========================================  ========  ======  ===========
chosen, set by the child column             15.5 um   3.00    36.7%
strip of the architecture plan              28 um     2.81    27.5%
aspect of 2.5                               52.3 um   2.50    18.5%
utilization of 62%                          0.3 um    3.27    62.0%
child SRAMs in two columns of two           about 8   3.29    33.1%
==========================================  ========  ======  ===========

A strip of 0.3 um leaves no room for the strip logic or for the child ports
under a 169.4 um column, and two columns of child SRAMs widen the block more
than they lower it. End bands of 12 um instead of 16 um would give 2.95 and
39.6%, at the cost of the routing margin of section 6. The
chosen outline is therefore the nearest that can be built. It is fixed with
the rest of the outline at RTL freeze.

4. Ports
========

Ports are placed on the die edges by region, on M4 and M6 on the side edges
and on M5 and M7 on the bottom edge, as listed below.

===========================================  ============================================
Ports                                        Place
===========================================  ============================================
clk, rst_n                                   bottom edge at x = 1.16 and 1.64 um
child0_*, child1_*                           left edge, 0.5 um up to the child column
parent_*                                     right edge, 0.5 um up to the result column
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

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the default arrays break the ASAP7 via spacing rules above
M6. Every strap of VDD and VSS is connected. Static IR drop has not been
analysed yet (the tile has no power figure).

6. Global route
===============

The top routes signals on M2 to M7 with the platform's capacity adjustment of
0.25 on each layer. The tiles are routed as macros. The result of the first
synthesis is listed below per layer.

=====  =========  =======  =====  ========
Layer  Resource   Demand   Usage  Overflow
=====  =========  =======  =====  ========
M2     629,426    50,414   8.0%   0
M3     778,743    74,908   9.6%   0
M4     610,609    115,422  18.9%  0
M5     638,776    37,568   5.9%   0
M6     1,388,075  65,850   4.7%   0
M7     1,641,967  39,295   2.4%   0
=====  =========  =======  =====  ========

The strip and both end regions route without overflow. The tightest area lies
in the strip under tile 1, at 83% of what the detailed router can fill. The
child intakes are the densest logic of the top, and their port wires run from
the lower-left corner into the strip. The sizes were set from the runs below,
all on the same netlist except the first.

============================================  ==============  ============
Floorplan                                     Overflow cells  Tightest area
============================================  ==============  ============
port band 10.8, end band 12, M2 at 0.5        8               93%
port band 12.96, end band 12                  0 to 2          90 to 94%
port band 12.96, end band 14                  2               93%
port band 10.8, end band 16                   2               93%
port band 12.96, end band 16                  0               83%
============================================  ==============  ============

Overflow of one track in a few cells came and went with small changes of the
netlist and the placement until both bands were widened. Cells are placed
with one site of padding on either side for the same reason. Detailed routing
of the top has not been run.

7. Checks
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
