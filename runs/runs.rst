.. ===========================================================================
.. runs.rst : table of flow and bench runs
.. ===========================================================================

==========================
Cardoon-QRD: runs
==========================

1. Table
========

Every run that decided something is listed below, failed ones too. Slack is
setup at the SS corner with 5% derates and 25 ps uncertainty, from placement
parasitics unless the stage says otherwise. Hold is the worst hold slack where
it was measured. Area is the placed standard-cell area of the level. A dash
means that the figure does not exist at that stage. A commit marked + ran with
uncommitted changes on top of it, and one marked - ran on a draft of that
commit's changes; the run's record says which.

====  ===========  ======  ==============  ========  =========  ========  ========  ======  ===========  ============================
Run   Commit       Level   Stage reached   WNS ps    TNS ns     Hold ps   Overflow  DRC     Area um2     Record
====  ===========  ======  ==============  ========  =========  ========  ========  ======  ===========  ============================
R1    before       tile    synthesis       --        --         --        --        --      11,672       tile_lanes_choice.rst
      c497d21 
R2    ad78a85      tile    placement       -127.2    -91.7      --        --        --      13,878       this table
R3    ad78a85      top     global route    --        --         --        0         --      3,353        doc/floorplan.rst
R4    ad78a85      top     global route    -207.3    -32.6      --        2         --      3,353        top_groute_real_tile.rst
R5    ec8c57e      top     global route    -120.4    -7.0       --        0         --      3,353        top_groute_real_tile.rst
R6    0d08ec4      tile    placement       -106.2    -214.1     --        --        --      14,762       this table
R7    5fe487e      tile    placement       -108.0    -208.0     --        --        --      14,750       this table
R8    0d08ec4      block   RTL bench       --        --         --        --        --      --           this table
R9    fa97506      tile    global route    -323      --         -14.5     23,869    --      --           tile_first_route.rst
R10   5fe487e      top     global route    -287.0    -22.7      --        0         --      3,441        doc/floorplan.rst
R11   ea16e72      tile    detailed route  --        --         --        0         21,259  --           tile_route_utilization.rst
R12   ea16e72      tile    detailed route  --        --         --        0         6,493   --           tile_route_utilization.rst
R13   ea16e72      tile    detailed route  -249.2    -653.7     -25.7     0         0       15,886       tile_route_utilization.rst
R14   6c4e591      tile    ECO, GDS        -249.2    -665.7     1.0       0         0       15,886       this table
R15   943030c      tile    detailed route  -221.0    --         -2.9      0         17,165  --           tile_route_utilization.rst
R16   943030c      tile    ECO             -217.9    -534.2     1.7       0         0       16,145       tile_route_utilization.rst
R17   a367409      top     detailed route  -12.5     -0.27      7.2       0         0       4,442        top_route.rst
R18   9865fb5      block   RTL bench       --        --         --        --        --      --           this table
R19   4fbba49      top     GDS, flat       -293.7    -9.2       0.7       0         0       4,285        block_first_route.rst
S1    ea16e72      tile    sign-off        -244.4    --         -27.6     --        --      --           tile_signoff_first.rst
C1    ea16e72      block   coverage        --        --         --        --        --      --           coverage_mutants.rst
R20   4fcbdbf      tile    ECO, GDS        -153.1    -509.8     4.7       0         0       15,734       tile_reset_register.rst
R21   c4a4ebb      top     global route    --        --         --        1         --      --           top_clock_branches.rst
R22   674dbc3      top     global route    --        --         --        1 to 39   --      --           top_clock_branches.rst
R23   7a9cded      top     global route    --        --         --        1         --      --           top_clock_branches.rst
R24   d23bcf5      top     ECO, GDS, flat  -30.7     -2.40      8.1       0         0       4,676        top_clock_branches.rst
R25   b6e6ab6      top     ECO, GDS, flat  -28.7     -0.69      4.7       0         0       4,682        top_clock_branches.rst
C2    cd4eb54      top     route (CI)      +18.5     0          8.1       0         0       --           this table
R26   318de5e      tile    ECO (CI)        -233.9    -448.7     -4.3      0         0       --           tile_reset_register.rst
R27   dfbcc5d      tile    route (CI)      -152.0    --         -8.2      0         10,689  15,580       this table
S3    4fcbdbf      tile    sign-off        -173.3    -452.9     +5.0      --        --      --           signoff_second.rst
S4    b6e6ab6      block   sign-off        -26.9     -1.54      -437.5    --        --      --           signoff_second.rst
S5    cb667a6      block   sign-off, part  -26.9     --         --        --        --      --           signoff_third.rst
R28   72c35fc      tile    placement       -110.4    --         --        --        --      --           this table
R29   78bc0ec      tile    ECO, GDS        -142.5    -87.0      4.4       0         0       16,748       this table
R30   e5ff540      top     ECO, GDS, flat  -3.0      -0.006     2.2       0         0       4,627        this table
S6    78bc0ec      tile    sign-off        -173.3    -452.9     +5.0      --        --      --           signoff_third.rst
R31   7fc0d96      tile    ECO, GDS        -197.0    --         5.1       0         0       --           this table
R32   7fc0d96      tile    ECO, GDS        -196.3    -556.2     5.0       0         0       15,930       this table
R33   62afecf      tile    ECO, GDS        -144.1    -68.5      -5.3      0         0       16,889       this table
R34   62afecf      top     ECO, GDS, flat  -14.2     -0.016     9.1       0         0       4,616        this table
R35   62afecf      tile    placement       -63.7     --         --        --        --      --           this table
S7    62afecf      tile    sign-off, part  --        --         --        --        --      --           signoff_third.rst
S8    62afecf      block   sign-off        -19.0     -0.64      +8.9      --        212     --           signoff_third.rst
C3    f1dd5df      block   mutants         --        --         --        --        --      --           mutants_parent_timing.rst
C4    5c4ea69      block   mutants         --        --         --        --        --      --           mutants_parent_timing.rst
S9    f1dd5df      tile    sign-off        -136.3    -56.0      -0.5      --        0       --           signoff_fourth.rst
S10   5c4ea69      block   sign-off        -19.0     -0.64      +8.9      --        212     --           signoff_fourth.rst
R36   c78010a      tile    ECO, GDS        -144.1    -68.6      -5.3      0         0       16,891       signoff_fourth.rst
R37   c78010a      top     ECO, GDS, flat  -31.8     -0.099     6.2       0         0       4,647        signoff_fourth.rst
S11   fdce36b      tile    sign-off        -137.4    -56.8      +0.3      --        0       --           signoff_fourth.rst
R38   42c7f87      tile    detailed route  -62.4     -15.0      -0.9      0         13,823  --           tile_hop_budgets.rst
R39   42c7f87      tile    ECO, GDS        -78.9     -25.4      +4.0      0         0       17,727       tile_hop_budgets.rst
R40   42c7f87      tile    detailed route  --        --         --        0         647     --           tile_hop_budgets.rst
R41   42c7f87      tile    ECO, GDS        -72.8     -30.5      +6.6      0         0       17,729       tile_hop_budgets.rst
R42   0f5eef8      top     ECO, GDS, flat  -31.7     -0.053     +9.8      0         0       4,581        block_strip_floorplan.rst
R43   0f5eef8      top     ECO, GDS        -11.4     --         +6.0      0         0       --           block_strip_floorplan.rst
R44   42c7f87      tile    ECO, GDS        -84.4     --         +4.9      0         0       --           tile_hop_budgets.rst
R45   c942f1d      top     ECO, GDS, flat  +13.9     0          +7.5      0         0       4,702        block_strip_floorplan.rst
S12   42c7f87      tile    sign-off        -75.3     -21.3      +5.5      --        0       --           signoff_fifth.rst
S13   c942f1d      block   sign-off        +10.3     --         +8.9      --        288     --           signoff_fifth.rst
R46   ad0efdd      tile    ECO, GDS        -62.7     -18.6      +4.5      0         0       17,593       signoff_fifth.rst
R47   ad0efdd      top     ECO, GDS, flat  +12.7     0          +8.5      0         0       4,567        signoff_fifth.rst
R48   75592ec      top     ECO, GDS, flat  +15.6     0          +7.9      0         0       --           signoff_fifth.rst
R49   ea1e062      top     ECO, GDS        +15.6     0          +7.9      0         0       --           signoff_fifth.rst
R50   29630a1      top     ECO, GDS, flat  +9.7      0          +9.1      0         0       --           signoff_fifth.rst
R51   2986b44      top     ECO             +9.7      0          +9.1      0         0       --           release_1_0.rst
R52   b6adeb3      tile    ECO             -71.1     -32.6      +3.5      0         0       --           release_1_0.rst
R53   87add1e      tile    ECO, GDS        -62.7     -18.6      +4.5      0         0       17,593       release_1_0.rst
R54   87add1e      top     ECO, GDS, flat  +9.7      0          +9.1      0         0       4,580        release_1_0.rst
S14   87add1e      tile    sign-off        -65.2     -14.81     +6.9      --        0       --           release_1_0.rst
S15   87add1e      block   sign-off        --        --         --        --        --      --           release_1_0.rst
S16   87add1e      block   sign-off, DRC   --        --         --        --        268     --           release_1_0.rst
R55   64273c4+     tile    ECO, GDS        -82.6     -31.9      +5.0      0         0       17,220       tile_setup_closure.rst
R56   f2ede2e      tile    ECO, GDS        -48.3     -18.8      +6.1      0         0       17,647       tile_setup_closure.rst
R57   4257475-     tile    ECO             -19.2     -0.16      -6.2      0         6,493   17,764       tile_setup_closure.rst
R58   4257475-     tile    route, stopped  --        --         --        0         17,238  --           tile_setup_closure.rst
R59   4257475-     tile    global route    --        --         --        18,618    --      --           tile_setup_closure.rst
R60   4257475-     tile    global route    --        --         --        30,478    --      --           tile_setup_closure.rst
R61   4257475-     tile    ECO, GDS        -71.4     -24.3      +5.2      0         0       17,966       tile_setup_closure.rst
R62   4257475-     tile    global route    --        --         --        23,308    --      --           tile_setup_closure.rst
R63   4257475      tile    ECO, GDS        -79.6     -12.1      +5.1      0         0       18,103       tile_setup_closure.rst
R64   4257475-     tile    route, stopped  --        --         --        0         1,246   --           tile_setup_closure.rst
R65   4257475-     tile    route, stopped  --        --         --        0         12,613  --           tile_setup_closure.rst
R66   836ebca      tile    ECO, GDS        -48.3     -18.8      -3.6      0         0       17,647       tile_setup_closure.rst
R67   b4636d1      tile    ECO             --        --         --        0         1       --           tile_setup_closure.rst
R68   eb559b0      tile    ECO, GDS        -48.3     -18.8      +1.0      0         0       17,650       tile_setup_closure.rst
R69   eb559b0      top     ECO, GDS, flat  +7.5      0          +9.9      0         0       4,896        tile_setup_closure.rst
R70   3bac9ee      block   RTL bench       --        --         --        --        --      --           crossing_toggles.rst
R71   7783c5a      block   RTL bench       --        --         --        --        --      --           crossing_toggles.rst
R72   ac2895c      tile    ECO, GDS        -48.3     -18.8      +1.0      0         0       17,650       block_crossings_layout.rst
R73   ac2895c      top     ECO, GDS, flat  +4.9      0          +9.7      0         0       4,757        block_crossings_layout.rst
S17   ac2895c+     tile    sign-off        -43.1     -11.48     +0.9      --        0       --           block_crossings_layout.rst
S18   0be9b44+     block   sign-off, stop  -2.1      -0.002     --        --        --      --           block_crossings_layout.rst
R74   631bd11      tile    ECO, GDS        -48.3     -18.6      +1.0      0         0       17,651       block_crossings_layout.rst
R75   631bd11      top     ECO, GDS, flat  +2.2      0          +8.5      0         0       4,731        block_crossings_layout.rst
S19   631bd11      block   slack, electr.  +8.7      0          +4.9      --        --      --           block_crossings_layout.rst
S20   a4ebebf+     block   sign-off, kill  --        --         --        --        --      --           block_crossings_layout.rst
S21   a4ebebf+     tile    layout, stop    -43.2     -11.5      +0.2      --        --      --           block_crossings_layout.rst
S22   1943a6e      block   sign-off        +8.7      0          +4.9      --        266     --           block_crossings_layout.rst
R76   957352a      top     ECO, GDS, flat  +2.2      0          +8.5      0         0       4,752        block_crossings_layout.rst
S23   957352a      block   clocks, slack   +8.7      0          +5.0      --        --      --           block_crossings_layout.rst
S24   957352a      block   route, LVS      --        --         --        --        --      --           block_crossings_layout.rst
S25   81a4773      tile    sign-off        -43.2     -11.5      +0.2      --        0       --           status_copy_reset.rst
R77   0028b32      top     ECO, GDS, flat  +22.1     0          +10.6     0         0       4,756        status_copy_reset.rst
S26   0028b32      block   sign-off, stop  --        --         --        --        --      --           status_copy_reset.rst
R78   5f8f318      top     ECO, GDS        +15.7     0          +9.1      0         0       --           status_copy_reset.rst
S27   5f8f318      block   sign-off, stop  --        --         --        --        --      --           status_copy_reset.rst
R79   e7f07b3      top     ECO, GDS, flat  +15.7     0          +9.1      0         0       4,845        status_copy_reset.rst
S28   e7f07b3      block   clocks, slack   +12.8     0          +6.3      --        --      --           status_copy_reset.rst
S29   e7f07b3      block   sign-off        +12.8     0          +6.3      --        256     --           status_copy_reset.rst
S30   e7f07b3      block   record          --        --         --        --        --      --           status_copy_reset.rst
S31   5770b71      block   sign-off        +12.8     0          +6.3      --        256     --           status_copy_reset.rst
====  ===========  ======  ==============  ========  =========  ========  ========  ======  ===========  ============================

R3 used the planned 56 x 168 um tile abstract, R4 onwards the tile's own.
R17 ran the top scripts and top RTL of a367409 on the tile's placed
abstract of R7 (86.13 um by 256.5 um). R15 and R16 ran the flow of 6c4e591
on the RTL of 943030c at 0.44 and 0.40 utilization; R16's ECO figures come
from the ECO stage of the commit that set 0.40, run on R16's route. S1 is the
sign-off command on R13's layout, before the ECO stage existed. R11 to R14 ran the RTL of ea16e72; R11 to R13 differ only in the tile's
utilization (0.56, 0.50, 0.44). R13 and R14 give slack after routing with the
router's extraction, and hold at FF.
R9 ran on the RTL of 0d08ec4's working copy; its hold figure is at the FF
corner after global route.
R20 ran the whole tile flow of 4fcbdbf; its figures are after the ECO stage,
with slack at SS and hold at FF, and 435f402 repeated it figure for figure.
R21 to R25 ran the top on the routed tile views of R16 (R21, R22) and R20
(R23 to R25), each with the scripts of the commit given or its working copy
just before it; R24 and R25 give slack after the top's ECO stage, and hold at
FF. R22 stands for five global routes of section 2 of its record. C2 is the
top as CI ran it at cd4eb54, on the planned 56 x 168 um tile abstract, through
detailed routing and the route check, before the top had its ECO stage.
R26 is the tile of the CI run of 318de5e, which added the scan-enable tree:
its route check failed on FF hold (-4.3 ps, not listed), and its worst setup
path was the unload select of 4fcbdbf; the top of the same run passed with
+30.7 ps. R27 is the tile of the CI run of dfbcc5d, the RTL of 72c35fc, which cut
logic depth in every unit without a cycle more on the chain. Its placement
matches the one made while that RTL was written figure for figure (-33.8 ps,
96,536 cells, 19,394 flops, 27.8% SLVT; the table gives it under WNS at the
placement stage's area) and reached -44.7 ps after the clock tree, but
detailed routing left 10,689 violations, with -152.0 ps of setup at SS and
-8.2 ps of hold at FF after the ECO stage, and the final stage refused the
layout. With 840 flops more at the same 0.41 utilization the core was too
crowded for the router. The tile's RTL, its placement script, its SDC and
its ECO aim were therefore put back to those of 435f402, which repeats R20
figure for figure; the restructured RTL stays in the history at 72c35fc. S3 and S4 give sign-off's own slack: setup at SS in func, and
the worst hold (FF in func for S3, SS in shift for S4).

R28 to R35 and S5 to S8 ran on a new machine, on which the tile flow takes
about 8 minutes with the setup repair of 4fcbdbf and about 25 minutes with
the repair of 62afecf, and the top about 4 minutes. The tile flow of 78bc0ec
repeated R20 figure for figure there. R28 placed the RTL of 72c35fc at 0.35
utilization with the scan enable released: -110.4 ps, worse than R27's
-33.8 ps at 0.41, and its floorplan check reported a scan chain forked after
390 flops; the same report on R33 turned out to be the check's own depth
limit of eight buffers (fe2d956), so R28's chains were probably whole.

R29 is the RTL of R20 with setup repair allowed to swap pins and rebuild
logic at a price of 20% of area per percent of period, in placement, clock
tree and global route (the tile half of 62afecf without the scan-enable
release): -58.0 ps placed, -75.2 ps after the clock tree, -142.5 ps at SS and
+34.5 ps at FF after the ECO stage against R20's -153.1 and +4.0, with 7%
more cells and 34.5% SLVT. The top on R29's views stopped twice on one or two
congested gcell edges at tile 0's lower-left corner (GRT-9011 put the
corner at 106% of what detailed routing can fill), with 15% and with 10% of
each layer held back; capacity adjustments in a region only cut capacity
further (ten edges over). R29 was not taken further.

R30 is the top of 78bc0ec on the R20 tile. The first build put tiles 0 to 3
and 4 to 7 105 ps apart at their clock pins, because the balancing loop
delayed only one half of the tile branch, and the flat clock report failed
(insertion 712.9 ps, skew 144.1 ps, neighbours 103.8 ps) as did flat hold on
the reflector hop into tile 4 in shift (-29.8 ps). e5ff540 delays both
halves and takes back a delay that overshoots; the figures in the table are
after it: insertion 633.5 ps, skew 91.7 ps, neighbours 12.8 ps, every hop
met at both corners.

R31 and R32 ran the RTL of 7fc0d96 (the turnaround fix) with the tile flow
of 78bc0ec, R32 also with the scan enable released. Both placed about 40 ps
worse than R20 (-137.7 and -146.4 ps), in a core 1% larger each way, and
missed FF setup after the ECO stage (-14.0 and -15.3 ps, on the reflector
hop into the turnaround register behind hold buffers). R33 is the same RTL
with the tile flow of 62afecf: -79.6 ps placed, -144.1 ps at SS and +25.2 ps
at FF after the ECO stage, hold -3.4 ps at SS and -5.3 ps at FF on scan
inputs, which the ECO stage's rounds did not mend without losing 14 ps of
setup. R34 is the top on R33's views: -14.2 ps at SS on the collector's part
shifter, every hop met at both corners, insertion 638.1 ps, skew 95.2 ps,
neighbours 3.1 ps, 34.4% SLVT over the block. R35 is R33 without the
scan-enable release, stopped after placement (-63.7 ps) to free the machine
for the sign-off runs.

2. Notes on runs without a record of their own
==============================================

R2 was the first placement of the whole tile on its designed floorplan:
85,161 cells, 72.6% placed utilization, 23.6% SLVT, four scan chains of
4,340 flops and 476 matched pin pairs. Its worst paths ran through the scaler,
the generator, the accumulator, the lanes and the scheduler at 21 to 27
levels each. Synthesis reported that it relaxed the whole clock because its
own estimate missed by 221 ps, so the paths were fixed in the RTL (R6).

R6 followed those RTL changes: carry-save lanes over four stages, one shift
for the short inner product, a wider rsqrt table and the generator's products
split off its serial path. WNS moved from -127 to -106 ps, while TNS grew
from -92 to -214 ns because synthesis relaxed the clock more widely. The
turnaround P fell from 9 to 6 cycles.

R7 is R6's netlist on a core sized for the 7% growth that repair brought in
R6 (68.3% at floorplan, 73.2% placed), so that the placed tile lands at its
68% target. It placed at 68.3% with 91,013 cells and 24.7% SLVT, in a core
of 85.05 um by 255.42 um, and its floorplan check passed.

R10 is the top on R7's tile abstract. With the least strip at 15.0 um the
global route overflowed by one M4 track at tile 0's lower-left corner; with
17.28 um it ended with no overflow. Its placed setup slack, with no repair at
the top, was -287 ps, worse than R5's -120 ps: placement timing at the top
moved by up to 150 ps between runs with small changes, so these figures are
rough until the top has a clock tree and repair.

R8 is the top-level testbench on the RTL of 0d08ec4, built with Verilator and
run with the assertion error limit raised so that each run reaches its end.
Every run prints BENCH PASS from its own checks, with every result bit for
bit against the model, and the workload prints ``FIGURE merge_cycles 496``
(target 448). Every run also has failed assertions, which the sign-off
command counts as failures: turnaround_within_budget at four turnarounds
(tile 0 and tile 6 column 1, tile 7 columns 0 and 1), and in the run from a
random start, assertions of the loader, sequencer, intake and tile buffers
in the cycles before the synchronized reset arrives.

.. code-block:: text

   workload: 40 assertion failures; FIGURE merge_cycles 496 BENCH PASS
   cases: 128 assertion failures; BENCH PASS
   both: 36 assertion failures; BENCH PASS

R14 is the whole tile flow of 6c4e591 from synthesis to GDS, on the RTL of
ea16e72, in a clean build at four threads (the router pinned at six). It
repeated R13's route violation for violation (the same counts after each of
the router's iterations) and then ran the ECO stage, which resized three
cells and cleared the FF hold miss, the final stage, the three timing views,
the GDS merge and the picture. The route check listed the setup misses
against ``tile_routed_wns`` and passed, and the final netlist was proved
equal to the RTL.

.. code-block:: text

   drc_violations 0
   unrouted_nets 0
   setup_wns_ps_slow -249.2
   hold_wns_ps_slow 9.4
   setup_wns_ps_fast -59.7
   hold_wns_ps_fast 1.0
   Verdict: EQUIVALENT (exit 0)

==========  =======
Stage       Time
==========  =======
place       128 s
cts         92 s
route       1,152 s
eco         116 s
views       68 s
gds         41 s
==========  =======


R18 is the top-level testbench on 9865fb5 in the sign-off command's own
build, with the assertion error limit raised so that each run reaches its
end. The workload prints ``FIGURE merge_cycles 446`` and every run ends
BENCH PASS; the only assertion that fails is turnaround_within_budget of tile
7 column 1 (54 times in the case run).
