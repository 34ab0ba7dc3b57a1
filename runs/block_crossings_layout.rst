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
               on R75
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

6. The block, S20
=================

S20 had not ended when this record was written.
