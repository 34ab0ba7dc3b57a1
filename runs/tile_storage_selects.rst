.. ===========================================================================
.. tile_storage_selects.rst : local storage selects, first attempt
.. ===========================================================================

==================================================
Run record: local selects in the tile's storage
==================================================

1. Aim
======

The tile does not route at 68% because of local wiring demand in two bands:
the reflector buffers' read selects (each of the 64 body bits of the return
buffer selected from 7 slots and 8 beats, the head from 7 slots for each
reader) and the column store's write and read selects
(runs/tile_route_utilization.rst, runs/tile_hop_budgets.rst). This first
attempt at the cause changed the storage's organization in a copy of the RTL
of 12fdc74 and judged it at placement and global route. It was not merged.

2. Change tried
===============

Each reflector buffer became a queue of slots that moves toward slot 0.
Slot 0 holds the oldest reflector that a reader still needs. When every
reader has released slot 0, each occupied slot loads the head, body, beat
count, tag and index of the slot above it at the same edge, and beats are
written into the newest slot at the place it holds after that edge. An entry
then loads either the beat on the link or the same entry one slot up. The
return buffer, with one reader always at slot 0, reads its body with a beat
select alone (8 to 1 for each lane) and its head with none. In the forward
buffer column A was never more than one reflector ahead of column B while B
still held the older one, so a reader's front lies in slot 0 or 1; an
assertion held that bound in every run, and it was not proved from the
scheduler. Capacity (seven return and four forward reflectors) and the
overflow assertion were kept.

The store's write selects were changed as well: one write bus for each
bank, column and row parity, so that no entry has a data select of its own.
Its read selects were not changed, since no form was found that keeps the
cycle timing.

3. Function
===========

Every bench run passed in both simulators (11 runs each), with 439 cycles a
merge as before. The reflector, return and unload outputs of every tile were
traced in six runs and were identical to those of the unchanged RTL, so the
change is cycle-exact at the tile's ports.

4. Size and routing
===================

Synthesis gave the counts below.

=========================  ==========  ========  ===========
RTL                        Cells       Flops     Area um²
=========================  ==========  ========  ===========
unchanged                  80,475      18,910    12,769.4
buffers changed            90,532      18,908    13,452.1
buffers and store writes   80,747      18,908    12,333.6
store writes alone         73,780      18,910    11,993.1
=========================  ==========  ========  ===========

At 0.68 utilization and a placement density of 0.72, after the clock tree,
the global route overflowed as listed below.

=========================  ============  ==========================================
RTL                        Overflow      Where
=========================  ============  ==========================================
unchanged                  34,561        buffer band and store band
buffers changed            19,053        buffer band down from 6,449 to about
                                         1,100; the store band (17,591) left
buffers and store writes   23,759        store band 2,126; buffer band back at
                                         about 21,000 in a smaller die (0.761
                                         after the tree, not like for like)
=========================  ============  ==========================================

At 0.50 and a density of 0.55 the global route had no overflow, and the
detailed router's counts per round were these:

=========================  ============================================================
RTL                        Violations after each round
=========================  ============================================================
unchanged                  62,584, 59,850, 9,668, 4,645, 4,290 (stopped)
buffers and store writes   393,375, 170,211, 60,882, 32,083, 25,894, 20,805, 30,473
                           (ended unclosed)
store writes alone         317,650, 145,176, 47,574, 25,648, 20,523 (stopped)
=========================  ============================================================

5. Diagnosis
============

The shifting buffer removes the wide read selects but gives every buffer
flop a 2-to-1 select of its own, and since the kit's scan flop has only an
inverted output, an inverter beside it: the buffer netlist has about 5,500
more inverters and 4,000 more AO32 cells than the unchanged one. The pins
that each stored bit then carries outweigh the narrower read select in the
detailed router, although the global route counts fewer crossings. Why the
store's write buses alone made detailed routing worse was not found.

6. Decision
===========

Not merged. This is the first of the attempts at the cause that the
specification's 68% calls for. A form that keeps one pin per stored bit
beside the flop (a buffer that shifts only its head register, or selects
split by lane and placed with their lanes) is the next candidate. The reset
gating of the checks that was written alongside went in on its own.

7. Not checked
==============

No variant was routed to the end, and no timing was judged.
