.. ===========================================================================
.. signoff_fourth.rst : sign-off runs S9 to S11
.. ===========================================================================

=========================================
Cardoon-QRD: sign-off S9 to S11
=========================================

1. Runs
=======

The three runs are listed below. S9 is the first run of
``signoff/qrd_tile.toml`` that ended on the tile of the turnaround fix, and
S10 the second run of ``signoff/cardoon_qrd.toml`` on the same block layout
as S8. Both layouts were rebuilt from clean checkouts of f1dd5df on a new
machine and came out equal to R33 and R34, figure for figure. S11 judged
R36, the tile that the current flow builds. No other sign-off run shared
the machine with any of them.

====  ===========  ======  ===============================  ====  =========  ==========
Run   Commit       Level   Layout                           Jobs  Patience   Wall time
====  ===========  ======  ===============================  ====  =========  ==========
S9    f1dd5df      tile    R33                              10    4          69 min
S10   5c4ea69      block   R34 (tile R33)                   10    2          90 min
S11   fdce36b      tile    R36                              10    4          72 min
====  ===========  ======  ===============================  ====  =========  ==========

2. S9
=====

S9 judged every check of the tile. Twenty-four passed, among them DRC (on 82
of the die's 408 windows, no marker beyond the stock blocks' rules), LVS,
equivalence, the RTL check, routing, the timing audit, the 20 gate-level
runs, mutants (27 of 30 and 16 of 20), power (38.2 mW at TT) and IR drop
(0.50%, 3.5 mV). The scan-enable slew that S3 and S6 found on R20 is gone
from the flip-flops, but the clock gates' test-enable pins of the return
buffer are still over the limit. Its failures are listed below.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 24 pins over; worst u_return_buffer.g_slot[1].u_head_gate.u_icg/SE 0.3407 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.000487 ns, u_accumulator.sum_imag[43]$_DFFE_PP_/QN to g_lane[1].u_lane.y_real_1[3]$_DFF_P_/SI
           fail setup/func/SS: -0.13634 ns, unload_in_valid to unload_out_data[20]$_DFF_P_/D; 1399 of 37905 endpoints miss [open]
           fail output_setup/func/SS: -0.02069 ns, load_out_data[113]$_DFF_P_/QN to load_out_data[113]; 4 of 480 endpoints [open]
           fail setup/func/TT: -0.029763 ns, unload_in_valid to unload_out_data[20]$_DFF_P_/D; 87 of 37905 endpoints [open]
   FAIL  record       nothing fails under the pending row qrd_tile:record: remove the row
   SIGNOFF FAIL qrd_tile (not signed off): 24 passed; failed: slack, electrical, record

The hold miss (the same in shift) and the slew miss were not listed. Both lie
on scan nets, which the ECO stage now patches (section 5). The record row
failed only because S9 itself recorded the tile, and was removed. The
figures of S9 are in ``runs/signoff.csv``.

==========================  ===========  ===========
Figure                      S6 (R20)     S9 (R33)
==========================  ===========  ===========
setup at SS                 -173.3 ps    -136.3 ps
setup at TT                 -61.0 ps     -29.8 ps
hold, worst corner          +5.0 ps      -0.5 ps
output setup at SS          -51.8 ps     -20.7 ps
slew pins over, SS          135          24
power at TT                 36.5 mW      38.2 mW
IR drop                     0.50%        0.50%
mutants, all and control    26, 16       27, 16
==========================  ===========  ===========

3. The block's DRC markers
==========================

S8 stopped the block's DRC on 212 markers of M4.S.2 (tip-to-tip spacing of
M4, 40 nm) at the left edge of the result SRAMs, the first of them at
(995.18, 14.12) um. The kit's SRAM has no layout, so the merged GDS keeps
the pins of its LEF on the pin datatype, and the sign-off command draws them
as metal. The LEF puts some signal pins on the same track as a supply
stripe, 24 nm from its end: ``rd_out[0]`` spans 0 to 0.024 um in x at
0.048 to 0.072 um, and the stripe beside it starts at x = 0.048 um. The
abstract alone, drawn as metal, gives 469 markers (70 of M4.S.2, 121 of
M4.S.3 and 278 of M4.W.5 on the 24 nm pins). The marker at (995.18, 14.12) um
is the stripe's end beside ``rd_out[0]`` of ``u_res_ram0``.

``make sram-drc`` runs the kit's deck on a window around each SRAM, with
and without the abstract's pins drawn as metal. On R34 each of the six SRAMs
brings 191 markers with its pins, every one of them also found on the
abstract alone, and nothing else. The top's wires end on the pins, which
hides the width markers of 278 and leaves the pin-to-stripe pairs. The block's
DRC row is therefore listed as a fault of the command, and sram-drc stands
in for the windows around the SRAMs.

.. code-block:: text

   abstract fakeram_256x64: 469 markers of its own pins
   fakeram_256x64 at (995.132, 14.064): 191 markers within 1.0 um come with its pins, 191 of them the abstract's own, 0 others
   SRAM DRC PASS: 6 SRAMs, no marker beyond the abstract's own

4. S10
======

S10 judged every check of the block on R34, with the parent timing checks
in the bench and ``frame_limit`` as an extra bench. Twenty-six checks
passed, among them the bench (14 of 14 items), coverage (99.70% of lines,
99.06% of branches), the 20 gate-level runs, mutants (26 of 30 and 14 of 20,
both bars met), LVS, equivalence, routing, electrical, the timing audit,
power and IR drop (1.22%, 8.5 mV). Power is now 363.2 mW, since each tile
counts with the 38.2 mW of S9. The gate-level check kept its 20 items, so
the extra bench does not run there.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.019026 ns, child0_data[51] to u_intake0.beat_data[51]$_DFF_P_/D; 109 of 14650 endpoints [open]
                      min_period/func/SS: -0.11157 ns, u_tile0/clk; 8 of 8 endpoints miss [open]
   OPEN  drc          rule/M4.S.2: 212 of 'Min. horizontal spacing between M4 : 40nm' at (995.18, 14.12) ... [open: tool: ...]
   FAIL  levels       qrd_tile: build/signoff/qrd_tile/report.json says FAIL
   SIGNOFF FAIL cardoon_qrd (not signed off): 26 passed; failed: levels; open: drc, slack

The DRC markers are those of S8 to the marker (section 3), on the same 735
of 3,672 windows. The levels check now fails because the tile's own run
fails, which is listed. Against S8 the mutant check went from 24 and 13 to
26 and 14 caught, and the stale pending rows of S8 are gone.

==========================  ===========  ===========
Figure                      S8           S10
==========================  ===========  ===========
checks passed               21           26
setup at SS                 -19.0 ps     -19.0 ps
hold, worst corner          +8.9 ps      +8.9 ps
mutants, all and control    24, 13       26, 14
DRC markers                 212          212
power                       57.9 mW      363.2 mW
IR drop                     1.22%        1.22%
==========================  ===========  ===========

5. R36 and R37
==============

R36 is R33's route through the ECO stage of c78010a, which patches scan
nets after the routed hold repair. Three scan inputs short of the 5 ps hold
margin got a buffer in front of the SI pin, and three nets of the
scan-enable tree and 14 nets with SI loads within 2% of the 0.32 ns slew
limit got a buffer of their own, placed halfway between driver and loads.
Only the new cells were legalized, and the changed nets were rerouted
incrementally. R37 is the top of the same commit on R36's views.

The figures below are the flow's own, after the ECO stage, and those of the
sign-off command's slack and electrical checks on R36 (a run with
``--only slack,electrical``, not a whole run).

================================  ===========  ===========
Figure                            R33          R36
================================  ===========  ===========
setup at SS, flow                 -144.1 ps    -144.1 ps
setup TNS at SS, flow             -68.5 ns     -68.6 ns
hold at SS, flow                  -3.4 ps      +19.4 ps
hold at FF, flow                  -5.3 ps      -5.3 ps
pins over a limit, flow           17           0
router violations                 0            0
cells                             108,328      108,348
setup at SS, sign-off             -136.3 ps    -137.4 ps
hold at FF, sign-off              -0.5 ps      +0.3 ps
slew pins over, sign-off          24           0
================================  ===========  ===========

The flow's FF hold stays at -5.3 ps, on hop inputs such as ``ret_in_data[88]``
into ``ret_out_data[88]``, which also miss setup at SS by 80 to 112 ps. The
sign-off command reads the worst of them at +0.3 ps: the flow carries both
corners in one session, and its fast clock latency at the reference register
is 183.6 ps against the command's 187.2 ps. A hold buffer on one SI pin fed
from ``scan_in[2]`` moved that pin's functional setup at SS from -17 to -36
ps in the command's reading, one of the 1,405 failing endpoints and not the
worst.

R37 routed without a violation. Its worst setup at SS is -31.8 ps against
R34's -14.2 ps, on the collector's ``arrive_addr[1]`` into ``word_held[1]``
through three hold buffers (134 ps) with 48.6 ps of clock skew against the
path. The top's own logic did not change, so the tree and repair landed
differently on the new views. The launching register hangs on the tree of
the right end and the capturing one on the strip's tree: the collector has
1,945 registers, 1,472 of them right of x = 977 um and the rest under the
strip as far as x = 433 um, so its paths cross between two register trees
that the balancing step matches only in their mean arrivals. Every hop meets setup and hold at both corners
in flat extracted timing (worst setup 114.7 ps at SS, worst hold 40.6 ps at
FF), and the clock report gives 640.6 ps of insertion, 86.7 ps of skew
across the block and 6.7 ps between neighbouring tiles at SS.

.. code-block:: text

   setup_wns_ps_slow -31.8    hold_wns_ps_slow 22.6
   setup_wns_ps_fast 111.2    hold_wns_ps_fast 6.2
   FLAT TIMING PASS: 0 misses at slow
   FLAT TIMING PASS: 0 misses at fast
   CLOCK TREE PASS: 0 misses at slow
   check_top: PASS

A first rebuild of the top in the build folder of R34 reran only from the
clock tree, since only that stage's stamp held the tile's views, and kept
R34's placement: it came out at -16.8 ps at SS. The floorplan stamp now
holds the views too (fdce36b), and the rebuilt top equals the
clean build of R37, DEF for DEF.

``make sram-drc`` on R37 finds two markers beyond the abstract's own, both
of M4.S.4 (M4 tip to tip on adjacent tracks) at x = 17.752 um beside the
lowest pins of ``u_c1_ram0``. There the SRAM is mirrored, its supply stripe
ends 24 nm from a signal pin, and a top wire that lands on that pin forms
the notch. R34 routed the same pin without it.

.. code-block:: text

   fakeram_256x64 at (1.080, 272.256): 193 markers within 1.0 um come with its pins, 191 of them the abstract's own, 2 others
     M4.S.4 (17.752,272.328;17.752,272.352)
     M4.S.4 (17.752,272.256;17.752,272.304)
   SRAM DRC FAIL: markers beyond the abstract's own around 1 of 6 SRAMs

6. S11
======

S11 judged every check of the tile on R36. Twenty-five passed, electrical
among them (no pin over a limit), and hold met at every corner (+0.3 ps at
FF). Only the listed setup rows stay open, so the tile's verdict is open
rather than failed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1061 s
   OPEN  slack        27 of 30 items passed, 1070 s
           fail setup/func/SS: -0.13744 ns, unload_in_valid to unload_out_data[20]$_DFF_P_/D; 1405 of 37905 endpoints miss [open]
           fail output_setup/func/SS: -0.019549 ns, load_out_data[113]$_DFF_P_/QN to load_out_data[113]; 4 of 480 endpoints [open]
           fail setup/func/TT: -0.029946 ns, unload_in_valid to unload_out_data[20]$_DFF_P_/D; 89 of 37905 endpoints [open]
   SIGNOFF OPEN qrd_tile (not signed off): 25 passed; open: slack

==========================  ===========  ===========
Figure                      S9 (R33)     S11 (R36)
==========================  ===========  ===========
checks passed               24           25
setup at SS                 -136.3 ps    -137.4 ps
setup at TT                 -29.8 ps     -29.9 ps
hold, worst corner          -0.5 ps      +0.3 ps
output setup at SS          -20.7 ps     -19.5 ps
slew pins over, SS          24           0
mutants, all and control    27, 16       27, 18
power at TT                 38.2 mW      38.2 mW
IR drop                     0.50%        0.50%
==========================  ===========  ===========

7. Not checked
==============

R37 has no whole sign-off run, so the block's levels check has not judged
the tile of S11. The tiles' DRC in S9 and S11 and the block's in S10 ran on
a fifth of their windows, as the deck chooses, and sram-drc
covers only the windows around the SRAMs.
