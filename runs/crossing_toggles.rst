.. ===========================================================================
.. crossing_toggles.rst : runs R70 and R71, event and CLEAR crossings
.. ===========================================================================

====================================================
Run record: R70 and R71, event and CLEAR crossings
====================================================

1. Cause
========

Each toggle synchronizer flipped its toggle once per pulse. Two pulses less
than about one receiving period apart flipped it twice between two samples
of the receiving synchronizer, which then saw no change, so both events were
lost. Two framing errors in consecutive ``clk`` cycles left FRAMING at 0 at
most phases of ``hclk``, two drops three cycles apart left DROP at 0 at a
quarter of them, and two CLEAR writes in consecutive ``hclk`` cycles were
lost where ``hclk`` runs faster than ``clk``.

``hresetn`` cleared the CLEAR toggle on the same edge on which
``ahb_reset_q`` took it. Both crossed into ``clk`` on synchronizers of their
own, each bounded to 709 ps and nothing ordering one against the other, so
the toggle's change could be taken one ``clk`` edge ahead of the reset and
raise a CLEAR from an AHB reset alone. A zero-delay simulation never shows
this.

2. Fix
======

7783c5a makes the sending side of ``qrd_toggle_sync`` change the toggle
only when the receiving side's history, synchronized back, equals it, and
hold the pulses in between in one pending bit. The CLEAR receiver passes
the toggle through two more ``clk`` registers behind its synchronizer, so
that a reset path up to one ``clk`` period slower, with a first stage that
resolves a cycle late, is still seen no later than the change. 3f19c3d
bounds the five new acknowledge crossings like the others and lists them
for sign-off. The new bounds and lengths are in the interface
specification, sections 4.5 and 5.2, and the specification, section 7.2.

3. Runs
=======

R70 is the bench run ``event_bursts`` and ``make crossing-sim`` on the RTL
of 3bac9ee with the tests of 4da6863, and R71 the same on 7783c5a, with
the whole bench in both simulators and ``make reset-x``. The crossing
simulation delays the reset's wire into ``clk`` against the toggles' and
places the AHB resets in 20 bins of the ``clk`` period (its description is
in ``tests/unit/crossing.rst``).

.. code-block:: text

   R70  ERROR at 121.414 ns: framing errors on child 0 and 0 at hclk phase 0.000 ns: irq still low 26.053 ns after the event
   R70  ERROR at 2858.420 ns: drops of 916 and 917 at hclk phase 1.905 ns: irq still low 38.727 ns after the event
   R70  AHB reset alone: 200 resets, 15 clears raised                  (lag_50ps)
   R70  AHB reset alone: 200 resets, 86 clears raised                  (lag_300ps)
   R70  ERROR at 119154.195 ns: CLEAR bursts: 81 of 200 lost           (hclk_fast)
   R71  framing errors on child 0 and 0 at hclk phase 0.000 ns: flag set 10.340 ns after the event
   R71  event bursts: 599 events, longest delay to the flag 12.065 ns (bound 18.539 ns)
   R71  CROSSING PASS

The results are listed below.

=======================================================  =====================  =====================
Item                                                     R70 (3bac9ee)          R71 (7783c5a)
=======================================================  =====================  =====================
framing pairs setting FRAMING, Verilator                 2 of 8                 8 of 8
drop pairs setting DROP, Verilator                       4 of 6                 6 of 6
clears from 200 AHB resets, reset wire 50 ps behind      15                     0
clears from 200 AHB resets, reset wire 300 ps behind     86                     0
CLEAR bursts lost of 200, clk 2.857 ns, hclk 0.710 ns    81                     0
CLEAR bursts lost of 200, clk 1.0 ns, hclk 0.7 ns        20                     0
events from 100 compute resets alone                     0                      0
longest delay to a flag, functional clocks               14.4 ns, some lost     12.1 ns
bench runs passing                                       11 of 11, Verilator    12 of 12, both
reset from X, three cases                                pass                   pass
registers of the synthesized top                         5,360                  5,377
=======================================================  =====================  =====================

The delays in the table come from ``lag_50ps``, where the toggles' own wires
have no delay. The stated bounds, 5 ``hclk`` plus 6 ``clk`` cycles to a flag
(18.5 ns) and 4 ``hclk`` plus 13 ``clk`` cycles for a CLEAR ahead of
``hresetn`` (20.6 ns), are worst cases over paths of one ``clk`` period and
a late first stage at every synchronizer. The simulation lost a CLEAR at
most 11.4 ns ahead of ``hresetn`` at the functional clocks.

4. Not checked
==============

The block was neither laid out again nor run through the sign-off command
on this RTL, so its crossing, coverage, mutant, gate-level and equivalence
checks are open. In a zero-delay simulation at the functional clocks the
acknowledge returns before the first change's flag is set, so the pending
bit changes no flag there. The bench cannot see it, and a mutant drawn in it
would survive the block's bench. With the pending bit held at 0 the
crossing simulation fails in all four configurations (a second CLEAR lost
ahead of ``hresetn``, and events lost at the other two ratios). The first
copy of the counters after an AHB reset may have been taken before the
reset, as before this change. ``flow/tile/eco.tcl`` changed in a comment
only (8493af2), which its stage's content stamp still counts, so the next
build redoes the tile from its ECO stage.
