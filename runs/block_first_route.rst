.. ===========================================================================
.. block_first_route.rst : top on the routed tile, flat hop timing and clock
.. ===========================================================================

===================================================
Run record: the block on the routed tile's views
===================================================

1. Run
======

Run R19 took the top of 4fbba49 from synthesis to GDS on the views of run
R16's routed tile (RTL of 943030c, 0.40 utilization, after the ECO stage):
its abstract, its three Liberty views, its final netlist, SPEF and GDS. The
tile's files were copied into the build and held as they were with make's
``-o``, so that the top's stages ran alone::

    make THREADS=3 -o ...tile files... top-cts top-route top-final top-gds
    make THREADS=3 -o ... FLAT_TOP_SPEF=build/cardoon_qrd/final_slow.spef flat-timing
    make THREADS=3 -o ... FLAT_TOP_SPEF=build/cardoon_qrd/final_slow.spef clock-report

The top's final stage writes one SPEF for each corner (``final_slow.spef``
and ``final_fast.spef``, equal, since the kit has one set of extraction
rules), while the block checks look for ``final.spef`` by default, hence the
override.

2. Top
======

The top routed with no violation and its GDS was merged with the tile's.

===========================  ==================================
Figure                       R19
===========================  ==================================
die                          1002.834 um by 355.320 um (2.82:1)
top cells                    34,152 (4,285 um2)
top utilization              19.8% against 62%
channels                     7, no cells in them
tile link pins               3,808 on 8 tiles, none off height
router violations            0
stage times                  cts 88 s, route 59 s, gds 124 s
===========================  ==================================

Setup after routing misses at SS. The worst paths run from the tiles'
scan-chain ends to the block's ``scan_out`` ports, which the func SDC times
against the port budget:

.. code-block:: text

   Startpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[3] (output port clocked by clk)
   Corner: slow
          -293.7   slack (VIOLATED)

The stage report's first line shows +405.9 ps, because its slack table takes
the first path group (the synchronizer's path delay) and not the worst one;
the TNS of -9.2 ns there is the real one.

3. Flat hop timing
==================

Both levels' routed netlists and extracted parasitics were linked flat, each
of the eight tile instances with its own copy of the tile's SPEF, and every
tile-to-tile hop was timed in func and shift. Every hop meets setup and hold
at both corners.

======  ======  =====  ==========  ============  =========  ============
Link    Corner  Hops   Setup (ps)  Mode          Hold (ps)  Mode
======  ======  =====  ==========  ============  =========  ============
load    SS      924    130.6       func          194.1      shift
refl    SS      945    91.1        func          61.4       shift
unload  SS      518    50.8        func          75.5       shift
ret     SS      945    136.7       func          126.9      shift
load    FF      924    372.5       func          87.6       shift
refl    FF      945    354.4       func          25.6       shift
unload  FF      518    332.6       func          29.4       shift
ret     FF      945    395.6       func          53.9       shift
======  ======  =====  ==========  ============  =========  ============

.. code-block:: text

   FLAT TIMING PASS: 0 misses at slow
   FLAT TIMING PASS: 0 misses at fast

4. Clock tree
=============

The flat clock report at SS, from the clk pin to all 151,288 register clock
pins of the block:

.. code-block:: text

   least insertion (ps)            580.7         --  u_reset.tile_reset_q[6]$_DFF_P_/CLK
   mean insertion (ps)             670.1         --
   largest insertion (ps)          697.7      650.0  u_tile0/u_store...upper_entry[20]$_DFF_P_/CLK
   skew across the block (ps)      117.1      120.0
   neighbour tiles (ps)              5.6       30.0  u_tile3 and u_tile4
   CLOCK TREE FAIL: 1 misses at slow

Insertion misses by 48 ps. The top's tree was balanced to a tile insertion
of 250 ps, the figure of the smaller tile of R9, while the tile of R16, which
is 112 um by 335 um, inserts more. Skew and the neighbour spread are met.

5. Unchecked
============

The sign-off command was not run on the block. The FF clock report, IR drop
of the block and the shift-mode slack of the top were not read. The run
lies outside the CI build and used copied tile views.
