.. ===========================================================================
.. top_route.rst : top timing, scan, clock tree and routing
.. ===========================================================================

===================================================
Run record: top from placement to detailed routing
===================================================

1. Run
======

The top was taken from placement through clock tree and detailed routing
with ``make BUILD=build/top2 THREADS=3 top-route top-final`` on the tile's
placed abstract (86.13 um by 256.5 um, run R7's netlist). Timing is at SS
with 5% derates and 25 ps uncertainty, and hold at FF, from placement
parasitics up to the clock tree and from extraction after routing. The tile
has no timing view yet, so the tile clock pins are balanced by the tile's
measured insertion (249.8 ps at SS, 172.4 ps at FF) and no path into, out of
or between the tiles is timed.

2. Long paths in the top's RTL
==============================

Run R10 placed the top with no repair and a WNS of -287 ps. The same netlist
with ``repair_design`` and ``repair_timing`` added to the placement reached
-85.5 ps. The paths that remained are listed below.

.. code-block:: text

   u_intake1   -85.5  14  u_intake1.square_cross[55] -> u_intake1.energy_high[30]
   u_collector -51.3   9  parent_ready -> u_collector.queue_credit[4]
   u_intake0   -38.3  19  u_intake0.stage2_first -> u_intake0.column_done[28]
   u_loader    -26.2  31  rst_n -> u_loader.word[7]
   u_sequencer -17.2  17  u_intake0.read_select -> u_sequencer.head_release[0]

Each was fixed where it starts, with results unchanged bit for bit.

* Intake energies. The square of each part, the two entry energies and the
  sum of the beat now have a register stage each, so the column stage adds
  one operand to its running sum.
* Parent port. ``parent_ready`` reached the queue's pointers and credits. It
  now reaches only the port and a skid register, and the end of a problem is
  acted on one cycle after its last beat.
* Collector sorting. The choice of result buffer looked up a 136-bit mask by
  the incoming address. Both buffers are now looked up one cycle ahead, and
  the word in front is applied to that lookup. The wide OR behind STATUS.BUSY
  is registered.
* Sequencer. The index difference of the two heads is registered, and a
  state after each release waits for it to be taken from the new heads.
* Compute reset. Synthesis built the test-mode multiplexer of each reset as
  one OA222 cell with a consensus term, through which ``rst_n`` reached 160
  registers in functional mode. Each leg is now a kept net of its own, so the
  case analysis on ``test_mode`` removes the port. ``rst_n`` now reaches only
  the first stages of its two synchronizers (slack 278 ps against its
  709 ps bound).

3. Scan chains
==============

The top's flops are swapped after the floorplan and stitched after global
placement, chains 32 to 34 on ``clk`` (1,704, 1,705 and 1,705 flops) and
chain 35 on ``hclk`` (246). The scan ports are timed in functional mode, so
a chain that ran from the middle of the bottom edge to the right end failed
by 21 ps on its ``scan_in`` wire. Each chain now runs out along every other
5 um lane and back along the rest, so that both ends stay near the ports.
No chain ends on a synchronizer's first stage. The project's scan script
keeps its earlier behaviour for the tile, whose call gives none of the new
options.

4. Clock tree
=============

The tree builder alone, rooted at the middle of the row, built 15 levels and
put the top's registers at 737 ps, and it leaves every net behind a clock
gate unbuffered when given its own root nets (765 ps of slew). The tree now
has a trunk to the middle of the row, a symmetric tile branch, and three
register branches to the left end, the strip and the right end, each with a
local tree, and one local tree behind each clock gate. The trunk and
branches run on M6 and M7, which took the tile clock pins from 461 ps to
362 ps. Twice the width took another 30 ps but overflowed M6 along the
tiles' lower edge, so it was not kept. Each gate is moved up its local tree
by its own tree's latency (55 to 94 ps), and the branches are balanced by
delay buffers. The figures after routing, from extraction, are listed below.

.. code-block:: text

   slow     registers           5120     489.1     523.2     595.7
   slow     tiles                  8     559.9     562.9     565.3
   slow     insertion 595.7 ps, skew 106.6 ps, neighbouring tile pins within 4.7 ps
   fast     insertion 397.1 ps, skew 66.9 ps, neighbouring tile pins within 4.4 ps

5. Routing
==========

The global route after the tree overflowed by one track just left of
tile 0's lower-left corner (x = 33.6 um), where the wires from the left end
cross under the tile. The hold buffers at the child SRAM inputs (1,634 over
the six SRAMs) and the scan chains add to that crossing. A taller strip
(18.72 um) moved the overflow but did not remove it. Holding back a fifth of
each layer (M2 15%) instead of a quarter ends with no overflow, and the
route of the placed top takes the same setting, since on this netlist it
overflowed by two M4 tracks at the same corner.

The first detailed route had 47 spacing markers on M6, all between block
straps and tile 5's right edge:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD inst:u_tile5
       bbox = (576.0180, 23.4330) - (576.0720, 23.7210) on Layer M6

The block's M6 straps began 54 nm from the tile's M6 obstruction. A halo of
0.5 um round the tiles in the power grid keeps them clear, and the detailed
route then ends with no violation.

6. Results
==========

The table below compares R10 with this run.

================================  =================  ==========================
Figure                            R10                This run
================================  =================  ==========================
placed WNS (SS)                   -287.0 ps          +24.9 ps
placed TNS (SS)                   -22,720 ps         0
setup WNS after the tree (SS)     --                 +2.8 ps
hold after the tree (FF)          --                 -1.9 ps (TNS -11.7 ps)
setup WNS routed, extracted       --                 -12.5 ps (TNS -271 ps)
hold routed, extracted            --                 +7.2 ps
global route overflow             0 (placed)         0 (after the tree)
router DRC markers                --                 0
insertion, any register (SS)      --                 595.7 ps
skew (SS / FF)                    --                 106.6 / 66.9 ps
neighbouring tile clock pins      --                 4.7 ps
top cells after the tree          29,735             34,391 (4,442 um2)
top utilization                   23.9%              26.0%
outline                           792.126 x 274.860  792.126 x 276.480 um
================================  =================  ==========================

The routed setup misses are the child data ports into
``u_intake0.beat_data``, whose registers' clock arrives about 35 ps before
the mean arrival that the 355 ps budget counts from. The bench's ten runs
pass bit for bit on these top changes, with the tile RTL of ea16e72
(``FIGURE merge_cycles 496``, as before) and of 943030c (446). Their
remaining assertion failures are the tile's turnaround budget. From a random start no assertion of the top fires over
13 seeds of ``both_resets``, because each check now waits for two clock
edges, by which the synchronized reset has reached its registers. The tile's
buffer assertions still fire there, one edge later than the top's, since the
tile's reset passes one more register.

7. Not checked
==============

The GDS merge was not run, because the routed tile's GDS does not exist yet.
Nothing that crosses a tile's edge is timed, the shift mode was not timed,
and the clock figures for the tiles rest on the tile's measured insertion.
The port registers' spread about their mean arrival, which the sign-off
check limits to 30 ps, was not measured. IR drop, antennas and the sign-off
command were not run. The SRAM timing is the typical view with a 10% derate,
so every figure here is an estimate.
