.. ===========================================================================
.. top_clock_branches.rst : top runs R21 to R25, clock tree and corner
.. ===========================================================================

======================================================
Run record: R21 to R25, the top's clock and its corner
======================================================

1. Starting point
=================

Run R19 routed the top on the R16 tile's views without a violation, but the
flat clock report of both routed levels found 697.7 ps from the ``clk`` pin to
the deepest tile register against the 650 ps limit, and the top's scan
outputs missed setup by 293.7 ps in func. The top's tree reached the tile
clock pins at about 395 ps, and the tile inserts about 300 ps of its own.
At clock-tree estimate the path to tile 7's pin had 13 buffers:

.. code-block:: text

   clk (in)                          19.0
   clk_trunk3666/Y (BUFx16f)         74.4    the port drives 100 um of trunk
   ... five more trunk buffers      239.0
   clk_tile3677/Y (BUFx16f)         264.8    a buffer for a 7 um stub
   ... six tile-branch buffers      453.4
   u_tile7/clk                      454.3

2. Changes and runs
===================

The clock branches took a buffer for every split of the tile branch,
however short, and the clk port drove the first 100 um of the trunk itself.
c4a4ebb gives each branch round(length / step) buffers, none for a stub,
puts a buffer at the pin, and sets the step to 110 um. The scan ports got no
external delay in func (c4a4ebb, 674dbc3), since they are driven and sampled
only in shift.

================================================  ====================================================
Run                                               Result
================================================  ====================================================
R21, R16 views, new branches, strip 18.72 um      tile pins 330 to 353 ps routed; one M2 edge over at
                                                  tile 0's lower-left corner after the tree
R22, R16 views, strip 20.16 and 19.68 um          one and three edges over at the same corner; on the
                                                  planned abstract, DRT-0073 on all 7,214 tile pins
R22, R16 views, the R19 tree, strip 18.72 um      one edge over: the new branches are not the cause
R22, a region of 5% held back at the corner       39 edges over, along the region's edge
R23, R20 views, strip 18.72 um, a fifth held      one M6 edge over at the corner (capacity 21, 22)
R24, R20 views, 15% held back                     0 violations, -30.7 ps at SS, hold -5.6 ps at FF
                                                  before the new ECO stage and +8.1 ps after it
R25, as R24 with a buffer for far SRAMs           0 violations, -28.7 ps at SS, hold met; flat clock
                                                  insertion, skew and neighbours met
================================================  ====================================================

The corner under tile 0 carries every wire between the left end and the
rest of the top. With a fifth of each layer held back in global routing it
stayed within one track of full in every run, and which run overflowed
depended on small changes of the netlist and the tree. A strip taller by
1.44 um or 0.96 um moved the tiles off the M6 track grid of the planned
abstract's pins and did not clear the corner on the real one. The top uses
at most an eighth of any layer, so d23bcf5 holds back 15% everywhere.

In R24 the latest clock pin of the block was an SRAM, ``u_c1_ram1``, hung on
the leaf net of a register 63 um away (656.3 ps). b6e6ab6 gives an SRAM more
than 20 um from its register a buffer beside its pin, fed from the leaf
buffer's input.

3. Results
==========

The flat figures below come from both routed levels, each with its own
extracted parasitics (``make clock-report flat-timing block-geometry``).

====================================  ==========  ==========  ==========
Figure                                R19         R24         R25
====================================  ==========  ==========  ==========
insertion from clk, SS                697.7 ps    656.3 ps    630.2 ps
skew across the block, SS             117.1 ps    89.1 ps     57.4 ps
neighbouring tiles, SS                5.6 ps      23.1 ps     10.3 ps
top setup WNS after routing, SS       -293.7 ps   -30.7 ps    -28.7 ps
top hold after routing, FF            +0.7 ps     +8.1 ps     +4.7 ps
router violations                     0           0           0
worst hop setup, SS                   50.8 ps     82.9 ps     83.9 ps
worst hop hold, FF                    25.6 ps     21.0 ps     21.0 ps
top utilization                       19.8%       20.8%       20.8%
SLVT share of the top                 8.0%        8.6%        21.6%
====================================  ==========  ==========  ==========

R24 and R25 use the R20 tile, whose own insertion is 26 ps shorter than
R16's. The top's worst setup path is now a child port into its intake:

.. code-block:: text

   clock network delay (propagated)     626.9   mean arrival at the port registers
   input external delay                 981.9
   child1_data[9] (in)                  983.1
   hold5204 ... hold5209, input153     1200.4   six hold buffers and the port buffer
   u_intake1.beat_data[9]$_DFF_P_/D    1260.6
   capture clock                        561.1   slack -30.7

The intake registers are clocked 66 ps before the mean arrival that the
port budgets count from at SS, and after it at FF, so their hold repair
takes setup at SS.

All 36 scan chains of R25 were flushed through the routed netlists of both
levels (``make scan-shift-block``): 32 tile chains of 4,568 flops and the top's
chains of 1,704, 1,705, 1,705 and 246 flops.

4. Not checked
==============

Sign-off's own clock checks, which hold the port registers to 30 ps of the
mean, ran in the block's sign-off run afterwards. The hold buffers on the
child ports were not removed.
