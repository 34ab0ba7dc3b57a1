.. ===========================================================================
.. interface.rst : ports, streams, registers and resets
.. ===========================================================================

=====================================
Cardoon-QRD merge node: interface
=====================================

1. Overview
===========

The block ``cardoon_qrd`` takes one problem from each of two child ports,
merges them and sends the result on the parent port. A problem is a 16x16
upper-triangular complex factor R with eight rotated receive vectors Z (16x8)
and one block exponent. The compute side runs on ``clk``. Control and status
are reached over a 32-bit AHB-Lite slave on ``hclk``, which is asynchronous to
``clk``. The arithmetic is given in the specification, section 4.

2. Ports
========

2.1 Block ports
---------------

The ports of ``cardoon_qrd`` are listed below. Stream ports are synchronous to
``clk`` and control ports to ``hclk``.

================  ====  =====  ======  ==========================================
Port              Dir   Width  Clock   Function
================  ====  =====  ======  ==========================================
clk               in    1      --      compute clock, 709 ps
rst_n             in    1      async   compute reset, active low
child0_valid      in    1      clk     child 0 beat valid
child0_ready      out   1      clk     child 0 beat accepted
child0_data       in    64     clk     child 0 beat
child0_last       in    1      clk     last data beat of a child 0 problem
child1_valid      in    1      clk     child 1 beat valid
child1_ready      out   1      clk     child 1 beat accepted
child1_data       in    64     clk     child 1 beat
child1_last       in    1      clk     last data beat of a child 1 problem
parent_valid      out   1      clk     parent beat valid
parent_ready      in    1      clk     parent beat accepted
parent_data       out   64     clk     parent beat
parent_last       out   1      clk     last data beat of a parent problem
hclk              in    1      --      fabric clock, 2.857 ns
hresetn           in    1      hclk    AHB reset, active low, released on hclk
ahb_hsel          in    1      hclk    slave select
ahb_haddr         in    12     hclk    byte address
ahb_htrans        in    2      hclk    transfer type
ahb_hwrite        in    1      hclk    write
ahb_hsize         in    3      hclk    transfer size
ahb_hwdata        in    32     hclk    write data
ahb_hready        in    1      hclk    previous transfer done
ahb_hreadyout     out   1      hclk    this slave done
ahb_hrdata        out   32     hclk    read data
ahb_hresp         out   1      hclk    error response
irq               out   1      hclk    interrupt, active high, level
scan_en           in    1      --      scan shift enable
test_mode         in    1      --      test mode
scan_in           in    36     --      scan chain inputs
scan_out          out   36     --      scan chain outputs
================  ====  =====  ======  ==========================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

2.2 Timing at the ports
-----------------------

Port delays are given against the clock at the block's port registers, taken
as the mean arrival of ``clk`` (or ``hclk``) over those registers. The chip's
clock distribution must deliver the clock to the neighbouring blocks' registers
at the same time, so that a 709 ps cycle is shared between the two sides as
the table below states. The budgets are the outside world's share of the cycle.

==================  ==========  ============  ==========
Interface           Clock       Input (max)   Output (max)
==================  ==========  ============  ==========
child0, child1      clk         355 ps        355 ps
parent              clk         320 ps        320 ps
AHB-Lite, irq       hclk        1140 ps       1140 ps
every port, shift   both        3000 ps       3000 ps
==================  ==========  ============  ==========

``rst_n`` is asynchronous. ``hresetn`` is timed as an AHB-Lite input. In
functional operation the scan ports are neither driven nor sampled. Their
budgets are then a token 1 ps on ``clk`` (chains 0 to 34), which keeps every path
through them bounded by one cycle, and the AHB share on ``hclk`` (chain 35).

3. Streams
==========

3.1 Handshake
-------------

A beat is transferred on a rising edge of ``clk`` where both ``valid`` and
``ready`` are high. Once ``valid`` is high it stays high, with ``data`` and
``last`` unchanged, until the beat is transferred. ``valid`` never waits for
``ready``. The block's ``ready`` outputs may rise and fall in any cycle.

3.2 Problem format
------------------

A problem on a stream is one header beat followed by 132 data beats, with
``last`` high on the last data beat and low on every other beat. The header
beat is laid out as shown below.

===========  ==========================================================
Bits         Field
===========  ==========================================================
5:0          block exponent e, two's complement, -32 to 31
15:6         reserved, 0 on the parent port, ignored on the child ports
31:16        problem index, unsigned
63:32        reserved, 0 on the parent port, ignored on the child ports
===========  ==========================================================

A data beat holds two entries, the lower-numbered one in ``data[31:0]``. An
entry holds its real part in bits 15:0 and its imaginary part in bits 31:16,
each a 16-bit two's complement integer m, and stands for the value
m x 2^e. The 264 entries of a problem are numbered in this order:

1. R column by column, column j from row 0 to row j (entries 0 to 135).
2. Z column by column, column m from row 0 to row 15 (entries 136 to 263).

Entry n is in beat n/2 (rounded down) of the data beats. The parent port
uses the same format. On the parent port the diagonal entries of R are real
and non-negative, and an all-zero result carries its merge exponent c + g,
clamped to -32 to 31 (specification, section 4.8).

3.3 Pairing and dropping
------------------------

Child 0 supplies the upper factor of the merge and child 1 the lower one. A
merge takes one complete problem from each child with the same index. When
both children have a complete problem waiting and the indices differ, the
older problem is dropped, its buffer is freed and DROP_COUNT is incremented.
The older problem is found from the signed 16-bit difference
d = (index0 - index1) modulo 2^16, read as two's complement:

* d < 0: child 0's problem is older and is dropped.
* d > 0: child 1's problem is older and is dropped.
* d = -32768 (indices 32768 apart): child 0's problem is dropped.

The comparison is made again with the next problem of the child that lost one,
so a gap of several problems on one child is closed one drop at a time. The
parent problem carries the index of its children.

3.4 Framing errors
------------------

An intake checks the position of ``last``. A problem is dropped, and the
intake's framing count is incremented, in these cases:

* ``last`` is high on the header beat or on data beat 0 to 130 (early). The
  next beat is taken as a header.
* ``last`` is low on data beat 131 (late). Beats are then discarded up to and
  including the next beat with ``last`` high, and the beat after it is taken
  as a header.

A dropped problem is never paired. The beats of a dropped problem are still
accepted at the normal rate.

3.5 Flow control and rate
-------------------------

Each child has two buffers. ``childN_ready`` is high while the intake has a
free buffer or is receiving into one, the compute domain is out of reset and
CTRL.ENABLE has been taken (section 4.4). A child can send one problem in
133 cycles. At LANES = 2 the node finishes one merge every 448 cycles or
faster in steady state, so children that send at the merge rate are never held
for longer than the merge in progress. ``parent_ready`` may be held low for any
time. The result buffers then fill and the node stops taking new merges.

3.6 Parent timing
-----------------

The cycles in which results leave the parent port follow from the cycles in
which the child problems arrive. They depend neither on the data nor on
``hclk``. The figures below hold while ``parent_ready`` is high, from the last
child beat of a merge until the last beat of its result. A merge is timed from
the rising ``clk`` edge that transfers the last data beat of the later of its
two child problems, and each figure counts ``clk`` cycles between two
transferring edges.

==========================================================================================  ==========
Interval                                                                                    Cycles
==========================================================================================  ==========
last beat of a parent problem after its header                                              142
header of a lone merge after its child problems                                             721
header of a merge started on an idle node after its child problems, at most                 743
first header of a back-to-back run after its child problems                                 733
second header of a back-to-back run after the first, while the next pair of problems waits  468
third header after the second, while the next pair of problems waits                        441
each later header after the one before, while the next pair of problems waits               440
last header of a back-to-back run after the one before                                      431 to 454
==========================================================================================  ==========

A parent problem holds its 133 beats and ten idle cycles, seven of them right
after the header. Where the other three fall among the data beats is free.

A merge starts on an idle node when its pair completes while no other merge
is loading, computing or being sent, with no drop in the 20 cycles before. A
lone merge starts on an idle node, and its header leaves before another pair
of problems is complete. Both figures hold however the two child problems
were paced. In a back-to-back run both children start on an idle node in the
same cycle and send every problem without a gap. The second problem is then
loaded into the tiles while the first merge computes, and the first header
leaves 12 cycles later than that of a lone merge.

4. Registers
============

4.1 AHB-Lite slave
------------------

The slave answers every transfer with zero wait states from registers on
``hclk``. An address phase is taken where ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Only word transfers (``ahb_hsize`` = 2) to word
addresses are supported. The response to a transfer is OKAY except in the
cases below, which give the two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low in the first cycle and high in the second):

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0. Nothing is written.
* A write to CLEAR while STATUS.COMPUTE_RESET is 1. Nothing is cleared.

A read of an unmapped address returns 0, and a write to it or to a read-only
register is ignored, both with OKAY. ``ahb_hrdata`` is 0 in every cycle that
does not end a read. A read right after a write to the same register returns
its value after the write.

4.2 Register map
----------------

The registers are listed below. Offsets are from the block's base address.

======  ============  ======  ============  ====================================
Offset  Name          Access  Reset         Function
======  ============  ======  ============  ====================================
0x000   ID            RO      0x5152_4401   block identity and version
0x004   CTRL          RW      0x0000_0000   bit 0 ENABLE
0x008   STATUS        RO      see 4.3       state of the compute side
0x00C   IRQ_STATUS    W1C     0x0000_0000   event flags, see 4.5
0x010   IRQ_ENABLE    RW      0x0000_0000   one enable per event flag
0x014   CLEAR         WO      --            bit 0 clears counters and sticky bits, reads 0
0x020   MERGE_COUNT   RO      0x0000_0000   merges sent on the parent port
0x024   DROP_COUNT    RO      0x0000_0000   problems dropped for the index
0x028   FRAME_COUNT   RO      0x0000_0000   bits 15:0 child 0, 31:16 child 1
0x02C   SAT_COUNT     RO      0x0000_0000   merges with a saturated entry
0x030   LAST_MERGE    RO      0x0000_0000   last parent header, see 4.3
======  ============  ======  ============  ====================================

Bits that the table does not name read as 0 and ignore writes.

4.3 Status fields
-----------------

STATUS and LAST_MERGE have the fields below.

==========  =====  ================  ===============================================
Register    Bits   Name              Meaning
==========  =====  ================  ===============================================
STATUS      0      COMPUTE_RESET     the compute domain is in reset (rst_n)
STATUS      1      ENABLED           the compute side has taken CTRL.ENABLE = 1
STATUS      2      BUSY              a problem is being received, buffered, merging or being sent
STATUS      3      SATURATED         an entry has saturated since the last CLEAR
STATUS      4      EXP_OVERFLOW      an exponent left -32 to 31 since the last CLEAR (either way)
LAST_MERGE  15:0   INDEX             index of the last problem sent to the parent
LAST_MERGE  21:16  EXPONENT          its exponent
LAST_MERGE  25:24  HEADROOM          its headroom g
==========  =====  ================  ===============================================

STATUS reads 0x0000_0001 while the compute domain is in reset and 0 after it,
until CTRL.ENABLE is taken. MERGE_COUNT, SAT_COUNT and LAST_MERGE change in
the ``clk`` cycle after the last beat of a parent problem is transferred. An all-zero result
does not set EXP_OVERFLOW.

4.4 Crossing rules
------------------

CTRL.ENABLE is passed to the compute domain through a synchronizer.
STATUS.ENABLED shows the synchronized value. Each intake reads it only while
it waits for a header, so with ENABLE low an intake finishes the problem that
it is receiving and takes no new header, while problems already received are
merged and sent.

Counters, STATUS bits 1 to 4 and LAST_MERGE live in the compute domain. A copy
of all of them is sent to ``hclk`` by a request and acknowledge handshake with
held data, and a read returns the last copy received. A copy is at most 40
``clk`` cycles plus 8 ``hclk`` cycles older than the read (about 51 ns). A
counter read while it counts therefore returns a value between its value 51 ns
before the read and its value at the read. Counters stop at 0xFFFF_FFFF (0xFFFF
for each half of FRAME_COUNT).

A write of 1 to CLEAR bit 0 is passed to the compute domain by a toggle. The
counters, SATURATED and EXP_OVERFLOW are cleared there on a ``clk`` edge at
most 3 ``hclk`` cycles plus 8 ``clk`` cycles after the ``hclk`` edge that ends
the write, or 4 ``hclk`` plus 16 ``clk`` cycles when an earlier CLEAR is still
crossing (14.2 and 22.8 ns at the functional clocks). An event in the same
cycle as the clear is lost. The copy seen by ``hclk`` shows the cleared values
within the copy delay above.

4.5 Interrupt
-------------

IRQ_STATUS holds one flag for each event below. A flag is set when its event
reaches ``hclk`` and stays set until a 1 is written to it. A write of 1 and an
event in the same ``hclk`` cycle leave the flag set. ``irq`` is high in the
``hclk`` cycle after each one in which some flag and its IRQ_ENABLE bit are
both 1, and low otherwise.

=====  =============  ===============================================
Bit    Name           Event
=====  =============  ===============================================
0      MERGE_DONE     the last beat of a parent problem was transferred
1      DROP           a problem was dropped for its index
2      FRAMING        a framing error on either child
3      SATURATED      a merge with a saturated entry was sent
=====  =============  ===============================================

Events are carried by toggle synchronizers. A flag is set at most 5 ``hclk``
cycles plus 6 ``clk`` cycles after its event (18.5 ns at the functional
clocks), and a burst of events of one kind sets it at least once. An event
that comes while an earlier one of its kind is still crossing is carried
after it, at most 9 ``hclk`` cycles plus 7 ``clk`` cycles after the event, so
a flag cleared in between may be set once more.

5. Resets
=========

5.1 Compute reset (rst_n)
-------------------------

``rst_n`` is asynchronous to both clocks. Its assertion is synchronized into
``clk`` and reaches every compute register within 5 ``clk`` cycles. It must be
held low for at least 64 ``clk`` cycles and 16 ``hclk`` cycles. While it is
applied alone:

* ``child0_ready``, ``child1_ready`` and ``parent_valid`` are low from the
  third ``clk`` edge after ``rst_n`` falls until 4 ``clk`` cycles after it
  rises.
* Problems partly or fully received, merges in progress and results not yet
  sent are lost. A parent problem in flight is cut off without ``last``; the
  parent side must discard it.
* The counters, sticky bits and LAST_MERGE in the compute domain return to 0.
  The ``hclk`` copy shows the counters and LAST_MERGE as they were until the
  first copy after the reset ends, and STATUS bits 1 to 4 read 0 until then.
* STATUS.COMPUTE_RESET is 1 from 3 ``hclk`` cycles after ``rst_n`` falls
  until 3 ``hclk`` cycles after it rises. A write to CLEAR in that time gets
  ERROR.
* The AHB registers, IRQ_STATUS and ``irq`` are unchanged, and no event is
  raised by the reset.

After the reset ends, the compute side takes CTRL.ENABLE afresh and the child
ports accept a header in the first cycle that ``ready`` is high.

5.2 AHB reset (hresetn)
-----------------------

``hresetn`` is active low, asserted and released synchronously to ``hclk``,
and resets the ``hclk`` domain in the cycle after it is sampled low. It must be
held low for at least 16 ``hclk`` cycles and 16 ``clk`` cycles. While it is
applied alone:

* The AHB registers return to their reset values, so CTRL.ENABLE is 0,
  IRQ_STATUS and IRQ_ENABLE are 0 and ``irq`` is low.
* ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
* The compute side sees ENABLE low, takes no new header, and finishes and sends
  every problem it holds. Its counters are kept. The ``hclk`` copy of them
  reads 0 until the first copy after the reset ends, a few ``hclk`` cycles
  later.

A CLEAR whose write ends less than 4 ``hclk`` cycles plus 13 ``clk`` cycles
(20.6 ns at the functional clocks) before the first ``hclk`` edge that samples
``hresetn`` low may be lost. A transfer whose address phase is in the first
``hclk`` cycle after ``hresetn`` rises is taken and answered normally.

5.3 Both resets
---------------

Both resets together clear both domains as above. Either may be released
first. No event or stale copy crosses while either domain is in reset: the
copy from the compute side is refreshed only after both are out of reset, and
each toggle synchronizer's receiving side takes its history from the
synchronized value when the sending side leaves reset.

6. Test modes
=============

In scan shift ``test_mode`` and ``scan_en`` are 1, and ``clk`` and ``hclk``
run at 10 ns. The 36 scan chains are mux-D. Chains 0 to 31 lie in the tiles
(chains 4t to 4t+3 in tile t), chains 32 to 34 in the top on ``clk`` and chain
35 in the top on ``hclk``. Every scan flop inverts its data, so a chain of n
flops gives a bit from ``scan_in`` at ``scan_out`` after n cycles, inverted if
n is odd. The chain lengths are given in the hand-off's pin order file. In
shift every clock gate is open, and in test mode both resets are driven by
their ports.
Both resets must be held at 1 for the whole of a shift.

7. Tile ports
=============

7.1 Ports
---------

The hardened tile ``qrd_tile`` has the ports below. It learns its position
from ``tile_id``. Traffic moves along the row, one register per tile on every
link, so each hop between neighbours takes one cycle.

===============  ====  =====  ==========================================
Port             Dir   Width  Function
===============  ====  =====  ==========================================
clk              in    1      compute clock
rst_n            in    1      synchronous reset, active low, registered
scan_en          in    1      scan shift enable
test_mode        in    1      test mode
scan_in          in    4      scan chain inputs
scan_out         out   4      scan chain outputs
tile_id          in    3      position in the row, 0 at the left
load_in_*        in           load link from the left
load_out_*       out          load link to the right
refl_in_*        in           reflector link from the left
refl_out_*       out          reflector link to the right
unload_in_*      in           unload link from the left
unload_out_*     out          unload link to the right
ret_in_*         in           return link from the right
ret_out_*        out          return link to the left
===============  ====  =====  ==========================================

Bit i of each link's input on one edge and of its output on the other edge
stand at the same height, so every hop is a straight wire.

7.2 Links
---------

The fields of each link are listed below. Widths come from ``qrd_pkg``.

===========  ==============  ======  =========================================
Link         Field           Width   Meaning
===========  ==============  ======  =========================================
load         valid           1       beat present
load         first           1       first data beat of a problem
load         start           1       merge start command, no data
load         tag             1       bank of the problem or merge
load         data            128     four entries
refl, ret    valid           1       beat present
refl, ret    head            1       head beat; otherwise a body beat
refl, ret    tag             1       bank of the merge
refl, ret    index           4       reflector number k
refl, ret    data            128     head fields or LANES body entries
unload       valid           1       beat present
unload       addr            8       result word address, 0 to 135
unload       data            64      two entries
unload       sat             1       the sending tile saturated an entry
===========  ==============  ======  =========================================

Load beat b of a problem carries child 0 entries 2b and 2b+1 in bits 31:0 and
63:32, and child 1 entries 2b and 2b+1 in bits 95:64 and 127:96, in the stream
order of section 3.2. A problem is 132 beats, the first with ``first`` set.
A start beat with the same tag follows once every tile holds the problem.

Result word w of the unload link holds two entries of one column, in this
layout: factor column j takes ceil((j+1)/2) words from word
sum over i < j of ceil((i+1)/2), rows 2w' and 2w'+1 of the column in word w'
of its range, with an odd column's last upper half set to 0; vector column m
takes words 72 + 8m to 79 + 8m, rows 2w' and 2w'+1. A merge is complete when
all 136 words have been sent. The unload link carries no tag: the first words
of the next merge may pass before the last words of the current one, and the
collector gives a word to the current merge unless it already holds that
word's address, in which case the word belongs to the next merge.

Tile 0's left inputs and tile 7's right inputs are tied inactive in the top.
Tile 7 turns each reflector around onto its own return path, so its
``refl_out_*`` outputs are not connected.
