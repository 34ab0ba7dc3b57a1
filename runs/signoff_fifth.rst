.. ===========================================================================
.. signoff_fifth.rst : sign-off runs on the 365 ps budgets and the strip
.. ===========================================================================

==================================================
Run record: sign-off runs S12 and S13
==================================================

1. S12, the tile of run R41
===========================

S12 ran ``signoff run signoff/qrd_tile.toml -j 6 --record`` on the tile of
R41 (commit 42c7f87, 365 ps hop budgets, padded storage). It ended::

    SIGNOFF FAIL qrd_tile (not signed off): 22 passed; failed: power, ir, slack, electrical

The figures against S11 on R36 (450 ps budgets) are listed below.

==========================  ===================  ===================
Figure                      S11 on R36           S12 on R41
==========================  ===================  ===================
setup at SS                 -137.4 ps            -75.3 ps
setup at TT                 -29.9 ps             +34.8 ps
setup at FF                 met                  +90.7 ps
hold at SS / TT / FF        met / met / +0.3 ps  +8.8 / +6.7 / +5.5 ps
output setup                -19.5 ps             met
endpoints missing setup     1,405                1,255
cells after routing         108,348              114,917
utilization                 45.0%                47.1%
mutants, all / control      27 of 30, 18 of 20   27 of 30, 18 of 20
coverage, lines / branches  99.50% / 98.53%      99.50% / 98.53%
==========================  ===================  ===================

The worst path at SS is tile 7's turnaround into the return link::

    Startpoint: refl_in_data[37] (input port clocked by clk)
    Endpoint: ret_out_data[37]$_DFF_P_
     0.6958 v input external delay
     0.7386 v input191/Y (BUFx2_ASAP7_75t_SL)
     0.9080 v _124715_/Y (AO32x2_ASAP7_75t_SL)
     1.0148 v hold297438/Y (BUFx4_ASAP7_75t_R)
     0.9804 ^ ret_out_data[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0753   slack (VIOLATED)

The budgets' reference register arrives at 330.8 ps and the capture
register at 271.4 ps, so a hop input loses about 60 ps to the tree before
its logic. The next paths are the unload hop and the generator, lanes,
scaler and accumulator, as in the flow (runs/tile_hop_budgets.rst).

The other failures and their causes are these:

- electrical, slew: three scan-enable pins of store clock gates at 322.4 ps
  against 320 ps. The ECO stage patches scan nets above 98% of the limit as
  its two-corner session reads them, which left these just under.
- electrical, port buffers: six hop inputs (``refl_in_data[14]`` and five
  more) reach logic with no buffer. Setup repair on global routes removed
  their port buffers.
- slack, pending: the pending row for output setup was still listed
  although the hop outputs now meet it, and a row with nothing under it
  fails.
- power and ir: the activity bench did not build (``Verilator threw signal
  9``). The machine ran three other layout runs and two bench builds at the
  time, and the build was killed for memory. The checks did not run.

Each stands in the pending list with its figure, the first three with the
fix that follows.

A later run of the power and IR checks alone on the same layout
(``--only power,ir``) passed them: 39.2 mW, and the tile's drop within its
1%.

2. S13, the block of run R45
============================

S13 ran ``signoff run signoff/cardoon_qrd.toml -j 8 --record`` on the block
of R45 (commit c942f1d, the SRAMs in the strip) with the tile of R41. It
ended::

    SIGNOFF FAIL cardoon_qrd (not signed off): 23 passed; failed: ir, electrical; open: drc, slack, levels, goals

The main figures are listed below beside S10 on R34.

==============================  ======================  ======================
Figure                          S10 on R34              S13 on R45
==============================  ======================  ======================
outline                         1012.932 x 358.020 um   979.560 x 387.720 um
aspect (2.35 to 2.65)           2.83                    2.53, met
die area (at most 266,000 um²)  362,650 um²             379,795 um², open
setup at SS                     -19.0 ps                +10.3 ps
hold at FF                      +8.9 ps                 +8.9 ps
min period at the tile pins     -111.6 ps               -67.8 ps, open
clk mean arrival, SS / TT / FF  --                      565.9 / 449.6 / 387.6 ps
mutants, all / control          26 of 30, 14 of 20      26 of 30, 14 of 20
coverage, lines / branches      99.70% / 99.06%         99.71% / 99.08%
static drop, worst rail         1.22%                   2.63%, failed
DRC, M4.S.2 at the SRAM pins    212                     288, listed as tool
==============================  ======================  ======================

The failures and open items are these:

- ir: 2.35% on VDD and 2.63% on VSS at ``u_c1_ram0`` against the block's
  2%. In the strip the SRAMs stand up to 21 um from the nearest M9 strap
  (every 43.2 um), and the block's M7 crossed each SRAM once or twice.
- electrical: 80 tile input pins at 387 ps of slew against the 271 ps that
  the tile's view allows, all on ``refl_in_data[102]`` and its like, whose
  port buffers the tile's setup repair had removed, driven by the
  neighbour's unbuffered output; the top's scan enables at up to 436 ps at
  SS, since repair ran with ``scan_en`` held by case analysis; and
  ``parent_ready`` without its port buffer.
- slack: the minimum period at the tiles' clock pins (-67.8 ps), the R41
  tile's own setup miss as its view gives it. Setup and hold of the top pass
  at every corner.
- drc: the 288 M4.S.2 markers lie at the SRAMs' pins, where the command
  draws the abstract's pins as metal; ``make sram-drc`` finds no marker
  beyond the abstract's own at any of the six SRAMs.
- levels: the tile's run S12 ended FAIL, on older RTL.
- goals: the die area.

The power figure, 58.8 mW on the sustained workload at TT, counts the tiles
only as their views state, since S12's power check had not run, so it is
not the block's power.

3. R46 to R48: the fixes
========================

The tile's ports keep their buffers, and the nets between port and buffer
are held against repair; the tile's ECO patches scan nets above 95% of the
slew limit; the top releases ``scan_en`` while repair builds its tree and
holds its port nets; M9 runs every 21.6 um and each SRAM gets M7 straps
every 5.4 um. The runs are listed below.

=====  ======  ==========  ==========  ======  ===========================================
Run    Level   SS setup    FF hold     Router  Checks
=====  ======  ==========  ==========  ======  ===========================================
R46    tile    -62.7 ps    +4.5 ps     0       no hop input without its buffer, EQUIVALENT
R47    top     +12.7 ps    +8.5 ps     0       flat hops, clock tree, geometry, SRAM edges
R48    top     +15.6 ps    +7.9 ps     0       flat hops, clock tree, geometry, EQUIVALENT
R49    top     +15.6 ps    +7.9 ps     0       EQUIVALENT
R50    top     +9.7 ps     +9.1 ps     0       flat hops, clock tree, geometry, EQUIVALENT
=====  ======  ==========  ==========  ======  ===========================================

R50 turns ``u_res_ram0`` to MY, so that the two result SRAMs face each other
across one pocket under tile 7. On the tile abstract of the plan, which CI
routes the top on, both facing left had left the collector between them and
behind ``u_res_ram0``, and the floorplan check failed in a CI run on a clean
checkout. On R50 the flat hops meet setup with at least 101.9 ps at SS and
hold with 40.1 ps at FF, and the clock reaches every register within 638.3
ps with 78.3 ps of skew and 2.7 ps between neighbouring tiles.

R46's one-corner setup at SS (-62.7 ps) is better than R41's (-68.5 ps
read the same way), with the lanes' operand select and the turnaround into
the return link worst. The electrical, slack, power and IR checks of the
command were run alone on R46 and R48 (section 4).

4. Checks of the command on R46 and R48
=======================================

The command's checks were run alone on the new layouts, each with a folder
of its own. Their results are listed below.

=======================================  ====================================================
Run                                      Result
=======================================  ====================================================
tile R41, power and IR alone             pass, 39.2 mW
tile R46, electrical, slack, power, IR   electrical passes (only the pending rows of S12's
                                         misses fail, having nothing under them); setup at SS
                                         -65.2 ps with 739 endpoints, TT and FF met; power
                                         passes
block R48, electrical, slack, power, IR  IR drop passes on 45 M9 shapes of each net; slack
                                         open only on the minimum period at the tile pins
                                         (-61.7 ps); electrical fails on 5 pins
block R49, electrical alone              the same 5 pins
=======================================  ====================================================

The five pins lie on the reset bypass behind test_mode's inverter, at up to
391 ps against 320 ps. The net is held by case analysis in func. R49 released
test_mode with scan_en while placement repair ran, which did not reach it,
since the wire estimate at placement reads it under the limit. A repair after
routing was not tried. The tile's IR check on R46 had not ended when this
record was written.
