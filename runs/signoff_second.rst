.. ===========================================================================
.. signoff_second.rst : sign-off runs S3 (tile) and S4 (block)
.. ===========================================================================

====================================================
Run record: sign-off of the tile (S3) and block (S4)
====================================================

1. Runs
=======

S3 ran every check of ``signoff/qrd_tile.toml`` on the layout of run R20
(RTL of 4fcbdbf, the tile's reset registered), with four jobs and
``patience = 2``. It was stopped after 1 hour 46 minutes, with 17 checks
judged, so that the block's first run could start; its gate-level runs and
its timing audit had not ended. S4 ran every check of
``signoff/cardoon_qrd.toml`` on the layout of run R25 (the scripts of
b6e6ab6 with the R20 tile's views), with four jobs and ``patience = 2``.

2. Results
==========

The checks and their results are listed below. A dash means that the check
was not judged in that run.

=============  ==========================================  ==========================================
Check          S3, tile on R20                             S4, block on R25
=============  ==========================================  ==========================================
size           PASS                                        PASS
design         PASS                                        PASS
structure      PASS                                        FAIL: 29 unread AHB inputs (allowed since)
crossings      PASS                                        FAIL: 175 crossings unlisted (listed since)
bench          OPEN: the listed turnaround assertion       OPEN: the same
coverage       ERROR: no figure from a failing run         ERROR: the same
mutants        --                                          FAIL: 23 of 30, 13 of 20 in control
gatesim        --                                          FAIL: 2 of 20 runs pass, the rest stop on
                                                           the turnaround assertion
equiv          PASS, 5 of 5, scan held off                 PASS, 6 of 6
rtl            PASS (2,074 of 55,292 points by             PASS
               simulation, not proof)
placement      PASS                                        PASS
grid           PASS                                        PASS
power          PASS, 36.5 mW at TT                         ERROR: no activity from a failing run
ir             PASS, 0.50% VDD, 0.48% VSS                  ERROR: the same
routing        --                                          PASS
lvs            PASS, 7 of 7                                PASS, 7 of 7 (tile and SRAM traced to
                                                           their pins)
macros         N/A                                         PASS
parasitics     PASS                                        PASS
corners        PASS                                        PASS
electrical     FAIL: scan-enable slew, 0.450 ns            PASS
slack          FAIL: setup -173.3 ps SS, -61.0 ps TT;      FAIL: setup -26.9 ps SS; tile min period
               scan_out -51.8 ps                           -135.2 ps; hold in shift -437.5 ps
sdc            --                                          FAIL: zero scan-port budgets in func
constrained    --                                          PASS
exceptions     --                                          PASS
clocks         --                                          PASS
drc            --                                          not ended, see section 4
=============  ==========================================  ==========================================

The failing lines were:

.. code-block:: text

   S3 fail slew/func/SS: 135 pins over; worst u_scaler.tau_2[8]$_DFF_P_/SE 0.4502 ns (at most 0.32)
   S3 fail setup/func/SS: -0.17333 ns, refl_in_data[115] to ret_out_data[115]$_DFF_P_/D; 6484 of 36620 endpoints miss
   S3 fail output_setup/func/SS: -0.051759 ns, u_scaler.gain_rr_2[70]$_DFF_P_/QN to scan_out[3]; 63 of 480 endpoints miss
   S4 fail setup/func/SS: -0.026929 ns, child1_data[15] to u_intake1.beat_data[15]$_DFF_P_/D; 131 of 14650 endpoints miss
   S4 fail min_period/func/SS: -0.13517 ns, u_tile0/clk; 8 of 8 endpoints miss
   S4 fail hold/shift/SS: -0.43748 ns, hresetn to u_crossing.u_clear.target_pulse$_DFF_P_/D; 182 of 14639 endpoints miss
   S4 fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 32 more: [0, 0] ns against the mean clock arrival at SS (max above 0)

3. Diagnosis and what followed
==============================

The scan enables had no tree because scan_en is held by case analysis in
both modes, which keeps the port buffer and repair off it; 318de5e releases
it in placement until repair has built its tree. The tile's scan outputs,
and at the block the clk chains' ports, had budgets they cannot meet at a
chain's end; they now have no external delay in func, which the sdc check
refuses, so both stand listed until a positive budget is set from the next
run's slack. The block's unread inputs are HTRANS[0] and HWDATA[31:4], and
14bdb74 allows them; 11a9a66 lists the crossings. The min period at the
tiles' clock pins is the tile's own setup miss seen through its Liberty.
The shift hold misses come from hresetn, which test mode takes straight to
clk registers, and which the shift SDC neither holds nor budgets for clk.

Every check that needs a passing bench (coverage, mutants, gatesim, power,
IR) waits on the one turnaround assertion that fails, tile 7 column 1. The
tile's timing audit (sdc, constrained, exceptions and clocks) did not end in
either tile run; at the block it ended and passed all but the zero budgets.
The block's constrained, exceptions and clocks checks passed, with the port
registers within the limit of the mean.

4. Not checked
==============

S4's DRC of the merged block had not ended after 4 hours (it started after
the LVS at 54 minutes) and was stopped with the session, so the block's DRC,
levels, goals, faults and record checks were not judged. S3 did not judge
the tile's gate-level runs, mutants, DRC, routing, timing
audit, levels and record; S1 ran those on R13 (DRC and routing passed). No
sign-off has run on the tile RTL of 72c35fc, which placed at -33.8 ps but did
not route (R27) and was taken back.
