.. ===========================================================================
.. block_crossings_layout.rst : runs R72, R73, S17 and S18
.. ===========================================================================

========================================================
Run record: the block laid out with the mended crossings
========================================================

1. Runs
=======

The crossings between ``clk`` and ``hclk`` changed in the top's RTL
(``runs/crossing_toggles.rst``): each toggle synchronizer now holds a second
event until the first change has been taken, and the CLEAR receiver passes
its toggle through two more ``clk`` registers. The tile's RTL did not
change. Both levels were built again from an empty build folder on
ac2895c, and both were put through the sign-off command with ``--record``.
S17 ran on ac2895c and S18 on 0be9b44, which changes a document only, each
with ``signoff/pending`` edited for the new figures (the tile's record row
removed), as committed with this record.

====  =======  ======================================================
Run   Level    What
====  =======  ======================================================
R72   tile     the tile flow from synthesis to GDS, views and proof
R73   top      the top flow on R72, from synthesis to GDS and proof,
               then the project's block checks
S17   tile     ``signoff run signoff/qrd_tile.toml --record -j 8``
S18   block    ``signoff run signoff/cardoon_qrd.toml --record -j 10``,
               stopped in its DRC
R74   tile     R72's ECO stage again, with the link outputs sized
R75   top      the top flow on R74, with setup repair in its ECO stage
S19   block    ``--only slack,electrical`` on R75
S20   block    ``signoff run signoff/cardoon_qrd.toml --record -j 10``
               on R75, killed for lack of memory
S21   tile     the tile's layout checks alone on R74, stopped
S22   block    ``signoff run signoff/cardoon_qrd.toml --record -j 12``
               on R75
R76   top      R75's ECO stage again, with delays at early registers
S23   block    ``--only clocks,slack,electrical`` on R76
S24   block    ``--only routing,lvs,equiv,placement`` on R76
====  =======  ======================================================

2. The tile, R72 and S17
========================

R72 repeats R68 exactly, as a run at a fixed thread count does: the route
check reads the same figures, and the final netlist is proved equal to the
RTL.

.. code-block:: text

   pass    drc_violations       0
   pass    unrouted_nets        0
   listed  setup_wns_ps_slow    -48.3   (pending: tile_routed_wns)
   pass    setup_wns_ps_fast    113.5
   pass    hold_wns_ps_slow     11
   pass    hold_wns_ps_fast     1
   Verdict: EQUIVALENT (exit 0)

S17 is the first run of the sign-off command on this layout. It ends open
on setup at SS alone, which is listed, and writes the tile's figures to
``runs/signoff.csv`` in place of those of S12 on R41.

.. code-block:: text

   OPEN  slack        29 of 30 items passed, 2338 s
         fail setup/func/SS: -0.043131 ns (at least 0), u_forward_buffer.pointer[1]$_DFFE_PP_/QN to g_lane[1].u_lane.x_real_1[12]$_DFF_P_/D; 807 of 37905 endpoints miss, by 11.48 ns in all
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qrd_tile (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The endpoints that miss setup at SS fall into the classes below, each with
its worst slack and its number of failing endpoints, from the command's
own timing tables.

=================================================  ========  =========
Class (start, end)                                 Worst ps  Endpoints
=================================================  ========  =========
forward buffer read pointer, lanes' operands       -43.1     145
generator, its reciprocal square root              -39.6     12
generator, within                                  -38.8     36
return buffer, lanes' operands                     -37.8     58
accumulator, within                                -35.6     16
forward buffer, norm body                          -35.1     35
``refl_in_data`` to ``ret_out_data`` (tile 7)      -29.8     39
``tile_id`` to the scaler                          -29.1     97
=================================================  ========  =========

Against the release run S14 on R53:

=================================  ====================  ====================
Figure                             S14 on R53            S17 on R72
=================================  ====================  ====================
setup at SS / TT / FF              -65.2 / +41.0 /       -43.1 / +71.6 /
                                   +99.5 ps              +121.6 ps
failing endpoints at SS, total     739, 14.81 ns         807, 11.48 ns
hold, worst of three corners       +6.9 ps               +0.9 ps (FF)
coverage, lines / branches         99.50% / 98.55%       99.50% / 98.55%
mutants, all / control             26 of 30, 18 of 20    26 of 30, 18 of 20
power, sustained workload at TT    38.97 mW              39.26 mW
static IR drop                     0.58%                 0.58%
wire length                        1,450,102 um          1,459,381 um
DRC                                pass (82 of 408       pass (82 of 408
                                   windows)              windows)
verdict                            FAIL (slack, record)  OPEN (slack)
=================================  ====================  ====================

3. The top, R73
===============

R73 is the top flow on the new RTL with the routed tile of R72. Its
registers grew from 5,360 to 5,377 with the acknowledges and the pending
bits. The figures below come from the flow and the project's block checks.

==================================  ======================  ======================
Figure                              R69 (eb559b0)           R73 (ac2895c)
==================================  ======================  ======================
router violations, overflow         0, 0                    0, 0
setup at SS / FF                    +7.5 / +125.4 ps        +4.9 / +132.6 ps
hold at SS / FF                     +23.7 / +9.9 ps         +23.7 / +9.7 ps
flat hop timing, 3,332 hops         worst setup +115.9 ps   worst setup +113.7 ps
                                    at SS, hold +42.3 ps    at SS, hold +42.3 ps
                                    at FF, 0 misses         at FF, 0 misses
clock insertion, largest, SS        634.3 ps                635.7 ps
skew across the block, SS           99.5 ps                 88.0 ps
neighbouring tiles, SS              2.2 ps                  5.7 ps
outline                             979.398 x 387.180 um    979.398 x 387.180 um
top cells, area                     --                      38,481, 4,757 um²
equivalence against the RTL         EQUIVALENT              EQUIVALENT
geometry, SRAM DRC                  PASS, PASS              PASS, PASS
scan shift, reset from X            PASS, PASS              PASS, PASS
crossing simulation                 --                      CROSSING PASS
==================================  ======================  ======================

4. The block, S18
=================

S18 ran every check of the block on R73 but the DRC, which had drawn 315
of its 765 windows when the run was stopped, once the two failures below
had been mended on a new layout (section 5). The levels, goals, faults and
record checks come after the DRC and did not run.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1416 s
         fail slew/func/SS: 7 pins over; worst u_tile1/unload_in_data[62] 0.2462 ns (at most 0.2222), u_tile2/unload_in_data[62] 0.2462 ns (at most 0.2222)
         fail slew/shift/SS: 7 pins over; worst u_tile1/unload_in_data[62] 0.2462 ns (at most 0.2222), u_tile2/unload_in_data[62] 0.2462 ns (at most 0.2222)
   FAIL  slack        34 of 36 items passed, 1418 s
         fail setup/func/SS: -0.002117 ns (at least 0), child1_data[2] to u_intake1.beat_data[2]$_DFF_P_/D; 1 of 14684 endpoints miss, by 0.002117 ns in all
         fail min_period/func/SS: -0.048314 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss, by 0.3865 ns in all [open: ...]

The other 23 checks that ended passed: lock, size, structure, design,
equivalence, bench (16 items, 54 s of runs), crossings, coverage, gate-level
runs (24 items), RTL, grid, parasitics, corners, placement, macros, mutants,
constrained, clocks, SDC, exceptions, LVS, power, IR and routing.

Both failures were new to this layout of the tile, not to the crossings:

- The seven pins are ``unload_in_data[62]`` of tiles 1 to 7. In the tile,
  the port buffer of that input stands 89 um from its port, so the input
  net carries 30 fF of wire, and the tile's view gives the pin a transition
  limit of 222 ps. The neighbour drives it from a BUFx2 sized for the SDC's
  output load of 10 fF. The slew is the same at every tile, since the hop
  itself is a few microns long.
- The child input ``child1_data[2]`` reached its register in the strip 2.1
  ps late, where the flow had read +4.9 ps. The registers of the intakes
  are clocked about 70 ps before the mean arrival to which the child ports'
  budgets refer at SS, and after it at FF, so the path holds two hold
  buffers and has little setup slack.

5. The fixes, R74 and R75
=========================

The tile's ECO stage now sizes the buffer of each link output until it
drives its own tile's matching input net, which is the neighbour's, plus
2 fF of hop, on top of the SDC's load, within 180 ps. In R74 95 buffers were
sized up; scan outputs whose drivers have no larger size are reported and
left, and the neighbours' scan inputs pass the electrical check. The top's
ECO stage repairs setup with 15 ps of margin after its hold repair, for
every end (R75).

==================================  ======================  ======================
Figure                              R72 / R73               R74 / R75
==================================  ======================  ======================
tile setup at SS / FF, flow         -48.3 / +113.5 ps       -48.3 / +103.5 ps
tile hold at SS / FF, flow          +11.0 / +1.0 ps         +11.0 / +1.0 ps
tile router violations              0                       0
top setup at SS / FF, flow          +4.9 / +132.6 ps        +2.2 / +127.7 ps
top hold at SS / FF, flow           +23.7 / +9.7 ps         +22.3 / +8.5 ps
top router violations               0                       0
equivalence, both levels            EQUIVALENT              EQUIVALENT
==================================  ======================  ======================

The new tile changed the top's views, so the top was laid out again from
its floorplan. A first try of R75 repaired setup before hold; the hold
buffers then took it back to -0.3 ps in the flow, so the setup repair was
moved after them.

S19 is the command's slack and electrical checks alone on R74 and R75
(``--only slack,electrical``, 456 s). The electrical check passes, and the
slack check is open only on the listed minimum period:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 456 s
   OPEN  slack        35 of 36 items passed, 456 s
         fail min_period/func/SS: -0.048316 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss, by 0.3865 ns in all [open: ...]
   figures: period_ns=0.709 setup_slack_ns=0.008716 hold_slack_ns=0.004906

6. The block, S20 to S22
========================

S20, the whole run on R75, was killed by the machine's memory limit after
its mutant check, while the tile's layout checks on R74 (S21) ran beside it
and built their own simulations. The 18 checks that S20 had ended all
passed, but for the listed minimum period. S21 had passed the tile's
placement, equivalence, LVS, electrical, parasitics and corner checks, with
setup at SS open as listed (-43.2 ps, 805 endpoints; hold +10.4, +10.4 and
+0.2 ps at SS, TT and FF); it was stopped before its DRC, IR, power and
routing checks, and these were not run on R74.

S22 is the whole run on R75 again, alone.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1517 s
         fail port_skew/func/SS/clk: 0.037639 ns (at most 0.03545), u_collector.busy$_DFF_P_/CLK at 0.5421, mean 0.5798; 1 of 302 port registers over
   OPEN  slack        35 of 36 items passed, 1077 s
         fail min_period/func/SS: -0.048316 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss, by 0.3865 ns in all [open: ...]
   OPEN  drc          3 of 4 items passed, 4940 s
         fail rule/M4.S.2: 266 of 'Min. horizontal spacing between M4 : 40nm' at (870.74, 37.21) in cardoon_qrd, (870.76, 37.21) in cardoon_qrd, (870.74, 36.06) in cardoon_qrd and 263 more; stock blocks have none [open: tool: ...]
   OPEN  levels       0 of 1 items passed, 0 s
         fail qrd_tile: no run of its own has judged this GDS; see 'signoff help levels' [open: ...]
   OPEN  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 3.792e+05 (at most 2.66e+05) [open: ...]
   SIGNOFF FAIL cardoon_qrd (not signed off): 24 passed; failed: clocks; open: drc, slack, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The 24 checks that pass include the bench (16 items, 43 s of runs), coverage
(lines 99.71%, branches 99.08%, the collector's zero-exponent clamps
counted), mutants (27 of 30, and 14 of 20 in control), the 24 gate-level
runs, crossings, electrical, power (58.3 mW, each tile counted only as its
Liberty view states, since no tile run judged R74's GDS), IR (0.98% on VDD,
1.09% on VSS), LVS and routing. Setup at SS is +8.7 ps and hold at FF
+4.9 ps. The DRC's pending ``tool:`` row was tried again: the M4.S.2
markers in the command's window reports, read back by their coordinates,
all lie inside the six SRAM outlines, and no other rule fails in its 765
windows. The levels check is open because the tile's run S17 judged R72's
GDS, not R74's. S22 wrote the block's figures to ``runs/signoff.csv``.

7. The early registers, R76, S23 and S24
========================================

The port skew that S22 failed comes from the routed tree. The top's clock
tree balances its three register branches within 13 ps on placement
estimates, but after routing the collector's registers are clocked about
30 ps before the intakes'. The top's ECO stage now puts a BUFx2 at the clock
pin of each top register that the routed tree clocks more than 25 ps before
the port registers' mean, ahead of its other repairs (296 registers in R76,
on the tile R74).

==================================  ======================  ======================
Figure                              R75                     R76
==================================  ======================  ======================
top setup at SS / FF, flow          +2.2 / +127.7 ps        +2.2 / +127.7 ps
top hold at SS / FF, flow           +22.3 / +8.5 ps         +22.3 / +8.5 ps
router violations, overflow         0, 0                    0, 0
flat hop timing, 3,332 hops         worst setup +114.1 ps   worst setup +114.1 ps
                                    at SS, hold +47.0 ps    at SS, hold +47.0 ps
                                    at FF, 0 misses         at FF, 0 misses
clock insertion, largest, SS        642.1 ps                642.1 ps
least insertion, SS                 533.2 ps                538.1 ps
skew across the block, SS           108.9 ps                103.9 ps
neighbouring tiles, SS              7.7 ps                  7.7 ps
top cells, area                     38,644, 4,731 um²       38,938, 4,752 um²
equivalence, geometry, SRAM DRC,    pass                    pass
scan shift
==================================  ======================  ======================

S23 and S24 are the command's checks alone on R76, each with a folder of
its own: clocks, slack and electrical (S23), and routing, LVS, equivalence
and placement (S24).

.. code-block:: text

   S23  PASS  electrical   13 of 13 items passed, 424 s
   S23  OPEN  slack        35 of 36 items passed, 424 s
          fail min_period/func/SS: -0.048316 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss, by 0.3865 ns in all [open: ...]
   S23  PASS  clocks       16 of 16 items passed, 828 s
   S23  figures: period_ns=0.709 setup_slack_ns=0.008684 hold_slack_ns=0.004996
   S24  PASS  equiv        6 of 6 items passed, 76 s
   S24  PASS  placement    4 of 4 items passed, 121 s
   S24  PASS  routing      6 of 6 items passed, 795 s
   S24  PASS  lvs          7 of 7 items passed, 1319 s

No whole run of the command has been made on R76, and the tile's DRC, IR,
power and routing checks have not been run on R74. The DRC, IR, power,
mutant, coverage, bench and gate-level checks of the block on R76 are those
of S22 on R75, whose RTL is the same and whose layout differs only by the
296 clock buffers and their wires.
