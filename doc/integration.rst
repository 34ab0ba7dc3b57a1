.. ===========================================================================
.. integration.rst : notes for placing the merge node on the chip
.. ===========================================================================

=========================================
Cardoon-QRD merge node: integration notes
=========================================

1. The block on the chip
========================

``cardoon_qrd`` merges two QR problems of the uplink detector into one. The
chip's 64-antenna receiver reduces its four antenna groups through a
two-level merge tree, so it carries three instances of the block. Each
instance is a hard macro with its own clock tree and power grid. Its function,
floorplan and clocking are given in the specification, and its ports,
registers and resets in the interface specification.

2. Merge tree
=============

Each node takes one problem from each of its two child ports and sends the
merge on its parent port. Child 0 supplies the upper factor of the stacked
problem and child 1 the lower one. The two lower nodes take their child
streams from the feeders of the four antenna groups, and the upper node takes
the parent streams of the two lower nodes. The intended connection is listed
below.

===========  =========================  =========================  ====================
Node         child 0                    child 1                    parent
===========  =========================  =========================  ====================
lower A      feeder of group 0          feeder of group 1          child 0 of upper
lower B      feeder of group 2          feeder of group 3          child 1 of upper
upper        parent of lower A          parent of lower B          detector back end
===========  =========================  =========================  ====================

A node merges only problems with equal indices (interface specification,
section 3.3). The feeders must therefore give the four problems of one
channel use the same 16-bit index. The nodes pass the index on unchanged. A
problem that has no partner is dropped and counted, so a feeder that falls
behind costs merges and does not pair problems of different channel uses.

All stream ports are on ``clk`` and follow the valid/ready rules of the
interface specification, section 3.1. A parent port cannot be wired straight
to a child port of the next node. A register stage must stand between them
(section 5.2).

Every node must be configured (CTRL.ENABLE) before its child ports accept a
header. A node whose parent port is held off fills its result buffers and then
stops taking merges, which in turn holds off its children.

3. Outline and pins
===================

3.1 Outline
-----------

The eight tiles stand in one row over a strip of top logic, and the six
SRAMs stand upright in the strip, the four child SRAMs under tiles 0 and 1
and the two result SRAMs under tile 7. The figures below are those of the
routed block of run R76 on the tile of run R74, the layouts of main. Each is
read from the file named beside it, so that a later run changes this table
and not the text.

=====================  ===========================================  =================
Item                   Run R76 (tile R74)                           Read from
=====================  ===========================================  =================
block                  979.398 x 387.180 um, 2.53:1, 379,203 um²    block LEF
tile                   113.400 x 338.040 um                         tile LEF
tile row               8 tiles at y = 48.000 um, x = 17.280 um      block DEF
                       + t x 118.800 um for tile t
channels               7 of 5.400 um                                block DEF
strip                  48.000 um below the tile row                 block DEF
child SRAMs            y = 1.104 um, x = 57.024, 133.488, 155.952   block DEF
                       and 232.416 um
result SRAMs           y = 1.104 um, x = 854.064 and 939.600 um     block DEF
=====================  ===========================================  =================

The outline of the specification, section 10.2, is smaller, because the
tile routes without a violation only at about 47% utilization against the
68% of the requirements.

3.2 Pins
--------

Every signal pin lies on the left, right or bottom edge, and the top edge has
none. The groups below are taken from the pin order file of run R45, which
lists each pin with its edge, offset, layer and direction. Offsets are in um
to the pin centre, from the bottom end of the left and right edges and from
the left end of the bottom edge.

===============================================  ======  ===================  ========  ====
Pins                                             Edge    Offset (um)          Layers    Pins
===============================================  ======  ===================  ========  ====
``clk``                                          bottom  1.164                M5        1
``rst_n``                                        bottom  1.644                M5        1
``child0_*``, ``child1_*``                       left    20.560 to 42.320     M4, M6    134
``parent_*``                                     right   32.700 to 42.576     M4, M6    67
``hclk``, ``hresetn``, ``ahb_*``, ``irq``        bottom  441.564 to 538.044   M5, M7    89
``scan_en``, ``test_mode``, ``scan_*``           bottom  439.836 to 539.772   M5, M7    74
===============================================  ======  ===================  ========  ====

The stream ports stand beside the strip, at the height of the SRAMs, so the
chip reaches them at the lower ends of the side edges. The control and test
pins lie within 50 um of the middle of the bottom edge.

3.3 Layers
----------

The block routes signals on M1 to M7, and M8 and M9 carry only its power grid.
Its abstract obstructs M1 to M9 and the Vt implant layers over the whole
outline. The chip must therefore route no wire over the block and reach every
pin from outside the outline. The tile's abstract obstructs M1 to M6, the
layers that the tile uses.

4. Clocks
=========

4.1 Compute clock
-----------------

The ``clk`` pin is at the lower-left corner, 1.164 um from it on the bottom
edge, where the chip's clock spine ends beside the channel estimator. Inside
the block the clock reaches every register within 650 ps of the pin (638.3 ps
at SS in flat timing of run R54, the release run's block, 636.3 ps in R47),
with 78.3 ps of skew against the limit of 120 ps (R54).

The port budgets count from the mean clock arrival at the block's own
registers in the strip, with the tiles left out, and not from the pin
(interface specification, section 2.2). The chip's clock distribution must
deliver the clock to the registers of the neighbouring blocks at that same
time, so the block's pin must be reached earlier by that latency. The mean
arrivals of sign-off run S13 (block of run R45) are listed below by corner,
with the flat insertion of R47.

===========================================  ================  ================  ================
Figure                                       SS                TT                FF
===========================================  ================  ================  ================
``clk`` flat insertion, least to most        556.3 to 636.3    --                380.6 to 448.8
``clk`` mean arrival at the registers        565.9             449.6             387.6
``hclk`` mean arrival at the registers       131.2             100.1             83.5
===========================================  ================  ================  ================

All figures are in ps. The SDC files place the budgets at these means by the
procedure ``at_mean_arrival`` of the sign-off installation
(``/opt/signoff/sdc.tcl``), which a timer of the chip must source as well, or
replace with the figures above.

4.2 Fabric clock
----------------

``hclk`` is the 350 MHz fabric clock and is asynchronous to ``clk``. The
block needs no phase relation between them.

5. Port timing
==============

5.1 Budgets
-----------

The budgets are the outside world's share of the cycle at each port, counted
from the mean arrival of section 4.1. They are listed below (interface
specification, section 2.2).

==================  ==========  ============  ============
Interface           Clock       Input (max)   Output (max)
==================  ==========  ============  ============
child0, child1      clk         355 ps        355 ps
parent              clk         320 ps        320 ps
AHB-Lite, irq       hclk        1140 ps       1140 ps
every port, shift   both        3000 ps       3000 ps
==================  ==========  ============  ============

Every block input has a minimum delay of 0 ps. The setup uncertainty is 25 ps and the hold
uncertainty 8 ps on both clocks.

5.2 Joining two nodes
---------------------

A parent port wired straight to a child port of the next node would leave one
cycle for the parent node's share, the wire and the child node's share. Each
node keeps its own share only, so the sum is over the cycle, as derived below.

============================================  ====================  ========
Term                                          Derivation            Value
============================================  ====================  ========
parent node, register to its parent port      709 - 320 - 25        364 ps
child node, its child port to the register    709 - 355 - 25        329 ps
setup uncertainty of the joined path                                25 ps
sum before any wire                           364 + 329 + 25        718 ps
clock period                                                        709 ps
============================================  ====================  ========

Put the other way, the two budgets give 320 + 355 = 675 ps outside the nodes,
while a direct join needs 709 - 25 = 684 ps there and the wire besides. The
join misses by 9 ps before any wire. ``parent_ready`` and ``childN_ready``,
which run the other way, miss by the same amount.

The chip must therefore place a register stage on ``clk`` between the nodes.
It registers valid, data and last towards the child node and ready towards
the parent node, and holds two beats, so that the registered ready does not
cut the rate. It must keep the valid/ready rules of the interface
specification, section 3.1. Its registers must be clocked at the mean arrival
of section 4.1. The parent node then leaves 320 ps for the wire into the stage
and the stage's setup, and the child node 355 ps for the stage's
clock-to-output and the wire out of it. The stage delays every beat and every
ready by one cycle.

6. Resets
=========

``rst_n`` is asynchronous and active low. ``hresetn`` is the fabric's
HRESETn, asserted and released synchronously to ``hclk`` and timed as an
AHB-Lite input. Either reset may be applied alone, both may be applied
together, and either may be released first. Both must be held at 1 for the
whole of a scan shift. The minimum lengths and the effect of each reset
applied alone are listed below (interface specification, section 5).

=========  ======================  ========================================  ========================================
Reset      Minimum length          Clears                                    Keeps
=========  ======================  ========================================  ========================================
rst_n      64 clk cycles and       problems received, merges in progress,    AHB registers, IRQ_STATUS and irq, and
           16 hclk cycles          results not yet sent, counters, sticky    the hclk copy of the counters and
                                   bits and LAST_MERGE, and STATUS bits 1    LAST_MERGE until the first copy after
                                   to 4 until the first copy after the       the reset
                                   reset
hresetn    16 hclk cycles and      AHB registers, IRQ_STATUS, IRQ_ENABLE     compute domain, which takes no new
           16 clk cycles           and irq                                   header, sends every problem it holds
                                                                             and keeps its counters
=========  ======================  ========================================  ========================================

While ``rst_n`` is low the child ports do not accept and the parent port does
not send, from the third ``clk`` edge after it falls until 4 ``clk`` cycles
after it rises. A parent problem that was being sent is cut off without
``last``. A receiving node then counts one framing error and loses that
problem and the next one, whose ``last`` closes the cut-off one. The matching
problems from the other child are dropped by index. After ``rst_n`` the compute
side takes CTRL.ENABLE afresh.

7. Control
==========

The AHB-Lite slave takes a 4 KB region (``ahb_haddr[11:0]``), word transfers
only, with zero wait states. ``irq`` is active high and level-sensitive, on
``hclk``. The register map is in the interface specification, section 4.

8. Power
========

The supply pins are ``VDD`` and ``VSS`` straps on M9, each 1.6 um wide and
over the full height of the block, 45 shapes of each net in run R48. A
``VDD`` strap stands every 21.6 um with a ``VSS`` strap 3.2 um left of it.
Below them the block has M8 straps over its whole area, M7 straps that join
the tiles' M6 supply pins, and M5 to M7 straps over each SRAM. Each tile's
supply pins are 64 ``VDD`` and 64 ``VSS`` straps on M6, 0.288 um wide at a
pitch of 5.4 um.

The static IR drop limit of 3% per rail is counted from the block's M9 pins
and shared between the levels as listed below. The drop of the chip's own
grid up to those pins comes on top and must be budgeted by the chip.

===================================================  =====  ==========================================
Part of the drop, per rail                           Limit  Measured
===================================================  =====  ==========================================
inside a tile                                        1%     0.58% in S14 on R53 (38.97 mW a tile)
block pins to the tile pins and the strip cells      2%     within the limit on R48; 2.63% in S13 on
                                                            R45, before M9 went to 21.6 um
===================================================  =====  ==========================================

The drop is static, with ideal supplies at the M9 pins and each SRAM
assumed to draw 3 mW, and the tiles count in the block's run only as their
views state, so both figures are estimates.

9. Test
=======

The block has 36 mux-D scan chains, ``scan_in[35:0]`` to ``scan_out[35:0]``.
In shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns,
with a 3 ns budget on every port. Every scan flop inverts its data, so a
chain of odd length returns its input inverted. In functional operation
``scan_en`` and ``test_mode`` must be held low. The chains of run R45 are
listed below, those of the tiles as traced through the tile of run R41.

==========  =====  ===========================  =======================================
Chains      Clock  Flops                        Length
==========  =====  ===========================  =======================================
0 to 31     clk    tile t, its chains 0 to 3    4,727 on even chains, 4,728 on odd ones
32          clk    top, left                    1,704
33          clk    top, middle                  1,705
34          clk    top, right                   1,705
35          hclk   top                          246
==========  =====  ===========================  =======================================

The block holds 156,640 scan flops, and a full load takes 4,728 shift cycles.
The pin order file of each run gives the lengths of that run.

10. SRAM timing
===============

The six SRAMs have a typical timing view only, which the block's views of
every corner read. The SDC derates their delays and checks by 10%. Every
figure of a path through an SRAM is therefore an estimate, in the Liberty
views as in sign-off.

11. Views handed over
=====================

``make handoff`` builds every view of the tile, then every view of the block,
checks each Liberty view against its routed level and writes
``build/handoff/manifest.txt``. The manifest lists each view with its size,
the make target that made it, the commit and whether the tree was clean. The
target fails if a listed view is missing or empty. The views, their make
targets and their files are listed below, with ``<level>`` for ``qrd_tile``
or ``cardoon_qrd``.

===========================  ======================  ===============================================
View                         Make target             File
===========================  ======================  ===============================================
GDS                          top-gds, tile-gds       build/<level>/final.gds
LEF abstract                 top-final, tile-final   build/<level>/<level>.lef
Liberty, SS, TT and FF       top-views, tile-views   build/<level>/<level>_slow.lib, _typical.lib,
                                                     _fast.lib
check of each Liberty view   top-views-check,        build/<level>/reports/views_check_<corner>.txt
                             tile-views-check
netlist without supply pins  top-final, tile-final   build/<level>/final.v
netlist with supply pins     top-supply-netlist,     build/<level>/final_pg.v
                             tile-supply-netlist
SPEF, every corner           top-final, tile-final   build/<level>/final.spef
SDC, func and shift          (source)                constraints/<level>_func.sdc, _shift.sdc
pin order                    top-pin-order,          build/<level>/pin_order.txt
                             tile-pin-order
reference model              (source)                model/
bench cases                  (source)                tests/cases/
===========================  ======================  ===============================================

Each Liberty view is written in a session of its own corner from the final
database, the SPEF and the func constraints without their driving cell. The
block's view reads the tile's view of the same corner. In these views
``scan_en`` and ``test_mode`` have no arc, since case analysis holds them,
and neither have ``ahb_htrans[0]`` and ``ahb_hwdata[31:4]``, which reach no
register. The block's view gives ``rst_n`` plain setup arcs against ``clk``
and ``hclk`` in place of the SDC's bound on an asynchronous input, so the chip
must time ``rst_n`` as asynchronous, by its own bound and with no hold check.

Each view is checked against the routed level it stands for, read with the
same SDC and SPEF. For every single port and the first, middle and last bit
of every bus, the block's ``rst_n`` aside, the check compares the setup and
hold of each input edge and the late and early clock-to-output of each output
edge. Delays are compared after the SDC's 5% cell derates, which a timer of
the chip applies to the view's arcs as well. The check fails when a figure
differs by more than 5 ps, which is well above the tables' own interpolation
and well below the error of a view of another corner. The results on runs
R36 and R37 are listed below.

=====  =======  =================  =================
Level  Corner   Figures compared   Largest difference
=====  =======  =================  =================
tile   SS       304                0.60 ps
tile   TT       304                0.42 ps
tile   FF       304                0.35 ps
block  SS       168                1.23 ps
block  TT       168                1.20 ps
block  FF       168                0.93 ps
=====  =======  =================  =================

The kit has one set of extraction rules, so one SPEF serves every corner. The
corners differ in their cells only, and no corner has parasitics of its own.

The block's GDS holds the tile's GDS in each tile place. The kit has no
layout of the SRAM, so the block's GDS holds each SRAM as the shapes of its
LEF abstract, and the chip's GDS must put the memory's own layout in their
place.

Both netlists leave out the tap and filler cells. The one with supply pins
connects ``VDD`` and ``VSS`` on every cell, tile and SRAM.

The SDC files are read as they stand. Each names its mode in its title, and
each timing exception carries its reason in a comment above it.

The pin order file lists every signal pin with its edge, offset, layer and
direction, sorted by edge and offset, and then the length and clock of each
scan chain as traced in the final netlist. It fails to build if a pin lies on
no edge or if the DEF and the LEF disagree on the die or the pins.

12. Open items
==============

The block is not signed off. The tile misses setup at SS by 43.2 ps on the
tile of run R74 (sign-off run S21), and the block's minimum period at the
tile pins follows from it. The README lists every open item with its figure.
