.. ===========================================================================
.. block_strip_floorplan.rst : the block with its SRAMs in the strip
.. ===========================================================================

==================================================
Run record: the block with its SRAMs in the strip
==================================================

1. Change
=========

Up to run R37 the six SRAMs stood upright in two columns at the ends of the
tile row, which took the row's full height there and made the block 2.83:1
(1012.932 x 358.020 um) against the 2.35 to 2.65 of the specification's
limits. The SRAMs now stand upright in the strip under the row
(specification, section 10.1): the four child SRAMs as two facing pairs
under tiles 0 and 1, the result SRAMs under tile 7 facing the collector.
The strip is 48.0 um, the SRAMs' 42.0 um and a band above them. The two M4
tracks under each SRAM are blocked (section 4).

The clock tree hangs the top's registers on one tree for each group of
units (child side, strip, collector), so that no unit is split between two
trees that agree only in their means, and the repeater step along the trunk
went from 110 to 125 um. The route and ECO stages read the port budgets
again once wires exist, so that the budgets' reference register is picked
on the extracted tree.

2. Runs
=======

The runs are listed below. Slack is after routing and the ECO stage.

=====  ==================  ================  ==========  ==========  ==========  ========  ===========
Run    Tile views          Outline (um)      SS setup    FF hold     Overflow    Router    Result
=====  ==================  ================  ==========  ==========  ==========  ========  ===========
R37    R36                 1012.932 x        -31.8       +6.2        0           0         before
                           358.020, 2.83
R42    R36                 979.398 x         -31.7       +9.8        0           0         routed
                           387.180, 2.53
R43    R41                 979.560 x         -11.4       +6.0        0           0         proof
                           387.720, 2.53                                                   failed
R45    R41                 979.560 x         +13.9       +7.5        0           0         routed, S13
                           387.720, 2.53
=====  ==================  ================  ==========  ==========  ==========  ========  ===========

3. Strip and congestion
=======================

With all four child SRAMs facing the same way, the global route after the
clock tree overflowed on M6 over the SRAMs' edges (one, then two gcell
edges), where only M6 runs across an SRAM between its straps. Facing pairs
gather each pair's pins on one pocket, and the route of R42 had no overflow
at a strip of 48.0 um (M6 10.3% and M4 9.8% used), so the strip was not
grown. The fullest spots of the congestion map are over the SRAMs, not at
tile 0's lower-left corner.

4. SRAM edge markers
====================

R37 had two M4.S.4 markers beside ``u_c1_ram0`` in ``make sram-drc``. A top
M4 wire on either of the two tracks just below an SRAM joins the lowest
supply stripe and the wire on ``rd_out[0]`` into one shape in the check,
which draws the abstract's pins as metal, and leaves the 24 nm gap between
them as a notch. Six such markers appeared at three SRAMs in the first
strip floorplan. The floorplan now blocks those two tracks under each SRAM,
and ``make sram-drc`` passes on R42 and R43.

5. Equivalence failure of R43
=============================

R43 routed without a violation, but the proof of its final netlist against
the RTL failed::

    Found difference for PO: u_res_ram0.u_ram.clk (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The clock script hangs each SRAM on the leaf net of the nearest register
whose leaf is driven by a clock buffer. That leaf buffer stood below the
collector's queue clock gate, so ``u_res_ram0`` was clocked only when the
queue was written::

    u_res_ram0.u_ram: clknet_leaf_2__09555_ clkbuf_leaf_2__09555_:BUFx16f ... u_collector.u_queue_gate.u_icg:ICGx1

The script now follows the buffer chain up to the port and takes no leaf
below a clock gate. The same rule had held by chance in every earlier run.

6. Child port paths
===================

After R43 the worst setup paths were child port inputs into the intakes'
ready registers: ``child0_valid`` to ``u_intake0.child_ready`` at -11.4 ps,
``child1_valid`` at -11.7 ps in R42, through about ten levels from the port,
since the next ready followed the next mode, which followed the transfer.
The intake now works out the next ready for each outcome of valid and last
from its registers, and valid and last pass one select only (run R45).

7. Not checked
==============

No sign-off run has judged R42 or R43; S13 judged R45 (runs/signoff_fifth.rst). The top's 62% utilization and the
die area stay open with the R36 and R41 tiles (14.9% and 379,795 um² in
R43), since the tile holds its cells at about 47%.
