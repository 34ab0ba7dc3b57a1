.. ===========================================================================
.. status_copy_reset.rst : runs R77 to R79 and S25 to S29, status copy after an AHB reset
.. ===========================================================================

=====================================================
Run record: the status copy after an AHB reset alone
=====================================================

1. Cause
========

The compute side held its status request and its held copy still while the
AHB reset was seen in ``clk``, and ``hresetn`` cleared the acknowledge on the
``hclk`` side. Where the request stood at 1 as the reset began, the first
``hclk`` edge after the release found request and acknowledge apart and took
the held copy, which dated from before the reset. A merge sent during the
reset was then missing from the first copy: MERGE_COUNT read 0, 0, then n,
and n + 1 only one handshake later, 211 ns after the merge had left. The
interface specification, section 4.4, bounds a copy's age by 40 ``clk`` plus
8 ``hclk`` cycles. STATUS bits 1 to 4 and LAST_MERGE were affected in the same
way. A zero-delay simulation shows it only where the reset begins while the
request is 1.

2. Fix
======

92e47a3 clears the request while the AHB reset is seen in ``clk``, as
``hresetn`` clears the acknowledge. Both stand at 0 when the reset ends, so
the first request, and the copy taken with it, come after the release.
Every ``hclk`` register keeps its reset value. The specification, section
7.1, states the rule.

A first version let the acknowledge follow the synchronized request while
``hresetn`` was low, and passed every bench run in the simulator. The reset
check from an unknown state (``make reset-x``) then failed on it: with
``hresetn`` applied alone from an all-X start, the compute side's unknown
request reached ``u_crossing.acknowledge`` before the end of the reset. That
version was not committed, and R77 was not built from it.

3. Bench
========

The bench run ``ahb_reset_copy`` holds ``hresetn`` alone while a merge
computes, until its result has been sent and 30 to 86 ``hclk`` cycles more,
at eight points of the handshake, and reads MERGE_COUNT and LAST_MERGE in
back-to-back transfers from the first ``hclk`` cycle after the release. Each
read must return 0 until the first copy, and that copy must already count
the merge.

On the RTL before 92e47a3 it fails at its first step with seeds 1 to 5:

.. code-block:: text

   ERROR at 1658.491 ns: AHB reset copy, step 0: read 1 of LAST_MERGE gave 02351388, expected 0 or 02341389
   ERROR at 1658.491 ns: AHB reset copy, step 0: read 2 of MERGE_COUNT gave 00000001, expected 0 or 00000002

On 92e47a3 it passes in both simulators. So do the other twelve runs in
Verilator and seven of them in the second simulator (the reset and
register runs and ``event_bursts``), with ``make crossing-sim`` and ``make
reset-x``. The sustained run gives ``FIGURE merge_cycles 440`` over 100
merges.

It was first a run of its own. The sign-off command takes at most 12 bench
runs, and S26 failed its design check on the thirteenth (``bench/runs: 13
runs (at most 12)``), so 0cafd0a makes the same steps the second part of
the ``ahb_reset`` run. On the RTL before 92e47a3 that run fails at the same
step.

4. Runs
=======

====  =======  =======  =====================================================
Run   Commit   Level    What
====  =======  =======  =====================================================
S25   81a4773  tile     ``signoff run signoff/qrd_tile.toml -j 8`` on R74,
                        the tile's first whole run on that layout
R77   0028b32  top      the top flow on the new RTL with the routed tile of
                        R74, from synthesis to GDS and proof, then the
                        project's block checks
S26   0028b32  block    ``signoff run signoff/cardoon_qrd.toml -j 12`` on
                        R77, stopped after two failures
R78   5f8f318  top      the top flow again from placement, with the rst_n
                        port net held
S27   5f8f318  block    the whole run on R78, stopped after one failure
R79   e7f07b3  top      the top flow again from the tree, with a balancing
                        buffer taken out in the ECO stage
S28   e7f07b3  block    ``--only clocks,slack`` on R79
S29   e7f07b3  block    ``signoff run signoff/cardoon_qrd.toml -j 12`` on
                        R79 and S25
S30   e7f07b3  block    ``--record --only power,placement,size,structure``
                        on R79, which renews those figures in
                        ``runs/signoff.csv``
S31   5770b71  block    ``signoff run signoff/cardoon_qrd.toml -j 12`` on
                        R79, with the renewed record
====  =======  =======  =====================================================

The tile's RTL did not change, so S25 judges the tile that the block uses.

5. The tile, S25
================

S25 ends open on setup at SS alone, which is listed. Its DRC, IR, power and
routing checks, which S21 had left out, pass on R74.

.. code-block:: text

   OPEN  slack        29 of 30 items passed, 1177 s
         fail setup/func/SS: -0.04319 ns (at least 0), u_forward_buffer.pointer[1]$_DFFE_PP_/QN to g_lane[1].u_lane.x_real_1[12]$_DFF_P_/D; 805 of 37905 endpoints miss, by 11.5 ns in all
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  ir           2 of 2 items passed, 2206 s
   PASS  routing      6 of 6 items passed, 3506 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN qrd_tile (not signed off): 26 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=================================  ====================  ====================
Figure                             S17 on R72            S25 on R74
=================================  ====================  ====================
setup at SS / TT / FF              -43.1 / +71.6 /       -43.2 / +70.8 /
                                   +121.6 ps             +120.8 ps
failing endpoints at SS, total     807, 11.48 ns         805, 11.5 ns
hold, worst of three corners       +0.9 ps (FF)          +0.2 ps (FF)
coverage, lines / branches         99.50% / 98.55%       99.50% / 98.55%
mutants, all / control             26 of 30, 18 of 20    26 of 30, 18 of 20
power, sustained workload at TT    39.26 mW              39.26 mW
static IR drop                     0.58%                 0.58%
wire length                        1,459,381 um          1,459,414 um
DRC                                pass                  pass
verdict                            OPEN (slack)          OPEN (slack)
=================================  ====================  ====================

6. The top, R77 to R79
======================

R77 is the top flow on the new RTL with the routed tile of R74. S26 then
failed two items besides the listed ones, and was stopped:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 66 s
         fail bench/runs: 13 runs (at most 12)
   FAIL  electrical   12 of 13 items passed, 1138 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Placement repair had left ``rst_n`` driving the first stages of both reset
synchronizers and a slew buffer, with no port buffer between. ``rst_n`` was
the one input port whose net placement did not hold against repair, and
5f8f318 holds it (R78). R78 in turn failed the port skew of ``clk`` in S27:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1515 s
         fail port_skew/func/SS/clk: 0.037053 ns (at most 0.03545), u_collector.entry_slot[459]$_DFFE_PP_/CLK at 0.6317, mean 0.5947; 1 of 303 port registers over

``u_collector.entry_slot[459]`` ends scan chain 34 and drives ``scan_out[34]``,
so sign-off counts it as a port register, while the flow's list of port
registers held only the stream ports' registers. The collector's entry slots
sit behind the queue's clock gate, whose branch the tree builder had padded
with four BUFx12 in a string, each driving one buffer, and they were clocked
about 40 ps after the mean in the flow's figures. A first mend delayed the 97
port registers clocked 10 to 15 ps early, to raise the mean. It raised the
sign-off mean by 0.4 ps only (0.5947 to 0.5951 ns), because that mean is taken
over every register and not over the port registers, and was dropped.
e7f07b3 adds the ``clk`` scan ports to the flow's port registers and takes
out, above every port register clocked more than 30 ps after their mean, the
nearest buffer that drives a single buffer. One buffer went in R79, and the
port skew fell to 23.8 ps (S28).

==================================  ======================  ======================
Figure                              R76 (957352a)           R79 (e7f07b3)
==================================  ======================  ======================
router violations, overflow         0, 0                    0, 0
setup at SS / FF, flow              +2.2 / +127.7 ps        +15.7 / +138.4 ps
hold at SS / FF, flow               +22.3 / +8.5 ps         +22.3 / +9.1 ps
registers delayed in the ECO stage  296                     249
clock buffers taken out             --                      1
port skew of clk, sign-off          22.8 ps (S23)           23.8 ps (S28)
flat hop timing, 3,332 hops         worst setup +114.1 ps   worst setup +116.7 ps
                                    at SS, hold +47.0 ps    at SS, hold +47.0 ps
                                    at FF, 0 misses         at FF, 0 misses
clock insertion, largest, SS        642.1 ps                636.2 ps
skew across the block, SS           103.9 ps                86.8 ps
neighbouring tiles, SS              7.7 ps                  1.4 ps
outline                             979.398 x 387.180 um    979.398 x 387.180 um
top cells, area                     38,938, 4,752 um²       39,336, 4,845 um²
equivalence against the RTL         EQUIVALENT              EQUIVALENT
geometry, SRAM DRC                  PASS, PASS              PASS, PASS
scan shift, routed block            PASS                    PASS
==================================  ======================  ======================

The top was laid out again from synthesis, so no ECO or metal-change script
of an earlier layout is left behind. The ECO stages of both levels are part
of the flow.

7. The block, S29 and S30
=========================

S29 is the block's first whole run on the mended RTL. Every check that
judges the design passes, and the open items are the listed ones: the
minimum period at the tile pins (the tile's own setup miss as its view
gives it), the DRC's ``tool:`` row, levels and the die area. It ends SIGNOFF
FAIL on its record check alone:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1648 s
   PASS  electrical   13 of 13 items passed, 902 s
   OPEN  slack        35 of 36 items passed, 904 s
         fail min_period/func/SS: -0.048316 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss, by 0.3865 ns in all [open: ...]
   OPEN  drc          3 of 4 items passed, 4136 s
         fail rule/M4.S.2: 256 of 'Min. horizontal spacing between M4 : 40nm' at (172.62, 25.69) in cardoon_qrd, (172.62, 28.00) in cardoon_qrd, (172.65, 28.00) in cardoon_qrd and 253 more; stock blocks have none [open: tool: ...]
   OPEN  levels       0 of 1 items passed, 0 s
         fail qrd_tile: build/signoff/qrd_tile/report.json says OPEN [open: ...]
   OPEN  goals        3 of 4 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
         fail cell_area_um2: 4551.6, recorded as 4437.3 (within 88.7)
         fail power_mw: 373.28, recorded as 58.295 (within 1.17)
   SIGNOFF FAIL cardoon_qrd (not signed off): 25 passed; failed: record; open: drc, slack, levels, goals; not applicable: frozen, antenna, rebuilt, faults

``runs/signoff.csv`` held the figures of S22 on R75. Power is now counted with
each tile at the 39.26 mW of its own run S25, where S22 had no tile run on
the tile's GDS and counted each tile only as its Liberty view states, so it
grew from 58.3 to 373.3 mW. The top's cell area grew by 2.6% with the new
port buffer, the clock buffers and the repairs of R79. S30 renews the
power, placement, size and structure figures in ``runs/signoff.csv``, as the
command allows. S31, the whole run again on the same layout with the
renewed record, ends open on the listed items alone, with the same figures:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cardoon_qrd (not signed off): 26 passed; open: drc, slack, levels, goals; not applicable: frozen, antenna, rebuilt, faults

The 256 M4.S.2 markers of the DRC's ``tool:`` row again all lie inside the
six SRAM outlines (765 of 3,822 windows drawn), and ``make sram-drc`` on R79
finds none beyond the SRAM abstract's own.

=================================  ====================  ====================
Figure                             S22 on R75            S29 on R79
=================================  ====================  ====================
setup at SS, worst of all          +8.7 ps               +12.8 ps
setup at TT / FF                   --                    +84.7 / +123.7 ps
hold at SS / TT / FF               +4.9 ps (worst)       +22.0 / +14.0 /
                                                         +6.3 ps
port skew of clk                   37.6 ps (fail)        23.8 ps
clock skew, insertion at SS        --                    71.9 ps, 592.8 ps
coverage, lines / branches         99.71% / 99.08%       99.71% / 99.08%
mutants, all / control             27 of 30, 14 of 20    27 of 30, 14 of 20
gate-level items                   24 of 24              24 of 24
static IR drop, VDD / VSS          0.98% / 1.09%         0.98% / 1.09%
power, sustained workload at TT    58.3 mW               373.3 mW, each tile
                                                         at its own run's
                                                         39.26 mW
DRC markers (tool row)             266 M4.S.2            256 M4.S.2
verdict                            FAIL (clocks)         FAIL (record)
=================================  ====================  ====================

8. Not done
===========

- The hand-off views were not built again for R74 and R79 (``make
  handoff``), so those in the release run describe R53 and R54.
- The tile's setup at SS, its utilization and instance count, the block's
  minimum period, DRC ``tool:`` row, levels, die area and top utilization
  stay listed in ``signoff/pending``.
