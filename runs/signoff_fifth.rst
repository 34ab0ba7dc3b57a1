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

2. S13, the block of run R45
============================

Not yet run at the time of writing.
