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
the parent streams of the two lower nodes. The connection below is the
intended one.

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
to a child port of the next node in one cycle. The parent output is valid up
to 389 ps (709 - 320) after the clock, while the child input budget expects it
by 355 ps. That is 34 ps short before any wire, and ``ready``, which runs the
other way, is short by the same amount. A register slice on valid, data, last
and ready must be placed between the nodes, or the pair must be timed flat
with the measured port timing.

Every node must be configured (CTRL.ENABLE) before its child ports accept a
header. A node whose parent port is held off fills its result buffers and then
stops taking merges, which in turn holds off its children.

3. Clock and reset
==================

The ``clk`` pin is at the lower-left corner of the block, where the chip's
clock spine ends beside the channel estimator. Inside the block the clock
reaches every register within 650 ps of the pin. The port budgets count from
the mean clock arrival at the block's port registers (interface specification,
section 2.2), not from the pin. The chip's clock distribution must deliver the
clock to the registers of the neighbouring blocks at that same time, so the
block's pin must be reached earlier by the block's insertion delay. The
insertion delay at the port registers is given with the timing views.

``hclk`` is the 350 MHz fabric clock and is asynchronous to ``clk``. The
block needs no phase relation between them.

``rst_n`` is asynchronous and active low. ``hresetn`` is the fabric's HRESETn,
asserted and released synchronously to ``hclk`` and timed as an AHB-Lite
input. Either reset may be applied alone and either may be released first.
Each must be held for at least the minimum length in the interface
specification, section 5. While ``rst_n`` is low the child ports do not accept
and the parent port does not send, and a parent problem that was being sent is
cut off without ``last``. A receiving node then counts one framing error and
loses that problem and the next one, whose ``last`` closes the cut-off one.
The matching problems from the other child are dropped by index.

4. Control
==========

The AHB-Lite slave takes a 4 KB region (``ahb_haddr[11:0]``), word transfers
only, with zero wait states. ``irq`` is active high and level-sensitive, on
``hclk``. The register map is in the interface specification, section 4.

5. Power
========

The supply pins are on M9, and M8 and M9 carry only power over the whole
block. The chip must route no signal over the block. The block's static IR
drop limit of 3% per rail is counted from its M9 pins, 1% inside the tiles
and 2% from the pins to the tiles and strip cells. The drop of the chip's own
grid up to those pins adds to it and must be budgeted by the chip. Each SRAM
is assumed to draw 3 mW. The block's power figure comes from the sustained
workload run and will be given with the views.

6. Test
=======

The block has 36 mux-D scan chains, ``scan_in[35:0]`` to ``scan_out[35:0]``.
Chains 0 to 31 and 32 to 34 are on ``clk`` and chain 35 on ``hclk``. In shift
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns, with a 3 ns
budget on every port. Every scan flop inverts its data, so a chain of odd
length returns its input inverted. The chain lengths are in the pin order
file. In functional operation ``scan_en`` and ``test_mode`` must be held low.

7. Views handed over
====================

The hand-off consists of the views below, which the Makefile builds from a
clean checkout.

==================  ==============  ====================================================
View                Levels          Content
==================  ==============  ====================================================
GDS                 block, tile     full layout
LEF                 block, tile     abstract with pins and obstructions
Liberty             block, tile     timing model, one per corner (slow, fast, typical)
netlist             block, tile     final Verilog netlist with scan
SPEF                block, tile     extracted parasitics, one file for every corner
SDC                 block, tile     constraints by mode (func and shift)
pin order           block, tile     pins by edge and offset, scan chain lengths
reference model     block           bit-exact Python model of the merge
==================  ==============  ====================================================

``make handoff`` builds every view of the tile and then of the block, and
ends with a list of the files and their sizes. It fails if a view is missing.
The make target of each view and the file it writes are listed below. The SDC
files and the model are sources and are handed over as they stand.

==================  ========  ===============  ============================================
View                Level     Make target      File
==================  ========  ===============  ============================================
GDS                 block     top-gds          build/cardoon_qrd/final.gds
GDS                 tile      tile-gds         build/qrd_tile/final.gds
LEF                 block     top-final        build/cardoon_qrd/cardoon_qrd.lef
LEF                 tile      tile-final       build/qrd_tile/qrd_tile.lef
Liberty             block     top-views        build/cardoon_qrd/cardoon_qrd_<corner>.lib
Liberty             tile      tile-views       build/qrd_tile/qrd_tile_<corner>.lib
netlist             block     top-final        build/cardoon_qrd/final.v
netlist             tile      tile-final       build/qrd_tile/final.v
SPEF                block     top-final        build/cardoon_qrd/final.spef
SPEF                tile      tile-final       build/qrd_tile/final.spef
SDC                 block     (source)         constraints/cardoon_qrd_func.sdc, _shift.sdc
SDC                 tile      (source)         constraints/qrd_tile_func.sdc, _shift.sdc
pin order           block     top-pin-order    build/cardoon_qrd/pin_order.txt
pin order           tile      tile-pin-order   build/qrd_tile/pin_order.txt
reference model     block     (source)         model/qrd_model.py, model/qrd_arith.py
==================  ========  ===============  ============================================

Each Liberty view is written in a session of its own corner from the final
database, the SPEF and the func constraints without their driving cell, which
would otherwise be counted into every arc from an input. The block's view
reads the tile's view of the same corner. The kit has one set of extraction
rules, so one SPEF serves every corner.

The pin order file lists every signal pin with its edge, the offset of its
centre along that edge in um (from the bottom end of the left and right edges
and from the left end of the bottom and top edges), its layer and its
direction, sorted by edge and offset. The length and clock of each scan chain
follow, as traced in the final netlist, through the tile's netlist at the
block. The file fails to build if a pin lies on no edge or if the DEF and the
LEF disagree on the die or the pins.

The SRAM has a typical timing view only, so the timing of paths through it in
these views is an estimate. The SDC files place the port budgets at the mean
clock arrival of the port registers by the procedure ``at_mean_arrival`` of
the sign-off installation (``/opt/signoff/sdc.tcl``), which a timer of the
chip must source as well, or replace with the same figures.

8. Not yet available
====================

The block is not signed off. The views above are built by make from the
routed levels, and the README lists each open item with its figure. The
outline is fixed at RTL freeze (specification, section 10.2), at 815.400 um by
284.580 um with tiles of 88.938 um by 264.600 um, but the layouts of this pass
are larger, because the tile routes without a violation only at about 43%
utilization. LANES is 2, with a merge every 439 cycles. The scan chains hold
4,727 or 4,728 flops in each tile chain and 1,704, 1,705, 1,705 and 246 flops
in the top's chains 32 to 35 (tests/scan/README.rst). No power figure exists
yet.
