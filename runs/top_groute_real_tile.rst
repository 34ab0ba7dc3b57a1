.. ===========================================================================
.. top_groute_real_tile.rst : top global route on the tile abstract
.. ===========================================================================

=============================================
Run record: top global route on tile abstract
=============================================

1. Run
======

The top flow was run to global route with ``make THREADS=4 top-groute
top-image`` on the tile abstract that the tile flow writes (81.216 um by
241.920 um) in place of the planned one. The top netlist has 22,850 cells
from synthesis in both runs below. Timing is taken at the SS corner from
placement, with ideal clocks and placement parasitics.

2. Failing global route
=======================

With the child SRAM column standing on the port band at the bottom of the left
end (run 1), the global route ended with two tracks of overflow, one on M4 and
one on M6. Both edges lie at tile 0's lower-left corner, as the congestion
report shows (net lists shortened).

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_03348_ net:_03349_ net:_08963_ net:_08968_ ... net:net413 net:net826
       comment: capacity:23 usage:24 congestion:1
       bbox = (33.6300, 13.6800) - (34.2000, 14.2500) on Layer -
   violation type: Horizontal congestion
       srcs: net:_08936_ net:_27709_
       comment: capacity:6 usage:2 congestion:1
       bbox = (33.6300, 14.8200) - (34.2000, 15.3900) on Layer -

The router put its tightest window at (33.1, 12.5) to (35.3, 14.8) um, at 94%
of what the detailed router can fill.

3. Diagnosis
============

The tile abstract obstructs M1 to M6 over the whole tile, where the planned
abstract had left M6 open. M7 runs vertically, so every horizontal wire
between the left end region and the rest of the top must pass under tile 0,
within the 15.0 um strip. The overflowing gcells are where these wires turn
between the end band and the strip.

The tile is now taller than the child column, so the column no longer set the
height and stood at the bottom of the left end, leaving a free area of
16.72 um by 73 um above it, far from the child ports and the load pins. The
intake and loader logic was placed largely in the strip under tiles 0 and 1
instead (507 of the 728 named cells of ``u_intake0`` at x = 100 to 200 um).
Its wires then ran back round the corner to the ports, the SRAMs and tile 0's
left pins. Of the 325 nets crossing under tile 0 at x = 36 um, 28 were load
wires whose drivers sat in the strip. The sources of the first gcell include
such load wires (``_08963_`` and ``_08968_``, tile 0 ``load_in_data[26]`` and
``[31]``, driven from x = 36.8 and 39.2 um) and registers of ``u_intake1`` in
the end band that drive buffers under tile 0. The second gcell holds the
``load_in_valid`` wire and the single tie-low net of the top (385 pins,
mainly tile 0's and tile 7's unused link inputs).

4. Fix
======

The child column now stands flush with the top of the tile row (lowest SRAM
at 87.504 um), so the free area lies at the bottom of the left end, between
the port band and the column. The intake and loader logic is placed there,
beside the child ports and tile 0's load pins (2.98 um to 65.86 um above the
tile's lower edge). The outline is unchanged. With the planned abstract the
script still places the column on the port band, because the column then sets
the height.

5. Results
==========

The table below compares the two runs. Utilization counts cells (taps
included) and SRAMs over the block's area less the tiles and channels.

==============================  =====================  =====================
Figure                          Run 1, column at the   Run 2, column at the
                                bottom                 top
==============================  =====================  =====================
overflow M2, M3, M5, M7         0                      0
overflow M4                     1                      0
overflow M6                     1                      0
tightest window                 94%                    89%
wire length                     283,783 um             285,558 um
nets crossing under tile 0      325                    282
load wires among them           28                     3
die                             753.948 x 258.120 um   753.948 x 258.120 um
aspect                          2.92                   2.92
cells, taps included            29,974 (3,429 um²)     29,735 (3,421 um²)
utilization                     26.7%                  26.6%
placed WNS (setup, SS)          -207.3 ps              -120.4 ps
placed TNS (setup, SS)          -32,635 ps             -7,017 ps
failing endpoints               683                    313
==============================  =====================  =====================

Run 2 routes without overflow on every layer, and the floorplan check passes.
Its tightest window lies in the strip at (45.6, 11.4) to (47.9, 13.7) um.

6. Trials not kept
==================

Further changes were tried on the floorplan of run 2, each for a reason
listed below, and all on the same netlist.

* One tie cell per load instead of one for the whole top, because the
  tie-low net crossed the corner.
* A cell-free gap of 2.7 um either side of an end tile's outer edge in the
  strip, where the wires cross.
* A taller strip, for more horizontal tracks under the tiles.
* The M5 straps moved by half a pitch, because a strap pair stands within
  0.4 um of tile 0's edge.
* Another placement target.

None was kept, because none gave a result that held when the netlist or the
placement changed slightly. The results are listed below.

======  ================  ==========  =============  ========  =======
Strip   Corner gap        Tie cells   Other          Overflow  Tightest
======  ================  ==========  =============  ========  =======
15.0    none              per load                   3         93%
15.0    tiles 0 and 7     per load                   0         88%
15.0    tile 0            per load                   1         90%
17.0    tile 0            per load                   0         88%
17.0    tile 0            one                        2         94%
20.0    tile 0            per load                   1         86%
20.0    tile 0            one                        0         91%
15.0    none              one         M5 moved       1         92%
15.0    none              per load    M5 moved       3         96%
15.0    tile 0            one         target 0.50    7         95%
15.0    tile 0            per load    target 0.50    5         94%
15.0    tile 0            one         target 0.70    1         91%
15.0    tile 0            per load    target 0.70    1         93%
======  ================  ==========  =============  ========  =======

Most of the overflow fell again on the gcells at tile 0's lower-left corner.
The margin of run 2 there is therefore about one or two tracks, and overflow
of that size can return with any change of the netlist or of the placement.

7. Placed timing
================

Setup at SS after placement of run 2 is listed below by unit, with the worst
path of each pair of start and end units. Depth counts the cells between the
registers or port and the register, buffers from placement included.

==========================  ==========================  =========  ========  =====
Start                       End                         Endpoints  WNS (ps)  Depth
==========================  ==========================  =========  ========  =====
u_intake0                   u_intake0                   61         -120.4    14
parent_ready                u_collector                 5          -93.9     8
u_loader                    u_loader                    40         -92.0     10
u_intake1                   u_counters                  1          -86.9     16
u_intake1                   u_intake1                   36         -83.4     13
u_collector                 u_collector                 6          -77.7     13
child1_valid                u_intake1                   8          -56.2     7
rst_n                       intake, loader, collector   160        -51.9     24
child0_valid                u_intake0                   9          -16.2     7
u_intake0                   u_sequencer                 2          -12.7     18
==========================  ==========================  =========  ========  =====

The worst path runs from ``u_intake0.square_low[30]`` to
``u_intake0.energy_low[30]`` through the column energy adder, with four full
adders. The port paths use what the 355 ps and 320 ps budgets leave, before
the first register.

The AHB reset crossing now starts at an hclk register. The path from
``u_reset.ahb_reset_q`` to ``u_reset.u_ahb_to_clk.stage1`` arrives at 94.6 ps
against its 709 ps bound (slack 584.7 ps), and ``hresetn`` itself meets its
hclk paths into ``u_regs`` with 975.7 ps to spare.

Three constraint problems were seen.

* ``rst_n`` is bounded by 709 ps on the assumption that it reaches only the
  first stages of its two synchronizers. Synthesis built the test-mode reset
  multiplexer with a redundant term (``~rst_n | stage2``), so the case
  analysis on ``test_mode`` leaves a structural path from ``rst_n`` through
  the compute reset into the synchronous resets of the intakes, the loader
  and the collector. These 160 endpoints (TNS -3,379 ps) are false in
  functional mode. The bound should be limited to the synchronizer inputs, or
  the multiplexer kept as one cell.
* The top reads no timing view of ``qrd_tile``. The loader's paths into
  tile 0's load pins and the collector's 73 registers behind tile 7's unload
  pins are unconstrained, as are the 32 ``scan_out`` ports fed from the
  tiles. In all, 107 endpoints are unconstrained.
* ``rst_n`` has no input delay, which the timing check reports as a missing
  constraint. This is intended, because only the bound above applies to it.

8. Not checked
==============

Detailed routing, clock tree synthesis, timing repair, hold, the shift mode
and IR drop were not run for the top. Timing above rests on ideal clocks,
placement parasitics and the typical-only SRAM model, and is an estimate.
The tile's own timing and its link paths are not part of this run.
