.. ===========================================================================
.. tile_lanes_choice.rst : lane count from the first synthesis
.. ===========================================================================

========================================
Run record: lane count of the tile
========================================

1. Run
======

A working copy of the tile RTL from before commit c497d21 was synthesized
at the SS corner with LVT, RVT and SLVT cells, once at LANES = 2 (the planned value, by the flow's
``make tile-synth``) and once at LANES = 1 (the same script on a copy of the
RTL with only the package changed). The plan sets LANES within 1 to 3 to come
nearest 38,000 instances per tile.

2. Result
=========

The counts are listed below.

======  ==========  ===========  ==========================================
LANES   Cells       Area (um2)   Merge rate from the schedule model
======  ==========  ===========  ==========================================
2       73,901      11,671.7     442 cycles (target 448)
1       74,064      11,544.3     847 cycles (target 832, missed)
======  ==========  ===========  ==========================================

The tile is about twice the estimate at either value. Most of its cells are
storage: the two-bank column store of 6,144 bits, the forward and return
reflector buffers (six reflectors of up to 17 entries for the vector column),
and the pipeline registers of the generator and the scaler. One lane is about
4,600 cells, so removing it moves the count by less than the spread of
synthesis itself (LANES = 1 gave 163 cells more).

3. Decision
===========

LANES stays at 2. It is the nearest to 38,000 of the two values counted, and
LANES = 1 also misses its own rate in the schedule model. LANES = 3 would add
a lane and move away from the estimate, so it was not synthesized. The rate
target is therefore 448 cycles, as the locked goal states.

4. Not checked
==============

The counts come from the RTL before its timing fixes, and the later RTL is
larger (74,525 cells at the flow's run of 22:20). LANES = 3 was not
synthesized. The 38,000 estimate is missed at every value and stays a listed
miss of the size target.
