.. ===========================================================================
.. specification.rst : block specification of the merge node
.. ===========================================================================

======================================
Cardoon-QRD merge node: specification
======================================

1. Function
===========

``cardoon_qrd`` is one node of the two-level merge tree that reduces the four
antenna groups of the 64-antenna uplink detector. The chip carries three
nodes. Each node takes one problem from each of two child ports and sends
their merge on its parent port. A problem is a 16x16 upper-triangular complex
factor R, the eight receive vectors Z (16x8) rotated with it, and one 6-bit
block exponent.

The two aligned problems are stacked into a 32x24 matrix, child 0's factor
and vectors above child 1's. Sixteen structured Householder reflections then
annihilate the lower factor. Reflection k acts on row k of the upper factor
and rows 0 to k of the lower one, so its vector has k+2 entries. The lower
factor stays upper-triangular under each reflection, and its structural zeros
are not stored or computed. The result is one factor with a real,
non-negative diagonal, its eight rotated vectors and one exponent.

Entries are complex, with 16-bit two's complement parts, and stand for
m x 2^e with the exponent of their problem. Every product is kept at full
width and every sum is exact in 40 bits, so a result depends neither on LANES
nor on the order of accumulation. Each rounding is to nearest with ties away
from zero, and a value written back to a column store is saturated to 16 bits.
While an intake writes its SRAM it finds the problem's redundant sign bits z
(0 to 15), whether the problem is all zero, and its largest column energy. The
loader aligns both children to the largest exponent less z of the non-zero
children, and adds the smallest headroom g (0 to 3) that keeps the bound on
the largest stacked column energy below 2^30. The exponent of an all-zero
child is ignored. Each reflector needs at most two reciprocal square roots in
series, each from a 256-entry seed table and one Newton step. Its head carries
tau and its scale, gq (tau times the conjugate of v0), h, the conjugate phase
q, the scale sigma of s and a zero flag. A zero column gives the identity
reflector, and a zero head entry takes phase 1. The collector shifts the
result left by its smallest redundant sign-bit count while the exponent stays
at -32 or above. Saturation sets STATUS.SATURATED, and an exponent that would
leave -32 to 31 sets STATUS.EXP_OVERFLOW. Section 4 defines every width, table
entry and rounding as the reference model computes them, and the RTL follows
the model bit for bit.

The main figures of the block are listed below.

======================================  ==========================================
Item                                    Value
======================================  ==========================================
compute clock ``clk``                   709 ps (1.41 GHz) at SS, 0.63 V, 100 C
fabric clock ``hclk``                   2.857 ns (350 MHz), asynchronous to clk
merge period at LANES = 2               444 cycles planned, 448 required
complex multiply lanes per tile         LANES = 2 (range 1 to 3)
tiles                                   8, one hardened partition in a row
SRAMs                                   6 of 256 x 64 bits
placed instances                        about 108,000 per tile (section 12)
scan chains                             36, mux-D
======================================  ==========================================

2. Levels and units
===================

The block has two levels. The tile ``qrd_tile`` is a hardened partition that
is placed eight times in one row and learns its position from its
``tile_id`` strap. The top level ``cardoon_qrd`` holds the eight tiles, the
six SRAMs and the logic of the strip. The tiles are instantiated without
parameter overrides.

The tile contains the units below.

====================  ========================================================
Unit                  Function
====================  ========================================================
column store          factor columns 2t and 2t+1 and vector column t, 32
                      entries each, in an active and a shadow bank of flops
                      with clock-gated writes and one problem tag per bank
lanes                 LANES complex multiply-accumulate units with full-width
                      products, 40-bit sums, rounding and saturation
scaling multiplier    s = tau p + gq c0 for each column and reflector, outside
                      the lanes
reflector generator   energies, reciprocal square roots, head fields and the
                      new diagonal entry
lane scheduler        orders inner products and updates by column, factor
                      columns ahead of the vector column
return buffer         seven returned reflectors for the vector column
links                 one register per hop on the load, reflector, return and
                      unload links, and the turnaround in tile 7
====================  ========================================================

The top level contains the units below.

====================  ========================================================
Unit                  Function
====================  ========================================================
child intake (two)    receives a child stream, checks its framing, writes its
                      SRAM pair, and finds the redundant sign bits, the zero
                      flag and the largest column energy
loader                reads both children's SRAMs, aligns the exponents and
                      drives the load link into tile 0
collector             takes the unload link from tile 7, writes a result SRAM
                      and renormalizes while it reads out to the parent port
sequencer             pairs problems by index, alternates SRAMs and banks,
                      starts merges and detects their completion
register file         AHB-Lite slave, control and status registers, interrupt
crossings and resets  synchronizers and handshakes between hclk and clk, one
                      reset synchronizer per domain, one reset register per
                      tile
====================  ========================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``qrd_sram_256x64``, ``qrd_clock_gate`` and ``qrd_sync``. The lane
count is the parameter ``LANES`` in ``qrd_pkg``.

3. Ports and links
==================

The ports, the stream format, the register map, the resets and the tile links
are defined in the interface specification, sections 2 to 7. The table below
adds where each group of block ports is placed on the outline.

=====================  ==========================================  =====  ==============
Interface              Ports                                       Clock  Edge
=====================  ==========================================  =====  ==============
compute clock, reset   ``clk``, ``rst_n``                          clk    lower-left corner
child 0 and child 1    ``child0_*``, ``child1_*``                  clk    left
parent                 ``parent_*``                                clk    right
control                ``hclk``, ``hresetn``, ``ahb_*``, ``irq``   hclk   bottom, middle
test                   ``scan_en``, ``test_mode``, ``scan_in``,    both   bottom, middle
                       ``scan_out``
=====================  ==========================================  =====  ==============

.. include:: arithmetic.rst

5. Data flow and schedule
=========================

5.1 Columns and links
---------------------

Tile t owns factor columns 2t and 2t+1 and vector column t, and generates
reflectors 2t and 2t+1. All traffic moves along the row with one register per
tile on every link, so a hop between neighbours takes one cycle. The load link
enters tile 0 from the left, the reflector and unload links run rightward, and
the return link runs leftward.

A problem is loaded in 132 beats of four entries (two from each child) at one
beat a cycle. Each tile passes the beat on and copies its entries into
its shadow bank. The start beat follows once every tile holds the problem, and
the shadow bank becomes the active one.

Reflector k is generated in tile floor(k/2) and sent right to tile 7. Each
tile on the way applies it to its factor columns numbered above k. Tile 7
turns each reflector around onto its return output, and the reflector
then runs left to tile 0 while each tile applies it to its vector column.
Finished columns leave on the unload link as 136 result words of two entries
and reach the collector beyond tile 7.

5.2 Reflector chain
-------------------

The chain of reflectors is a true recursion, because reflector k+1 needs
column k+1 after reflector k has updated it. One turnaround takes

   T(k) = P + ceil((k+2)/L) + G

cycles, where L is LANES. P runs from the head of reflector k being registered
in the tile that owns column k+1 to the first updated entry of that column,
and is 4. The body of a reflector is the updated column itself, so it is
forwarded as it leaves the lanes, and the next tile accumulates the inner
product p while the generator still works. The head carries tau and gq, so s =
tau p + gq c0 is one multiply-add and the update c_i - x_i s is a second. A
complex multiply-add with a 40-bit sum takes two cycles at 709 ps under the
SLVT cap, which gives P = 4. The next ceil((k+2)/L) cycles stream the k+2
updated entries through the lanes.

G runs from the column's last updated entry to the next reflector being
registered where its first consumer column is held. It is at most 20 cycles
across a hop and 19 inside a tile. Two reciprocal square roots in series take
about 12 of them. The energies of the head entry and of the last body entry,
which no earlier reflector changes, are formed ahead of time.

A merge is 16 generations and 15 updates in series. Reflectors 1, 3 and so on
up to 13 cross a hop to the next tile and may take 20 cycles. The budget also
counts reflector 0, which starts from the start beat, and reflector 15, which
tile 7 turns onto the return link, at 20 cycles, and so keeps two cycles in
hand. The other seven generations stay inside their tile at 19. The merge
period at each lane count is worked out below.

=====  =======================  ==========  ===========  ======  ==========
LANES  sum of ceil((k+2)/L),    15 x P      generations  budget  required
       k = 0 to 14
=====  =======================  ==========  ===========  ======  ==========
1      135                      60          313          508     832
2      71                       60          313          444     448
3      50                       60          313          423     about 430
=====  =======================  ==========  ===========  ======  ==========

The generations take 9 x 20 + 7 x 19 = 313 cycles at any L, two more than
the 7 x 20 + 9 x 19 = 311 of the tile map. At L = 2 the budget leaves 4 cycles
of margin. A cycle added to P or G costs 15 or 16 cycles a merge, so the loop
is closed with logic depth and Vt and not with pipeline stages. An RTL
assertion holds P + G on each turnaround to its budget. The next merge's chain
can start as soon as the last one ends, because the banks carry tags (section
5.4).

In the RTL the scaling multiplier registers the head a cycle after it is
registered in the link, and s leaves it four cycles after the head, so P is
one cycle longer than planned where the head crosses a hop. Three measures win
the cycle back elsewhere. Column 2t+1 takes the head of reflector 2t from its
own generator, a cycle before the link register holds it, so the turnarounds
that start from a head of the own tile meet the plan. The multiplier reads p
a cycle after its request, so a column may ask for s while its last inner
product beat is still accumulating. A column takes its next reflector while
its last update beats are still in the lanes, and each inner product beat
waits only for the write of its own rows.

Tile 0 generates reflector 0 ahead of the start and holds it until the last
merge's reflector 15 is back on the return link. Column 1 forms its inner
product with reflector 0 from the held body in the meantime, so that only the
arrival of the head is left in its turnaround.

The vector column goes ahead of a factor column only when the return buffer
is down to its last free slot, and never ahead of a critical factor column.
Both factor columns of tile t are critical from reflector 2t-2 on. Column
2t+1 is held to the same point as column 2t, because column 2t takes the
lanes for reflectors 2t-2 and 2t-1 and column 2t+1 must still finish both
before the head of reflector 2t arrives. Tile 7 carries the most work. With
column 15 critical from reflector 12, the vector column of tile 7 falls one
reflector further behind, and the return buffer holds seven reflectors to
cover it. If the vector column goes ahead of column 15 on reflector 12,
column 15 misses its turnaround by six cycles.

The turnarounds measured in the tile-chain harness at L = 2 are listed below,
from the head registered in the consuming tile to the next head registered
where its consumer is held.

=============================  ==========  ==========
Turnaround                     Budget      Measured
=============================  ==========  ==========
head from the own tile,        P + n + 20  P + n + 20
k even, 2 to 12
head across a hop,             P + n + 19  P + n + 20
k odd, 1 to 13
k = 0, tile 0                  25          25
k = 14, tile 7                 32          31
reflector 15 to reflector 0    20          10
of the next merge
merge period                   448         438
=============================  ==========  ==========

Here n is ceil((k+2)/L). The merge period is the mean interval of eight
back-to-back merges.

5.3 Lane work
-------------

The lanes take work in column order, with the factor columns ahead of the
vector column. The column that takes the next forwarded body is then served
together with the critical one. A reflector k costs 2(k+2) complex
multiply-accumulates on each column that it reaches, for the inner product and
the update over the k+2 entries. The scaling multiplier forms the products s
outside the lanes. Tile 7 carries the most work, as the table below shows.

===================  ===============  ===========================
Column of tile 7     Reflectors       Multiply-accumulates
===================  ===============  ===========================
factor column 14     0 to 13          238
factor column 15     0 to 14          270
vector column 7      0 to 15          304
total                                 812
===================  ===============  ===========================

The 812 operations take 406 cycles at L = 2 and 271 at L = 3, both inside the
chain. At L = 1 they take 812 cycles, so this work and not the chain bounds
the period, against the 832 cycles that the requirements allow for one lane.
The 45 products s of tile 7 stay on the scaling multiplier, since at L = 1
they would otherwise add 45 cycles to the lanes.

5.4 Return, unload and banks
----------------------------

The vector column takes its reflectors from the return buffer, which holds
seven reflectors, the one whose body is still arriving included. A reflector
needs a 128-bit head and at most 16 body entries, so the buffer holds 4,480
bits. Tile 7's lanes serve factor columns 14 and 15 first, and its vector
column falls furthest behind. At L = 2 the buffer of tile 7 fills all seven
slots after reflector 14 arrives and frees one 10 cycles before reflector 15
arrives. At L = 1 tile 7 falls further behind, so that design point needs its
buffer depth and its period confirmed by the schedule model before it is
chosen. An RTL assertion holds that the buffer does not overflow, because the
return link cannot be stalled.

Loading the next problem takes 132 cycles and unloading the last result takes
136, both on the shadow bank while the active bank computes. Each bank, and
every load, start, reflector and return beat, carries a one-bit tag. The next
merge's first reflector can therefore start while the return traffic and
unload of the last merge are still draining. The unload link carries the
result word address, so the collector writes words in any order and counts
136 of them for a complete merge.

6. Memories
===========

The block has six ``fakeram_256x64`` SRAMs (256 words of 64 bits, one
read/write port, registered read, 16.72 um by 42.0 um). One word holds one
stream beat of two entries, so a child problem fills 132 words and a result
fills the 136 words of the unload layout. The header fields and the intake's
statistics are kept in registers. In each pair one SRAM is written while the
other is read. The SRAMs are listed below.

=============  ==========  ===============================================
Instance       Owner       Use
=============  ==========  ===============================================
u_c0_ram0      child 0     child 0 problems, alternating with u_c0_ram1
u_c0_ram1      child 0     child 0 problems, alternating with u_c0_ram0
u_c1_ram0      child 1     child 1 problems, alternating with u_c1_ram1
u_c1_ram1      child 1     child 1 problems, alternating with u_c1_ram0
u_res_ram0     collector   results, alternating with u_res_ram1
u_res_ram1     collector   results, alternating with u_res_ram0
=============  ==========  ===============================================

The SRAM has a typical timing view only. Paths through it carry a 10% derate,
and every figure that depends on it is an estimate.

7. Clocks and resets
====================

7.1 Clocks and crossings
------------------------

The clocks are listed below. Setup uncertainty is 25 ps and hold uncertainty
8 ps in both modes.

======  ==========  ===========  =================================
Clock   Function    Shift        Domain
======  ==========  ===========  =================================
clk     709 ps      10 ns        tiles, streams, SRAMs, sequencer
hclk    2.857 ns    10 ns        AHB-Lite slave, registers, irq
======  ==========  ===========  =================================

Configuration crosses from hclk to clk as a synchronized enable, with
registers that are held stable while a merge runs. The compute side copies
them on the synchronized enable and does not read hclk registers during a
merge. Status and counters cross back by a request and acknowledge handshake
with held data. ``hresetn`` clears both the request and the acknowledge, so
the first copy after an AHB reset holds values taken after it. CLEAR crosses
to clk and events cross to hclk by toggle synchronizers, whose sending side
changes the toggle again only when the receiving side's history,
synchronized back, shows the last change. It holds the pulses that come in
the meantime as one, so a burst of pulses is carried as at least one at any
spacing and any ratio of the clocks. Each crossing has a maximum delay of
one clk period (709 ps).

7.2 Resets
----------

``rst_n`` is asynchronous. It is synchronized in the clk domain and used
there as a synchronous reset, because the scan flops of ASAP7 have no
asynchronous reset. ``hresetn`` is released synchronously to hclk and is used
directly as the synchronous reset of the hclk domain, so an AHB access in the
first cycle after it ends is taken. Each reset is also synchronized into the
other domain. Every crossing is held idle while either side is in reset, and
the receiving side of each toggle synchronizer reloads its history from the
synchronized value when the sending side leaves reset. The tiles receive the
compute reset through one reset register each in the top, and each tile
registers it once more at its pin, so that the pin reaches no clock gate.
The clock-gate wrapper is held open while its domain's reset is asserted, so
every register with a reset value is clocked.

The effect of each reset applied alone is summarized below. The interface
specification, section 5, gives it cycle by cycle.

=========  ====================================  ====================================  ==================
Reset      Clears                                Keeps                                 Minimum length
=========  ====================================  ====================================  ==================
rst_n      buffered problems, merges, results,   AHB registers, IRQ_STATUS, irq, and   64 clk cycles and
           counters, sticky bits and LAST_MERGE  the hclk copy of the counters and     16 hclk cycles
           of the compute domain, and STATUS     LAST_MERGE until the first copy
           bits 1 to 4 until the first copy      after the reset
           after the reset
hresetn    AHB registers, IRQ_STATUS,            compute domain, which finishes the    16 hclk cycles and
           IRQ_ENABLE and irq                    problems it holds and keeps its       16 clk cycles
                                                 counters
=========  ====================================  ====================================  ==================

While ``rst_n`` is applied, ``child0_ready``, ``child1_ready`` and
``parent_valid`` are low, so no port takes a transfer while the logic behind
it is in reset.

A reset must reach all registers, let a handshake that is in flight return
to idle, and be seen by the other domain. The compute reset's minimum length
is derived below.

===============================================================  ================
Step                                                             Length
===============================================================  ================
synchronizer into clk (two stages)                               2 clk
tile reset register in the top and the tile's own at its pin     2 clk
one edge with reset at every register, clock gates open          1 clk
synchronizer into hclk and the COMPUTE_RESET register            3 hclk
handshake in flight back to idle, two crossings each way         6 hclk + 6 clk
total in series                                                  11 clk + 9 hclk
===============================================================  ================

A crossing takes 3 cycles of its receiving clock, two synchronizer stages and
the register behind them. The total is 33.5 ns at the functional clocks,
against 45.4 ns for 64 clk cycles and 45.7 ns for 16 hclk cycles. The length
is stated in both clocks so that it covers the total at any ratio of the two.
Where 64 clk cycles are the longer, the total is at most 47 clk cycles, and
where 16 hclk cycles are the longer, it is at most 11.75 hclk cycles.

The AHB reset's minimum length is derived below.

===============================================================  ================
Step                                                             Length
===============================================================  ================
hclk registers reset at the first edge that samples hresetn low  1 hclk
synchronizer into clk and the hold on the crossings              3 clk
handshake in flight back to idle                                 6 hclk + 6 clk
total in series                                                  7 hclk + 9 clk
===============================================================  ================

The length is stated in both clocks, 16 cycles of each, so that it covers
the total at any ratio of the two. At the functional clocks the total is
26.4 ns against 45.7 ns for 16 hclk cycles.

The hold on a crossing must not lag the first change that a reset causes on
it. The receiving side therefore takes the hold from the second stage of its
reset synchronizer and not from a later register. A cleared event toggle
leaves the compute side 2 to 4 clk cycles after ``rst_n`` falls, more than
the crossing's bound of one clk period, while ``rst_n`` enters its
synchronizer into hclk at once. The reset then passes the same stages ahead
of the change. ``hresetn`` clears the CLEAR toggle on the first edge that
samples it low, the edge on which the register ahead of the reset's
synchronizer into clk takes it too. The two paths into clk may differ by up
to one clk period, and the reset's first stage may resolve a cycle late, so
the CLEAR toggle passes two more clk registers behind its synchronizer. The
reset is then seen no later than the change at any ratio of the clocks. The
change reaches the history within 7 clk cycles of that edge, and the reset
is seen in clk until at least one clk cycle after ``hresetn`` rises, so 16
clk cycles of ``hresetn`` absorb it.

8. Modes and test
=================

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are low.
In ``shift`` both are high and both clocks run at 10 ns, with a 3 ns budget on
every port.

Scan is full and mux-D, built from the kit's SDFH scan flops, which have an
inverted output only, so the chain data inverts at every flop. Chains stay
within one clock domain. The chains are listed below.

==========  ==========  ========  ======================
Chains      Level       Clock     Ports
==========  ==========  ========  ======================
0 to 31     tile t      clk       chains 4t to 4t+3
32 to 34    top         clk       ``scan_in[34:32]``
35          top         hclk      ``scan_in[35]``
==========  ==========  ========  ======================

The test enable of the top's clock gates is driven by ``test_mode`` and that
of the tiles' by ``scan_en``, so all gates are open and all flops are clocked
in shift. In test mode both resets are
driven directly by their ports. A chain of n flops returns a bit from
``scan_in`` at ``scan_out`` after n cycles, inverted where n is odd. The chain lengths are given in the pin order file of the hand-off.

9. Clock tree
=============

The ``clk`` pin sits at the lower-left corner, where the chip's clock spine
ends. The top's tree runs along the strip from the corner to its centre and
then splits symmetrically to the eight tile clock pins, which sit at the
centre of each tile's bottom edge, and to the strip registers and SRAM clock
pins. It is balanced to the insertion delays inside the tiles. The targets are
listed below.

========================================================  ==========
Target                                                    Limit
========================================================  ==========
insertion delay from the clk pin to any register          650 ps
skew over all registers of the block                      120 ps
skew between the clock pins of neighbouring tiles         30 ps
========================================================  ==========

Each tile-to-tile hop is a one-cycle path between two tiles. Each tile's
port constraints count from its mean clock arrival and subtract the clock
uncertainty once more, so each side's share is the period less the
uncertainty less its port delay. The hop budget is given below.

==========================================  =========  ==========
Part                                        Setup      Hold
==========================================  =========  ==========
launch tile, clock to edge                  319 ps     at least 0
channel, at most 10 um                      10 ps
neighbour skew                              30 ps      40 ps
capture tile, edge to register with setup   319 ps     repaired inside
uncertainty                                 25 ps      8 ps
total                                       703 ps     48 ps
==========================================  =========  ==========

The tile's constraints set the hop inputs to a maximum of 365 ps and a
minimum of -40 ps, and the hop outputs to a maximum of 365 ps and a minimum
of 0 ps, so each side keeps 709 - 25 - 365 = 319 ps inside its tile. The two
budgets of a hop sum to 730 ps, at least the 709 - 25 + 30 + 10 = 724 ps that
makes them cover the hop with the channel and the neighbour skew. The input
minimum of -40 ps and the 8 ps hold uncertainty make each capture tile add
48 ps of delay to its hop inputs, which covers the 48 ps of the budget. Hold
on the hops is therefore repaired inside the tiles, and no cell is needed in
a channel. The tile's reset and scan ports take the same budgets in func. The
flat extracted timing of every hop at both corners and in both modes stays
the check.

Until the clock tree is built, synthesis and placement see the hop inputs at
a maximum of 465 ps. Of the 319 ps inside the capture tile, the tree takes
about 60 ps at SS, because the edge registers are clocked that much ahead of
the mean arrival that the budgets count from, and the hold buffers of the
48 ps take 60 to 140 ps more. With the tighter budget each hop select is
built with its input last and placed beside the pin (runs R55 and R56).

The first budget set 450 ps on both sides, which counted the uncertainty
twice: each side kept only 234 ps, and 124 ps of every hop belonged to no
one (design review, DR-23).

The port budgets of the interface specification, section 2.2, count from the
mean clock arrival at the block's port registers and not from the ``clk`` pin,
so the insertion delay of up to 650 ps is not charged to them.

10. Floorplan
=============

10.1 Arrangement
----------------

The eight tiles stand in one row, and the strip along the bottom edge holds
the top's logic and the six SRAMs. An SRAM stands upright in the strip,
below the tile row, in orientation R0, R180, MX or MY only, and is never
turned by 90 degrees. Its signal pins lie along one long edge on M4 and face
the logic that uses them. The SRAMs are placed as listed below, from left
to right.

=============  ===========  ===========  ==========================================
Instance       Under        Orientation  Pins face
=============  ===========  ===========  ==========================================
u_c0_ram0      tile 0       MY           right, into the pocket of child 0
u_c0_ram1      tile 1       R0           left, into the pocket of child 0
u_c1_ram0      tile 1       MY           right, into the pocket of child 1
u_c1_ram1      tile 1       R0           left, into the pocket of child 1
u_res_ram0     tile 7       R0           left, towards the collector
u_res_ram1     tile 7       R0           left, into its own pocket
=============  ===========  ===========  ==========================================

The child SRAMs follow the data flow from the left edge. A pocket of free
rows between the left end band and the first SRAM holds the child port
registers and the loader's output registers, below tile 0's load pins. Each
pair of child SRAMs faces a pocket between its two SRAMs, where its intake
writes and the loader reads, and the two pairs stand back to back. The
result SRAMs stand under tile 7 beside the parent port, with a pocket in
front of each. The child ports enter on the left edge and the parent port
leaves on the right edge, both below the tile row.

An end band of 16 um on each side carries the load wires up to tile 0's
lowest left pins and the unload wires down from tile 7's lowest right pins,
and holds the tie cells of tile 0's left inputs and of tile 7's right
inputs. The band between the SRAMs and the tile row carries the clock,
reset and test wires to the tiles' bottom pins. No tie cell or buffer
stands in a channel between tiles.

On each tile edge the load and unload pins sit lowest, nearest the strip,
because tile 0 and tile 7 connect them to the strip. The reflector and return
pins sit above them, bit i of the return link beside bit i of the reflector
link, so that tile 7's turnaround from ``refl_in`` to ``ret_out`` stays at
its pins on the left edge. Bit i of each link stands at the same height on
both edges, so every hop is a straight wire. Inside the tile the hop registers sit
at the edges at their pins' heights, and the column store, lanes and
generator lie between them in the order of the data flow.

10.2 Outline at RTL freeze
--------------------------

RTL freeze is declared with the revision that adds this section. A later
RTL change needs a reason from a report, a review or a failing test, which
its commit gives.

The outline fixed at the freeze stood the upright SRAMs in two columns at the
ends of the tile row, where they took the row's full height, so the block
came to 2.87:1 against about 2.5:1. The SRAMs were therefore moved into the
strip under the row, and the outline was derived again (design review, DR-21
and DR-22).

The block must be 2.35 to 2.65 times as wide as it is tall, and its area
must not exceed 266,000 um². The outline follows from the tile's size, which
the floorplan script reads from the tile's abstract. The derivation is given
below for the routed tile of run R36 and for a tile that holds R36's cells
at 68% (16,891 / 0.68 = 24,840 um² of core at about 1:3, with a 0.54 um
margin on each side). Lengths are in um, and each figure is rounded up to
the grid that the table names.

==================  ==============================================  =================  =================
Item                Derivation                                      Tile of R36        Tile at 68%
==================  ==============================================  =================  =================
tile                tile abstract                                   113.400 x 338.040  92.100 x 274.300
tile pitch          tile width + 5.0, on 0.432                      118.800            97.200
channel             tile pitch - tile width                         5.400              5.100
tile 0 at           1.08 margin + 16.0 end band, on 0.432           17.280             17.280
tile row            7 x tile pitch + tile width                     945.000            772.500
block width         tile 0 at + tile row + 16.0 + 1.08, on 0.054    979.398            806.868
SRAMs from          1.08 margin, on 0.048                           1.104              1.104
strip               1.104 + 42.0 + 1.08, at least 48.0, on 0.192    48.000             48.000
block height        strip + tile height + 1.08, on 0.27             387.180            323.460
aspect                                                              2.53               2.49
block area                                                          379,203 um²        260,990 um²
top area            block less tiles and channels                   59,756 um²         49,093 um²
==================  ==============================================  =================  =================

The strip takes its height from the SRAMs and a band above them for the
wires to the tiles' bottom pins. A strip of 48.0 um routes the top on the
tile of R36 with its clock tree and hold buffers without overflow, so it is
not grown (floorplan document, section 6). It moves in steps of 0.192 um,
which keeps the tile's pins on both the M4 and the M6 tracks. Both outlines
meet the aspect. Only the tile at 68% meets the area, and the block of R36's
tile exceeds it by 43%.

The top's utilization cannot reach the 62% of the requirements with upright
SRAMs. The routed top holds 4,581 um² of standard cells, taps included,
and 4,213 um² of SRAMs, so 62% would need a top area of at most about
14,200 um². The least top areas that a tile row of 772.5 um allows are
listed below.

=========================  ===================================================  =============  ===========
SRAMs                      Derivation                                           Least area     Utilization
=========================  ===================================================  =============  ===========
under the row, upright     strip of 1.08 + 42.0 + 1.08 under 772.5 + 2 x 1.08   34,209 um²     at most 26%
beside the row, upright    two end regions of 1.08 + 16.72 + 16.0 over          18,689 um²     at most 47%
                           274.3 + 2 x 1.08, with no strip
=========================  ===================================================  =============  ===========

The strip under the row alone covers over 30,000 um², more than three times
the top's cells and SRAMs. Two end regions beside the row exceed the area
that 62% allows before any strip is added. The outline therefore meets the
aspect and leaves the top's utilization open.

The layouts of this pass are larger than the outline at 68%. The tile routes
without a violation only at about 43% utilization (113.400 x 338.040 um in
run R33 and R36, 112.428 x 335.340 um in R20), because the column store's
and the reflector buffers' selects crowd their bands, and the top follows
it. A tile at 44% already left 17,165 router violations (run R15).

The return buffer's seventh slot came after the freeze (7fc0d96, for the
turnaround of tile 7) and adds 638 flops and about 1.6% of synthesized cell
area to each tile. R36's cell area includes it.

11. Power, layers and Vt
========================

The tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. The tile grid has M1 and M2 rails and M5 and M6 straps, and the
tile's supply pins are its M6 straps. The top has M7 straps that join the
tiles' M6 pins, M8 and M9 straps over the whole block, and its supply pins on
M9. Each SRAM's supply stripes are on M4, so it gets M5 and M6 straps over it
that join them to the top's grid.

The limits on static IR drop and Vt are listed below. The drops of the two
levels add, so the 3% per rail is shared between them.

=================================================  ====================
Limit                                              Value
=================================================  ====================
IR drop inside a tile, per rail                    1%
IR drop from the block pins to the tile pins and   2%
the strip cells, per rail
power assumed per SRAM                             3 mW
SLVT cells, at each level and over the block       at most 35%
=================================================  ====================

LVT is the base flavour and RVT may be used. The power figure comes from the
activity of the sustained workload run, with tile 7 as the instance whose
activity gives the tile's power: 38.97 mW a tile at TT in the release
run's sign-off run S14 on the tile of run R53 (clock 7.39 mW, leakage 0.59
mW; 39.2 mW on R41), and 363.2 mW for the block in sign-off run S10 on R34.
The block's run S13 (58.8 mW) counted the tiles only as their views state,
because the tile's own power check had not run, so it is no figure for the
block.

12. Size and design points
==========================

12.1 Size
---------

The requirements estimate about 38,000 instances per tile and 20,000 in the
top, about 325,000 in all. The design is larger, because its storage alone
exceeds the tile estimate. The flop counts below are those of the tile's
synthesized netlist (commit 42c7f87, LANES = 2).

==========================  ==========  ===========================================
Storage                     Flops       Derivation
==========================  ==========  ===========================================
column store                6,144       2 banks x 3 columns x 32 rows x 32 bits
return reflector buffer     4,473       7 slots x (16 x 32 body + 128 head) bits,
                                        less 7 flops that synthesis removes
forward reflector buffer    2,563       4 slots x (16 x 32 + 128) bits, and state
pipeline and link           5,730       lanes, scaler, generator, hop registers
                                        and the rest
total                       18,910
==========================  ==========  ===========================================

Each stored bit also needs its write select and a share of a read select,
at least two cells more per bit, so the 13,180 storage flops come to about
40,000 cells before any arithmetic. The measured sizes are listed below
beside the estimate.

==========================  ===========  ==========  ==========================================
Figure                      Estimate     Design      Source
==========================  ===========  ==========  ==========================================
tile, synthesized cells     --           80,927      synthesis, commit 42c7f87
tile, placed instances      38,000       114,917     run R41, after routing and the ECO stage
block, placed instances     325,000      948,033     run R45, eight tiles and the top
==========================  ===========  ==========  ==========================================

Placement adds the taps, the clock tree and the timing and hold repair to the
synthesized cells, about 42% in the tile. One lane is about 4,600 cells
(runs/tile_lanes_choice.rst), so the lane count cannot bring the tile near
the estimate, and no function is cut or added to approach it.

12.2 Design points
------------------

LANES is 2. Each value from 1 to 3 is a design point that the requirements
accept with the merge rate listed below. A lane added or removed changes the
rate, so it is not padding.

======  ==================  ==========  ====================
LANES   required period     budget      tile 7 lane work
======  ==================  ==========  ====================
1       832 cycles          508         812
2       448 cycles          444         406
3       about 430 cycles    423         271
======  ==================  ==========  ====================

13. Verification
================

The reference model is bit-exact Python (``model/qrd_model.py`` on
``model/qrd_arith.py``). It writes the bench's cases, and its test
(``model/test_model.py``) compares it with a floating-point QR. The cases are
listed in ``tests/cases/cases.rst``. The schedule model
(``model/qrd_schedule.py``) counts the cycles of a merge and the occupancy of
the return buffer at each L.

The self-checking bench ``tb/cardoon_qrd_tb.sv`` tests the tile where it
stands, in the top. Its runs are named after their plusargs and are listed
below.

==================================  ==============================================
Run                                 Checks
==================================  ==============================================
test=workload                       sustained merges and parent timing,
                                    ``FIGURE merge_cycles N``
test=backpressure,seed=1            random gaps on the children, parent held off
test=framing                        early and late ``last``, recovery
test=pairing                        index mismatch, wrap, distance 32768
test=compute_reset                  ``rst_n`` alone in mid-traffic
test=ahb_reset                      ``hresetn`` alone, access in the first cycle,
                                    first status copy after a reset held over
                                    a merge
test=both_resets                    both at minimum length, from a random state
test=reset_sweep                    ``rst_n`` in each cycle of a crossing transfer
test=registers                      register map, W1C, interrupt, errors
test=frame_limit                    FRAME_COUNT held at its maximum
test=cases                          every model case, with its status
test=event_bursts                   two events of one kind in consecutive
                                    cycles, each setting its flag
==================================  ==============================================

The RTL holds the following by assertion: the one-cycle hop, the 20-cycle
bound from a column's last update to its reflector being registered in the
right-hand neighbour, the budget of P + G on each turnaround, and the return
buffer not overflowing. The gate-level runs of the tile simulate eight tile
netlists, so their time and memory are measured at the first full pass. A
tile bench that replays transactions from the reference model takes over if
they do not fit.

Scripts of the project cover what the sign-off checks do not measure:

* a shift simulation through every scan chain
* a four-state simulation from an unknown start, in which no control output
  is unknown after reset
* a simulation of the resets and crossings alone, with each reset's path into
  the other clock slower than the toggles' and hclk both slower and faster
  than clk
* flat timing of every tile hop at both corners
* matched tile pin offsets and no top-level cell in a channel
* insertion delay and skew against section 9
* utilization and the SLVT share at each level and over the block

Their results, and those of the bench and the sign-off checks, are kept in the
run records.
